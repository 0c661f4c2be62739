r16_m1b: decap cells and rule M1.b
==================================

The flow's fill had been plain since release 1.0, on the note that decap
cells break rule M1.b (Metal1 space or notch, 0.18 um) when they are placed
among the fill after routing. No run of this block had shown it, so before
placing decaps we made one layout of each kind and ran both through the
kit's DRC. ``make decap-after-route`` repeats both.

* After routing: release 1.1's routed layout (``5_2_route.odb``, rebuilt by
  ``make release-1.1``), filled by the flow's fill step with
  ``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2`` and
  ``sg13g2_fill_1``, in that order. The step placed 83,571 cells: 64,778
  and 5,325 decaps, 6,371 and 7,097 fill cells.
* Before detailed routing: release 1.2's final layout (``r15_spares``, run
  B), with 60,057 decaps placed in the row gaps after global routing and
  plain fill after detailed routing.

Each GDS went through the sign-off's ``drc`` check (the kit's main deck, as
``make signoff`` runs it) and through the kit's own ``run_drc.py`` with its
Metal1 table alone (``--table=metal1``):

====================================== ================ ==================
run                                    decaps after     decaps before
                                       routing          detailed routing
====================================== ================ ==================
sign-off ``drc``, kit's main deck      PASS, 0 markers  PASS, 0 markers
kit's ``run_drc.py``, Metal1 table     0 markers        0 markers
====================================== ================ ==================

::

    PASS  drc          3 of 3 items passed, 308 s     (after routing)
    KLayout DRC Check Passed: No DRC violations detected in the layout.   (Metal1 table, both)

Rule M1.b ran in every one of these (``Executing rule M1.b`` in each log)
and found nothing. So in this block neither placement breaks M1.b, and the
note does not hold here. We kept the placement before detailed routing,
since the router then sees the decaps and their Metal1, and it lets the
decaps go first beside the clock cells and the SRAM pins; plain fill takes
what is left after routing. The earlier note was removed from
``flow/config.mk``.

Not checked: the kit's extra rules on the trial layout (they ran on the
release GDS, ``r18_drc``), the density rules, and other decap cells than
the kit's two.
