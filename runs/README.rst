Runs
====

One row a run that decided something. Timing is setup at SS (0.63 V, 100 C) in
``func`` with ideal clocks until a clock tree exists, from the flow's own report
(``place_summary.txt``). From r06 on the figures are the sign-off run's: worst
setup and hold slack over every mode and corner, and the router's DRC count. Hold,
overflow and DRC are given once the stage that measures them has run. Area is
standard-cell area without taps. The record column names the run record (*r01:
lanes from the first synthesis* and so on). r09, r10, r12, r13, r16 and r17 were
built from a fresh clone into an empty build folder. r11 and r13 are the flow's own
figures, r13's after its ECO. r14 ran ``00afcee`` with the outline of ``22c0e34``
set in its settings before that commit, and r15 is the series of tree trials on
r14's placement that ended in ``cfb3434``'s tree (listed at its last trial, by
the flow's global-route figures, with the flow of ``cfb3434``). r18 reused r17's
stages up to the scan swap and ran the spare and decap stages from the working tree
before and while they were committed (up to ``4766d1c``); its figures are the
flow's own after its ECO's first round, before the second round crashed. r19 was
built from a fresh clone into an empty build folder. r20 is the series of
metal-only trials on r19's own block, with the figures of the scratch sign-off run
on the last trial (v4, the edits of ``08af151``), and r21 is the release run of 1.3,
from a fresh clone into an empty build folder. r22 is a trial from a fresh clone that
the tree check stopped at global route (its figures are the flow's there), and r23
the release run of 1.4, from a fresh clone into an empty build folder, whose layout
stages ran on ``966418d`` and whose sign-off ran on ``1257b23``.

==== ======= ===== ================ ====== ====== ======= ======== === ======== ====== ======
run  commit  LANES stage reached    WNS ns TNS ns hold ns overflow DRC area um2 cells  record
==== ======= ===== ================ ====== ====== ======= ======== === ======== ====== ======
r01a d967861 4     synthesis        n/a    n/a    n/a     n/a      n/a 8510     66,902 r01
r01b d967861 3     synthesis        n/a    n/a    n/a     n/a      n/a 7437     58,109 r01
r02  d967861 4     placement        -0.093 -1.371 n/a     not run  n/a 9425     67,776 r02
r03  d967861 3     placement        -0.075 -0.638 n/a     not run  n/a 8182     58,218 r02
r04  d61826e 3     placement        -0.023 -0.035 n/a     not run  n/a n/a      57,902 r02
r05  d6ba4e5 3     placement        -0.032 -0.121 n/a     not run  n/a 8196     58,237 r02
r06  269c4b6 3     routed, sign-off +0.002 0.000  +0.003  0        2   8736     63,664 r03
r07  f433e26 3     routed, sign-off +0.010 0.000  -0.004  0        0   8845     64,880 r04
r08  5e8c6ae 3     ECO, sign-off    +0.005 0.000  +0.007  0        0   8870     65,198 r05
r09  b799dd9 3     sign-off FAIL    +0.011 0.000  +0.011  0        0   9285     70,611 r06
r10  c38c893 3     release PASS     +0.013 0.000  +0.016  0        0   9348     71,007 r06
r11  bae474d 3     route, stopped   n/a    n/a    n/a     0        0   n/a      n/a    r11
r12  979f1ea 3     release FAIL     -0.004 -0.004 +0.012  0        0   8402     57,977 r11
r13  f642e50 3     ECO, stopped     -0.030 -0.042 -0.000  0        0   n/a      n/a    r11
r14  00afcee 3     global route     0.000  0.000  +0.003  0        n/a n/a      n/a    r14
r15  cfb3434 3     global route     0.000  0.000  -0.001  0        n/a n/a      n/a    r14
r16  cfb3434 3     sign-off FAIL    +0.014 0.000  +0.013  0        0   8339     57,542 r16
r17  3275f45 3     release PASS     +0.024 0.000  +0.014  0        0   8351     57,655 r16
r18  4766d1c 3     ECO, stopped     -0.005 -0.005 +0.010  0        0   n/a      n/a    r18
r19  e7c4dc9 3     release PASS     +0.015 0.000  +0.014  0        0   8606     59,920 r18
r20  08af151 3     metal ECO, trial +0.015 0.000  +0.014  n/a      0   8606     59,920 r20
r21  093ff44 3     release PASS     +0.015 0.000  +0.014  0        0   8606     59,920 r20
r22  bf7e01f 3     grt, stopped     0.000  0.000  +0.005  0        n/a n/a      n/a    r22
r23  1257b23 3     release PASS     +0.001 0.000  +0.014  0        0   8572     59,671 r22
==== ======= ===== ================ ====== ====== ======= ======== === ======== ====== ======

Power is not in the table. At the workload of r10, sign-off's ``power_mw`` is
77.4 mW, and the block draws 48.3 mW with the memories at the specification's
figures (18.3 mW of logic and 30.0 mW of memories). ``power_mw`` counts each
memory twice, once by its placeholder Liberty view (29.1 mW for the twelve) and
once by its figure, and it is the load of the ``ir`` check.
``scripts/block_power.py`` gives the parts for a sign-off run.

In r12, with the clock gates, sign-off's ``power_mw`` is 71.6 mW and the block draws
42.5 mW by the specification's figures (12.5 mW of logic and 30.0 mW of memories).
In r17, with the gates copied at their flops, ``power_mw`` is 72.5 mW and the block
draws 43.3 mW (13.3 mW of logic, of which 5.3 mW is the clock network).

In r19, with 64 spare clusters and 4,402.5 um2 of decap, ``power_mw`` is 72.9 mW and
the block draws 43.7 mW (13.7 mW of logic, of which 5.5 mW is the clock network and
0.14 mW the spares). The decap's leakage is in neither figure.

In r23 sign-off takes power over sustained decode, the workload's back-to-back tiles:
``power_mw`` is 77.08 mW, 17.84 mW of it logic, and the IR drop 1.33% on VDD.
