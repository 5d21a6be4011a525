Release 1.3 run
===============

The release run rebuilt both levels from a clean clone of commit
``5b71f2e``, with an empty ``HOME``, the lock folder beside the clone and
the installed sign-off command (1.6d), and applied the release bars:
``make signoff SIGNOFF_FLAGS=--release``, ``make check-views`` and, beside
them, ``make check-crossing``. Three items stood in the pending list, and
the release bars allow nothing open, so the top fails.

=========================================== ====== ========= ===============================================
Call                                        Exit   Time, s   Result
=========================================== ====== ========= ===============================================
``make signoff SIGNOFF_FLAGS=--release``    2      1,700     ``cdu_partition`` ``SIGNOFF PASS`` (30 passed),
                                                             ``cdu_top`` ``SIGNOFF FAIL`` on mutants alone
                                                             (30 passed), own checks fail on the top's own
                                                             power alone
``make check-views``                        0      30        views within 6.3 ps of flat timing (10 ps)
``make check-crossing``                     2      3,601     safety, open and reach pass; delivery ends
                                                             undecided at its 3,600 s limit
=========================================== ====== ========= ===============================================

Lines from the run::

    SIGNOFF PASS cdu_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL cdu_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    power share: FAIL (9.844 mW is over 9.7 mW)
    [crossing_safety] DONE (PASS)   [crossing_open] DONE (PASS)
    [crossing_reach] DONE (PASS)    [crossing_delivery] DONE (TIMEOUT)

The final DEF, netlist and SPEF of both levels are byte for byte those of
the working build that ``signoff-16`` and ``signoff-17`` signed off. The
hand-off manifest (``handoff/manifest.rst``) is the one this run wrote.
CI passed on commit ``5b71f2e`` from a clean clone with an empty ``HOME``
(``ci: 9 passed, 0 failed`` in 1,016 s, on a loaded machine).

Release 1.3 is therefore made from the best routed layouts with three
open items (``signoff/pending``): the top's mutant draw (25 of 30 against
26), the top's own cells and store macros (9.844 mW against 9.7 mW), and
the crossing check's delivery property, undecided in both runs.
