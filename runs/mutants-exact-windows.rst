Mutant draws with exact reset windows
=====================================

Release 1.3's top catches 25 of 30 mutants against a bar of 26
(``signoff-17``). Survivor 10 keeps reading open when the clear answer
rises while it is open (``cdu_hit_cdc.sv`` line 208, partition 1), and
survivor 13 lets the core side's copy of the BX reset follow the BX reset
directly. Both change only which hits a reset drops, and every case left
the edges near a reset's end silent, since the interface leaves them open.

In simulation every synchronizer resolves at its first edge, so the
handshake's rules fix those edges. The ``cdc`` run gained two cases that
demand them with a hit at every ``clk_bx`` edge: a 10 ns core reset
during an earlier core reset's clear handshake, which gives a late answer
in partitions 0 to 2, and a BX reset placed where the core side's own
release decides which ``clk_bx`` edge takes the request (*Parsnip-CDU
verification*, section "Exact reset windows"). Before the sign-off runs,
each mutant was made by hand in a copy of the RTL: without line 208
partitions 0 to 2 read 32 hits and 8 parity errors against 24 and 6, and
with the BX reset copy bypassed every partition reads 43 hits against 42.

We ran the mutant check of each level on commit ``064a6e4`` with the
default seed and four cores (``signoff run CONFIG --only mutants -j 4``).
From the top's report::

    FAIL  mutants      2 of 3 items passed, 881 s
            fail pending/all: nothing fails under the pending row cdu_top:mutants:all: remove the row
            note: survivor 5 (all): rtl/cdu_arrival.sv:115: '!readback_grant_1' stuck at 1 ...
            note: survivor 12 (all): rtl/cdu_road_port.sv:85: u_road_port.g_entry[2].beat is never reset
            note: survivor 32 (all): rtl/cdu_cluster.sv:177: u_part0.u_cluster.c_match is never reset
            note: survivor 97 (control): rtl/cdu_road.sv:199: u_road.reads_left stuck at 0
            note: survivor 101 (control): rtl/cdu_road.sv:230: u_road.header_due is never reset

    all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 3 set aside)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The item fails only because its pending row had nothing left to hold, and
the row was removed. Mutants 10 and 13 are caught in the ``cdc`` run. The
partition's draw passes with its survivors of release 1.3 (8, 13 and 23),
in 292 s.

===================== ================= ================= ====================
Level and draw        Release 1.3       Commit 064a6e4    Bar
===================== ================= ================= ====================
``cdu_top``, all      25 of 30          27 of 30          26 of 30
``cdu_top``, control  18 of 20          18 of 20          14 of 20
partition, all        27 of 30          27 of 30          26 of 30
partition, control    20 of 20          20 of 20          14 of 20
top lines             1,245 of 1,249    1,247 of 1,249    90 %
top branches          441 of 447        442 of 447        90 %
partition lines       857 of 859        859 of 859        90 %
partition branches    288 of 292        289 of 292        90 %
===================== ================= ================= ====================

The coverage figures are from the coverage check of each level, run on
release 1.3's tree and on this commit in the same hour. Lines 207 and 208
of ``cdu_hit_cdc.sv`` are now reached at both levels. The bench check
gives 23.1 s for the eleven runs, against 18.1 s for release 1.3's cases,
most of which is the machine's load.

The whole sign-off of either level and the netlist simulations were not
run on commit ``064a6e4``, since no layout was built for this change. They
ran later on release 1.3.1: the sign-off command's gate-level runs pass
every run with the new cases on the synthesized and final netlists of both
levels (``signoff-22`` and ``signoff-23``), and ``make test-cdc-hold``
passes whole, with its synthesized and routed partition netlists reading
``BENCH PASS with 24 holds`` and every faulty crossing failing.
