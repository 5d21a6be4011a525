Release run of 1.1
==================

The release run started from a clean clone of commit ``d3a39ba`` with an
empty ``HOME`` and an empty build folder. It ran ``make signoff``, which
rebuilds and signs off release 1.0, then ``make eco-signoff`` and
``make handoff ECO=odd_parity``. Version 1.6d of the sign-off command was
used.

``make signoff`` took 41 minutes (2,483 s) and exited 0. Both levels of
release 1.0 came out as recorded, with the record check matching at both.
``make eco-signoff`` took 43 minutes (2,563 s). Both ECO levels gave
``SIGNOFF PASS`` with the record check matching ``runs/signoff.csv``
(rows of ``signoff-12`` and ``signoff-13``), but the make target exited 2.
Its own checks ran the view check before the ECO's hand-off views were
built, so the check found no views. Every other own check passed.
Commit ``38aaa53`` builds the views first. After a pull to that commit in
the same clone, ``make eco-own-checks`` passed. No stage was rebuilt by
the pull, since the commit changes only that make rule. ``make handoff
ECO=odd_parity`` took 60 s and exited 0.

Excerpts of the logs::

    make signoff
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cdu_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cdu_top: 31 passed; not applicable: frozen, rebuilt, faults
    own-checks: PASS
    make signoff exit 0

    make eco-signoff
    PASS  frozen       13 of 13 items passed, 142 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cdu_partition_parity: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       22 of 22 items passed, 168 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cdu_top_parity: 32 passed; not applicable: rebuilt, faults
    parity_case: PASS (build/flow/cdu_partition/final.v: BENCH FAIL (136 errors) in 1 s, ..., as expected)
    parity_case: PASS (build/eco/odd_parity/cdu_partition/final.v: BENCH PASS in 1 s, ..., as expected)
    check views cdu_top timing: FAIL (... build/eco/odd_parity/handoff/cdu_partition/cdu_partition.lef is missing ...)
    eco-own-checks: FAIL
    make eco-signoff exit 2

    make handoff ECO=odd_parity
    manifest: 30 views of cdu_partition cdu_top listed in handoff/manifest-odd_parity.rst
    make handoff ECO=odd_parity exit 0

    make eco-own-checks, at commit 38aaa53
    flat timing slow_1p08V_125C: setup 0.728 ns, hold 0.233 ns
    flat timing fast_1p32V_m40C: setup 2.169 ns, hold 0.098 ns
    ir split: VDD partition 0.080% + top 0.753% = 0.832% (limit 3%)
      used: spare_4_1 (sg13g2_inv_2, cluster 4): A on _15667_, Y on eco_parity_odd
    check views cdu_top timing: ... largest difference 4.0 ps at u_part0/scan_in[0] (clk_bx)
    check-views: PASS
    eco-own-checks: PASS

The final DEFs of both release 1.0 levels and of both ECO levels, and the
ECO's partition netlist, are byte for byte those of the working build on
which ``signoff-12`` and ``signoff-13`` ran. Release 1.0's hand-off views
equal the working build's but for the GDS files, whose headers carry
their write time. The ECO's top LEF and netlists from this run differ from
the working build's only in the order of their pins and wires. The
working build had written them from release 1.0's top database before
the ECO's top database became a database of its own.
``handoff/manifest.rst`` and ``handoff/manifest-odd_parity.rst`` are
committed from this run.

Against the release's aims: release 1.0 still passes ``make signoff``.
Both ECO levels are ``SIGNOFF PASS`` with every ``[frozen]`` item and
change goal met and the record check matching. The parity case fails on
release 1.0 and passes on the ECO. ``signoff/pending`` is empty. The tag
``v1.1`` marks commit ``38aaa53``.
