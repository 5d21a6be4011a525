Release 1.2 run
===============

The release run rebuilt both levels from a clean clone of commit
``da6aced``, with an empty ``HOME``, the lock folder beside the clone and
the installed sign-off command (1.6d), and applied the release bars:
``make signoff SIGNOFF_FLAGS=--release``, then ``make check-views``.
Nothing stood in the pending list.

=========================================== ====== ========= ===============================================
Call                                        Exit   Time, s   Result
=========================================== ====== ========= ===============================================
``make signoff SIGNOFF_FLAGS=--release``    0      1,310     ``cdu_partition`` ``SIGNOFF PASS`` (30 passed),
                                                             ``cdu_top`` ``SIGNOFF PASS`` (31 passed),
                                                             lock and record 18 of 18 at both, own checks pass
``make check-views``                        0      34        views within 9.5 ps of flat timing (10 ps)
=========================================== ====== ========= ===============================================

Lines from the run::

    SIGNOFF PASS cdu_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cdu_top: 31 passed; not applicable: frozen, rebuilt, faults
    power share: top 46.675 mW, partition 9.284 mW, top's own cells and macros 9.539 mW (at most 9.7)
    own-checks: PASS
    check-views: PASS

The final DEF, netlist and SPEF of both levels are byte for byte those of
the working build that ``signoff-14`` and ``signoff-15`` signed off, so
every figure of ``runs/power-recovery.rst`` stands for the release. The
hand-off manifest (``handoff/manifest.rst``) is the one this run wrote.
Commits after ``da6aced`` change documents and run records only.

Before this run, ``make release-1.1`` rebuilt release 1.1 from its own
commit and passed (``runs/release-1.1-rebuild.rst``), and CI passed on
commit ``67660ae`` (``ci: 9 passed, 0 failed`` in 767 s with an empty
``HOME``).
