r23_drc: the kit's extra DRC rules on release 1.3's GDS
=======================================================

The whole and the release sign-off leave out the kit's extra DRC rules above
10,000 cells (``[decks] extra_rules = false``). We ran them on the GDS of
``r21_patch`` and ``r22_signoff`` (the patched layout of commit ``914ae7c``),
with a copy of ``signoff/cheju_mc.toml`` that differs only in
``extra_rules = true``, as ``signoff run <copy> --only drc -j 4``:

::

    PASS  drc          3 of 3 items passed, 1358 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The main and the extra rules find no marker on the patch's new wiring, as
on release 1.2's GDS in ``r18_drc``. The run took 23 minutes and stays out
of ``make signoff``.

Not checked: the density rules, since the block carries no metal fill and
the chip's fill covers it, and the inside of the SRAMs, which the deck takes
as the kit's black boxes.
