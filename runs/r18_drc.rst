r18_drc: the kit's extra DRC rules on release 1.2's GDS
=======================================================

The whole sign-off leaves out the kit's extra DRC rules above 10,000 cells
(``[decks] extra_rules = false``), and so does a release run. We ran them on
the GDS of ``r17_signoff``, with a build-time copy of
``signoff/cheju_mc.toml`` that differs only in ``extra_rules = true``, as
``signoff run <copy> --only drc -j 4``:

::

    PASS  drc          3 of 3 items passed, 1314 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The main and the extra rules find no marker, with the 540 spares and the
60,057 decaps in the rows. The run took 22 minutes (68 for release 1.1's
GDS in ``r13_drc``), so it stays out of ``make signoff``. The DEF it was
streamed from (SHA-256 ``7e78ba2b...``) is the one that ``make layout``
gave again after the last change to the flow's scripts.

Not checked: the density rules, since the block carries no metal fill and
the chip's fill covers it, and the inside of the SRAMs, which the deck takes
as the kit's black boxes.
