Release 1.4 run
===============

Release 1.4 is the 125 MHz speed grade. The release run rebuilt both levels
from a clean clone of commit ``0f40a9f``, with an empty ``HOME``, the lock
folder beside the clone and the installed sign-off command (1.6d), and
applied the release bars: ``make signoff SIGNOFF_FLAGS=--release`` (which
also runs ``make handoff`` and the project's own checks), then ``make
check-views``, and beside them ``make check-crossing``. The pending list
was empty. It ran on 2026-12-24 from 11:54 to 12:28 UTC at 8 threads.

=========================================== ====== ========= ===============================================
Call                                        Exit   Time, s   Result
=========================================== ====== ========= ===============================================
``make signoff SIGNOFF_FLAGS=--release``    0      1,525     ``cdu_partition`` ``SIGNOFF PASS`` (30 passed,
                                                             ``signoff-32``), ``cdu_top`` ``SIGNOFF PASS``
                                                             (31 passed, ``signoff-33``), record 18 of 18 and
                                                             lock 3 of 3 at each, target checks and own
                                                             checks pass
``make check-views``                        0      41        views within 7.3 ps of flat timing (10 ps)
``make check-crossing``                     0      1,895     all six tasks proved at 8.00 ns (K = 141,
                                                             M = 7), covers reached
=========================================== ====== ========= ===============================================

Lines from the run::

    SIGNOFF PASS cdu_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cdu_top: 31 passed; not applicable: frozen, rebuilt, faults
    flat timing slow_1p08V_125C: setup 0.227 ns, hold 0.310 ns, parasitics top and partition
    flat timing fast_1p32V_m40C: setup 1.304 ns, hold 0.097 ns, parasitics top and partition
    power share: top 47.916 mW, partition 9.464 mW, top's own cells and macros 10.059 mW (at most 10.8)
    own-checks: PASS
    check views cdu_top timing: func fast_1p32V_m40C setup: 740 endpoints, largest difference 7.3 ps at u_part2/clu_data[24] (clk_core)
    check-views: PASS
    check-crossing: PASS (rtl/cdu_hit_cdc.sv in 1895 s: safety PASS 387 s, open PASS 1894 s, read PASS 77 s, entry PASS 1 s, delivery PASS 2 s, reach PASS 648 s)

The final DEF, netlist and SPEF of both levels are byte for byte those of
the working build that ``signoff-30`` and ``signoff-31`` signed off
(``partition-route-17`` and ``top-route-79``), so the figures in the README
and the release notes, measured there, are this run's. The record checks of
both levels match ``runs/signoff.csv``. The hand-off manifest that the run
wrote gives the same SHA-256 for 28 of the 30 views as the committed one;
the two GDS files differ by the time in their headers. ``make power-window``
and ``make docs-tables`` were run on the working build's sign-off runs
(``signoff-30``, ``signoff-31``): a partition draws 11.17 mW and the block
56.29 mW over the hit-carrying window, and the partition clock pins differ
by 0.094 ns at most.

CI passed from a clean clone of ``0f40a9f`` with an empty ``HOME`` (``ci: 9
passed, 0 failed``), beside this run.
