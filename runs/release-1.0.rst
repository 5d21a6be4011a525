Release run of 1.0
==================

The release run rebuilt both levels from a clean clone of commit
``b2c059d`` with an empty ``HOME``, and ran ``make signoff`` and then
``make handoff``. It started from an empty build folder, took 53 minutes
(3,178 s), and ran beside nothing else but a CI run of the same commit.

Both levels came out as recorded: the sign-off command's ``record`` check
passed at both levels (18 of 18 figures each equal to ``runs/signoff.csv``
from ``signoff-6`` and ``signoff-11``), and the final DEFs of both levels
are the same as those of the working build that was signed off, line for
line, apart from their comment lines. Excerpt of the log::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=29068 die_area_um2=1.8719e+06
      cell_area_um2=7.1871e+05 power_mw=13.259 setup_slack_ns=2.2915
      hold_slack_ns=0.098084 ...
    SIGNOFF PASS cdu_partition: 30 passed; not applicable: frozen,
      rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=14443 die_area_um2=9.9352e+06
      cell_area_um2=4.1379e+05 power_mw=63.839 setup_slack_ns=0.73045
      hold_slack_ns=0.10353 ...
    SIGNOFF PASS cdu_top: 31 passed; not applicable: frozen, rebuilt,
      faults
    PASS cdu_partition: 0 targets missed
    PASS cdu_top: 0 targets missed
    flat timing slow_1p08V_125C: setup 0.728 ns, hold 0.233 ns
    flat timing slow_1p08V_125C: clk_core skew 0.351 ns
    flat timing fast_1p32V_m40C: setup 2.169 ns, hold 0.098 ns
    flat timing fast_1p32V_m40C: clk_core skew 0.363 ns
    own-checks: PASS
    make signoff exit 0
    manifest: 30 views of cdu_partition cdu_top listed in handoff/manifest.rst
    make handoff exit 0

The project's other own checks passed too (hold buffers, IR split, scan
shift through 16 and 72 chains, the four-state run and the excluded-cell
reports of the final netlists). ``make handoff`` then wrote the views of
both levels and ``handoff/manifest.rst``, which is committed from this run.

Against the release's aims: both levels are ``SIGNOFF PASS``, the record
check matches at both levels, and nothing is open in ``signoff/pending``.
The tag ``v1.0`` marks commit ``b2c059d``.

Repeated on a new machine
-------------------------

The run was repeated on a new machine from a clean clone of commit
``c321240``, whose changes since ``b2c059d`` are documents and run records
only, with an empty ``HOME`` and version 1.6d of the sign-off command.
``make signoff`` took 46 minutes (2,770 s) and ``make handoff`` 23 s,
since ``make signoff`` had already built the views::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cdu_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cdu_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS cdu_partition: 0 targets missed
    PASS cdu_top: 0 targets missed
    flat timing slow_1p08V_125C: setup 0.728 ns, hold 0.233 ns
    flat timing fast_1p32V_m40C: setup 2.169 ns, hold 0.098 ns
    SIGNOFF_EXIT=0
    HANDOFF_EXIT=0

Every view in the manifest came out with the checksum listed there except
the two GDS files, whose library and structure headers carry the time they
were written. The partition's GDS was merged a second time from the same
database, and the two files differed only in those 235 time records. The
committed manifest stays the one of the release run above.
