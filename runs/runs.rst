Runs
====

=========== ================= ========= ======= ========= ========== ===== ============
run         stage reached     WNS ns    TNS ns  hold ns   overflow   DRC   cell area um2
=========== ================= ========= ======= ========= ========== ===== ============
r01_place   detailed place    +0.666    0       -0.445    (trial)    n/a   523,306
=========== ================= ========= ======= ========= ========== ===== ============

WNS and TNS are slow-corner setup, hold is the fast corner. Before the clock
tree the clocks are ideal.
