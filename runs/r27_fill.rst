r27_fill: spares sited again, and the fill write registers under their pins
=============================================================================

After ``r26_taps`` the whole sign-off of commit ``d80fb18`` passed (setup
+0.288 ns, hold +0.079 ns, 85.07 mW), with the spare clusters still at the
sites chosen from release 1.1's placement. ``scripts/spare_sites.py`` then
chose them again from that layout: 31 clusters instead of 30, every cell
and free place within 260 um (commit ``8b4302d``). The new placement
stopped the flow twice before it reached a layout, and then lost most of
the setup margin.

1. The tree step stopped with ``FLW-0751``, because ``flow/cts.tcl`` found
   two of the three wake-up flops. Placement's repair had put four buffers and
   inverters between ``fill_next_valid`` and its flop, and the search
   followed at most four nets. It now follows eight (commit ``32afa41``).
2. The tree step stopped with ``FLW-0761``, the guard in
   ``flow/clock_skew.tcl``, because the leaf of ``u_window_prev.u_bank_r1_w1``'s
   read gate already drove eight pins, the fan-out limit. A tap delay now
   hangs from the nearest net above the leaf with room and the same
   polarity, here ``clknet_22_4__f`` one level up, through an
   ``sg13g2_dlygate4sd1_1`` (commit ``09496fa``).
3. The layout then signed off, but with setup +0.054 ns at the slow corner,
   on four paths from ``fill_next_data`` into ``u_fill_next.write_data``:

   ::

       3.9000    6.5632 ^ input external delay
       0.1307    6.6939 ^ fill_next_data[57] (in)
       0.8991    7.5930 ^ input5394/X (sg13g2_buf_1)      174.7 fF, slew 1.104
       0.0904    7.6834 ^ u_fill_next.write_data[57]$_DFFE_PP_/D
                 0.0539   slack (MET)

   Placement had drawn the next-frame unit's write data registers toward
   its SRAMs on the south side (``write_data[57]`` at y = 204 um, its pin at
   1,303 um, its input buffer at 1,089 um); in ``d80fb18`` they had stood at
   about 740 um. The ECO stage's own extraction read the same path at
   +0.20 ns (``ECO after: setup 0.190 ns``), and the path table on the
   flow's SPEF at +0.201 ns against +0.059 ns on the sign-off's, so the
   ECO's repair saw nothing to mend. Tried first: the ECO aiming at 0.25 ns
   of setup in place of 0.02 ns, which resized the buffers on its view
   (+0.264 ns) and brought the sign-off to +0.099 ns; not kept, since it
   treats the symptom. Kept: the plan's rule that every port is registered
   next to its pin. ``flow/pins.tcl`` puts the 128 write data registers of
   both fill units into an inclusive region 150 um deep under the span of
   the fill pins, and the hop on to the SRAMs, which has most of a cycle,
   takes the distance (commit ``1d73117``).

Sign-off ``slack`` and ``clocks`` at each step, in ns:

============================= ========= ========= ========= =========
layout                        setup     hold      port skew worst setup path
============================= ========= ========= ========= =========
``d80fb18``, old spare sites  +0.288    +0.079    0.099     ``fill_prev_valid`` to ``width[3]``
spares sited again            +0.054    +0.086    0.141     ``fill_next_data[57]``
the same, ECO aiming at 0.25  +0.099    +0.086    n/a       ``fill_next_data[60]``
write registers in the region +0.208    +0.123    0.089     ``fill_prev_valid`` to a gate
============================= ========= ========= ========= =========

With the region, the worst paths are the fill valids into the enables of
their units' clock gates and into the units' state (``queued``,
``fill_ready``, ``height``, ``width``), from +0.208 ns, the class that review
row S2 names.
