First clock tree and global route
=================================

The placement of commit 6b4e6ae was taken through the clock tree stage (``make cts``, settings in
``flow/backend.mk``, hooks ``cts_pre.tcl`` and ``post_cts.tcl``) and into global routing, which did not converge.

Clock tree
----------

The stock tree put a chain of delay buffers ahead of the divider gate, so the ``clk_ctl`` registers came 5.04 ns after
the clock pin. The tree builder could not trace timing through the generated clock on the divider's output (CTS-0179 on
all 78 ``csr`` sinks) and took the branch as unbalanced. The generated clock is now removed while the tree is built and
restored by reading the constraints again after it, which took ``clk_ctl`` to 1.96 to 1.98 ns. Fixing the divider gate
near the root made things worse (3.72 and 4.93 ns), because the builder then cannot move it to the middle of its sinks.

.. list-table::
   :header-rows: 1

   * - Measure
     - Insertion
     - Skew
     - Result
   * - ``make check-clock``, clock wires estimated with the platform's figures
     - 3.158 ns
     - 0.787 ns
     - fail (limits 2.7 and 0.6 ns)
   * - Same tree, clock wires estimated as Metal4 and Metal5
     - 2.38 ns
     - 0.62 ns
     - fail on skew

The second figure holds only if routing puts the trunk on Metal4 and Metal5 as the non-default rule asks, so the real
figure needs the extracted parasitics of a routed database, which does not exist yet.

Timing after the tree
---------------------

Setup at the slow corner was WNS -1.449 ns and TNS -894 ns, the fast corner +2.474 ns. Hold was +0.097 ns (slow) and
+0.078 ns (fast) after 799 hold buffers. The setup misses are those of the placement (the labeler's ready path into the
compare), not the tree's. On an earlier placement, setup repair had built a chain of 40 ``sg13g2_buf_1`` on one labeler
path (about 4.5 ns); ``post_cts.tcl`` now removes chains of three or more rebuffers and repairs again, which moved WNS
from -0.96 to -0.48 ns on that database.

Global route
------------

Two global routes were stopped by hand after about 220 rounds each, with overflow swinging between 2,130 and 37,493
(stock layer reserves) and between 754 and 50,121 (lower reserves, reverted). All of it lies in the channel between the
blob banks (x 1600 to 2457 um, y 400 to 800 um), which already shows 1,138 overflow at placement. The fix belongs to the
floorplan and placement of that channel. No detailed route, GDS or full sign-off run exists yet.
