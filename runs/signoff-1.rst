First sign-off runs on routed layouts
=====================================

Both levels were signed off whole, the partition first, on the layouts of
``partition-route-12`` and ``top-route-31`` (RTL as of the cluster and
extractor changes, before the arrival sweep fix that landed during the runs).
The partition run was recorded with ``--record`` into ``runs/signoff.csv``.

Partition
---------

``SIGNOFF FAIL cdu_partition``: 26 checks pass, among them slack, clocks,
electrical, routing, antenna, grid, ir, drc, lvs, equiv and rtl. The figures
of sign-off against the flow's final reports:

=========================== ============ ============
Figure                      Sign-off     Flow (ECO)
=========================== ============ ============
setup slack, slow           +2.092 ns    +2.172 ns
hold slack, worst corner    +0.018 ns    +0.051 ns
power                       13.42 mW     (none)
cell area                   713,395 um2  713,395 um2
core area                   1.830 mm2    1.830 mm2
=========================== ============ ============

What fails or stays open:

- gatesim: ``test=filter`` fails on the synthesized and the routed netlist
  alike (``$readmem file address beyond bounds of array`` on
  ``tests/cases/filter/hits.hex`` line 16385). The case file grew to 32,768
  lines while the netlist bench still sizes its array for fewer. It is not a
  fault of the layout.
- mutants: open, 20 of 30 caught against a bar of 26, and ``test=filter``
  passed once and then did not.
- slack and record: fail only because ``signoff/pending`` still lists them;
  nothing fails under those rows. The rows of drc, lvs and mutants were
  stale in the same way in the first, unrecorded run.

Top
---

``SIGNOFF FAIL cdu_top``: 21 checks pass, among them clocks, electrical,
power, ir, equiv and rtl, and routing, lvs and drc (1,742 s with the extra
rules) fail only on their stale ``signoff/pending`` rows, as does record.
Sign-off read setup -0.076 ns and hold +0.048 ns, 63.96 mW, and 393,390 um2
of the top's own cells. The run is on the first ECO stage, which read
nominal parasitics. Its failures:

- slack: ``setup/func/slow_1p08V_125C`` -0.076 ns, 2 of 6,706 endpoints,
  from ``u_filer.queue[0][36]`` to ``u_filer.g_slot[1].tag_bits[1]``. The flow
  read +0.585 ns on the same wires. Sign-off times the slow corner with 12%
  more capacitance than the nominal rules, so the ECO stage now reads the
  extraction at each corner with that scale and repairs setup to 0.05 ns.
- bench, coverage and mutants: ``test=filter`` fails on the RTL (a road
  header with count 0x81 where 0x7f is expected), so gatesim fails with it.
- levels: open, because the partition's run says FAIL and the arrival
  stage's RTL changed after it.
- routing passes: the 24 TopMetal2 spacing faults of the run on
  ``top-route-22`` are gone with the keep-outs along the straps.

The clocks check passes at both levels, so the port registers sit within the
limit of the mean clock arrival, and the flat core-clock spread over all
28,919 registers is 0.437 ns at the slow corner (``make flat-skew``).
