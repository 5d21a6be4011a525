Cases, coverage and mutant draws at 8.00 ns
===========================================

Release 1.4 runs ``clk_core`` at 8.00 ns and resets ``RETIRE_WAIT`` to 139
cycles. The case generator placed its stimuli in core cycles, with spacings
chosen for 2.87 cycles per crossing, and its search for the
entry-and-retirement case, which looked for a spacing of 152 cycles without
a bound, can't end at 8.00 ns. Played at 8.00 ns on the new RTL, release
1.3.1's cases failed nine of eleven runs, among them:

.. code-block:: text

    workload      1.1 s  BENCH FAIL (5 errors)
    resets        0.6 s  BENCH FAIL (49 errors)
    filter       11.4 s  BENCH FAIL (314 errors)
    clusters      2.4 s  BENCH FAIL (82 errors)
    cdc           1.6 s  BENCH FAIL (48 errors)
    parity        1.2 s  BENCH FAIL (89 errors)

The model now takes the period from the design description and the wait
of 139 cycles, and the generator derives its spacings from both, bounds
its searches and fails on a missed aim (*Parsnip-CDU verification*,
sections "Reference model and cases" and "Core period of the runs"). Two
cases of the first regeneration missed their aims and were placed again:
the compare window case met 47 of the 48 lane entries in one role within
its 240 pairs, and the entry-and-retirement case found no 24 crossings in
a row 165 cycles before their second hits, since 53 crossings are 165.3
cycles. The spread case's seed read the slot before partition 0's last
word, and the 10 ns core reset began on a core edge. Each fix is listed in
the verification notes.

The two ``cdc`` cases with exact reset windows need a late clear answer,
which needs three core periods over one ``clk_bx`` period. They run at
8.70 ns in a twelfth run, ``+test=cdc +cases=tests/cases/exact_windows
+period_ns=8.70``, which the simulator runs at 8.70 ns because it takes the
first ``+period_ns``. The bench check confirms it::

    clock/clk_core  period_ns is 8.0; the runs applied 8.0, 8.7 ns

We ran the sign-off command's bench and coverage checks, then its mutant
checks one at a time, on commit ``ac0b640`` with four cores. From the
top's mutant report (``so-top-mutants``)::

    PASS  mutants      2 of 2 items passed, 798 s
    all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 3 set aside)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
            note: survivor 5 (all): rtl/cdu_arrival.sv:115: '!readback_grant_1' stuck at 1 ...
            note: survivor 12 (all): rtl/cdu_road_port.sv:85: u_road_port.g_entry[2].beat is never reset
            note: survivor 32 (all): rtl/cdu_cluster.sv:177: u_part0.u_cluster.c_match is never reset
            note: survivor 97 (control): rtl/cdu_road.sv:199: u_road.reads_left stuck at 0
            note: survivor 101 (control): rtl/cdu_road.sv:230: u_road.header_due is never reset

===================== ================= ================= ==================
Figure                Release 1.3.1     Commit ac0b640    Bar
===================== ================= ================= ==================
top, all              27 of 30          27 of 30          26 of 30
top, control          18 of 20          18 of 20          14 of 20
partition, all        27 of 30          27 of 30          26 of 30
partition, control    20 of 20          20 of 20          14 of 20
top lines             1,247 of 1,249    1,247 of 1,249    90 %
top branches          442 of 447        442 of 447        90 %
partition lines       859 of 859        859 of 859        90 %
partition branches    289 of 292        289 of 292        90 %
runs' simulation      not recorded      13.5 s, 15.4 s    40 s
===================== ================= ================= ==================

The survivors are release 1.3.1's (top 5, 12, 32, 97, 101 and partition 8,
13, 23), which no port shows. The top's mutants 10 and 13 fail only the
twelfth run. With the draw's mutated bench both pass the other eleven runs
at 8.00 ns, so without that run the top would catch 25 of 30. The
partition's draw took 273 s (``so-part-mutants``). The bench checks took
37.5 s and 40.0 s in all, and the workload gives 8.00 cycles per packet,
a latency of 6 cycles and no hit lost (``so-top-bench``, ``so-part-bench``).

``make test-cdc-hold`` passes at 8.00 ns, with each crossing run on the
``cdc`` run and on the twelfth. Three faulty crossings (the answer not held,
the request raised before the answer is seen low, the pointer zeroed on
the answer) fail only the run at 8.70 ns, so at the product's clock they
rest on that run and on the crossing check. ``make test-xcheck`` passes at
8.00 ns.

Not run: the gate-level runs and every layout check, since no layout has
been built at 8.00 ns; the crossing check at the 8.00 ns bound, which is
run elsewhere; the held-stage check on netlists.
