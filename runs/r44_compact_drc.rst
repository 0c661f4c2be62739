r44_compact_drc: the kit's extra DRC rules on the compact part
==============================================================

``make PART=compact extra-drc`` ran the kit's whole rule set, density
aside, on the compact part's GDS of ``r43_compact_signoff`` (final DEF
``d53aae2b...``) in 85 minutes (5,088 s, the maximal rule table on one
core), in the background beside the other runs:

.. code-block:: text

   Number of DRC errors for maximum rule set: 6
   Violated rules are : {'M2.c1'}
     M2.c1 in RM_IHPSG13_2P_ROWDEC6: 6
   FAIL extra drc: 6 markers in 1 reports

The six markers are release 3.0's: rule M2.c1 (Metal2 end-cap enclosure of
Via1), all inside the kit's SRAM cell ``RM_IHPSG13_2P_ROWDEC6``, and none in
the block's own shapes. The sign-off reads the SRAM as a black box, and its
main rule set found nothing. The target fails on them, as it is written to.

Not run: the density rules; the block is delivered without fill.
