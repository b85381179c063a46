Integration notes
=================

Elaenia-AOI is delivered as one hard block, two per inspection processor, one for each camera. These notes say what the
chip around it must provide. The ports and their timing are in the interface document.

Clock and control phase
-----------------------

The block takes one clock, ``clk``, at 110 MHz (115 MHz for the ECO revision), entering at the southwest corner of the
south edge. The register clock ``clk_ctl`` is made inside the block by a clock gate, so the chip's register master runs
on ``clk`` and uses ``ctl_phase`` as its enable. No path of the block crosses to another clock.

Resets
------

``rst_n`` and ``ctl_rst_n`` are asynchronous and are synchronized inside the block. Each must be held low for at least
four ``clk`` cycles with ``clk`` running. A core reset flushes the reference ring, so the chip must restart the reference
reader together with it, at the first line of the reference frame that pairs with the camera's next frame. Until the
next ``s_ref_tuser`` the block discards reference beats.

Streams
-------

The camera stream cannot be held off and ``s_pix_tready`` is only a status. The reference reader must deliver one beat
per cycle whenever ``s_ref_tready`` is high, because the ring is refilled between bands at that rate, and a reference
frame must have as many lines as its live frame. The defect stream may be held off for any time. Records are then
dropped and counted, and each band is still covered by one status record.

Power
-----

The block's supply pins are its vertical TopMetal1 straps (VDD and VSS). TopMetal2 belongs to the chip, whose horizontal
TopMetal2 straps cross the block at a pitch of 150 um, the first centred 75 um above the block's south edge, and join
the block's straps with vias where they cross. With the block's 41 straps of each net that gives 410 feed points a net.
The block's static IR-drop figure is computed with its supplies fed at exactly those crossings. The specification's
limit of 2% applies to the block's own grid, from those feed points to the cells, so the chip's own drop down to TopMetal2 must
be budgeted on top of it.

Test
----

In scan shift, ``test_mode`` and ``scan_en`` are held high and ``clk`` runs at 25 MHz. The eight chains run from
``scan_in[i]`` to ``scan_out[i]``. In operation both ``test_mode`` and ``scan_en`` must be tied low.
