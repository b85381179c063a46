Functional ECO of release 1.1
=============================

Release 1.1 adds the class masks of specification revision 1.1 to both routed layout revisions of release 1.0, without
implementing the block again. The 1.1 RTL and testbench are a patch to a copy of the frozen sources
(``eco/masks/source.patch``, written into ``build/r11`` by ``make r11-source``), and ``make r11_base`` and ``make
r11_eco115`` patch the 1.0 databases that ``make`` rebuilds: the base's closure database and the 115 MHz revision's
round 2. Each revision takes two scripted stages, the patch (``eco/masks/masks.tcl``) and a repair round on sign-off's
extraction of the patched database (``eco/masks/repair.tcl``).

Where the patch goes
--------------------

Synthesis of 1.1 with the flow's own settings keeps every one of the 6,054 register names of 1.0 and adds 18:
``u_csr.mask_extra``, ``u_csr.mask_missing`` and ``u_pix_rx.frame_masks[0]`` to ``[15]``. ``eco/masks/points.py``
compares the two netlists' register names and stops on any name that 1.1 loses (``make masks-selftest`` shows it
failing on a netlist with one register renamed). It then finds the three points where 1.0 logic changes function, by
name in the 1.0 synthesized netlist, following buffers back to the first cell that the routed database still holds:

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Point
     - Driver in the database
     - Change
   * - ``u_pix_rx.frame_start``
     - ``_094471_`` (NOR2)
     - read only: it writes the mask table's entry of the frame that starts
   * - ``u_def_tx.accept``
     - ``_093781_`` (inverter)
     - unchanged; its NAND2 ``_093779_`` reads the FIFO's room through a new NOR2B that clears it for a masked blob
   * - ``u_def_tx.drop``
     - ``_095014_`` (AOI21)
     - unchanged but for its OR input, the same room net, which a new OR2 joins with the mask term

``offer`` itself does not survive synthesis, but ``accept`` and ``drop`` are ``offer`` gated by the room in the FIFO
(neither full nor held by a waiting status), and in the netlist both read one net for the room: ``accept`` ANDs it
with the offer, and ``drop`` is low when it is high. Gating the room on each side gives 1.1's function and keeps the
late offer path as it was. The mask term is the blob's class mask in the table entry of the finishing tile's frame,
ANDed with ``read_pipe[1]`` so that overflow records stay as they are. Two earlier placements of the term on the
drivers themselves (an inverter turned into a NOR2, an AOI21 into an AOI221) cost the 115 MHz revision 0.07 ns and
0.3 ns of setup at sign-off's patch extraction.

The rest is new logic on existing registers and ports: the write of ``CONTROL`` byte 0 (from ``s_csr_awready``, the
valids, the strobe and ``awaddr``), the two mask registers and their hold muxes, the read terms ORed in at the D pins of
``s_csr_rdata[2]``, ``[3]`` and ``[12]`` behind their hold logic, the table's write decode from the inverted
``frame_number`` registers (they reset to 0 for a count that resets to all ones), the 16 table registers, and the
lookup of the finishing frame (``tiles[56:54]`` or ``tiles[114:112]`` by ``read_parity_pipe[1]``) by two 4-to-1 and one
2-to-1 multiplexer per class.

New registers are scan flops on the clock leaf of their tree nearest to them that has room for one more sink, their
reset and scan enable tapped from the nearest net of those trees with fewer than eight loads, and each goes into the
scan chain of the nearest old register on its clock, right after it. New cells are placed at the mean of the pins that
they connect to, and legalized with every old cell locked. Nets whose pins changed are routed again, and so are the
clock tree's nets with a non-default rule, since kept they came out half routed (42 to 60 nets without full
parasitics in sign-off's extraction of a trial that kept them).

The repair round reads sign-off's parasitics of the patched database, sizes cells on failing setup paths without new
buffers, repairs hold to a margin of 0.02 ns and puts an ``sg13g2_antennanp`` beside the first gate of the four inputs
that the strict antenna deck flagged on the 115 MHz revision's 1.0 GDS (runs/antenna.rst).

Trials
------

Four trials on the staged 1.0 databases (the build of the 627399d clean-checkout run, whose databases match
``eco/masks/release_1.0.sha1``) set the scripts' present form.

- Rerouting only the nets whose pins changed, and keeping the clock tree's other wires, left 56 (base) and 60 (115 MHz)
  clock nets with partial parasitics in sign-off's extraction, so every net with a non-default rule is routed again,
  as in the timing ECO.
- The mask term on the drivers of ``accept`` and ``drop`` (a NOR2 for the inverter, an AOI221 and then an A21O with a
  NOR2 for the AOI21) cost the 115 MHz revision up to 0.31 ns of setup on ``read_parity_pipe[1]`` to
  ``status_second``. On the room net, which only the early side reads, the patched 115 MHz database read -0.011 ns
  at 2 endpoints, and the repair round sized one cell.
- With the NOR2 on ``accept``, the repair round stopped in the resizer on the 115 MHz revision (RSZ-0074 on
  ``net18861``, an untouched labeler net, "found route to 1 pins, expected 2"), also with the router's guide updates
  saved and with the global routes rebuilt once. With the final patch the same round ran and sized one cell. The
  cause is not found. The round now runs a repair only when a path misses its margin.
- The first full sign-off of both patched revisions failed ``equiv`` (599 of 6,072 registers: the 16 table
  registers and what ``accept`` and ``drop`` feed) and ``rtl``. Synthesis flattens an unpacked array with element 0
  at the top, so the table registers were named in the wrong order and the lookup read the other tile's frame. The
  names were found by evaluating the 1.1 netlist's write decode of each table register, and the load condition of
  ``tiles[54]`` in the 1.0 netlist. The same sign-off passed ``slack`` on the base (after its repair round),
  ``gatesim``, ``bench`` with the mask runs, ``coverage``, ``mutants``, ``electrical`` and ``routing``.

Results
-------

The staged run used the committed scripts of this record, stage by stage with ``make r11_base r11_eco115`` and ``make
signoff-r11_base signoff-r11_eco115``, on cores 0-6 and 7-13, from release 1.0's databases as the 627399d
clean-checkout run built them (their SHA-1 match ``eco/masks/release_1.0.sha1``). Slack is sign-off's, setup at the
slow corner in func and hold at the worst mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Database
     - Base setup
     - Base hold
     - 115 MHz setup
     - 115 MHz hold
   * - 1.0 (627399d sign-off)
     - +0.0002 ns
     - +0.006 ns (slow)
     - +0.015 ns
     - +0.066 ns (shift, fast)
   * - patched, before repair
     - -0.0355 ns, 3 endpoints, TNS -0.046 ns
     - +0.005 ns
     - -0.0094 ns, 2 endpoints, TNS -0.011 ns
     - +0.068 ns
   * - 1.1, after the repair round
     - +0.2415 ns
     - +0.067 ns (shift, fast); func +0.112 (slow), +0.083 (fast)
     - +0.0337 ns
     - +0.067 ns (shift, fast); func +0.146 (fast)

The base's misses after the patch are on the labeler path ``commit_class`` to ``slot_blob[129]``, which the patch
never touched. The router's new wires near it slowed it by 37 ps (``_096550_`` to ``_147338_`` in the path report),
and one upsized cell and one hold buffer of the repair round cleared it. The 115 MHz misses are on
``read_parity_pipe[1]`` to ``status_second``, the offer path, 9 ps over, and one upsized cell cleared them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off of 1.1
     - Base (``signoff/elaenia_aoi_r11.toml``)
     - 115 MHz (``signoff/elaenia_aoi_eco_r11.toml``)
   * - Cells added, removed, resized, moved (frozen check, from the 1.0 database)
     - 79, 0, 1, 1; 353 nets routed again
     - 78, 0, 1, 0; 286 nets routed again
   * - Patch share (goal at most 0.005)
     - 0.00142
     - 0.00138
   * - Timing ECO and patch from the base's closure database (goal at most 0.04)
     - -
     - 0.0127
   * - Frozen ports, pins, pin order, outline, clock tree
     - 6 of 6, the 18 new registers listed
     - 6 of 6, the 18 new registers listed
   * - equiv, rtl (1.1 netlist and RTL)
     - pass, pass
     - pass, pass
   * - Power, IR drop
     - 39.15 mW, 0.058%
     - 40.94 mW, 0.061%
   * - Clock-pin slew
     - 80.2 ps
     - 87.1 ps
   * - DRC, LVS
     - 0 (main and extra rules), clean
     - 0 (main and extra rules), clean

Both full sign-offs passed 30 checks and failed only ``record``, since ``runs/signoff.csv`` had no row for either
configuration yet::

    SIGNOFF FAIL elaenia_aoi_r11 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL elaenia_aoi_eco_r11 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The figures were then recorded from the same databases with ``--only bench,size,placement,routing,power,slack,
exceptions,goals,record --record`` and, for the change shares, ``--only placement,frozen,goals,record --record``. The project's own scripts on both 1.1 databases:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Script
     - Base
     - 115 MHz
   * - Scan shift (``make check-scan``)
     - PASS, 8 chains, 6,072 flops
     - PASS, 8 chains, 6,072 flops
   * - Four-state reset on the database's netlist
     - PASS, 10 control outputs
     - PASS, 10 control outputs
   * - Clock tree on sign-off's slow extraction (limits 2.7 and 0.6 ns)
     - PASS, 2.278 ns, skew 0.538 ns
     - PASS, 2.293 ns, skew 0.552 ns
   * - Strict antenna deck on the GDS
     - 0 over 31 rules
     - 0 over 31 rules (1.0: 4 inputs at 203-205)

The changed areas of the base, the patch's cells highlighted and the signal wires hidden: csr by the AXI4-Lite pins,
and the mask table between pix_rx and def_tx, whose cells the placement spread toward both.

.. image:: functional_eco_csr.png

.. image:: functional_eco_table.png

The one ``make signoff`` of a clean checkout of a6eb087 repeated these results: both patched and repaired databases
have the SHA-1 of the staged run's, every sign-off figure is the same, and both configurations passed with
``--release`` at 34cfa25 (runs/release.rst). The mutant draw of the 1.1 configuration reaches the new logic (no module is kept out), but its
default draw picked no mutant there; 14 hand-made mutants of the new logic were run on a scratch copy, 12 were caught
and 2 cannot be seen at the ports (the table written in every cycle, which only touches the entry of a frame eight
numbers back, and the table without its reset, since every frame writes its entry before ``def_tx`` reads it). At a
``--release`` run the mask runs, which are an extra bench, do not count toward coverage and mutants.
