Placement of the whole RTL
==========================

The flow (``make place``, ORFS with the project's hooks, 8 threads) took the RTL of commit 6b4e6ae through
synthesis, floorplan, power grid, scan replacement, global placement, setup repair and detailed placement in about
9 minutes. The figures below are from ``build/flow/reports``, at the slow corner with scan flops, clock gates, 5% OCV,
0.25 ns of uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells, without buffers and ties
     - 41,603 (607,389 um2), 5,932 flops, 8 SRAMs
   * - Placed cells
     - 51,763 (778,621 um2)
   * - Core, die
     - 2447.52 x 1519.56 um, 2467.68 x 1542.24 um (1.600:1)
   * - Utilization at floorplan, placed
     - 48.5%, 50%
   * - Scan
     - 8 chains of 741 or 742 flops
   * - Setup (func)
     - WNS -1.307 ns, TNS -788.9 ns
   * - Hold (ideal clocks)
     - -0.616 ns, at SRAM data inputs
   * - Shift mode
     - WNS +14.46 ns, hold +0.087 ns
   * - Global-route overflow at placement
     - 1,138, all in the channel between the blob banks

About 900 endpoints fail, most of them in the compare's mark FIFO and in the labeler. The worst path starts in the
labeler's run commit logic, goes through ``mark_ready`` and ends in the compare's FIFO output, about 60 gate levels.
``mark_ready`` is combinational from deep labeler state, so no placement can fix it, and the RTL gets a registered
ready. The event counters in ``csr`` miss by about 0.04 ns on a long increment. An earlier RTL (commit da14c69), before
the last labeler change, placed at WNS -0.588 ns and TNS -17.5 ns, which points at that change.

The blob channel opens only to the west, and the placer puts registers of ``def_tx`` behind the banks toward the
``m_def_`` pins, so their wires go round bank A. A partial blockage over the channel emptied it and made timing worse
(WNS -2.07 ns, overflow 6,951), and sparser Metal5 straps over the SRAMs changed nothing. This stays open.

The SRAM LEFs have every signal pin on the bottom edge (Metal2) and their supply columns upright on Metal4, so the
plan's orientations (R0 with pins south for the north row, MX with pins north for the others) are used as written.

.. image:: placed.png

Placement after the timing fix
------------------------------

Commit 0b7cf5a registers the labeler's ``mark_ready`` behind a skid register and splits the ``csr`` counters into two
halves with a registered carry decision. The CI run on a clean clone of that commit (``.ci/run``, 15 min 54 s, exit 0)
placed it as follows, with the same settings.

.. list-table::
   :header-rows: 1

   * - Item
     - 6b4e6ae
     - 0b7cf5a
   * - Synthesized cells, without buffers and ties
     - 41,603
     - 42,821 (629,448 um2), 6,054 flops
   * - Setup (func), WNS
     - -1.307 ns
     - -0.047 ns
   * - Setup (func), TNS
     - -788.9 ns
     - -0.134 ns
   * - Hold (ideal clocks)
     - -0.616 ns
     - -0.623 ns
   * - Global-route overflow at placement
     - 1,138
     - 0 (Metal2 41%, Metal3 40% used)
   * - Utilization placed (cells and macros)
     - 50%
     - 50%

Most of the blob channel's overflow came from the buffer chains that repair had built on the labeler's slow nets, so
it went with them. The picture above is of this placement.

Global-route estimate at placement of 0b7cf5a (place_congestion.log)::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    Metal1               0             0            0.00%             0 /  0 /  0
    Metal2          223031         90669           40.65%             0 /  0 /  0
    Metal3          428970        170334           39.71%             0 /  0 /  0
    Metal4          545266         49114            9.01%             0 /  0 /  0
    Metal5          741012         76693           10.35%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          1938279        386810           19.96%             0 /  0 /  0
    
