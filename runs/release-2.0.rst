Release 2.0 run
===============

Release 2.0 is the single-port derivative of release 1.4. The release run
rebuilt both levels from a clean clone of commit ``3d336af``, with an
empty ``HOME``, the lock folder beside the clone and the installed
sign-off command (1.6d), and applied the release bars: ``make signoff
SIGNOFF_FLAGS=--release`` (which also runs ``make handoff`` and the
project's own checks), then ``make check-views``, and beside them ``make
check-banks`` and ``make check-crossing``. The pending list was empty. It
ran on 2026-12-24 from 17:58 to 18:38 UTC at 8 threads, beside a CI
run of the same commit.

=========================================== ====== ========= ===============================================
Call                                        Exit   Time, s   Result
=========================================== ====== ========= ===============================================
``make signoff SIGNOFF_FLAGS=--release``    0      1,409     ``cdu_partition`` ``SIGNOFF PASS`` (30 passed,
                                                             ``signoff-38``), ``cdu_top`` ``SIGNOFF PASS``
                                                             (31 passed, ``signoff-39``), record 18 of 18 and
                                                             lock 3 of 3 at each, target checks and own
                                                             checks pass
``make check-views``                        0      36        views within 7.6 ps of flat timing (10 ps)
``make check-banks``                        0      43        one access per bank edge, own addresses and
                                                             the read-back wait proved, covers reached
``make check-crossing``                     0      2,289     all seven tasks proved at 8.00 ns (K = 141,
                                                             M = 7, at most four words at consecutive
                                                             read phases), covers reached
=========================================== ====== ========= ===============================================

Lines from the run::

    SIGNOFF PASS cdu_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cdu_top: 31 passed; not applicable: frozen, rebuilt, faults
    flat timing slow_1p08V_125C: setup 0.240 ns, hold 0.270 ns, parasitics top and partition
    flat timing slow_1p08V_125C: clk_core skew 0.651 ns over 28803 flops and 20 macro pins, earliest 2.612 ns at u_store_low.u_macro/B_CLK, latest 3.264 ns at u_road.answer_rdata[15]$_DFF_PP0_/CLK
    flat timing fast_1p32V_m40C: setup 1.414 ns, hold 0.080 ns, parasitics top and partition
    power share: top 46.991 mW, partition 9.359 mW, top's own cells and macros 9.554 mW (at most 10.8)
    own-checks: PASS
    check views cdu_top timing: ... largest difference 7.6 ps at u_part2/clu_bx[9] (clk_core)
    check-views: PASS
    check-banks: PASS (in 43 s: access PASS 4 s, ports PASS 6 s, wait PASS 4 s, reach PASS 28 s)
    check-crossing: PASS (rtl/cdu_hit_cdc.sv in 2289 s: safety PASS 2289 s, open PASS 2053 s, read PASS 81 s, entry PASS 1 s, delivery PASS 265 s, burst PASS 262 s, reach PASS 619 s)

The final DEF, netlist and SPEF of both levels are byte for byte those of
the working build that ``signoff-36`` and ``signoff-37`` signed off
(``partition-route-18`` and ``top-route-81``), so the figures in the README
and the release notes, measured there, are this run's. The record checks of
both levels match ``runs/signoff.csv``. The hand-off manifest that the run
wrote gives the same SHA-256 for 28 of the 30 views as the committed one;
the two GDS files differ by the time in their headers. ``make power-window``
and ``make docs-tables`` were run on the working build's sign-off runs
(``signoff-36``, ``signoff-37``): a partition draws 11.05 mW and the block
55.23 mW over the hit-carrying window, and the partition clock pins differ
by 0.065 ns at most.

CI passed from a clean clone of ``3d336af`` with an empty ``HOME`` (``ci: 10
passed, 0 failed``), beside this run. The mutant draws of the run match
those of ``signoff-36`` and ``signoff-37``: 27 of 30 and 20 of 20 at the
partition, 28 of 30 and 18 of 20 at the top.
