r52_bist_bench: the self-test's testbench, proof and scan check
================================================================

Commit ``538db62``, and the three sign-offs of ``r53_signoff``. The bench gained two runs for the memory self-test,
made room for by running the three gap cases in one run
(``+test=gaps +seed=1 +count=3``, seeds 1, 2 and 3 in that order), so it
still has twelve. Its times are Verilator's wall times in the sign-off's
bench check of ``cheju_mc`` at 6.0 ns (``r53_signoff``):

============================= ======= ===========================================
run                           s       cases
============================= ======= ===========================================
``test=workload``             0.18    unchanged, power window unchanged
``test=gaps,seed=1,count=3``  0.33    the three earlier gap runs
nine earlier runs             7.2     unchanged
``test=mbist``                1.73    clean runs asleep and awake, with their
                                      length (done at edge 15,377 and 15,376)
                                      and pin protocol; start lowered in a run;
                                      start raised again after the hand-back,
                                      edge by edge; core and ring resets in a
                                      run; start lowered while asleep after a
                                      run; readies during a run; a frame after
                                      a run and a core reset
``test=mbist_faults``         1.06    five fault classes in each of the eight
                                      SRAMs, one SRAM per run, each seen as
                                      ``mbist_fail`` with its first failing read
============================= ======= ===========================================

The whole bench takes about 11 s of the 40 s allowed. The SRAMs' model in
the sign-off is ``tb/sram_fault_shell.sv``, a shell around the kit's
unchanged model that acts only with its BIST enables set and a fault
planted by the bench. It holds the two assertions: a BIST enable changes
only with both ports' memory enables low at the edges before and after
(a core reset aside), and no address is read and written in one cycle.

While the bench was written, one case disagreed with the interface: a start
raised again one to three core edges after the BIST enables fell was
ignored by the RTL, where the bench expected a new run. The sequencer returns to
idle only after the enables fall, and its arming flop takes one more edge. The interface now states the rule exactly (a rise starts a run only if
its edge 0 comes four or more core edges after the enables fall), and the
bench checks both sides of that edge.

Results, each from the run named:

========================================== ===================================
check                                      result
========================================== ===================================
bench on RTL, 6.0 ns and 7.142 ns          12 of 12 runs pass in all three sign-offs
bench on the synthesized and routed        24 of 24 items in all three sign-offs
netlists, three random starts and ones
line and branch coverage                   lines 100% (1,144), branches 99.8% (446 of 447)
mutants                                    28 of 30 and 20 of 20 control; no self-test survivor
planted review faults                      14 of 14
``make rtl-equivalence``                   PASS: equal to release 3.0 with
                                           ``mbist_start`` at 0, 16,344 bits
                                           (8 outputs, 192 SRAM pins with the
                                           BIST enables, 75 clock-gate pins, 81
                                           self-test registers and enables
                                           held at 0)
``make rtl-equivalence-selftest``          both planted differences fail the
                                           proof with their own messages
``make check-scan``, both parts            9 of 9 chains; 8 faulty runs, each
                                           flag and the 14 record bits at the
                                           chain list's places
``make check-scan-selftest``               fails on two swapped flag places
========================================== ===================================

Not checked: the record bits and flags through the chains at any other
clock than the check's; inverted chain links (none in either list); the
datasheet's scrambling against the layout.
