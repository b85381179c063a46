First full pass: routing, GDS and sign-off
==========================================

The frozen RTL (0b7cf5a) was taken from a clean build folder through synthesis, placement, the planned clock trunk
(runs/clock_tree.rst), global and detailed routing, fill and GDS with ``make place backend``, on 8 pinned threads.
The flow commit is named in the run table. The whole backend took 42 minutes, most of it in detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Peak memory (MB)
   * - Synthesis (``1_2_yosys``)
     - 39
     - 441
   * - Global placement
     - 206
     - 906
   * - Clock tree and repair
     - 117
     - 734
   * - Global route, repair and antennas
     - 565
     - 1,495
   * - Detailed route
     - 1,421
     - 4,040
   * - Final report
     - 105
     - 1,555

Global route
------------

With the tree built, global routing did not converge at the west mouth of the blob channel. The two blob banks are
702.83 x 136.97 um each, so every net of the 80 um channel leaves it by that mouth, and the router was short of one to
three horizontal tracks in about 20 gcells (``capacity:20 usage:22`` at x 1771 to 1807 um, y 547 to 662 um). It kept
disabling the non-default rule of clock nets there and stopped with GRT-0116. A lower Metal3 reserve over the channel
alone made it worse (overflow in over 100 gcells, many at the banks' west ends). Metal3 now keeps 60% of its tracks
everywhere (reserve 0.40 instead of 0.50), and Metal5, which carries less than a tenth of the demand, keeps all of
them. Global routing then ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          223031         93781           42.05%             0 /  0 /  0
    Metal3          518527        193575           37.33%             0 /  0 /  0
    Metal4          545266         57103           10.47%             0 /  0 /  0
    Metal5          904660         76125            8.41%             0 /  0 /  0

The congestion map below is drawn from the router's guides (``scripts/congestion_map.py``). It gives the share of
each gcell's tracks that the guides cover, after the reserves, from blue through green and yellow to red at full use,
with magenta over it. The guides are wider than the routes, so it reads higher than the router's own count, which is
zero overflow. The blob channel's mouth and the channel between the ring and the blob banks are the crowded places.

.. image:: congestion.png

Detailed route
--------------

Detailed routing took 11 rounds from 14,883 violations to none, with 3.00 m of wire and 383,439 vias. Antenna
checks found nothing after global and after detailed routing.

Sign-off of the routed base
---------------------------

``signoff run signoff/elaenia_aoi.toml`` on the base's routed database gave 25 checks passing and four failing (30
minutes on 8 threads, most of it the DRC deck). DRC, routing, antenna, IR drop, power, gate-level simulation,
equivalence, crossings and the function checks all passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the routed base
   * - slack
     - setup -2.644 ns (func, slow), 45 endpoints; hold -0.048 ns (fast), 6 endpoints
   * - electrical
     - 64 pins over the slew limit (worst 4.713 ns against 2.507), 47 over the capacitance limit (worst 411 fF against 300)
   * - clocks
     - clock-pin slew 265 ps at typical against 150, 13 registers
   * - lvs
     - one short between two neighbouring nets at x 2293 um, y 119 um

The worst path shows the cause::

    2  368.4549    4.7008    3.5360   10.2057 ^ _113737_/Y (sg13g2_a21oi_1)
    ...
                                      -2.6441   slack (VIOLATED)

``_113737_`` sits in the ring channel and drives two gates 257 um south of it, on the other side of the odd ring
banks. No net can cross a bank below Metal5, so the routed net runs round the row of banks and carries 368 fF. The
placer and both the placement and the global-route estimates saw a short net, so no repair before routing fixed it.
The capacitance misses on the blob banks' ``B_DOUT`` pins and the clock slew at the blob table's read registers have
the same cause: registers placed on the far side of a bank from the pins or the leaf buffer that they hang on.

Closure ECO
-----------

The fix is a scripted stage on the routed database (``make eco``, ``flow/scripts/eco_extract.tcl`` and
``flow/scripts/eco.tcl``), in the variant ``closure``. It extracts the routed wires in a session of its own, then

- moves each register whose clock slew is over 0.16 ns at slow to the nearest leaf buffer of its own branch that
  drives fewer than 8 loads (13 registers, most of them beside the blob and ring banks);
- repairs slew, capacitance and fanout, then puts a ``sg13g2_buf_8`` beside the driver of every net whose extracted
  slew at a load is past two thirds of its limit (79 nets), since the resizer's own wire estimate does not see a net
  that runs round a bank;
- repairs setup with a 0.35 ns margin and hold with 0.15 ns, for the 12% more capacitance of sign-off's slow corner
  and the lower hold that its fast corner read;
- legalizes only the new and resized cells, and routes again the nets of every new, resized or moved cell, the clock
  nets that registers left or joined, every net with a non-default rule, and the two nets of the base's LVS short
  (1,659 nets), keeping every other wire.

The ECO added 61 buffers in repair, 79 at long nets and 501 for hold, and resized 23 cells. The base's extraction
read WNS -1.80 ns and hold -0.07 ns with nominal parasitics before it.

Four ECOs were needed to find that shape, each signed off or stopped at its first faults:

.. list-table::
   :header-rows: 1

   * - ECO
     - What went wrong
     - What changed
   * - Changed nets alone routed again, extraction in the ECO session
     - The router stopped on untouched nets at block and SRAM pins (DRT-1010, wires it read as diagonal)
     - every net routed again
   * - One round, every net routed again
     - 9,812 Min_Area and 10 Metal2 spacing markers (extraction drops the router's patches, and the database was written
       after it); setup -0.123 ns; 9 slew, 11 capacitance and one fanout miss (a register moved onto a full leaf
       buffer); LVS clean
     - write before extracting; leaf buffers with room only
   * - Two rounds, every net routed again
     - setup -0.641 ns and port skew 0.924 ns: the second round moved the ``def_tx`` clock gate onto a leaf net, and
       rerouting every net gave new detours
     - registers only move; extraction in a session of its own, so that the ECO keeps the other wires
   * - One round, changed nets only
     - 43 trunk clock nets open and Min_Area on Metal4 and Metal5 (kept wires of nets with a non-default rule); setup
       -0.135 ns, hold -0.050 ns; 9 slew and 9 capacitance misses; the LVS short still there
     - nets with a non-default rule and the two shorted nets routed again; buffers at long nets; larger margins

Closure run
~~~~~~~~~~~

The first run of this shape buffered long nets with ``insert_buffer -net`` and signed off at setup -0.149 ns (3
endpoints of the ring's window cut), 4 SRAM read-data pins over 64 fF, 270 ps of clock slew at 4 registers, and an
rtl miss. The final ECO buffers them by their loads (``-load_pins``). ``signoff run signoff/elaenia_aoi.toml
--record`` on its database (33 minutes on 8 threads) gave SIGNOFF OPEN: 25 checks pass, DRC, LVS, routing, antenna,
IR drop, power, gate-level simulation, equivalence with the synthesized netlist, crossings and the function checks
among them, and the four that fail are listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Check
     - Routed base
     - Closure ECO
   * - slack
     - setup -2.644 ns, 45 endpoints; hold -0.048 ns
     - setup -0.023 ns, 2 endpoints, -0.033 ns in all; hold +0.057 ns (fast)
   * - electrical
     - 64 slew and 47 capacitance misses
     - no slew miss; 4 SRAM ``B_DOUT`` pins over their 64 fF (worst 80.6 fF, slow)
   * - clocks
     - 265 ps of clock slew at 13 registers
     - 255 ps at 4 blob-table read registers; insertion 1.918 ns, skew 0.516 ns, port skew 0.263 ns
   * - lvs
     - one short
     - clean
   * - rtl
     - pass
     - 57 RTL registers without a partner, so 215 next states and one output compare wrong

The run's check lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 21 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 60 s
    PASS  placement    3 of 3 items passed, 60 s
    PASS  crossings    4 of 4 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  parasitics   3 of 3 items passed, 90 s
    OPEN  electrical   13 of 19 items passed, 94 s
    OPEN  slack        41 of 42 items passed, 95 s
    PASS  corners      12 of 12 items passed, 98 s
    PASS  exceptions   3 of 3 items passed, 196 s
    PASS  constrained  19 of 19 items passed, 196 s
    OPEN  clocks       11 of 13 items passed, 196 s
    PASS  sdc          20 of 20 items passed, 197 s
    PASS  macros       15 of 15 items passed, 344 s
    PASS  gatesim      24 of 24 items passed, 354 s
    PASS  power        3 of 3 items passed, 413 s
    PASS  routing      6 of 6 items passed, 467 s
    PASS  mutants      2 of 2 items passed, 613 s
    PASS  ir           2 of 2 items passed, 625 s
    PASS  lvs          12 of 12 items passed, 742 s
    OPEN  rtl          3 of 6 items passed, 761 s
    PASS  drc          3 of 3 items passed, 1998 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN elaenia_aoi (not signed off): 25 passed; open: rtl, slack, clocks, electrical; not applicable: frozen

The two setup misses end at ``u_labeler.blob_write_data[54]`` from ``u_labeler.commit_end``, where the ECO's setup
repair stopped short of its margin.

The rtl miss is not understood yet. The check finds no partner for 57 registers of the RTL (``u_tile_seq.slot_live``
and argmin results among them) in the closure netlist, while the equivalence check proves every register and output
of the closure netlist equal to the synthesized netlist, and rtl passed on the routed base with the same synthesized
netlist. Buffering the long nets by their loads instead of their driver, which keeps every driver's net name, did
not change it.

The clock tree, measured by ``make check-clock`` on sign-off's slow extraction of the closure database, has an
insertion delay of 2.289 ns and a skew of 0.542 ns, SRAM clock pins included (limits 2.7 and 0.6 ns). The scan shift
simulation passes through all eight chains of the closure netlist. IR drop is 0.058% (0.69 mV) on each rail, fed at
the 410 crossings of each net, and the workload draws 39.2 mW at 110 MHz, 15.3 mW of it in the clock tree and 11.0 mW
in the SRAMs.

The placement of the blob table's read registers and of logic on the far side of the ring banks from its pins
caused most of the misses, so the next step belongs to placement (keeping those cells in
their channels) rather than to more ECO rounds.
