Release 1.3.1 run
=================

The release run rebuilt both levels from a clean clone of commit
``fbfd05b``, with an empty ``HOME``, the lock folder beside the clone and
the installed sign-off command (1.6d), and applied the release bars:
``make signoff SIGNOFF_FLAGS=--release`` (which also runs ``make handoff``
and the project's own checks), then ``make check-views``, and beside them
``make check-crossing``. The pending list was empty.

=========================================== ====== ========= ===============================================
Call                                        Exit   Time, s   Result
=========================================== ====== ========= ===============================================
``make signoff SIGNOFF_FLAGS=--release``    0      1,407     ``cdu_partition`` ``SIGNOFF PASS`` (30 passed,
                                                             ``signoff-22``), ``cdu_top`` ``SIGNOFF PASS``
                                                             (31 passed, ``signoff-23``), target checks and
                                                             own checks pass
``make check-views``                        0      46        views within 8.4 ps of flat timing (10 ps)
``make check-crossing``                     0      1,154     all six tasks proved, covers reached
=========================================== ====== ========= ===============================================

Lines from the run::

    SIGNOFF PASS cdu_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cdu_top: 31 passed; not applicable: frozen, rebuilt, faults
    power share: top 46.533 mW, partition 9.263 mW, top's own cells and macros 9.481 mW (at most 9.7)
    own-checks: PASS
    check views cdu_top timing: func fast_1p32V_m40C setup: 742 endpoints, largest difference 8.4 ps at u_part1/cfg_rdata[15] (clk_core)
    check-views: PASS
    check-crossing: PASS (rtl/cdu_hit_cdc.sv in 1154 s: safety PASS 800 s, open PASS 1154 s, read PASS 179 s, entry PASS 0 s, delivery PASS 169 s, reach PASS 168 s)

The final DEF, netlist and SPEF of both levels are byte for byte those of
the working build that ``signoff-21`` signed off (``top-route-74``) and of
release 1.3's partition (``partition-route-16``). The record checks of both
levels match ``runs/signoff.csv``. The hand-off manifest
(``handoff/manifest.rst``) is the one this run wrote. ``make power-window``
and ``make docs-tables`` were run on this run's sign-off folders from the
working build, whose layouts are the same: a partition draws 10.96 mW and
the block 54.79 mW over the hit-carrying window, and the partition clock
pins differ by 0.062 ns at most.

An earlier release run, of commit ``a6eb6e8`` on ``top-route-73``
(``signoff-19`` and ``signoff-20``), passed both levels, the own checks and
the crossing check, but ``make check-views`` failed at 10.1 ps, which the
scan pin buffers answer (``runs/views-pin-buffers.rst``).

CI passed from a clean clone with an empty ``HOME`` on commit ``a6eb6e8``
and again on ``064a7f0``, the release's records (``ci: 9 passed, 0
failed``, about 15 minutes each).
