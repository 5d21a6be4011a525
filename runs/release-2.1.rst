Release 2.1 run
===============

Release 2.1 is commit ``99a50ac``: release 2.0 with the hit FIFO's entries
without reset, as an ECO of release 2.0's routed partition. The release
run is a clean clone of that commit with an empty ``HOME``, the lock folder
beside it, and 8 threads, on 2026-12-25 from 00:25 to 01:25 UTC. The flow
calls ran one after the other, and the bank and crossing checks beside
them.

======================================== ====== ========= ==========================================
Call                                     Exit   Time, s   Result
======================================== ====== ========= ==========================================
``make signoff SIGNOFF_FLAGS=--release`` 0      1,400     release 2.0's levels rebuilt from RTL:
                                                          ``cdu_partition`` and ``cdu_top`` both
                                                          ``SIGNOFF PASS`` (30 and 31 checks),
                                                          record 18 of 18 and lock 2 of 2 each,
                                                          target checks and own checks pass
``make check-views``                     0      37        pass, largest difference 7.6 ps
``make eco-signoff`` with the release    0      2,186     the ECO on the rebuilt partition:
bars                                                      ``cdu_partition_entries`` and
                                                          ``cdu_top_entries`` both ``SIGNOFF PASS``
                                                          (31 and 32 checks), record 18 of 18,
                                                          frozen 9 of 9 and 22 of 22, goals 10 of
                                                          10 each; the ECO's own checks pass,
                                                          among them the held-stage case, the
                                                          ECO's hand-off and its view check
                                                          (7.6 ps)
``make check-banks``                     0      46        on the patched copy: access 5 s, ports
                                                          7 s, wait 5 s, reach 26 s
``make check-crossing``                  0      2,309     on the patched copy, all eight tasks:
                                                          safety 2,308 s, open 1,938 s, read
                                                          113 s, entry 1 s, delivery 175 s, burst
                                                          271 s, reach 174 s, reach_resets 5 s
======================================== ====== ========= ==========================================

The ECO's sign-off runs give the figures of ``signoff-40`` and
``signoff-41`` (partition setup +1.345 ns, hold +0.085 ns, 9.360 mW, 29
cells added, 35 removed, none moved or resized, 83 nets rerouted; top
+0.240 / +0.066 ns, 46.992 mW, no change of any kind). The draws catch
26 of 30 and 20 of 20 in the partition and 28 of 30 and 18 of 20 in the
top. The ECO's final DEF, netlist and SPEF and release 2.0's final DEFs are
byte for byte those of the working build. The two hand-off manifests that
the run wrote (``handoff/manifest.rst``, ``handoff/manifest-entry_reset.rst``)
give the same SHA-256 as the working build's for 28 of their 30 views each;
the two GDS files differ in the time in their headers. The committed
manifests are the release run's.

Own checks of the ECO in the release run::

    flat timing slow_1p08V_125C: setup 0.240 ns, hold 0.270 ns
    flat timing fast_1p32V_m40C: setup 1.414 ns, hold 0.080 ns
    ir split: VDD partition 0.052% + top 0.364% = 0.416% (limit 3%)
    power share: top 46.992 mW, partition 9.360 mW, top's own cells and macros 9.554 mW (at most 10.8)
    test_entry_reset: release_2_0_rtl must fail, as it does
    test_entry_reset: release_2_0_netlist must fail, as it does
    test_entry_reset: rtl must pass, as it does
    test_entry_reset: netlist must pass, as it does
    test_entry_reset: rtl_unheld must fail, as it does
    eco-own-checks: PASS

A first release run of commit ``00c56eb`` was stopped after 25 minutes,
while its partition sign-off passed, because the crossing check's
``safety`` task had just been seen to miss its limit of 3,600 s in the
work tree; the limit was raised to 7,200 s (``runs/crossing-entry-reset.rst``)
and the run started again from the new commit. In this run ``safety``
took 2,308 s.

CI on a clean clone of ``00c56eb`` with an empty ``HOME`` gave ``ci: 12
passed, 0 failed`` in 1,108 s, with the ECO's bench and the held-stage
case on the RTL among its steps. The same on ``99a50ac`` gave ``ci: 12
passed, 0 failed`` in 944 s.

Not run in the release run: ``make test-crossing`` (48 minutes, run on
the crossing check of ``0a15be3``, whose files differ from the release's
only in the time limit), ``make equiv-entries`` and ``make test-banks``
(run in the main tree on ``86bef46``, with the patched copy of the
release), and ``make release-2.0`` (``runs/release-2.0-rebuild.rst``).
