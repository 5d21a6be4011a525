Release run of the 1.0 candidate
================================

This run was made on the first candidate for release 1.0, commit
``8391d5f``, which had the top's outline goal and the core-clock skew open.
Release 1.0 itself is recorded in ``runs/release-1.0.rst``.

The release run rebuilt both levels from a clean clone of commit
``8391d5f`` with an empty ``HOME``, and ran ``make signoff`` and then
``make handoff``. It started from an empty build folder, took 51 minutes,
and ran beside nothing else but a CI run of the same commit.

Both levels came out as recorded: the sign-off command's ``record`` check
passed at both levels (18 of 18 figures each equal to ``runs/signoff.csv``
from ``signoff-6`` and ``signoff-9``), and the partition's final DEF is the
same as that of the working build, line for line, apart from its comment
lines. Excerpt of the log::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cdu_partition: 30 passed; not applicable: frozen, rebuilt,
      levels, faults
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.0341e+07 (at most 9.95e+06) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=14443 die_area_um2=1.0341e+07
      cell_area_um2=4.1881e+05 power_mw=64.08 setup_slack_ns=0.31178
      hold_slack_ns=0.085671 ...
    SIGNOFF OPEN cdu_top (not signed off): 30 passed; open: goals;
      not applicable: frozen, rebuilt, faults
    PASS cdu_partition: 0 targets missed
    OPEN  aspect         die 4885.44 x 2116.80 um, 2.308 : 1 (from 2.4 to 2.6)
    PASS cdu_top: 0 targets missed
    flat timing slow_1p08V_125C: FAIL (skew 0.721 ns over 0.70)
    flat timing fast_1p32V_m40C: PASS
    own-checks: FAIL
    make signoff exit 2
    make handoff exit 0

The project's other own checks passed (hold buffers, IR split, scan shift
through 16 and 72 chains, the four-state run and the excluded-cell reports
of the final netlists). ``make signoff`` therefore ends with an error on
the one own check that the release does not meet, the core-clock skew
across the hierarchy, which ``signoff/pending`` lists with the outline
goal. ``make handoff`` then wrote the views of both levels and
``handoff/manifest.rst``, which is committed from this run.

Against the release's aims: the partition is ``SIGNOFF PASS``; the top
passes every check and its verdict is ``SIGNOFF OPEN`` because of the open
outline goal; the record check matches at both levels. The tag
``v1.0-rc1`` marks commit ``8391d5f``.
