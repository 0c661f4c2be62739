r31_eco_rc: why the ECO stage reads long wires faster than the sign-off
========================================================================

In ``r27_fill`` the ECO stage read the path from ``fill_next_data[57]`` at
+0.20 ns of setup and the sign-off at +0.054 ns, so its repair saw nothing to
mend. We took the released layout (release 2.0, final DEF ``a6f9af40...``)
and timed it at the slow corner on several extractions of the same wires,
all in one timer (OpenSTA in ``openroad``, ``constraints/cheju_mc.sdc`` in
mode ``func``, the slow Liberty of the cells and the SRAM) with
``flow/rc_compare.tcl``. ``scripts/rc_compare.py`` then compared them net by
net, stage by stage and endpoint by endpoint. Note that ``flow/eco.tcl``
writes ``6_0_eco.spef`` twice, so the file holds the extraction after the
repairs. The stage's own commands, run again on ``eco/6_final.odb`` in a
scratch session, gave it back net for net.

Cause
-----

Three things differ between the two extractions, and a fourth between the
two timing sessions:

1. The sign-off scales capacitance by corner. Its three SPEF files differ
   only in ``*C_UNIT`` (1.12 pF at slow, 1 at typical, 0.88 at fast), and
   resistance is the same at every corner. The ECO stage extracts one model
   and times every corner on it.
2. In the ECO stage, Via1 to Via4 have 2 ohm instead of the LEF's 20 ohm.
   The platform's ``setRC.tcl`` gives the vias 2.0E-3 kohm for estimates,
   the layout sessions keep that in the database's cut layers, and the
   extraction takes the cut resistance from there. Read back from
   ``eco/6_final.odb`` before anything is sourced, Via1 has 2.0 ohm and
   TopVia1 0.4 ohm. The sign-off reads the DEF with the technology LEF.
3. The two extractors read the same rules file (the platform's
   ``rcx_patterns.rules`` is a link to the kit's) and give the same
   resistance per micron, but not the same capacitance. The ECO stage's
   gives 3.6% more in all. It adds about 0.16 fF to every net, 9% more per
   micron on Metal2 and 4% less on Metal4, so it reads short nets slower
   than the sign-off and long ones faster.
4. The ECO session times on the flow's written SDC, in which every port
   delay counts from one register's clock pin chosen before routing
   (``u_leaf_setup.setup_slope_step[5]``). The ``func`` constraints choose
   that pin again on the layout being timed. On the fill valid paths this
   reads 23 ps better.

Causes 1 and 2 make every wire faster, and cause 3 adds to them on long
wires, which is why long wires are the ones that go wrong. Sorted by the
sign-off's resistance from the driver to the load, the ECO extraction's
stage delays are 0.987 of the sign-off's below 100 ohm, 0.971 from 100 to
300 ohm, 0.936 from 300 to 600 ohm and 0.918 above. ``r27_fill``'s net drove
175 fF over about 0.9 mm from a ``sg13g2_buf_1``, which is a net of the last
two classes (its layout is gone, so it was not measured).

We ruled out the rest with figures. The two timers agree on the same SPEF
and constraints within 1 ps on average and 28 ps at most on pins, and on
the 69 output ports the layout tool reads 0.04 to 0.19 ns less slack, which
errs on the safe side. Grounding every coupling of the sign-off's file
changed no slack and no stage delay (0.0 ps), so the different split
between ground and coupling does not matter (the sign-off keeps couplings
of 0.1 fF and up, which gives 86 pF coupled against 141 pF). In-session
parasitics and the round trip through SPEF give the same slack (+0.2585 ns
setup, +0.1343 ns hold). Both timers take the 1.12 unit (+0.2083 and
+0.2084 ns on the sign-off's file). After the ECO every net has extracted
wires. The 31,838 nets that the ECO left alone have the same resistance,
and at the median the same capacitance, in an extraction of the layout
before it. The 2,038 nets that are new or rerouted show the same two
causes (3.3 times the resistance and 0.98 times the nominal capacitance,
against 4.3 and 0.96 for the rest).

::

    ECO after: setup 0.259 ns, hold 0.134 ns, 0 slew, 0 capacitance, 0 fanout
    [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
    rc compare: .../eco/6_0_eco.spef, 83815 stages, 15891 endpoints, worst setup 0.2482 ns
    rc compare: .../parasitics/slow_1p08V_125C.spef, 83815 stages, 15891 endpoints, worst setup 0.2084 ns

Totals over the 33,876 routed nets, with the values per layer (ohm per um)
and per cut (ohm) fitted over all of them by least squares from the DEF's
wires. The last column is the constant term of the capacitance fit, which a
net carries whatever its length:

==============  =====  ===========  =======  ======  ======  ======  ======  ============  =============
extraction      C, pF  coupled, pF  R, kohm  Metal2  Metal3  Metal4  Metal5  Via1 to Via4  C offset, fF
==============  =====  ===========  =======  ======  ======  ======  ======  ============  =============
ECO stage       295.4  140.7        1,376    0.438   0.439   0.440   0.440   1.96-2.00     0.170
same, LEF cuts  295.4  140.6        5,850    0.438   0.439   0.439   0.440   19.96-20.00   0.170
same, C x 1.12  330.8  157.5        5,850    0.438   0.439   0.439   0.440   19.96-20.00   0.190
sign-off, slow  319.3  86.3         5,871    0.438   0.442   0.433   0.442   20.03-20.11   0.011
==============  =====  ===========  =======  ======  ======  ======  ======  ============  =============

Shares
------

Each step changes one thing on the way from the ECO stage's view to the
sign-off's: constraints (the ``func`` SDC in place of the flow's), cuts (the
LEF's cut resistance), scale (capacitance times 1.12) and extractor (the
sign-off's file). The stages are timed in one timer with one set of
constraints, so they have no constraints step.

====================================  =========  ===========  ====  =====  =========
difference                            total, ps  constraints  cuts  scale  extractor
====================================  =========  ===========  ====  =====  =========
20 stages of the table below          2,702      n/a          10%   75%    14%
all 83,815 stages                     575,135    n/a          10%   136%   -45%
worst sign-off path (clockgate$_344)  63         37%          32%   59%    -27%
mean over 743 endpoints under 1 ns    29.3       22%          13%   125%   -60%
====================================  =========  ===========  ====  =====  =========

The 20 nets whose stage the ECO extraction reads fastest, each at its load
with the largest difference. R is from the driver to that load in ohm, C is
in fF, and delays and steps are in ps. A stage is the driving cell's worst
arc plus the wire to the load, without the OCV derate.

=======  ================================  =====  =====  ======  ======  ======  ======  =========  =========  ======  ====  =====  =========
net      load                              R ECO  R s-o  Cg ECO  Cg s-o  Cc ECO  Cc s-o  delay ECO  delay s-o  faster  cuts  scale  extractor
=======  ================================  =====  =====  ======  ======  ======  ======  =========  =========  ======  ====  =====  =========
net6274  rebuffer6284/A                    607    1116   60.6    119.2   166.5   141.3   1204.3     1393.1     188.7   24.6  133.0  31.2
net6231  rebuffer9629/A                    657    1059   79.2    141.8   134.8   102.4   1144.6     1311.0     166.3   17.9  124.8  23.6
net9575  rebuffer6116/A                    616    1017   68.6    141.6   130.5   84.9    1073.5     1225.6     152.0   17.2  116.0  18.8
net6661  u_window_next.tap_r0_w1[20]/SCD   574    1117   60.8    118.4   121.7   90.3    947.0      1091.7     144.7   23.7  101.6  19.4
net9623  rebuffer6258/A                    691    1054   94.2    142.4   84.7    61.9    1039.2     1182.0     142.9   12.3  108.3  22.2
net9619  rebuffer6237/A                    775    1065   111.7   164.9   80.1    52.7    1098.9     1240.9     142.1   8.6   114.9  18.5
net9611  rebuffer9619/A                    419    820    45.1    89.2    93.9    70.1    899.0      1041.0     142.0   13.5  102.6  25.9
net9622  rebuffer6250/A                    663    917    90.0    134.2   87.0    68.0    1026.4     1163.8     137.4   7.3   106.4  23.8
net6137  rebuffer6147/A                    676    1029   88.8    155.6   91.6    48.9    1084.7     1222.0     137.3   13.9  111.5  11.9
net6157  rebuffer6167/A                    493    822    62.3    115.6   90.1    61.1    930.8      1066.6     135.9   9.3   94.7   31.8
net6255  rebuffer10759/A                   642    960    80.9    150.6   110.4   63.7    1077.5     1206.1     128.6   15.4  113.2  0.1
_12740_  u_leaf_setup.setup_slope[50]/D    153    334    17.3    38.5    35.7    23.1    1040.7     1168.8     128.1   2.7   95.8   29.6
net6212  rebuffer10822/A                   697    1229   80.3    145.9   150.4   118.2   885.4      1008.9     123.5   22.3  84.0   17.2
net9613  hold12834/A                       427    827    55.1    94.9    68.3    45.3    815.9      938.4      122.6   12.2  92.6   17.8
net9609  hold12836/A                       342    632    34.2    68.9    96.3    82.0    789.4      911.8      122.4   7.6   88.2   26.6
net6690  u_window_prev.read_address[20]/D  528    1036   57.6    109.3   243.2   229.2   944.8      1064.3     119.5   23.6  93.6   2.3
net9626  rebuffer6270/A                    582    837    84.5    124.9   65.3    45.6    927.2      1046.0     118.8   5.7   95.0   18.1
net9577  rebuffer9587/A                    317    573    31.2    66.3    83.9    64.2    868.7      986.7      118.0   8.6   91.9   17.4
net9954  rebuffer9964/A                    581    1113   68.2    132.9   115.1   76.4    737.6      853.2      115.6   19.4  86.2   10.1
net9958  rebuffer9966/A                    356    754    35.0    81.0    79.0    49.5    773.6      888.9      115.2   10.1  85.2   19.9
=======  ================================  =====  =====  ======  ======  ======  ======  =========  =========  ======  ====  =====  =========

Fix
---

The release layout stays as it is. For the next layout job we propose that
the ECO stage sets every cut layer back to the technology LEF's resistance
before it extracts, reads its SPEF back once per corner with the
capacitance scaled as the sign-off scales it (1.12 at slow, 0.88 at fast),
and repairs setup with a margin of 0.04 ns instead of 0.02 ns. A scratch
session on the final layout with these commands read setup at +0.114 ns (a
scan enable path that the flow's SDC times and ``func`` does not), +0.178 ns
on the functional paths, and hold at the fast corner at +0.127 ns against
the sign-off's +0.123 ns. The margin is the largest difference left on the
endpoints within 1 ns of the worst, rounded up. Without the extraction
change it would have to be 0.20 ns.

Setup slack of the ten worst sign-off endpoints in ns, and what each step
adds to the ECO stage's view in ps:

==================================  ===============================  =======  ========  ========  ===========  ====  =====  =========
endpoint                            start                            ECO now  proposed  sign-off  constraints  cuts  scale  extractor
==================================  ===============================  =======  ========  ========  ===========  ====  =====  =========
clockgate$_344/GATE                 fill_prev_valid                  +0.271   +0.214    +0.208    23           20    37     -17
u_fill_next.queued/D                fill_next_valid                  +0.273   +0.231    +0.221    23           17    26     -13
u_fill_prev.fill_ready/D            fill_prev_valid                  +0.290   +0.231    +0.228    23           17    42     -20
u_fill_next.height[6]/D             fill_next_valid                  +0.304   +0.249    +0.233    23           19    36     -7
u_fill_next.width[2]/D              fill_next_valid                  +0.301   +0.250    +0.234    23           18    34     -7
u_fill_next.width[1]/D              fill_next_valid                  +0.303   +0.251    +0.235    23           19    33     -7
clockgate$_340/GATE                 fill_prev_valid                  +0.315   +0.244    +0.247    23           19    52     -26
clockgate$_341/GATE                 fill_prev_valid                  +0.315   +0.245    +0.248    23           18    52     -26
u_leaf_setup.setup_row_step1[45]/D  u_leaf_setup.product_leaf[24]/Q  +0.259   +0.178    +0.258    -1           -15   96     -80
u_fill_next.height[7]/D             fill_next_valid                  +0.329   +0.278    +0.260    23           19    32     -5
==================================  ===============================  =======  ========  ========  ===========  ====  =====  =========

Difference of each endpoint's setup slack, the ECO stage's view minus the
sign-off's, in ns:

========================  ======  ======  ======  =======  ========
endpoints                 median  90%     99%     largest  smallest
========================  ======  ======  ======  =======  ========
all 15,852, now           +0.009  +0.087  +0.187  +0.310   -0.209
743 under 1 ns, now       +0.019  +0.076  +0.183  +0.200   -0.133
all 15,852, proposed      -0.014  -0.001  +0.020  +0.079   -0.248
743 under 1 ns, proposed  +0.011  +0.018  +0.027  +0.034   -0.181
========================  ======  ======  ======  =======  ========

``make eco-correlation`` repeats the comparison of the ECO stage's SPEF with
the sign-off's on each new layout, after a whole sign-off. It times both
with the ``func`` constraints, so it has no constraints step, and its
endpoint figures differ from the rows "now" above (on this layout, 743
endpoints under 1 ns: median +0.016 ns, 90% +0.068 ns, smallest -0.032 ns).

Not checked
-----------

Hold was compared only by its worst figure at the fast corner, not endpoint
by endpoint, and the typical corner not at all. The proposed commands were
tried in a scratch session on the final layout only. No ECO stage ran with
them, so whether its repairs would then change the layout is open. The
fitted capacitance per layer is an average over nets of every kind, not a
per-layer extraction. ``r27_fill``'s layout is no longer built, so its +0.20
against +0.054 ns was not timed again. Neither extraction scales resistance
with temperature.
