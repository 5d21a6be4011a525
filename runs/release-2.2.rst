Release 2.2 run
===============

Release 2.2 is commit ``43ee9f9``: release 2.1's RTL with three faults
mended, laid out again at both levels with release 2.1's outlines and top
pins. The release run is a clean clone of that commit with an empty
``HOME``, the lock folder beside it, and 8 threads, on 2026-12-25 from
15:39 to 16:51 UTC. The flow calls ran one after the other, and the
bank and crossing checks beside them.

======================================== ====== ========= ==========================================
Call                                     Exit   Time, s   Result
======================================== ====== ========= ==========================================
``make signoff SIGNOFF_FLAGS=--release`` 0      1,691     both levels rebuilt from RTL:
                                                          ``cdu_partition`` and ``cdu_top`` both
                                                          ``SIGNOFF PASS`` (31 and 32 checks),
                                                          record 18 of 18 and lock 2 of 2 each,
                                                          faults 1 of 1 each, target checks and
                                                          own checks pass
``make check-views``                     0      49        pass, largest difference 5.3 ps
``make check-banks``                     0      50        access 6 s, ports 8 s, wait 7 s, reach
                                                          26 s
``make check-crossing``                  0      4,339     all nine tasks proved: safety 4,338 s
                                                          of its 7,200 s limit, open 3,005 s,
                                                          burst 464 s, delivery 164 s, read
                                                          157 s, entry 157 s, reach_resets 162 s,
                                                          reach 125 s, stop 2 s
======================================== ====== ========= ==========================================

The sign-off runs give the figures of ``signoff-50`` and ``signoff-52``
(partition setup +0.839 ns, hold +0.031 ns, 9.319 mW; top +0.237 /
+0.072 ns, 47.068 mW). The draws catch 27 of 30 and 20 of 20 in the
partition and 28 of 30 and 18 of 20 in the top, and each level's
``faults`` check sees its planted fault of release 2.1 caught (the lane's
wrapping compare by ``filter``, the slot that never yields by
``filing``). Both levels' final DEF, netlist and SPEF are byte for byte
those of the working build. The hand-off manifest that the run wrote gives
the same SHA-256 as the working build's for every view but the two GDS
files, which differ in the time in their headers. The committed manifest
is the release run's.

Own checks in the release run::

    flat timing slow_1p08V_125C: setup 0.237 ns, hold 0.187 ns, parasitics top and partition
    flat timing fast_1p32V_m40C: setup 1.377 ns, hold 0.031 ns, parasitics top and partition
    hold buffers: ... 1237.4 um2 of 721924.4 um2 standard-cell area, 0.17% against a limit of 10%
    hold buffers: ... 35411.6 um2 of 421583.1 um2 standard-cell area, 8.40% against a limit of 10%
    ir split: VDD partition 0.070% + top 0.600% = 0.670% (limit 3%)
    power share: top 47.068 mW, partition 9.319 mW, top's own cells and macros 9.793 mW (at most 10.8)
    own-checks: PASS

CI on clean clones with an empty ``HOME``: ``8bc2949`` (the release's code;
the commits after it are records and documents) gave ``ci: 12 passed, 0
failed`` in 1,493 s, and ``23cf60f``, with this release's documents, gave
``ci: 12 passed, 0 failed`` in 1,512 s.

Not run in the release run: ``make test-crossing`` (run on the work tree,
``runs/crossing-reset-sample.rst``), ``make test-fault-cases`` and the
held-stage case (both in CI), the crossing check's ``safety_skew`` task
(outside the check, a listed miss), and ``make release-2.1`` and the
other rebuilds of earlier releases.
