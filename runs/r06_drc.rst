r06_drc: the kit's extra DRC rules
==================================

The whole sign-off leaves out the kit's extra DRC rules above 10,000 cells
(``[decks] extra_rules = false``). We ran them once on the signed-off GDS of
``r05_signoff``, with a build-time copy of ``signoff/cheju_mc.toml`` that
differs only in ``extra_rules = true``, as
``signoff run <copy> --only drc -j 4``:

::

    PASS  drc          3 of 3 items passed, 3365 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The main and the extra rules find no marker. The run took 56 minutes, most
of it in the extra rules on one core, so it stays out of ``make signoff``.
The density rules were not checked, since the block carries no metal fill
and the chip's fill covers it.
