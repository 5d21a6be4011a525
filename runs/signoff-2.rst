Sign-off of both levels on the frozen RTL
=========================================

Both levels were rebuilt from an empty build folder on the RTL of commit
``4989fcb`` and signed off whole, the partition first. The partition
passed at once. The top needed two routing fixes and wider ECO margins
before it passed (``runs/top-route.rst``, runs top-32 to top-38). Both
runs were recorded with ``--record`` into ``runs/signoff.csv``.

======================= ============== ============== ==================
Run                     Level          Layout         Verdict
======================= ============== ============== ==================
signoff-2               cdu_partition  partition-13   SIGNOFF PASS
signoff-2a              cdu_top        top-38         SIGNOFF FAIL
signoff-3               cdu_top        top-39         SIGNOFF PASS
======================= ============== ============== ==================

Partition-13 is the partition built at the start of this round. Its final
layout and views came out byte for byte the same when the ECO script changed
in commit ``95d6769``. Top-39 is top-38 with the ECO margins of that
commit.

Partition
---------

All 29 checks that apply pass. The excerpt below is from the command's
output::

    PASS  slack        39 of 39 items passed, 142 s
    PASS  lvs          10 of 10 items passed, 362 s
    PASS  clocks       16 of 16 items passed, 399 s
    PASS  routing      5 of 5 items passed, 439 s
    PASS  ir           2 of 2 items passed, 481 s
    PASS  mutants      2 of 2 items passed, 929 s
    PASS  drc          3 of 3 items passed, 1077 s
    figures: ... synth_cells=29068 ... cell_area_um2=7.0673e+05
      power_mw=13.205 period_ns=8.7 setup_slack_ns=2.4202 hold_slack_ns=0.017343
    SIGNOFF PASS cdu_partition: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record

The worst hold path runs from ``hit_data[0]`` to the hit port register at
the fast corner (+0.017 ns). It sits inside the port budget that the top
gives the partition, and the flat timing below covers it.

Top, first run (signoff-2a)
---------------------------

Only ``slack`` failed, once the stale rows of ``signoff/pending`` for
routing and LVS had been dropped::

    fail setup/func/slow_1p08V_125C: -0.045281 ns (at least 0),
      u_filer.queue[0][32]$_DFFE_PP0P_/Q to u_filer.g_slot[36].overflow_bit$_DFFE_PP0P_/D
    fail hold/func/fast_1p32V_m40C: -0.012651 ns (at least 0),
      u_road.data_low[18]$_DFF_PP0_/Q to u_filer.write_address_high[0]$_DFF_PP0_/SCD

The flow's ECO had read +0.061 ns and +0.036 ns on the same layout. The
setup path runs the length of the strip through weak drivers (a
``sg13g2_buf_2`` into 284 fF with a 0.90 ns slew, and a ``sg13g2_nand2_1``
into 93 fF), whose long wires sign-off's extraction reads heavier than
ours. The ECO stage of the top now repairs setup to a margin of 0.20 ns and
hold to 0.08 ns, for 0.68 points more hold-buffer area (7.83% to 8.93%).
The run was stopped before its DRC ended.

Top, second run (signoff-3)
---------------------------

All 30 checks that apply pass::

    PASS  slack        45 of 45 items passed, 79 s
    PASS  clocks       10 of 10 items passed, 137 s
    PASS  routing      5 of 5 items passed, 334 s
    PASS  ir           2 of 2 items passed, 367 s
    PASS  lvs          11 of 11 items passed, 588 s
    PASS  mutants      2 of 2 items passed, 787 s
    PASS  drc          3 of 3 items passed, 2107 s
    figures: ... synth_cells=14427 ... cell_area_um2=3.9311e+05
      power_mw=62.729 period_ns=8.7 setup_slack_ns=0.10132 hold_slack_ns=0.034108
    SIGNOFF PASS cdu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

============================= ============= =============
Figure                        Sign-off      Flow (ECO)
============================= ============= =============
setup slack, slow             +0.101 ns     +0.211 ns
hold slack, fast              +0.034 ns     +0.114 ns
IR drop VDD / VSS             1.029 / 0.734 (none)
                              %
line / branch coverage        99.67 / 99.07 (none)
                              %
mutants, all / control        27 of 30,     (none)
                              16 of 20
============================= ============= =============

The gap between the flow and sign-off stayed at about 0.1 ns in setup and
0.08 ns in hold, so the wider margins are needed for as long as the two
extractions differ.

Own checks
----------

``make own-checks`` passed on these layouts. Its first run failed in the
flat timing check, which counted the 320 outputs of the macros' unread
ports (``A_DOUT`` of every bank and store) as drivers without parasitics.
Those nets have no load, so the check now skips a driver whose net has no
other pin, and its test case with a loaded net left out still fails::

    flat timing slow_1p08V_125C: setup 0.101 ns, hold 0.216 ns, parasitics top and partition
    flat timing slow_1p08V_125C: clk_core skew 0.603 ns over 28919 flops and 36 macro pins
    flat timing fast_1p32V_m40C: setup 1.886 ns, hold 0.024 ns, parasitics top and partition
    flat timing fast_1p32V_m40C: clk_core skew 0.347 ns over 28919 flops and 36 macro pins
    hold buffers: 981.6 um2 of 706730.6 um2 standard-cell area, 0.14% against a limit of 10%
    hold buffers: 35088.7 um2 of 393109.7 um2 standard-cell area, 8.93% against a limit of 10%
    ir split: VDD partition 0.069% + top 1.029% = 1.098% (limit 3%)
    ir split: VSS partition 0.065% + top 0.734% = 0.799% (limit 3%)
    scan shift cdu_partition: PASS (16 chains)
    scan shift cdu_top: PASS (72 chains)
    xcheck: PASS (controls known in 70 checked core cycles)
    own-checks: PASS

The flat core-clock spread grew from 0.437 ns (top-31) to 0.603 ns, within
the limit of 0.7 ns. The latest arrival is at the filer's slot registers
behind their clock gates, which the hold repair of the ECO slowed. It is the
figure with the least margin left.

The whole make signoff from a clean clone
-----------------------------------------

``make signoff`` was run once on a fresh clone of commit ``36a211d``, with
an empty build folder and an empty ``HOME``. It rebuilt both levels to GDS,
ran the sign-off command on each, the floorplan target checks and the own
checks, in 54 minutes on this machine::

    SIGNOFF PASS cdu_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cdu_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS cdu_partition: 0 targets missed
    PASS cdu_top: 0 targets missed
    own-checks: PASS

The ``record`` check, which compares a run's figures with
``runs/signoff.csv``, passed at both levels, so the clean rebuild gave the
figures recorded above. The scan shift bench of that commit was still built
with plain Verilator.

After the new filter case (signoff-4 and signoff-5)
----------------------------------------------------

The ``filter`` run gained the case "pairs and lone hits in every lane
entry" (commit ``549f3da``), so both levels were run whole again on the same
layouts. The partition passed with the figures recorded above::

    SIGNOFF PASS cdu_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's run (signoff-5) was started before the partition's had ended, and
the partition's run empties its folder when it starts. The top's ``lvs`` and
``levels`` checks then found no passing report of the partition::

    ERROR lvs          11 of 12 items passed, 447 s
            error inside/cdu_partition: nothing shows that this macro is clean
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL cdu_top (not signed off): 28 passed; failed: lvs, levels

All other checks passed, DRC among them, and the mutants now catch 27 of
30 and 17 of 20: mutant 100 is caught by the new case. The run also read
the top's power as 9.91 mW, since the partitions' share was missing, so it
was not recorded. A whole run of the top after the partition's, on commit
``549f3da`` or later, is still to be made; the top's last whole pass is
signoff-3, on the same layout with the cases before that commit.
