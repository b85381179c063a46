Antennas at the block's pins
============================

The release 1.0 GDS of both revisions were run through the kit's antenna deck in the strict form that the flow's
notes give for hardened blocks (``make antenna-strict``), and the pins' antenna figures were written into the
abstract by ``make views``. The databases are those of the ``make signoff`` run of a clean checkout of 627399d
(release record).

The strict deck
---------------

The deck ran once on each GDS, both at the same time, on one core and one thread each. The base took 13 minutes and
about 2.6 GB. Its report is empty. The 115 MHz revision took as long and reports 8 gate shapes, the two fingers of
each of four ``sg13g2_dlygate4sd3_1`` hold cells that the ECO's hold repair placed on the reference inputs. The same
gates fail every layer from Metal2 up, because the ratio is cumulative. From ``summary.txt``:

.. code-block:: text

    Ant.b_Metal2            8     205.3       200
    ...
    1781.97   1446.94   205.3      6  hold27435 (sg13g2_dlygate4sd3_1) A, net s_ref_tdata[62]
                                     m1_ratio 3.9, m2_ratio 201.4, v1_ratio 0.3

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 34

   * - Net
     - First cell
     - Ratio
     - Wire of the block
   * - ``s_ref_tdata[58]``
     - ``hold27460``
     - 204.4
     - about 105 um of Metal2 from the pin
   * - ``s_ref_tdata[59]``
     - ``hold27439``
     - 203.5
     - the same
   * - ``s_ref_tdata[62]``
     - ``hold27435``
     - 205.3
     - the same
   * - ``s_ref_tdata[63]``
     - ``hold27448``
     - 204.4
     - the same

The kit's own deck, run once on the 115 MHz GDS for comparison (14 minutes), reports exactly the same 48 items. The
strict edit changes nothing here, because an input of the block has no diffusion inside the block at all. Sign-off's
antenna check passed these nets. OpenROAD's ``check_antennas`` gives ``s_ref_tdata[62]`` a cumulative ratio of
199.17 on Metal2, since it leaves out the cell's own Metal1 (3.9) and part of the via enclosures that the deck counts.
In the base the same inputs reach a ``sg13g2_buf_1`` (0.1807 um², 1.65 times the gate of the hold cell) and stay
below 26.

On the chip these gates are safe when the chip's driver is joined to the pin on Metal2 or below, or when a diode is
joined there, and the integration notes ask for that. The block itself is not changed: its layout is frozen with
release 1.0. A later revision can keep hold cells on inputs next to their pins, or put an ``sg13g2_antennanp``
beside each.

Figures at the pins
-------------------

The abstract's figures come from the routed database. Each layer counts only the block's shapes that the layers up to
it join to the pin or to the gate, as the kit's deck does. For the four nets above, the largest cumulative ratio
written into the abstract (``ANTENNAMAXAREACAR``) equals the deck's figure to the first decimal. For ``ctl_rst_n`` and
``s_ref_tdata[37]`` it lies about 0.4 and 0.2 above OpenROAD's figure, the share of the cell's own Metal1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Inputs with gates (178 of 205)
     - Base
     - 115 MHz
   * - Largest ratio from the block's own wire, inputs without a diode
     - 147.9 (``s_csr_bready``)
     - 205.3 (``s_ref_tdata[62]``)
   * - Median of that ratio
     - 27.1
     - 29.4
   * - Inputs with a diode inside the block
     - 7
     - 21

Not checked: the chip's own antenna check reading the abstract (OpenROAD read the abstract without a warning, and 178
pins have an antenna model), and the deck on a chip around the block.

Release 1.1
-----------

Release 1.1 puts an ``sg13g2_antennanp`` beside the hold delay cell of each of the four inputs above, in the repair
round of the 115 MHz revision's functional ECO (runs/functional_eco.rst). In the staged run of bbc6a7d's scripts the
strict deck found nothing in either 1.1 GDS (``Strict antenna check: 0 items over 31 rules``, about 25 minutes each
on one shared core). The views of both 1.1 revisions passed their check on all 323 pins. The base has 7 inputs with
a diode inside the block and a largest own ratio of 147.9 (``s_csr_bready``) on the others; the 115 MHz revision has
25 and 182.3 (``s_ref_tdata[57]``).
