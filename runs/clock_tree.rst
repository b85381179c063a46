Clock tree
==========

Planned trunk
-------------

The stock tree on the placement of the frozen RTL (0b7cf5a) missed both limits in ``make check-clock`` (insertion
3.088 ns, skew 0.652 ns) and broke the fanout limit of 8 on five clock nets, for example ``clknet_0_u_def_tx.gated_clk``
with 32 loads. The tree is now built as the plan draws it, by ``flow/scripts/cts_trunk.tcl`` ahead of the tree builder:

- a root buffer at the ``clk`` pin in the southwest corner, and a spine of ``sg13g2_buf_16`` about 700 um apart north
  along the west edge, with a branch east to a tap in the live channel, the blob channel and the ring channel;
- every flop to its nearest tap, grouped in squares of 400 um, each group with a head buffer and its own tree from the
  builder (25 trees with the six gated nets);
- a head buffer beside each SRAM's clock pins, and a head for each clock gate at the nearest trunk buffer;
- every clock driver over 8 loads split into groups of 8 or fewer;
- then the 33 branches centred in one window by delay pads ahead of their heads (52 pads), using the mean of the
  platform wire estimate and the Metal4 and Metal5 one, since the routed trunk will lie between them.

The builder's log gives the balance as it went (platform and Metal4/Metal5 estimates)::

    [INFO FLW-0921] Clock balance round 0, 0 pads: insertion 2.692 and 2.025 ns, skew 1.735 and 1.334 ns.
    [INFO FLW-0921] Clock balance round 3, 52 pads: insertion 2.667 and 2.007 ns, skew 0.444 and 0.274 ns.

.. list-table::
   :header-rows: 1

   * - Measure, slow corner
     - Stock tree
     - Planned trunk
   * - ``make check-clock`` (platform wire estimate): insertion, skew
     - 3.088 ns, 0.652 ns, fail
     - 2.684 ns, 0.466 ns, pass
   * - Same tree, Metal4 and Metal5 wire estimate
     - 2.345 ns, 0.527 ns
     - 2.031 ns, 0.294 ns
   * - Worst clock-pin slew
     - 0.352 ns
     - 0.133 ns
   * - Clock nets over 8 loads
     - 5
     - 0
   * - After the tree: WNS, TNS, hold (slow)
     - +0.361, 0, +0.089 ns
     - +0.361, 0, +0.083 ns
   * - Hold buffers
     - 786
     - 649

The insertion figure passes by only 16 ps under the platform estimate, which is the pessimistic one. The labeler's
gated branch (about 2,000 flops over 1.5 x 0.9 mm from one gate) is the widest and sets the skew. The delay pads
lengthen the clock paths that are not shared, so on-chip variation costs a little more there. The figures that count
are those from the routed, extracted database (runs/routing.rst).

The first tree's netlist could not be read by sign-off's Yosys, because each trunk buffer and its output net had one
name. The output nets now end in ``_net``.

First clock tree, on an older placement
---------------------------------------

The placement of commit 6b4e6ae was taken through the clock tree stage (``make cts``, settings in
``flow/backend.mk``, hooks ``cts_pre.tcl`` and ``post_cts.tcl``) and into global routing, which did not converge.

Clock tree
~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

Setup at the slow corner was WNS -1.449 ns and TNS -894 ns, the fast corner +2.474 ns. Hold was +0.097 ns (slow) and
+0.078 ns (fast) after 799 hold buffers. The setup misses are those of the placement (the labeler's ready path into the
compare), not the tree's. On an earlier placement, setup repair had built a chain of 40 ``sg13g2_buf_1`` on one labeler
path (about 4.5 ns); ``post_cts.tcl`` now removes chains of three or more rebuffers and repairs again, which moved WNS
from -0.96 to -0.48 ns on that database.

Global route
~~~~~~~~~~~~

Two global routes were stopped by hand after about 220 rounds each, with overflow swinging between 2,130 and 37,493
(stock layer reserves) and between 754 and 50,121 (lower reserves, reverted). All of it lies in the channel between the
blob banks (x 1600 to 2457 um, y 400 to 800 um), which already shows 1,138 overflow at placement. The fix belongs to the
floorplan and placement of that channel. No detailed route, GDS or full sign-off run exists yet.
