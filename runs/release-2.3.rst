Release 2.3 run
===============

Release 2.3 is commit ``cc26416``: release 2.2 with the hit FIFO's
entries written at an entry select and from a data register without
reset, laid out again at both levels with release 2.1's outlines and top
pins. The release run is a clean clone of that commit with an empty
``HOME``, the lock folder beside it, and 8 threads, on 2026-12-25 from
23:54 UTC. The flow calls ran one after the other, and the bank and
crossing checks beside them.

======================================== ====== ========= ==========================================
Call                                     Exit   Time, s   Result
======================================== ====== ========= ==========================================
``make signoff SIGNOFF_FLAGS=--release`` 0      1,656     both levels rebuilt from RTL:
                                                          ``cdu_partition`` and ``cdu_top`` both
                                                          ``SIGNOFF PASS`` (31 and 32 checks),
                                                          record 18 of 18 and lock 2 of 2 each,
                                                          faults 1 of 1 each, target checks and
                                                          own checks pass
``make check-views``                     0      36        pass, largest difference 6.4 ps
``make check-banks``                     0      43        access 4 s, ports 6 s, wait 5 s, reach
                                                          25 s
``make check-crossing``                  0      1,445     all ten tasks proved: safety 1,443 s
                                                          of its 7,200 s limit, open 1,296 s,
                                                          safety_skew 476 s, burst 349 s,
                                                          delivery 171 s, reach 170 s, entry
                                                          164 s, read 163 s, reach_resets 7 s,
                                                          stop 1 s
======================================== ====== ========= ==========================================

The sign-off runs give the figures of ``signoff-55`` and ``signoff-56``
(partition setup +0.866 ns, hold +0.084 ns, 9.468 mW; top +0.212 /
+0.104 ns, 47.355 mW). The draws catch 27 of 30 and 20 of 20 in the
partition and 28 of 30 and 18 of 20 in the top, and each level's
``faults`` check sees its planted fault of release 2.1 caught. Both
levels' final DEF, netlist and SPEF are byte for byte those of the
working build. The hand-off manifest that the run wrote gives the same
SHA-256 as the working build's for every view but the two GDS files,
which differ in the time in their headers. The committed manifest is the
release run's.

Own checks in the release run::

    flat timing slow_1p08V_125C: setup 0.257 ns, hold 0.280 ns, parasitics top and partition
    flat timing fast_1p32V_m40C: setup 1.388 ns, hold 0.069 ns, parasitics top and partition
    hold buffers: ... 6854.8 um2 of 726513.0 um2 standard-cell area, 0.94% against a limit of 10%
    hold buffers: ... 30921.0 um2 of 415539.3 um2 standard-cell area, 7.44% against a limit of 10%
    ir split: VDD partition 0.066% + top 0.385% = 0.451% (limit 3%)
    power share: top 47.355 mW, partition 9.468 mW, top's own cells and macros 9.484 mW (at most 10.8)
    reset_spread: PASS (cdu_partition, 21 elements not cleared by a reset they load from, all in allowed classes)
    reset_spread: PASS (cdu_top, 84 elements not cleared by a reset they load from, all in allowed classes)
    own-checks: PASS

Two earlier release runs, of ``8c688cb`` (the same layouts with the
check's solver schedule on) and of ``890e335`` (every proof task with the
schedule off), gave the same sign-off results: both levels ``SIGNOFF
PASS`` with the release bars (1,615 s and 1,495 s), views 6.4 ps, banks
45 s and 50 s, and the same final DEF, netlist and SPEF. Their crossing
checks were stopped undecided: in the first ``safety`` had run 5,086 s
when the schedule was turned off, and in the second ``open`` had run
4,600 s, past the frame where it ends with the schedule on, when it got
its schedule back. Without the schedule ``open`` was proved in 5,109 s in
``make test-crossing`` (``runs/crossing-entry-select.rst``). Every other
task had been proved in both runs.

CI on clean clones with an empty ``HOME``: ``8c688cb`` gave ``ci: 12
passed, 0 failed`` in 1,176 s, ``890e335`` in 1,191 s and ``cc26416``
(the release; the commits after it are records and documents) in
1,386 s.

Not run in the release run: ``make test-crossing`` (run on the work tree,
``runs/crossing-entry-select.rst``), ``make test-fault-cases`` and the
held-stage case (both in CI), and ``make release-2.2`` and the other
rebuilds of earlier releases.
