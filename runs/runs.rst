Runs
====

===================== ===================== ============== ======= ====== ======= ======== ===== ========= ==============================
run                   label                 stage reached  WNS ns  TNS ns hold ns overflow DRC   cell area notes
                                                                                                   um2
===================== ===================== ============== ======= ====== ======= ======== ===== ========= ==============================
r01_place             first placement       detailed place +0.666  0      -0.445  (trial)  n/a   523,306   taps fixed at their pins
r02_cts               tree and repair       clock tree     +0.638  0      +0.100  n/a      n/a   664,745   main gate held at its pin
r03_route             rails clear of SRAMs  detailed route +0.846  0      +0.100  0        0     672,912   upper banks lifted
r04_eco               ECO, timing sign-off  sign-off slack +0.830  0      +0.014  0        0     674,104   5 scan outputs unbuffered
r05_signoff           whole sign-off        sign-off       +0.752  0      +0.030  0        0     672,912   SIGNOFF PASS after well fix
r06_drc               extra DRC rules       DRC, extra     +0.752  0      +0.030  0        0     672,912   same GDS, extra rules clean
r07_hold_eco          hold ECO to margin    sign-off slack +0.700  0      +0.137  0        0     679,660   911 hold buffers
r08_signoff           whole sign-off        sign-off       +0.700  0      +0.137  0        0     679,660   SIGNOFF PASS, straps feed
r09_drc               extra DRC rules       DRC, extra     +0.700  0      +0.137  0        0     679,660   release GDS, extra rules clean
r10_release           release 1.0           release        +0.700  0      +0.137  0        0     679,660   SIGNOFF PASS, clean checkout
r11_gating            register clock gates  sign-off slack +0.718  0      +0.120  0        n/a   619,451   70.58 mW, five layouts
r12_signoff           whole sign-off        sign-off       +0.718  0      +0.120  0        0     619,451   SIGNOFF PASS, power goal
r13_drc               extra DRC rules       DRC, extra     +0.718  0      +0.120  0        0     619,451   release GDS, extra rules clean
r14_release           release 1.1           release        +0.718  0      +0.120  0        0     619,451   SIGNOFF PASS, clean checkout
r15_spares            spares and decaps     sign-off       +0.730  0      +0.085  0        0     626,953   30 clusters, 60,057 decaps
r16_m1b               decaps and rule M1.b  DRC            +0.730  0      +0.085  0        0     626,953   both placements clean
r17_signoff           whole sign-off        sign-off       +0.730  0      +0.085  0        0     626,953   SIGNOFF PASS, frozen to 1.1
r18_drc               extra DRC rules       DRC, extra     +0.730  0      +0.085  0        0     626,953   release GDS, extra rules clean
r19_release           release 1.2           release        +0.730  0      +0.085  0        0     626,953   SIGNOFF PASS, clean checkout
r20_zero_size         zero-size settings    RTL bench      n/a     n/a    n/a     n/a      n/a   n/a       fails on 1.2, passes on 1.3
r21_patch             metal-only patch      sign-off       +0.730  0      +0.085  n/a      0     626,953   18 spares, 42 nets, 6 masks
r22_signoff           whole sign-off        sign-off       +0.730  0      +0.085  n/a      0     626,953   SIGNOFF PASS, frozen to 1.2
r23_drc               extra DRC rules       DRC, extra     +0.730  0      +0.085  n/a      0     626,953   patched GDS, extra rules clean
r24_release           release 1.3           release        +0.730  0      +0.085  n/a      0     626,953   SIGNOFF PASS, clean checkout
r25_trial             trial at 6.0 ns       sign-off       +0.105  0      +0.087  0        0     628,417   passes but for the record
r26_taps              taps, chains, sums    sign-off slack +0.288  0      +0.079  0        n/a   627,220   tap offset on the read leaf
r27_fill              spares, fill region   sign-off slack +0.208  0      +0.123  0        n/a   631,602   write data under its pins
r28_signoff           whole sign-off        sign-off       +0.208  0      +0.123  0        0     631,602   SIGNOFF PASS at 6.0 ns, 85.38 mW
r29_release           release 2.0           release        +0.208  0      +0.123  0        0     631,602   SIGNOFF PASS, clean checkout
r30_abstract_chip     abstract in test die  own check      n/a     n/a    n/a     n/a      n/a   n/a       287 nets routed, 5 antennas
r31_eco_rc            ECO extraction        correlation    +0.208  0      +0.123  n/a      n/a   631,602   vias, C scale, extractor
r32_bench             waiting, zero sizes   RTL bench      n/a     n/a    n/a     n/a      n/a   n/a       mutant 2 killed, T5 found
r33_signoff           whole sign-off        sign-off       +0.208  0      +0.123  0        0     631,602   SIGNOFF PASS, layout of 2.0
r34_release           release 2.1           release        +0.208  0      +0.123  0        0     631,602   SIGNOFF PASS, clean checkout
r35_metal             metal-only fix        fix timing     +0.176  0      +0.127  0        0     631,602   hold on Metal5 nets; 3rd stage
r36_bench             race cases            RTL bench      n/a     n/a    n/a     n/a      n/a   n/a       82 of 160 fail on 2.1's RTL
r37_signoff           whole sign-off, fix   sign-off       +0.208  0      +0.123  0        0     631,602   SIGNOFF PASS, frozen to 2.0
r38_release           release 2.2           release        +0.208  0      +0.123  0        0     631,602   SIGNOFF PASS, clean checkout
r39_bench             woken, last quad,     RTL bench      n/a     n/a    n/a     n/a      n/a   n/a       27 of 120 fail on 2.1's RTL
                      late edge
r40_signoff           new layout, 2 clocks  sign-off       +0.064  0      +0.128  9        0     634,510   SIGNOFF PASS at 6.0 and 7.142
r41_compact_floorplan compact channels      global route   +1.025  0      +0.100  0        n/a   615,573   5 floorplans, 100 um, lane
r42_compact_power     compact power budget  sign-off power n/a     n/a    n/a     n/a      n/a   n/a       71.37 to 70.52 mW, tree, hold
r43_compact_signoff   compact part          sign-off       +0.791  0      +0.090  0        0     623,100   SIGNOFF PASS at 7.142 ns
r44_compact_drc       extra DRC rules       DRC, extra     +0.791  0      +0.090  0        6     623,100   M2.c1 inside the kit's SRAM
r45_release           releases 3.1 and 3.0  release        +0.791  0      +0.090  0        0     623,100   SIGNOFF PASS, clean checkout
r46_current_density   current density       own check      n/a     n/a    n/a     n/a      n/a   n/a       supply 0.23, signal 0.18
r47_density           metal density         DRC, density   n/a     n/a    n/a     n/a      n/a   n/a       no maximum; minimums listed
r48_clean_signoff     release 3.2 checks    sign-off       +0.791  0      +0.090  0        0     623,100   SIGNOFF PASS, clean checkout
r49_density_flow      flow's density fill   DRC, density   n/a     n/a    n/a     n/a      n/a   n/a       only TopMetal2's minimum fails
r50_release           release 3.2           release        +0.791  0      +0.090  0        0     623,100   SIGNOFF PASS, clean checkout
r51_bist_trial        self-test, GR trial   global route   +0.131  0      +0.100  (trial)  n/a   n/a       compact strip kept, full mouths
r52_bist_bench        self-test bench       RTL, netlists  n/a     n/a    n/a     n/a      n/a   n/a       40 of 40 faults, 12 runs
r53_signoff           release 4.0           sign-off       +0.072  0      +0.133  0        0     701,620   SIGNOFF PASS x3 (--release)
r54_release           release 4.1           release        +0.112  0      +0.128  0        0     704,500   SIGNOFF PASS x3, clean checkout
===================== ===================== ============== ======= ====== ======= ======== ===== ========= ==============================

WNS and TNS are slow-corner setup, hold is the fast corner. Before the clock
tree the clocks are ideal. Up to ``r03_route`` the figures are the flow's own
(placement or global-route parasitics) on the last build, from ``r04_eco`` on
they are the sign-off command's, on extracted wires. Overflow is that of
global routing, counted as edges short of free tracks. From ``r25_trial``
on, global routing ends some tracks over its adjusted capacity on edges that
still have free tracks (44 on 42 edges in ``r28_signoff``; ``r40_signoff``
gives its 9 such edges in the column, ``r43_compact_signoff`` has 1). The
compact part's rows give its WNS after the tree (``r41``) and at sign-off
(``r43``). DRC is the router's markers up to ``r04_eco`` and the kit's
deck in ``r05_signoff``. Cell area excludes the eight SRAMs (770,133 um2) and
the fill cells.
