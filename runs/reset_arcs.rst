Reset assertion through the clear arcs
======================================

When a synchronized reset asserts, the registers that it clears change in the ``clk`` cycle after the synchronizer's
edge, and the registers of the other reset and the SRAMs sample them at the next edge. Sign-off does not time these
paths, because OpenSTA leaves clear and preset arcs out unless ``sta_preset_clear_arcs_enabled`` is set, and a path
through one reads "No paths found". ``make check-reset-arcs`` (``scripts/reset_arcs.tcl``) sets the variable and times
them at each sign-off corner in a session of its own.

It first ran on the routed base of the RTL before the repairs (9e6d62b), the layout of df069ca's flow before the
closure rounds, with
sign-off's slack-only extraction of that database (``signoff run signoff/elaenia_aoi.toml --only slack``, which read
setup -1.956 ns and hold -0.464 ns there). It ran with the base's functional constraints (110 MHz) and with those of
the 115 MHz revision (8.6957 ns) on the same database, since no 115 MHz database of that RTL existed.

First result
------------

The check failed at the slow corner in both revisions and passes at the typical and fast corners::

    RESET ARCS FAIL at slow_1p08V_125C: setup -4.154 ns at u_pix_rx.band[5]$_DFFE_PN0P_/D (control reset), hold +2.969 ns at u_live_buf.u_bank0.macro/A_ADDR[1] (core reset)
    RESET ARCS PASS at typ_1p20V_25C: setup +0.977 ns at u_pix_rx.band[5]$_DFFE_PN0P_/D (control reset), hold +1.691 ns at u_live_buf.u_bank1.macro/A_DIN[27] (core reset)
    RESET ARCS PASS at fast_1p32V_m40C: setup +3.865 ns at u_pix_rx.band[5]$_DFFE_PN0P_/D (control reset), hold +1.033 ns at u_live_buf.u_bank1.macro/A_DIN[27] (core reset)

Worst slack of each group in ns. Hold does not depend on the period, so the hold figures are those of both revisions.

.. list-table::
   :header-rows: 1

   * - Reset, endpoints
     - Endpoints
     - Setup slow, 110 / 115 MHz
     - Setup typical, 110 / 115 MHz
     - Setup fast, 110 / 115 MHz
     - Hold slow, typical, fast
   * - control, core (``pix_rx``)
     - 182
     - **-4.154** / **-4.549**
     - +0.977 / +0.582
     - +3.865 / +3.470
     - +4.806, +2.937, +1.923
   * - control, ``csr`` (counters and their gates)
     - 238
     - +0.938 / +0.543
     - +4.049 / +3.654
     - +5.731 / +5.336
     - +4.936, +2.975, +1.938
   * - core, ``csr`` (``s_csr_rdata``)
     - 42
     - **-1.119** / **-1.514**
     - +2.806 / +2.411
     - +4.929 / +4.534
     - +4.672, +2.718, +1.690
   * - core, SRAM pins
     - 457
     - +0.446 / +0.051
     - +3.916 / +3.521
     - +5.715 / +5.320
     - +2.969, +1.691, +1.033

At the slow corner and 110 MHz, 115 endpoints of ``pix_rx`` (``live_write_data``, ``beat``, ``band``, ``line``,
``band_ready_info``, the word slot gates) miss from the control reset and 9 bits of ``s_csr_rdata`` from the core
reset. Besides the endpoints in the table, the core reset reaches 11,658 that it holds in reset and the control reset
149, and those are left out. Output ports are reported and not judged. Their worst setup slack at slow is -7.169 ns
(``s_csr_rdata[24]``, timed from ``clk`` against ``clk_ctl`` with half of ``clk_ctl``'s period as output delay) and
-1.813 ns (``m_def_tdata[32]``).

Cause
-----

The worst path from the control reset, at the slow corner::

    1.94  u_clk_rst.u_control_reset_sync.data_out$_DFF_P_/CLK
    2.27  .../Q
    4.88  hold22818/X (sg13g2_dlygate4sd3_1), the fourth of four delay cells
    5.14  _68276_/Y (sg13g2_o21ai_1), the test-mode multiplexer
    5.80  u_clk_rst.csr_release$_DFF_PN0_/Q, through its clear arc
    7.27  place18026/X, the csr reset tree
    7.81  u_csr.enable$_DFFE_PN0P_/Q, through its clear arc
   14.56  u_pix_rx.band[5]$_DFFE_PN0P_/D, after 25 gates
   10.41  required (next clk edge 9.09, clock arrival 1.80, uncertainty and setup)

Three delays add up here. Hold repair put four delay cells (2.61 ns) on the synchronizer's output, ahead of its fork
to ``csr_release`` and to its scan neighbour ``u_csr.s_csr_bresp[0]`` on ``clk_ctl``, so the reset carries them. It
then passes ``csr_release``'s clear arc, the csr reset tree and ``enable``'s clear arc (2.67 ns from the multiplexer).
The logic from ``enable`` to ``pix_rx``'s frame state takes 6.75 ns, and as an ordinary ``clk_ctl`` to ``clk`` path,
launched by the clock, it has +1.09 ns. From the core reset to ``s_csr_rdata[5]``, the path crosses six buffers of the
core reset tree and a counter's clear arc, and then six delay cells (4.18 ns) that hold repair put on the counters'
read path into ``clk_ctl``.

Without the four cells on the control synchronizer's output the control path would still miss by about 1.5 ns, and
sizing cannot recover 4 ns, so on this layout a check alone could not bound these paths.

Design-out
----------

``csr`` now passes every value that crosses between the resets through ``reset_mask`` (b021eae): the frame
configuration and the counter clear toward the core (40 cells on the control reset) and the words of its ``clk``
registers toward the read data (32 cells on the core reset). Each cell takes the reset value while the synchronized
reset is asserted, so no register samples a value in the cycle in which it is being cleared. The check holds the reset
input of every mask cell at 0, and the crossings must then show no path. With the masks free they must show paths, so
that holding them proves something. Scan data inputs (``SCD``) are left out, since ``scan_en`` is 0 in mode func.

On the placed database of the repaired RTL (placement's estimate, no tree, slow corner)::

    reset mask cells held at their reset input: 40 of the control reset, 32 of the core reset
    control reset to core: 163 endpoints with the masks free
    control reset to csr: 232 endpoints with the masks free
    core reset to csr: 32 endpoints with the masks free
    control reset, setup: 8 scan data inputs (SCD) left out
    core reset, setup: 9 scan data inputs (SCD) left out

With the masks held no path from either reset crosses to the other's registers, and the only judged group is the core
reset's registers into SRAM pins (457 endpoints). Its hold figure before the tree (-35 ns) has no meaning, since the
clocks there are not built, so the verdict of this run is not a result. The check's figures on the routed revisions of
the repaired RTL come from ``make signoff``.

Checks of the check
-------------------

Both bad-input cases of ``checks-selftest`` fail as they must, on the tree database (placement's estimate) and on this
routed database::

    ok tests/cases/scripts_reset_arcs_uncertainty.sdc: negative setup slack from the core reset to SRAM
    ok tests/cases/scripts_reset_arcs_disabled.sdc: no hold path from the core reset through a clear arc to SRAM

The extraction of this routed database read on the tree database stops the session (``8 loaded drivers have no
parasitics``), and a missing SPEF stops each corner, which then fails with ``the session stopped``.

Not checked
-----------

On the routed closure of the repaired RTL (``make signoff`` of 33cd853, sign-off's full extraction), the masks held
leave no path across the resets at any corner (163, 232 and 32 endpoints with them free), and the core reset's
registers into SRAM pins read -0.836 ns at slow (``u_blob_table.u_word_b.macro/B_ADDR[5]``, the net that the full
sign-off finds at 2.388 ns of slew), +3.063 ns at typical and +5.040 ns at fast::

    RESET ARCS FAIL at slow_1p08V_125C: setup -0.836 ns at u_blob_table.u_word_b.macro/B_ADDR[5] (core reset), hold +2.698 ns at u_live_buf.u_bank1.macro/A_DIN[29] (core reset)
    RESET ARCS PASS at typ_1p20V_25C: setup +3.063 ns at u_blob_table.u_word_b.macro/B_ADDR[5] (core reset), hold +1.600 ns at u_live_buf.u_bank1.macro/A_DIN[29] (core reset)
    RESET ARCS PASS at fast_1p32V_m40C: setup +5.040 ns at u_blob_table.u_word_b.macro/B_ADDR[5] (core reset), hold +1.020 ns at u_live_buf.u_bank1.macro/A_DIN[29] (core reset)

So what fails is the one slow net, not a crossing between the resets. The 115 MHz revision's own scripts had not run
when the session ended.

The figures above the design-out come from the routed base of the RTL before the repairs, and its 115 MHz figures are
that base database under the 115 MHz constraints. The mask design has been run on the placed database only.
