Testbench period at 8.002 ns
============================

With the cases made at 8.00 ns, the sign-off command's gate-level check
failed every run at 8.00 ns on the synthesized and final netlists of both
levels, and with it the power and IR-drop checks, which take their
activity from the workload on the final netlist. Each run failed at the
same edge::

    [7] workload: ERROR road_valid high during core reset
    [7] workload: ERROR seed_ready high during core reset

The testbench asserts both resets at 60 ns and from then on checks the
two outputs at every rising ``clk_core`` edge. Its core clock rises at
(k + 1/2) periods, so at 8.00 ns edge 7 falls at exactly 60 ns and the
outputs are judged in the time step in which the reset is asserted,
before it has acted. From zeros they are low anyway, which is why the RTL
bench, coverage and mutant checks passed. From all ones, or from the
gate-level check's random starts, they are not. The RTL fails the same
way (``build/tb14b/random/obj/cdu_tb`` with the old cases, workload run):

================================ ========== ========== ==========
Start                            8.000 ns   8.001 ns   8.002 ns
================================ ========== ========== ==========
zeros                            pass       pass       pass
all ones                         fail       fail       pass
random, ``+verilator+seed+1``    fail       fail       pass
random, seeds 2 and 3            pass       pass       pass
================================ ========== ========== ==========

The testbench rounds its half period to 1 ps, so 8.001 ns runs as 8.000 ns.
The testbench is locked for release 1.4 and the design is not changed for
this, so the runs take a testbench period of 8.002 ns, which moves edge 7
to 60.015 ns. ``scripts/clock_period.py --bench`` derives it, ``--write``
put ``+period_ns=8.002`` into the eleven runs of both design descriptions,
and the exact reset windows' run keeps its 8.70 ns. The sign-off command
appends ``+period_ns=8`` last and the testbench takes the first, and its
bench check reports::

    clock/clk_core  period_ns is 8.0; the runs applied 8.002, 8.7 ns

The case generator now makes every run at the period that its plusargs
give, and the cases were made again. Every aim is met. The 2 ps a cycle
add up against ``clk_bx`` (12.5 ns over the workload, 55 ns over
``config``), so some cases moved to other crossings, and the expected
answers changed in ``config`` (eight history bank read-backs, two
crossings later) and ``parity`` (one lone hit less around the core reset
in every partition). The list is in *Parsnip-CDU verification*, section
"Core period of the runs". ``tb/sim.sh`` runs named on its command line
and the held-stage check take the same period.

Results
-------

All sign-off runs below are on commit ``8c5cc59`` with four cores. The
gate-level runs read the layouts of the main build at the time (top
``final.def`` SHA-256 beginning ``464f43cc``, partition ``8901dac9``).

=========================================== ===================== ======================
Check                                       Cases at 8.00 ns      Cases at 8.002 ns
=========================================== ===================== ======================
RTL, all twelve runs from zeros             pass                  pass
RTL, from all ones                          11 runs fail at [7]   pass
RTL, random start (``START=2 SEED=1``)      not run whole         pass
final netlists from all ones                fail at [7], both     pass (``so-top-gate``,
                                            levels                ``so-part-gate``)
gate-level check, both levels               fail                  24 of 24 items each
bench check, runs' simulation               13.5 s, 15.4 s        16.3 s, 20.4 s
top coverage, lines and branches            1,247/1,249, 442/447  1,247/1,249, 442/447
partition coverage, lines and branches      859/859, 289/292      859/859, 289/292
top mutants, all and control                27/30, 18/20          27/30, 18/20
partition mutants, all and control          27/30, 20/20          27/30, 20/20
``make test-cdc-hold``                      pass (RTL rows)       pass, netlists too
=========================================== ===================== ======================

The "fail at [7]" rows were run on the RTL testbench of ``tb/sim.sh`` and
on the final netlists that the sign-off runs built, with the cases at
8.00 ns and ``+period_ns=8`` from all ones. Each of the eleven runs fails
at the reset edge, in RTL and at both levels, and the twelfth run, whose
8.70 ns puts no edge at 60 ns, passes. The draws leave the same
survivors as before: top 5, 12, 32 (all modules), 97 and 101 (control),
partition 8, 13 and 23. The top's mutants 10 and 13 are again caught only
by the run at 8.70 ns. The draws took 916 s at the top (``so-top-mut2``)
and 356 s at the partition (``so-part-mut2``).

Not run: the power and IR-drop checks, whose activity run now passes on
the final netlist, and the rest of a whole sign-off of either level, which
belongs to the layout work. The RTL window of the ``spread`` case's seed
was not measured again at 8.002 ns. The four-state reset check keeps the
design's period, since its own testbench asserts the resets at a falling
edge and checks only at falling edges.
