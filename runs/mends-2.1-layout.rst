Layout of the mended RTL (release 2.2)
======================================

The three mends of release 2.1's faults change the filer, the extractor and
the top's wiring, the lanes, the reset synchronizer and the hit FIFO's core
side, so both levels are laid out again from the main tree's RTL, which now
holds release 2.1's entries without reset as well. The floorplans, pins,
outlines and flow are release 2.0's, apart from the two changes below. The
release 2.1 ECO (``eco/entry_reset``) is no longer part of the build and
runs from its own commit (``make release-2.1``).

Runs
----

``partition-route-19``, from ``664624e`` with the copy-to-sample path bounded
to 1.0 ns, reached the final stage with setup -0.158 ns on exactly that
path::

    u_hit_cdc.u_reset_sync_bx_core.held  CK->Q 0.37  (inverter, a22oi bypass mux)
    u_hit_cdc.u_sample_bx_reset.stage[0]/D   arrival 2.36, required 2.20
    (1.00 max_delay, -0.26 uncertainty, +0.21 reconvergence, -0.34 setup)

The bound covered the clock-to-output delay, the test-mode bypass, the
sample's 0.34 ns setup and 0.26 ns of uncertainty, which 1.0 ns could not
hold. It became 2.0 ns, and the copy's route the core period less 2.0 ns,
so that the two still add to one core period. The path is timed from the
copy's clock, whose clock-to-output delay (0.55 ns at the slow corner and
the largest load) exceeds its clear-to-output delay (0.42 ns). The first
try at the new bound left every stage kept, because the stage stamps listed
only the flow SDC and not the constraints that it sources; the stamps now
list them, and a change to them reruns synthesis and every stage.

``partition-route-20`` and ``top-route-82`` carried the 2.0 ns bound.
``signoff-46`` failed the partition's ``crossings`` on one item, an entry of
scheme ``other`` for the sample flop that matched no crossing: sign-off's
crossing search ends at the copy's reset pin and does not trace through its
clear-to-output arc, so the sample flop is no crossing endpoint there. The
entry was removed, and the reset scheme's entry names the copy's flop as its
only endpoint. ``signoff-47`` failed the top's ``rtl`` check on
``u_filer.restart_waiting``, because the RTL changed under the run (the
review's corrections, ``85b7daa``).

``partition-grt-21`` on ``85b7daa`` stopped at global routing with one gcell
edge a track over its adjusted capacity::

    violation type: Vertical congestion
    comment: capacity:19 usage:20 congestion:1
    bbox = (252.0000, 669.6000) - (259.2000, 676.8000)

The edge lies in the halo column right of bank 2, just below its top-right
corner, where vertical wires from above the bank turn down past it. With a
15 um halo the column holds two of the router's 7.2 um cells. The side
halos became 20 um (``flow/cdu_partition.mk``), which gives that column a
third cell, and global routing ended without overflow at +0.843 ns.

``partition-route-22`` and ``top-route-83`` passed every check of
``signoff-48`` and ``signoff-49`` but ``record`` (and the top's ``levels``,
which waits for the partition's verdict), since the figures moved, and
``signoff-50`` and ``signoff-51`` ran with ``--record`` and gave ``SIGNOFF
PASS`` at both levels with the project's own checks passing. The top's pin
placer had moved 217 of its 383 pins within their regions, though, since
it places them from the netlist, so ``top-route-83`` could not replace
release 2.1 in the chip. The pins of release 2.0's top floorplan, which
release 2.1 kept, are now written as ``place_pin`` commands
(``scripts/pin_positions.py``, ``flow/cdu_top_pins.tcl``), and the top's
floorplan takes them instead of its pin rules. ``top-route-84`` has every
pin at release 2.1's place and routed with setup +0.203 ns at the flow's
last stage. ``signoff-52`` gave ``SIGNOFF PASS`` with ``--record``, and
the own checks pass. ``partition-route-22`` and ``top-route-84`` are the
layouts of release 2.2.

Path classes
------------

Worst slack by class (``scripts/timing_classes.py`` on ``signoff-50`` and
``signoff-52``), against release 2.0's layouts (``signoff-34`` and
``signoff-35``), which release 2.1 kept:

======================================= ============ ============ ==========================================
Class                                   release 2.0  release 2.2  cause of the change
======================================= ============ ============ ==========================================
partition, crossing bounds (setup)      not listed   +0.839       the copy-to-sample path against its
                                                                  2.0 ns bound
partition, lanes (setup)                +1.345       +0.937       the sweep's 12-way choice of deadlines
partition, arrival stage (setup)        +1.583       +1.078       placement, worst is still the sweep's clear
partition, hold (fast)                  +0.085       +0.031       a bank's data input; 162 hold buffers
top, extractor (setup)                  above the    +0.375       the packet gate's enable from the seed queue
                                        filer's
top, filer (setup)                      +0.240       +0.253       queue shift; the top's worst class is now
                                                                  its core reset's recovery (+0.237)
top, ``road_ready`` / seed inputs       +0.583 /     +0.469 /     placement of the port flops
                                        +0.460       +0.549
top, hold (fast)                        +0.066       +0.072       partition ports
======================================= ============ ============ ==========================================

The partition's hold buffers fell from 1.00% to 0.17% of its cell area, and
the top's rose from 7.99% to 8.40%.

Not run
-------

The held-stage check's netlist runs (``make test-cdc-hold``) and the
held-stage case on the routed partition were not run on these layouts.
