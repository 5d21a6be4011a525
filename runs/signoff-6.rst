Sign-off after the closure work
===============================

Both levels were rebuilt with the closure work (``runs/top-floorplan.rst``,
``runs/clock-spread.rst``, ``runs/correlation.rst``) and signed off whole,
the partition first and each top run after it had ended. Every run was
recorded with ``--record`` into ``runs/signoff.csv``.

============ ============== ================== ==============================
Run          Level          Layout             Verdict
============ ============== ================== ==============================
signoff-6    cdu_partition  partition-route-14 SIGNOFF PASS
signoff-7    cdu_top        top-route-61       SIGNOFF FAIL (hold, hit inputs)
signoff-8    cdu_top        top-route-63       stopped (placement check error)
signoff-9    cdu_top        top-route-63       SIGNOFF OPEN (outline goal)
============ ============== ================== ==============================

Partition (signoff-6)
---------------------

All 29 checks that apply pass::

    PASS  slack        39 of 39 items passed, 72 s
    PASS  mutants      2 of 2 items passed, 314 s
    PASS  lvs          10 of 10 items passed, 354 s
    PASS  drc          3 of 3 items passed, 930 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... die_area_um2=1.8719e+06 cell_area_um2=7.1871e+05
      power_mw=13.259 setup_slack_ns=2.2915 hold_slack_ns=0.098084
    SIGNOFF PASS cdu_partition: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record

The outline meets its goal (1.8719e6 um2 of at most 1.88e6). The spare
clusters passed structure, equivalence and LVS as placed.

Top, hit inputs (signoff-7)
---------------------------

Only ``slack`` failed, on every hit input in both modes::

    fail hold/func/slow_1p08V_125C: -0.66818 ns (at least 0),
      hit_data[80] to u_part2/hit_data[16]; 132 of 6689 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.38569 ns (at least 0),
      hit_data[73] to u_part2/hit_data[9]; 132 of 6689 endpoints miss
    note: timed by the project's Liberty views as given, not flat: cdu_partition

The flow had counted the hit budgets from the partitions' insertion, but
sign-off times the top on the partitions' views and counts from the ideal
``clk_bx``. The flow now counts as sign-off does (``top-route-62`` and
``top-route-63`` in ``runs/top-floorplan.rst``).

Top, placement check (signoff-8)
--------------------------------

``placement`` ended in an error, ``check_placement gave no verdict``: OpenROAD's
``check_placement`` stopped with ``vector::_M_range_check: __n (which is
496) >= this->size() (which is 144)`` on the regions of the port fences in
the final database. With the regions removed from a copy of the same
database it passes. The ECO now writes the final layout without them, and
the run was stopped. Its other checks had passed.

Top (signoff-9)
---------------

Every check passes, and the verdict is open because the outline goal is
listed in ``signoff/pending``::

    PASS  slack        45 of 45 items passed, 64 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 727 s
    PASS  drc          3 of 3 items passed, 1857 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=14443 die_area_um2=1.0341e+07
      cell_area_um2=4.1881e+05 power_mw=64.08 setup_slack_ns=0.31178
      hold_slack_ns=0.085671
    SIGNOFF OPEN cdu_top (not signed off): 29 passed; open: goals;
      not applicable: frozen, rebuilt, faults, record

The goal reads ``die_area_um2: 1.0341e+07 (at most 9.95e+06)``. IR drop is
0.953% on VDD and 0.518% on VSS with the partitions' 13.26 mW each in the
analysis. The mutants catch 27 of 30 (all modules) and 18 of 20 (control).

The project's own checks
------------------------

``make own-checks`` on the same layouts:

==================== ================================================= ========
Check                Figure                                             Result
==================== ================================================= ========
flat timing, slow    setup +0.311 ns, hold +0.232 ns                    pass
flat timing, fast    setup +2.298 ns, hold +0.039 ns                    pass
core-clock skew      0.721 ns at the slow corner, 0.350 ns at the fast  FAIL
hold buffers         0.66% (partition), 7.52% (top) of cell area        pass
IR split             both levels together under 3% per rail             pass
scan shift           16 and 72 chains                                   pass
four-state run       controls known after reset                         pass
excluded cells       none in the final netlists                         pass
==================== ================================================= ========

The skew is read flat on sign-off's parasitics with the 5% derates: the
earliest register is ``u_part2/u_arrival.gen_ring[44].slot[0]`` at 2.205 ns
and the latest ``u_filer.g_slot[58].overflow_bit`` at 2.925 ns. The flow's
own measure of the same layout, without derates, is 0.657 ns
(``runs/clock-spread.rst``). The skew limit is missed by 0.021 ns and is
listed as open.

Hold buffers by class
---------------------

``scripts/hold_buffer_classes.py`` on the final DEFs, against the layouts
of ``signoff-4`` and ``signoff-5``:

============== ============ ===================== =====================
Level          Class        Before                After
============== ============ ===================== =====================
cdu_top        hit inputs   2,923, 26,075 um2     2,148, 18,071 um2
cdu_top        scan         658, 4,834 um2        503, 3,710 um2
cdu_top        crossings    0                     0
cdu_top        other        547, 4,180 um2        1,262, 9,693 um2
cdu_top        all          8.93% of cell area    7.52% of cell area
cdu_partition  hit inputs   2, 15 um2             33, 240 um2
cdu_partition  scan         1, 7 um2              326, 2,368 um2
cdu_partition  other        116, 960 um2          283, 2,119 um2
cdu_partition  all          0.14% of cell area    0.66% of cell area
============== ============ ===================== =====================

The top's "other" class is mostly hold into the store macros' inputs. The
partition's rise came with the ECO's hold margin of 0.05 ns (0.03 ns before)
and the new extraction; the two causes were not separated.
