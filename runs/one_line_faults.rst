Two one-line faults and the cases that catch them
=================================================

Two one-line changes of the RTL passed every run of the testbench at 510f4ed. Both change what the ports show, so
each got a case that the runs were missing; the RTL is unchanged. The faults are kept as patches in ``tests/faults``
and both sign-off configurations plant them.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Change and what it does
     - Case that catches it
   * - ``labeler_row_slots_kept``
     - ``rtl/labeler.sv``: at a row change ``slot_in_row_next[d]`` is set to all ones instead of cleared. Every slot
       then counts as continued, so a blob that the next row does not continue stays open until a row without marks
       or the tile's end. The other cases always reach one of those before the 16 slots of a class run out
     - ``ending_blobs``, in the run ``dense_runs``: single pixels or vertical pairs on eight neighbouring rows of each
       class, each row two columns off the rows beside it, so 32 or 64 blobs of a class pass through one stretch of
       rows while at most 16 touch two rows. With the fault a later row finds no slot and the run fails on wrong blob
       records
   * - ``tile_seq_band_center_unloaded``
     - ``rtl/tile_seq.sv``: the assignment of ``first_tile_compared`` is removed, so the band center never takes the
       clamped shift of a band's first tile, and every band's first tile is searched around (0, 0)
     - ``band_centers``, in the run ``odd_even``: three bands displaced as a whole by (*R*, -*R*), (*R* + 2, -*R* - 1)
       and (*R* + 4, -*R* - 2). The first tiles of bands 1 and 2 lie beyond the search range from (0, 0), and each
       has a blob record that shows its shift. With the fault the run fails on those records

Runs (2026-12-28, commit 7602391)
---------------------------------

``tb/run_bench.py`` on the RTL and on scratch copies with one fault each, twelve runs at R = 2:

.. code-block:: text

   RTL:                     12 of 12 runs BENCH PASS (4.5 s for all runs)
   labeler_row_slots_kept:  test=dense_runs BENCH FAIL, the other eleven pass
       ERROR cycle 15788: unexpected record blob 0800c0903c351000 (frame 2 band 0 tile 1 class 1 area 18
       x 0..30 y 3..10 edges 0010 shift 0,0), tile has 64 expected records
   tile_seq_band_center_unloaded:  test=odd_even,seed=4 BENCH FAIL, the other eleven pass
       ERROR cycle 46291: unexpected record blob 101000331cc68000 (frame 4 band 1 tile 0 class 0 area 6
       x 12..14 y 12..13 edges 0000 shift 0,0), tile has 1 expected records
           expected blob 101000331cc6813a (... shift 4,-3)

At R = 4, in a copy with only the package value changed and the cases regenerated there: all 23 runs (the twelve and
the eleven of the extra bench) pass on the RTL (12.4 s for all); ``dense_runs`` fails with the labeler fault and
``odd_even`` with the tile_seq fault (only those runs were run on the faulty copies).

``make function`` (``signoff run signoff/elaenia_aoi.toml --only lock,design,bench,coverage,mutants -j 12``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 27 s
   PASS  coverage     3 of 3 items passed, 28 s
   PASS  mutants      2 of 2 items passed, 158 s
   figures: lines 99.7%, branches 98.3%, mutants 86.7%, control mutants 95.0% (the same five survivors)

``signoff run signoff/elaenia_aoi.toml --only faults -j 12``:

.. code-block:: text

   PASS  faults       12 of 12 items passed, 170 s
         note: 12 faults are planted only at a release
   labeler_row_slots_kept: caught by bench:run/test=dense_runs: BENCH FAIL
   tile_seq_band_center_unloaded: caught by bench:run/test=odd_even,seed=4: BENCH FAIL

``signoff run signoff/elaenia_aoi_eco.toml --only faults -j 6`` (the 115 MHz configuration plants the same faults):

.. code-block:: text

   PASS  faults       12 of 12 items passed, 257 s

The generator's checks of both cases were each seen to fail once on a bad input (``tests/model``): ``ending_blobs``
with two rows of each class (at most 16 blobs, "more than 16 short blobs"), and ``band_centers`` with every band at
(2, 2), within the search range from (0, 0) ("can be found from (0, 0)").

Full sign-off of 7602391 on a rebuild of the closure (clean clone, ``make place`` and ``make eco`` from 17:53 to
20:47, every round's slack check equal to the build of 4810342, then ``make signoff-full`` from 20:47 to 21:26):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 139 s
   PASS  gatesim      24 of 24 items passed, 595 s
   PASS  drc          3 of 3 items passed, 2118 s
   PASS  faults       12 of 12 items passed, 203 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=20.071 period_ns=9.0909 setup_slack_ns=0.27049 hold_slack_ns=0.104 timed_endpoints=37858
   SIGNOFF PASS elaenia_aoi: 31 passed; not applicable: frozen, rebuilt, levels

The 115 MHz revision was not rebuilt or signed off with the new cases.
