Sign-off at the outline goal
============================

The top was rebuilt on the floorplan with the stores apart at 538 rows and
with the partitions' clock pins balanced (``runs/top-floorplan.rst``,
``runs/clock-spread.rst``) and signed off whole, after the partition's run
``signoff-6`` on the same partition layout (``partition-route-14``; its
database, GDS and views came out of this build byte for byte the same).
Both runs were recorded with ``--record`` into ``runs/signoff.csv``, the
second over the first.

============ ============== ================== ==============================
Run          Level          Layout             Verdict
============ ============== ================== ==============================
signoff-10   cdu_top        top-route-66       SIGNOFF PASS; own flat hold
                                               missed by 0.006 ns
signoff-11   cdu_top        top-route-68       SIGNOFF PASS
============ ============== ================== ==============================

Top, first round (signoff-10)
-----------------------------

Every check passed (30), the outline goal among them
(``die_area_um2: 9.9352e+06 (at most 9.95e+06)``), with setup at
+0.630 ns and hold at +0.078 ns. The project's flat timing check then read
a core-clock skew of 0.405 ns at the slow corner and 0.379 ns at the fast
one, within 0.7 ns, but hold at the fast corner missed by 0.006 ns at
``seed_data[8]`` into ``u_seed_port.offer_word[8]``. Read flat, the port
budgets count from the register nearest the mean arrival over all
registers, which was a partition register at 1.03 ns, while the top alone
counts from one of its own at the top's mean of 1.26 ns: balanced at the
slow corner, the partitions' registers lie 0.06 to 0.16 ns before the top's
at the fast one. The registers behind the core clock's input ports are now
repaired to 0.15 ns of hold margin instead of 0.05 ns (``top-route-68``).

Top (signoff-11)
----------------

All 30 checks that apply pass::

    PASS  placement    3 of 3 items passed, 25 s
    PASS  slack        45 of 45 items passed, 61 s
    PASS  ir           2 of 2 items passed, 274 s
    PASS  lvs          11 of 11 items passed, 420 s
    PASS  mutants      2 of 2 items passed, 685 s
    PASS  drc          3 of 3 items passed, 1552 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_road_cycles_per_packet=8 bench_road_latency_cycles=6
      bench_hits_lost=0 synth_cells=14443 die_area_um2=9.9352e+06
      core_area_um2=9.8488e+06 cell_area_um2=4.1379e+05
      wire_length_um=2.6524e+06 power_mw=63.839 period_ns=8.7
      setup_slack_ns=0.73045 hold_slack_ns=0.10353 ...
    SIGNOFF PASS cdu_top: 30 passed; not applicable: frozen, rebuilt,
      faults, record

IR drop is 0.753% on VDD and 0.504% on VSS. The mutants catch 27 of 30
(all modules) and 18 of 20 (control), with the same survivors as in
``signoff-9``. The port slacks are in the *Parsnip-CDU specification*,
section "Die and strip"; the least is ``road_ready``'s, 0.811 ns at the
slow corner.

The project's own checks
------------------------

``make own-checks`` on the layouts of ``signoff-6`` and ``signoff-11``,
and the target checks that ``make signoff`` runs:

==================== ================================================= ========
Check                Figure                                             Result
==================== ================================================= ========
flat timing, slow    setup +0.728 ns, hold +0.233 ns                    pass
flat timing, fast    setup +2.169 ns, hold +0.098 ns                    pass
core-clock skew      0.351 ns at the slow corner, 0.363 ns at the fast  pass
hold buffers         0.66% (partition), 7.23% (top) of cell area        pass
IR split             0.833% (VDD) and 0.569% (VSS) of 3%                pass
scan shift           16 and 72 chains                                   pass
four-state run       controls known after reset                         pass
excluded cells       none in the final netlists                         pass
targets, top         die 2.402 : 1, channels 20.3 um at most            pass
==================== ================================================= ========

The skew is read flat on sign-off's parasitics with the 5% derates: the
earliest register at the slow corner is
``u_part0/u_arrival.gen_ring[44].slot[0]`` at 2.572 ns and the latest
``u_cfg.part_wdata[13]`` at 2.923 ns; at the fast corner
``u_part0/u_part_regs.readback_addr[8]`` at 1.072 ns and
``u_cfg.part_wdata[3]`` at 1.435 ns.

Hold buffers by class
---------------------

``scripts/hold_buffer_classes.py`` on the final DEFs of ``signoff-9`` and
``signoff-11`` (the partition is the same in both):

============== ============ ===================== =====================
Level          Class        signoff-9             signoff-11
============== ============ ===================== =====================
cdu_top        hit inputs   2,148, 18,071 um2     2,135, 17,970 um2
cdu_top        scan         503, 3,710 um2        336, 2,488 um2
cdu_top        crossings    0                     0
cdu_top        other        1,262, 9,693 um2      1,209, 9,459 um2
cdu_top        all          7.52% of cell area    7.23% of cell area
cdu_partition  all          0.66% of cell area    0.66% of cell area
============== ============ ===================== =====================

Hand-off views
--------------

``make check-views`` on the views of these layouts passes: ports, pin
shapes and the top timed on the partition's views against flat timing.
The largest difference between the two is 24.2 ps (shift mode, slow
corner, setup at ``u_part2/cfg_rdata[4]``) against the tolerance of 25 ps;
it was 20.0 ps on the layouts of ``signoff-9``. The partitions' clock pins
are now driven through the balancing buffers, whose slew the views' clock
arcs interpolate.
