Power: release 2.0
==================

Release 2.0 is a new layout of revision 1.2 that must draw at least 15% less power on the workload than release 1.2
in both revisions: at most 33.29 mW at 110 MHz and 34.82 mW at 115 MHz, by sign-off's ``power`` check on the routed
database. This record gives the analysis of 1.2 that chose the levers, the prediction made from it before the RTL
changed, and the results.

Where the power goes
--------------------

We grouped sign-off's instance table (``power/instances.tsv``) with a census of the clock network, which walks from
the ``clk`` port through buffers and gates and records each cell's level and the gate above it
(``scripts/power/clock_census.tcl``, ``scripts/power/power_groups.py``, ``make power-groups``). The figures below are
of release 1.2's routed base (``r12_base`` of the rebuild of 540321a, whose sign-off gave 39.173 mW). Release 1.0's
base, grouped the same way before the rebuild reached 1.2, gave the same groups within 0.1 mW (39.157 mW).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Group
     - Cells
     - mW
   * - Clock tree: buffers, pads and gates on the clock network
     - 1,732
     - 15.14
   * - of which the two lowest buffer levels (10 and 11 below the port)
     - 1,303
     - 10.23
   * - of which below no gate
     - 670
     - 11.75
   * - Flops
     - 6,093
     - 11.34
   * - of which on the free-running ``clk``
     - 1,847
     - 8.07
   * - SRAMs: four ring banks, two live banks, two blob banks
     - 8
     - 11.00
   * - Other buffers and inverters
     - 14,447
     - 0.98
   * - Logic
     - 34,314
     - 0.72

Every tree buffer below our trunk is ``sg13g2_buf_16`` (1,321 of them, 14.48 mW), although a leaf drives eight
flops within 60 um. Flops on ``clk`` draw 4.4 uW each and those behind the unit gates a fifth of that. Each ring
bank draws 1.8 mW and each live bank as much, the blob banks 0.12 mW.

Bank enables on the workload
----------------------------

For each candidate bank we bound a counter into the 1.2 RTL (``scripts/power/r12/``, ``make power-activity-r12``)
that counts, over the 33,720 ``clk`` cycles of the workload run, the cycles in which its planned enable is true,
those in which its value changes and those in which it is clocked today. The planned enable is the bank's existing
load condition, with its unit's activity term where the unit has a gate. Registers on ``clk_ctl`` are sampled on
that clock, so they count at half rate. Enable share, not change share, decides: search_array's totals change in
13% of cycles but load in 19%, and argmin's level registers change in 13% but need loading in 0.6%.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 14 14 18

   * - Unit
     - Banks gated
     - Flops
     - Clocked today
     - Enable share
     - Left on their clock
   * - search_array
     - window, live, difference, total
     - 637
     - 0.461
     - 0.18 to 0.21
     - 6 stage flops
   * - argmin
     - level 2 and level 4 results
     - 135
     - 0.461
     - 0.006
     - 9 (valids, last level)
   * - compare
     - FIFO entries 1 to 3
     - 213
     - 0.219
     - 0.020 each
     - neighbourhood (duty 0.19), entry 0 (0.20), info queue (enable 9 to 11 levels deep), 20 control
   * - labeler
     - skid, commit, 32 blob slots, write, tail
     - 1,299
     - 0.078
     - 0 to 0.023
     - 737: enables through token_ready 14 levels deep, labels that a merge renames in part
   * - def_tx
     - two tile places, eight FIFO entries
     - 628
     - 0.025
     - 0 to 0.010
     - 198: status registers 8 to 9 levels deep, band counts
   * - blob_table
     - capture registers
     - 64
     - 1
     - 0.004
     - none
   * - tile_seq
     - 45 banks: band and frame information, queue entries, search and compare starts and rows
     - 599
     - 1
     - 0 to 0.205
     - 66: addresses and aligned pipeline at duty 0.40 to 0.44, control
   * - tracker
     - shift
     - 16
     - 1
     - 0.006
     - 1
   * - csr
     - seven event counters
     - 224
     - 1
     - 0 to 0.004
     - configuration and read data on ``clk_ctl`` (AXI inputs at half a period), handshakes, the held flag
   * - pix_rx
     - eight word slots, write address, frame and band information
     - 180
     - 1
     - 0 to 0.091
     - beat data and counters (duty 0.73)
   * - ref_rx
     - ring write, line counts, four queue entries
     - 170
     - 1
     - 0 to 0.091
     - 17
   * - ref_ring
     - the four capture registers at the SRAM pins
     - 128
     - 1
     - 0.27 to 0.28
     - column and window registers (duty 0.39 to 0.41)
   * - live_buf
     - the two capture registers
     - 128
     - 1
     - 0.23
     - live row (duty 0.37)

That makes 133 gates over 4,421 flops. The table by bank is ``build/power/predict_banks.tsv`` of
``scripts/power/predict.py``.

SRAM accesses
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Port
     - Access share
     - Needed
     - Plan
   * - Ring banks, read (each)
     - 0.375 to 0.383
     - 0.221 to 0.236
     - read only the banks whose words the 36-bit window takes (0.243 to 0.257)
   * - Ring banks, write
     - 0.046
     - 0.046
     - none
   * - Live banks, read
     - 0.186
     - 0.182
     - none: the rest are compare slots that are dropped after the read
   * - Live banks, write
     - 0.046
     - 0.046
     - none
   * - Blob banks
     - 0.0041
     - 0.0039
     - none

1.2 reads all four ring banks for every window, although a window of 36 bits starting at column *c* needs the high
word of the first beat always, its low word only for *c* below 32, and the second beat's words only from *c* = 29
and 61 on.

Latency budget
--------------

1.2's tree has 2.264 ns of insertion and 0.517 ns of skew at the slow corner, against limits of 2.7 and 0.6 ns, so
0.436 ns and 83 ps of headroom. The 115 MHz ECO cannot touch the tree, so the budget is spent in the base.

- A leaf buffer of ``buf_4`` in place of ``buf_16`` adds about 85 ps into eight flops at the slow corner, but every
  buffer above it then drives a fifth of the input capacitance. On release 1.0's placement the sized tree came out
  at 2.683 ns of insertion by the platform's wire estimate against 2.667 ns for the tree of ``buf_16`` (+16 ps), with
  skew 0.441 against 0.444 ns after balancing (``FLW-0921`` of the two trial trees).
- A bank gate adds its own delay (``sg13g2_slgcp_1``, about 0.25 ns at slow into one buffer) and the buffer below it,
  since the gate cannot drive a leaf within the 150 ps pin slew at typical. Gates hang from the nearest trunk
  buffer, ahead of the taps and the cluster heads, so a gated branch starts earlier than its ungated neighbours by
  the tap and head stages (0.3 to 0.6 ns), which covers the gate and its buffer. The balance step then pads the
  branches that arrive early, which costs pads, not insertion.
- No register sits behind two gates, so no path pays two gate stages.

Within a branch, the balance window is the widest branch's spread, and gated and ungated sinks of one region are
in separate branches. The result against this budget is in the results below.

Prediction
----------

Each flop clocked in every cycle draws about 3.7 uW at 110 MHz: 2.8 uW for its clock pin's internal energy and load
(``sg13g2_sdfrbpq_1``, typical Liberty) and 0.9 uW for its share of a ``buf_4`` leaf and wire. A gate clocked in
every cycle, with its share of a head, costs about 5 uW.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Lever
     - Predicted saving at 110 MHz
   * - 133 bank gates, 1,810 fewer flop clock edges per cycle, less the gates' own clock
     - 6.0 mW
   * - Tree sized by load below the trunk (placement estimate: the clock group from 34.0 to 18.0 mW at default
       activity; on the workload, where gated branches toggle less, taken as 40% of 15.1 mW)
     - 6.1 mW
   * - Ring reads cut by a third (about 4 mW per access per cycle on each bank, from the live and ring banks'
       figures)
     - 2.0 mW
   * - Total
     - 14.1 mW, or 25.1 mW from 39.2 mW (36% less)

The two clock levers overlap where a gated leaf is also downsized, so we expect the result between 26 and 30 mW.
That is under the goal of 33.29 mW with room for the 115 MHz revision, whose ECO adds about 1.8 mW by the period
alone.

Layout of 2.0: first pass
-------------------------

The first pass of the 2.0 base runs the committed flow from synthesis on 15 cores shared with a rebuild of release
1.2, and records each decision here as it was made.

*Synthesis.* 139 clock gates (six of 1.2 and 133 new), 6,098 flops and 36,637 logic cells without buffers and ties,
against 6,073 flops and 42,817 cells in 1.2: the hold multiplexers of the gated banks went with their gates. The
register comparison with 1.2's own synthesis (``make registers-r12``) kept all 6,073 names, found 3,082 flops in 48
banks with a new cell type and 25 added.

*Outline.* The floorplan first sized the core from the smaller netlist and made the die 36 um narrower, which moved
the SRAMs and left the spare flop of cluster 15 off its row. The outline is now release 1.2's, fixed, at 46.6% of the
core at the floorplan.

*Tree.* The clock gates were first given one head each at their nearest trunk buffer, and then one head per group
of gates in a 300 um square (139 gates under 20 heads). The tree builder refused the gated nets named from generate
loops (``CTS-0056``), which left them unbuilt and the insertion at 9 ns, so those nets lose their brackets ahead of it.
With one balance branch per group of gates, a head that fed a gate of 200 flops and one of 10 had a spread of its
own, and the placement estimate gave 2.976 ns of insertion and 0.729 ns of skew. With each gate a branch of its own,
inner tree buffers kept at ``buf_8`` or more and leaves sized down to ``buf_4``, it gave 2.921 ns and 0.556 ns
(``make check-clock`` on the tree database, platform wire estimate, which read 2.667 ns for release 1.0's tree whose
extracted insertion is 2.264 ns). Setup after the tree was +0.296 ns at slow and hold +0.080 ns at fast.

*Global route.* With every clock net that reaches no scan flop ruled (518 nets, 174 of them the balance pads' short
nets beside their gates), the global route did not clear the blob channel's west mouth in six rounds of 50
iterations. Ruling only nets of 50 um or more (224) and then only the trunk's own buffers with their heads and splits
(128) still left the mouth over, and the router began to drop the rule from nets there (``GRT-0273``). Held at
Metal4 and Metal5, the gated trees crowd the mouth, and let down to Metal2 they crowded the whole east side more
(overflow 4,487 after 20 iterations). A Metal3 reserve of 30% in place of 40% brought the mouth down to about 80
tracks over in 50 gcells, about 30 of which have no horizontal capacity at all under the Metal5 straps of the blob
banks. The rule now covers the trunk itself, from the root along the spine and the branches to the taps (8 nets),
and the global route ends after 30 iterations with what is left at the mouth for the detailed router.

The first global route of that setting took 497 s and ended with 80 tracks of overflow, having dropped the rule from
two trunk nets at the mouth (``clock_trunk_3_net``, ``clock_trunk_4_net``). Repair after it inserted 117 buffers and
resized 12 cells, and its incremental reroute had run for more than 30 minutes without a result when the session
ended, so detailed routing, the closure and every sign-off figure of the 2.0 layout are still open. The next pass
starts from that global route: the gates that now hang from the trunk buffer inside the blob channel should take a
trunk buffer outside it, so that their heads' wires stay out of the mouth.

A second pass took the gates off the trunk buffers at the ends of the runs, which stand in the channels, so that
they hang from the buffers before them (139 gates under 18 heads; 1,116 ``buf_4``, 271 ``buf_8`` and 185
``buf_16`` below the trunk). The tree's placement estimate read 2.960 ns of insertion and 0.540 ns of skew, latest at
blob_table's capture registers (``make check-clock``), and setup after the tree +0.230 ns, hold +0.080 ns. Its first
global route ended with 56 tracks of overflow and kept the rule on all 8 trunk nets, and its incremental reroute
after repair again ran for more than 20 minutes without a result before the session's landing. Detailed routing was
not reached in either pass.

The incremental global routes that the flow runs after each repair take neither the stage's congestion iterations
nor its leave to end with congestion: each ran 50 iterations per rule that it dropped, and the one after power
recovery stopped the stage (``GRT-0116``) in a trial without the repairs at global route. The hook now gives every
incremental end the stage's settings. In a third trial from the second pass's tree, without those repairs, the
global route and power recovery finished in 4 minutes with the same 56 tracks of overflow, and antenna repair placed
702 diodes for 150 violations and was still in its later rounds, each an incremental route of 30 iterations, at the session's landing, so detailed routing did not start.

A fourth pass started from the second pass's tree and looked at the global route before changing it. Of the nets
across the blob channel's west mouth, 22 were clock nets and 149 signal nets, against 6 and 122 in release 1.0's
tree: the labeler's slot gates and blob_table's capture gate have leaf nets with sinks on both sides of the mouth,
and every clock net below the trunk routes on Metal4 and Metal5 only. The same tree database was routed globally
with each setting alone (30 congestion iterations, 4 threads each):

.. list-table::
   :header-rows: 1

   * - Metal3 reserve
     - Clock layers below the trunk
     - Overflow (gcells)
   * - 30%
     - Metal4-Metal5
     - 56 (39)
   * - 30%
     - Metal2-Metal5
     - 74 (55)
   * - 30%
     - Metal3-Metal5
     - 79 (66)
   * - 40%
     - Metal2-Metal5
     - 181 (126)
   * - 20%
     - Metal4-Metal5
     - 26 (25)
   * - 15%
     - Metal4-Metal5
     - 4 (4)
   * - none
     - Metal4-Metal5
     - 0

The flow's stage with a 15% reserve ended its first route with 3 tracks over, two of them at SRAM pins beside the
banks' corners in gcells with no horizontal capacity, and its repairs went through (141 buffers for slew and
capacitance, then setup and hold). Antenna repair then placed 835 diodes, and its own reroute, which takes neither
the stage's iterations nor its leave to end with congestion, stopped the stage after 27 minutes (``GRT-0232``).
Without a reserve on Metal3 the first route had no overflow (15.7% of the routing resources used) and took 66 s,
repair added 150 buffers for slew and capacitance and 177 for setup, and antenna repair ended at 0 violations
after 169 jumpers, 494 diodes and 5 more jumpers. The stage took about 17 minutes. Its timing by the global-route
estimate, which reads about 0.6 ns worse than extraction, was -0.260 ns at 39 endpoints, the worst at the labeler's
write data registers that stand north of blob bank A while the bank's pins face the channel.

Many nets go round an SRAM in this floorplan. Measured as guide length more than twice the pins' half perimeter
plus 200 um, 215 nets of the 2.0 tree database detour (104 of them around the blob banks), against 116 in release
1.0 (40 around the blob banks). The placer does not see the SRAMs as routing obstacles, so the capture registers of
blob bank A's read data and the labeler's write data registers sit north of the bank, across it from its pins.

*Routed base.* From that global route the detailed router reached 0 violations in 10 minutes, and two rounds of
antenna repair after it placed 79 diodes; the flow from synthesis to GDS took 44 minutes on 8 threads. Sign-off's
power check on the routed base, with the workload's activity, read 19.337 mW against 39.17 mW for release 1.2's
base, a saving of 51% where the plan predicted 36% (``signoff run --only power`` on the base of 65d03d6's flow).
Its timing before the closure ECO was -2.696 ns of setup and -0.598 ns of hold at sign-off: nets that run round the
ring and blob banks (up to 412 fF on a cell that drives them), and blob_table's capture gate, placed north of bank
A, driving the wire round the bank to the buffer below it in the channel (296 fF, 1.86 ns of slew, its branch
1.8 ns late).

*Closure.* The closure ECO now runs in rounds, each from sign-off's extraction of the round before. Each round
repairs what the one before left, since the nets that repair adds are estimated from placement until they are
routed, and some of them then run round a bank. The rounds added, in the order that sign-off showed the need:

.. list-table::
   :header-rows: 1

   * - Step in the ECO
     - Cause at sign-off
   * - the buffer below a clock gate that stands across an SRAM moves beside the gate, as ``buf_16``
     - blob_table's capture branch 1.8 ns late, hold -0.598 ns
   * - repair sees test_mode's net without its constant
     - 582 pins of test_mode (139 gates and their diodes) at 9.8 ns of slew
   * - far registers of a leaf get a buffer for each side of a macro
     - a leaf buffer put between two registers on opposite sides of the blob banks, 274 ps of clock slew
   * - no new ``buf_1`` or ``buf_2``
     - a ``buf_1`` from repair drove 163 fF once routed (0.84 ns)
   * - a delay cell ahead of u_write_gate's clock pin, and one ahead of each of its leaves without a port register
     - 29 blob_write_data registers up to 0.42 ns short, every path that they launch 2.7 ns to spare
   * - a delay cell ahead of each leaf whose register is within 0.03 ns of missing setup, where the leaf's registers
       launch with 0.5 ns to spare
     - four slot_blob registers 0.02 to 0.04 ns short through five rounds
   * - a delay cell at the D pin of each reset synchronizer's first stage
     - hold from rst_n in shift mode, 3 ps short
   * - the changed nets routed globally before setup repair
     - ``RSZ-0074`` on a net that the round had changed and not yet routed

.. list-table:: Sign-off after each round (``--only slack,electrical,clocks,power``)
   :header-rows: 1

   * - Round
     - Setup (ns)
     - Hold (ns)
     - Other checks
     - Power (mW)
   * - 1
     - -0.918 (57 endpoints)
     - -0.140
     - 586 slew pins, 6 capacitance pins, 4 clock pins
     - 19.359
   * - 2
     - -0.845 (53)
     - -0.183
     - 10 slew pins, 2 clock pins
     - 19.370
   * - 3
     - -0.417 (32)
     - -0.003 (shift)
     - pass
     - 19.374
   * - 4
     - -0.034 (4)
     - +0.088
     - port skew 0.594 ns (limit 0.5)
     - 19.377
   * - 5
     - -0.130 (11)
     - +0.087
     - pass
     - 19.376
   * - 6
     - -0.041 (4)
     - +0.088
     - pass
     - 19.376
   * - 7
     - +0.049
     - +0.088
     - pass
     - 19.376

*Power of the closure database.* By group (``make power-groups`` on the closure database, from the power check of
that last run, against release 1.2's base from the same script; the one-go build's column is from its full sign-off,
described below):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.2 base (mW)
     - 2.0 closure, staged (mW)
     - 2.0 closure, one-go build (mW)
   * - clock tree (gates included)
     - 15.143
     - 4.811
     - 4.920
   * - flops
     - 11.338
     - 4.079
     - 4.075
   * - SRAMs
     - 10.996
     - 8.969
     - 8.969
   * - logic
     - 0.720
     - 0.590
     - 0.592
   * - other buffers and inverters
     - 0.975
     - 0.927
     - 0.916
   * - total
     - 39.173
     - 19.376
     - 19.473

The tree fell by more than the plan's 6.1 mW for sizing and its share of the gates, because the leaves at
``buf_4`` and the gated branches that stop between loads both count there. The SRAMs saved 2.0 mW, as predicted for
the ring reads by need. The 115 MHz revision is not built, so its figure is not measured.

*What the closure left open.* The project's clock check on the closure database reads 3.183 ns of insertion and
1.284 ns of skew against 2.7 and 0.6 ns (mean 2.120 ns). Of the 131 sinks after 2.45 ns, 64 are blob_table's capture
registers, whose branch runs from the gate north of bank A round the bank (3.03 ns without any skew cell), and 64
are the labeler's write registers behind the skew cells that close setup there (3.18 ns). Sign-off's own clock
checks (port skew, slew, tree) pass. The spare fabric keeps 1.2's sites, and 8 registers lie up to 465.8 um from a
spare flop, over 450 um. At 115 MHz the closure database reads -0.346 ns of setup with 201 endpoints short
(``make eco115-timing``), which the 115 MHz ECO rounds have still to take. A first round from it (``make
eco115_r1``) moved 6 of 669 cells on failing paths, and its setup repair stopped after 312 iterations at -0.172 ns by
its own estimate with ``GRT-0703`` (no routed segment at a pin). Its fallback to sizing alone stopped on the same
error after 797 iterations, and so did a trial that also routed repair_design's nets globally before setup repair,
so that round has no database yet.

*Tree round and trim round.* Two rounds follow the seven (``ECO_TREE`` in flow/scripts/eco.tcl, steps in
flow/scripts/eco_tree.tcl), since after the seventh the project's clock check read 3.108 ns of insertion and
1.241 ns of skew: the write branch behind its skew cells, two of its registers at 3.09 and 3.11 ns. The eighth round (the tree round) removes every leaf skew cell (53) and the far-register
buffers that drive only another one, moves clock buffers that stand across an SRAM from their driver back beside
it (2), gives launch-critical registers (less than 0.493 ns of setup slack on what they launch, the 115 MHz
revision's 0.393 ns less period and 0.1 ns) an earlier clock from higher up their own branch, no earlier than the
tree's earliest register (13 of 24), and steps down the pad ahead of one gate whose registers launch such paths. Its
setup repair removes no buffer, since a removal while the global router works incrementally stops the session
(``GRT-0703``). The ninth round (the trim round, the closure database) works on the eighth's extraction: three early
delays a step down, two far-register buffers of the write branch fed from its gate's first net, the write gate's
skew cell down from ``dlygate4sd2`` to ``dlygate4sd1``, and a delay cell or a larger pad ahead of 29 gates whose
registers capture paths with less than 0.493 ns, each within a ceiling of the earliest register plus 0.55 ns.

*The closure in one make run.* A clean build of the flow of 155184a (``make place backend eco`` from an empty
``build/`` on 8 pinned threads, 20:37 to 23:56 on 2026-12-26) built the base and all nine rounds in one go. The base
reproduced the earlier base's sign-off figures exactly (setup -2.696 ns, hold -0.598 ns). The rounds did not
reproduce the staged ones, since every round now runs the whole script, steps of later rounds included:

.. list-table:: Sign-off's slack check after each round of the one-go build (``--only slack``)
   :header-rows: 1

   * - Round
     - Setup (ns)
     - Hold (ns)
     - Round's time (min)
   * - base
     - -2.696
     - -0.598
     - 62 to GDS
   * - 1
     - -1.084 (33 endpoints)
     - -0.042
     - 26
   * - 2
     - -0.381 (2)
     - +0.071
     - 26
   * - 3
     - +0.064
     - -0.087 (2, ring write data)
     - 9
   * - 4 to 7
     - +0.064
     - +0.071
     - 9 to 10 each
   * - 8 (tree)
     - +0.066
     - +0.028
     - 11
   * - 9 (trim, closure)
     - +0.272 (full sign-off)
     - +0.078
     - 12

In rounds 4 to 7 setup repair stopped at once on ``RSZ-0074`` (a global route that reaches 2 of a net's 8 pins),
and the sizing that follows found nothing more: round 4 repaired round 3's two hold misses, and rounds 5 to 7
changed no figure. They cost about 33 minutes of a clean run and are kept so that the chain stays the one that was
measured. Sign-off's full run on the closure database (``signoff run signoff/elaenia_aoi.toml --record``) ended in
``SIGNOFF PASS elaenia_aoi: 30 passed`` with setup +0.272 ns, hold +0.078 ns and 19.473 mW; the trim round's capture
delays account for the rise from +0.066 ns.

.. list-table:: The project's clock check on the one-go build's rounds, slow corner, each with its extraction
   :header-rows: 1

   * - Database
     - Earliest register (ns)
     - Mean (ns)
     - Insertion (ns)
     - Skew (ns)
   * - round 6 (as round 7)
     - 1.867
     - 2.103
     - 3.108
     - 1.241
   * - round 8 (tree)
     - 1.867
     - 2.100
     - 2.634
     - 0.767
   * - round 9 (closure)
     - 1.870
     - 2.133
     - 2.532
     - 0.662

The closure's tree meets the 2.7 ns insertion limit and misses the 0.6 ns skew limit by 62 ps. Its latest registers
are the labeler's write branch (60 registers after 2.4 ns, up to 2.532 ns), which stays late for the setup of the
commit paths that it captures, and 25 slot registers behind the capture delays; its earliest are csr's counters,
def_tx's tile and FIFO banks and tile_seq's queue (1.87 to 1.95 ns). At 115 MHz the closure database reads
-0.123 ns of setup with 18 endpoints short (``make eco115-timing``), against -0.346 ns and 201 for the staged
closure, since the tree round clocks the commit registers earlier. The two 115 MHz rounds from it (``make eco115``)
read -0.809 ns after round 1 and -0.728 ns after round 2 (45 endpoints, ``commit_end`` to ``blob_write_data``):
round 1's setup repair strung 5 rebuffer chains of 46 cells (the longest 24) on the commit paths, and round 2
removes only the chains that its own repair builds, so about 25 of round 1's rebuffer cells stand in series on the
worst path (2.9 ns of the path's delay). The rounds changed 0.64% of the closure's cells at most, and the round-2
database passes every other check of its full sign-off. Round 2 now removes every rebuffer chain of its database (571fee0): from the same round-1
database and extraction it removed 12 chains of 99 cells (0.73% of the closure's cells changed) and read -0.543 ns
with 33 endpoints short by sign-off's slack check (TNS -2.824 ns against -8.615 ns); that database has had no full
sign-off.

*Sizing rounds at 115 MHz.* Rounds that add buffers by estimate lose them once routed, while a resized cell keeps its
wires, so the 115 MHz rounds now resize and add no buffer (``ECO115_SIZING`` in eco/eco115.tcl). The resizer's own
buffer removal cannot run on these databases (``RSZ-0074``: it builds a net's tree from its detailed route, and
``_03663_``, the labeler's select net on the worst path, reaches one of its pins there, also after its wire was
destroyed and routed again, after a full global route, and with the net or its driver set dont_touch;
``GRT-0703`` with the router working incrementally), so flow/scripts/series_buffers.tcl removes them one at a time
with the router stopped: a buffer on a path under the margin whose output drives a single input goes, and goes back
where its load's slack gains nothing. The paths of the one-go closure ran through many such buffers (the worst, from
``tail_discard`` to ``blob_write_data[47]``, through fifteen). Staged from the one-go closure database on 7 threads, each
read by sign-off's slack check:

.. list-table:: 115 MHz sizing rounds on the one-go closure database (``signoff run --only slack``)
   :header-rows: 1

   * - Round
     - Setup (ns)
     - Endpoints short
     - Cells changed
   * - closure database as it stands
     - -0.123
     - 18
     - -
   * - sizing alone (19 cells resized)
     - -0.084
     - 12
     - 0.07%
   * - series buffers (27 removed, 5 put back) and sizing, 6d0dcb1
     - -0.034
     - 2
     - 0.11%
   * - the same again from that database, 6e77ad3
     - -0.024
     - 2
     - 0.01% more

Each round read within 15 ps of its own session's estimate. A first trial that kept no macro test removed 45
buffers, among them those of the labeler's ``write_info`` nets, 260 um across a bank of the blob table from their
drivers to ``blob_write_data``: the global route took them over the SRAM and the detailed router was left with about
200 shorts with its supply pins after 17 iterations, so that trial was stopped. The closure rounds now keep any
buffer whose joined net's box meets a macro, and the 115 MHz rounds keep one only where a macro stands across the
straight way from driver to load. What is left short on this database is two ``blob_write_data`` registers whose data
cross a bank of the blob table behind a ``buf_16`` that drives 314 fF (0.38 ns of slew at the register, 0.44 ns of
setup time) after an ``o21ai_1``, which has no larger size in the kit. The third round's database had a full
sign-off (``signoff run signoff/elaenia_aoi_eco.toml -D round=eco115_s3 -j 7``, 05:47 to 06:50 on 2026-12-27):
``SIGNOFF FAIL elaenia_aoi_eco: 30 passed; failed: slack, record``, with setup -0.024 ns (2 endpoints), hold
+0.078 ns, frozen 6 of 6, equivalence, DRC, LVS, antenna and routing passing, 20.357 mW on the workload (goal at most
34.82 mW) and a disturbed share of 0.11% of the closure's cells (goal at most 4%); record fails because the recorded
figures are those of the earlier round 2. The metal-change rehearsal on a scratch copy of that database (``make
signoff-rehearsal_eco115 rehearsal_start_rehearsal_eco115=eco115_s3``, 06:51 to 07:08) changed the ID's minor
revision on spares as in the base and passed frozen, antenna and routing; its slack check read -0.024309 ns, the
database's own figure to the picosecond, so the change cost no setup, and failed with it. Its views (``make views
views-release-1.2 REVISION_VARIANTS="closure eco115_s3" VIEWS_SIGNOFF_eco115_s3=build/signoff/eco115_s3_full``, each
corner's timing view in a session of its own) gave ``PIN ORDER PASS: eco115_s3 equals release 1.2`` and ``ABSTRACT
PASS`` against 1.2's digest, with 323 pins carrying their antenna figures and limits. These rounds ran on the one-go
database and are not the revision.

*Fabric and rounds of the current flow.* Two causes of the one-go build's misses are taken out in the flow: the spare
fabric is chosen from the 2.0 placed database (``make spares-fabric``, 33 clusters; 32 left registers of the ring
465.8 um from a spare flop), and the closure has seven rounds: four of repair (rounds 5 to 7 of the one-go build
changed nothing), the tree round, and two trim rounds, the second on sign-off's extraction of the first, since the
one trim round left the write branch 0.13 ns later than it had estimated. The staged build of this flow from the
one-go placement and its figures are in runs/release.rst.
