Repairs of revision 1.2
=======================

Six defects were found in the RTL of revision 1.2 as it stood for release 2.0 (commit 9e6d62b). Each is seen at the
ports with legal input at both search ranges. Each repair came with a testbench run that fails on the old RTL and
passes on the new one. The function revision stays 1.2 (``ID`` 0xAE1A2102), since no feature was added.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Defect
     - Cause
     - Repair
     - Run
   * - Overflow tiles slower than the camera
     - After its 129th run an overflow tile still took all 34 compare reads and one labeler cycle a row
     - ``compare`` counts the runs of each pass and raises ``compare_overflow`` past 128, and ``tile_seq`` makes
       the next read the pass's last (a654561)
     - ``dense_runs``, case ``overflow_tiles``
   * - Cut frames hold ring rows and queue entries
     - ``ring_free_line`` and the reference frame pop moved only on band events, and a cut frame adds none
     - ``pix_rx`` sends ``frame_closed`` with a frame's last band or its cut. ``tile_seq`` counts closed frames,
       pops the head of the queue once its frame has closed, and frees the rows below the head (cd084f4)
     - ``cut_frames``, case ``cut_frames``
   * - Mask table aliased by eight restarts
     - Masks kept by frame number modulo 8, while restarts count frames without bands
     - The masks are latched with the frame's configuration and travel with the band to ``def_tx``, and the table
       is gone (488395d)
     - ``mask_restarts``, case ``mask_restarts``
   * - Two line errors on one beat counted once
     - ``pix_rx`` and ``ref_rx`` registered the OR of the two errors
     - Each receiver registers the count, 0 to 2, and ``LINE_ERRORS`` adds both streams' counts (f98968f)
     - ``line_errors``, two more inputs
   * - Tracking-loop assertion on a band cut at its deadline
     - The excusing terms were read at the check's cycle, when the next band already ran
     - The check is also excused when the oldest bank has turned since the search row (b72a911)
     - ``cut_frames``, its last part
   * - Assertion of the synchronized resets untimed
     - OpenSTA times no path through clear and preset arcs by default, and the project's own check read -4.154 ns on
       them at the slow corner of the routed base
     - ``csr`` passes every value that crosses between the resets through a kit cell that takes the reset value
       while the synchronized reset is asserted (b021eae)
     - ``make check-reset-arcs`` (runs/reset_arcs.rst)

Before and after
----------------

The testbench of the repairs run on the old RTL (the sources of 9e6d62b under the testbench of the repairs) and on the
repaired RTL, both at R = 2, with ``python3 tb/run_bench.py --config signoff/elaenia_aoi.toml``:

.. list-table::
   :header-rows: 1

   * - Run
     - Old RTL
     - Repaired RTL
   * - ``dense_runs``
     - fail: ``frame 3 band 0 ... overflow 27 skipped 5``, and 6 skipped in each later band
     - pass, 195 overflow tiles and none skipped
   * - ``line_errors``
     - fail: ``LINE_ERRORS after tuser and tlast on one reference beat reads 00000001, expected 00000002``
     - pass
   * - ``mask_restarts``
     - fail: ``unexpected record blob 000680331c96003c (frame 0 band 0 tile 13 class 0 ...)``, 25 errors
     - pass
   * - ``cut_frames``
     - fail: frame E skips 11 tiles, ``the reference of B waited 12046 cycles``, ``STATUS`` reads 0x8 after each
       cut frame, and the tracking-loop assertion fires (``tile_seq.sv:957``)
     - pass
   * - the 19 other runs
     - pass
     - pass

At R = 4, in a copy with only the package value changed and the cases regenerated there, all 23 runs pass on the
repaired RTL (7.4 s for all). On the old RTL at R = 4 the four runs fail the same way: the overflow bands skip 5, 6
and 6 tiles, frame E skips 14, and the assertion fires with the reference 1775 cycles late.

Cycles per tile
---------------

Measured in scratch copies with a print at the loading of each tile's first mark row in the labeler, from one tile's
first row to the next tile's within a band (minimum to maximum, then the mean):

.. list-table::
   :header-rows: 1

   * - Tile
     - Before, R = 2
     - After, R = 2
     - After, R = 4
   * - 512 runs, overflow
     - 160 to 202, 181
     - 131 to 142, 133
     - 131 to 143, 133
   * - 129 runs, the last alone, overflow
     - 136 to 160, 146
     - 132 to 142, 136
     - 132 to 142, 137
   * - 160 runs, overflow
     - 144 to 153, 147
     - 132 to 140, 136
     - 131 to 137, 134
   * - 128 runs (case ``dense_runs``)
     - 129 to 146, 136
     - 129 to 147, 136
     - 129 to 147, 137

The 160-run tiles of the defect report skipped 2 tiles there. In the case's layout (five bars of full height) they
took up to 153 cycles before the repair but skipped none.

Function checks
---------------

``signoff run signoff/elaenia_aoi.toml --only lock,design,bench,coverage,mutants -j 6`` on the sources with all six
repairs (2026-12-27): ``SIGNOFF PARTIAL ... 5 passed``, bench 15 of 15, lines 99.7% and branches 98.3% over all runs
(99.5% and 97.9% by the twelve alone), mutants 86.7% (survivors 5, 18, 19 and 23) and 95.0% in control (survivor 101).
All 22 fault entries, release entries included, on a scratch copy of the configuration without the release flags:
``faults 22 of 22 items passed`` (332 s), with nine patches of ``csr`` rewritten on the lines of the reset masks. ``make registers-r12``: ``REGISTERS PASS: 6053 registers kept, 3081 of them in 48 banks with
a new cell type, 96 added, 20 removed as listed``.

What went unchecked
-------------------

The tile timing figures come from a print in scratch copies, not from a committed check. The deadline part of
``cut_frames`` reaches the old assertion's window only at a reference delay of 2070 cycles (1775 at R = 4), so a
change of the search or compare schedule can move the window and leave that part passing without reaching it. The
new run counter in ``compare`` (35 flops and one clock gate) and the new terms in ``tile_seq`` have not yet been
timed in a layout.
