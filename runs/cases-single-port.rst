Cases for the single-port history banks
=======================================

Release 2.0 reads the hit FIFO only in one phase of a divide-by-two that
the core reset starts, so that the arrival stage's bank reads and stage-3
writes never meet on a single-port bank. A word can wait one more core
edge in the FIFO, and every spacing between two hits in the lanes is now
even. Release 1.4's cases on the new RTL failed two of the twelve runs:

.. code-block:: text

    test=errors,period_ns=8.002       0.9 s  BENCH FAIL (1 errors)
    test=clusters,period_ns=8.002     2.7 s  BENCH FAIL (32 errors)

    [638] errors: ERROR seed 050cc005: header 01100000, expected 20000000 (mask ffffffff)
    [10154] clusters: ERROR seed 1c83c000: header 00880000, expected 01100000 (mask ffffffff)

The ``errors`` seed for crossing 102 expects a stale road once crossing 172
is filed. The filing came a cycle later than before, just after the top's
sweep had passed slot 38, so the sweep reached the slot only after the
descriptor read and the road carried its four words. The model clears a
stale slot at once, so it had not flagged the seed. In ``clusters`` the
cluster timer's pairs aimed at 143 cycles after the last join at a wait of
142, and the phase made that 144, so every second pair that had to join
opened a cluster of its own, and the cluster numbers after it moved. The
other runs passed, but entry and retirement in one cycle aimed at 159
cycles (wait 158), which can no longer occur, so that case had lost its
boundary.

Fix. The model takes the read phase as the RTL has it: a hit arrives at
the first cycle of the phase at or after the first core edge past its
FIFO write, counted from the testbench's reset and from each core reset.
Its arrival cycles are the RTL's read edges less two for all 5,957 hits of
partition 0 in ``filter`` and all 104 in ``clusters``, found with a probe
module that wraps the testbench outside the repository. The late timing
lies an even six cycles behind the early one. The model also flags a seed
that reads a slot within a round of the top's sweep after clearing it. The
generator derives every spacing from the model's arrivals and aims each
boundary case at waits of both parities: the cluster timer at 141 (142
cycles, joins) and 142 (144 cycles, opens), entry and retirement at the
odd wait of 183 (184 cycles). Where it can, it takes a pair whose spacing
is the same before the phase, so that it holds for any crossing latency.
The ``errors`` stale seeds wait one sweep round. The exact-window walk
keeps a hit only when reading stays open nine core cycles after its write,
one more than before, and finds the same placement, so the twelfth run's
folder is unchanged. The details and every changed expectation are in
*Parsnip-CDU verification*, section "The single-port derivative".

The generator still fails on a missed aim. In a copy that asks the cluster
timer's second wait for 143 cycles it stops, with exit code 1::

    FAIL: clusters: a second pair 143 cycles after the first: nothing found in 300 steps from 3141
    gen_cases: FAIL (1 cases miss their aims)

With the wait loaded into the cluster timer as ``retire_wait ^ 1``, in a
copy of the RTL, the new ``clusters`` run fails in all eight cases at both
waits, where at a single parity half of them would pass.

The top's first draw on the new cases (commit ``b52af60``, two cores,
1,661 s) met the bars but left a new draw in the arrival stage alive::

    PASS  mutants      2 of 2 items passed, 1661 s
            note: survivor 5 (all): rtl/cdu_arrival.sv:240: u_part0.u_arrival.s1_slot[0] inverted in 'forward ? s3_slot : s1_slot', ...
            note: survivor 12 (all): rtl/cdu_road_port.sv:85: u_road_port.g_entry[2].beat is never reset
            note: survivor 32 (all): rtl/cdu_cluster.sv:177: u_part0.u_cluster.c_match is never reset
            note: survivor 97 (control): rtl/cdu_road.sv:199: u_road.reads_left stuck at 0
            note: survivor 101 (control): rtl/cdu_road.sv:230: u_road.header_due is never reset

With mutant 5 partition 0 writes only every second slot of a tube and
reads back the slot it wrote, so no after-pulse changes, and only
partition 1 had a case that read back every slot. The ``config`` run's
history read-back now runs in all four partitions. On the draw's mutated
bench the ``config`` run then fails (``bank read ffff is no hit of its
tube``, twice), where it passed with the old cases, and it passes on the
RTL.

================================ ========================== ==========================
Run or figure                    Release 1.4's cases        New cases
================================ ========================== ==========================
``errors``                       fail, 1 error              pass
``clusters``                     fail, 32 errors            pass
the other ten runs               pass                       pass
cluster timer                    wait 142, 143 and 144      wait 141, 142 cycles;
                                 cycles                     wait 142, 144 cycles
entry and retirement             wait 158, 159 cycles       wait 183, 184 cycles
(``filter``)
compare window pairs             124 at each wait           189, 174, 154
history read-back (``config``)   partition 1                every partition
partition draw                   27/30, 20/20 (release 1.4, 27/30, 20/20,
                                 ``so-part-mut2``)           survivors 9, 13, 23
top draw                         27/30, 18/20 (release 1.4, 28/30, 18/20,
                                 ``so-top-mut2``)           survivors 12, 32, 97, 101
partition coverage               859/859 lines, 289/292     855/855, 287/290
                                 branches
top coverage                     1,247/1,249 lines,         1,243/1,245, 440/445
                                 442/447 branches
workload figures                 8.00 cycles per packet,    8.00, 6, 0
                                 latency 6, 0 lost
runs' simulation                 16.3 s top, 20.4 s         19.6 s top, 24.9 s
                                 partition                  partition
================================ ========================== ==========================

The figures of the new cases are from commit ``f1191ff``: ``so-part-bench``
and ``so-top-bench`` (bench and coverage), ``so-part-mutants`` and
``so-top-mutants`` (the draws), each run with two cores beside another.

From the final draws::

    so-part-mutants  PASS  mutants  2 of 2 items passed, 591 s
        all 90 % (at least 85), 27 of 30 caught; survivors 9, 13, 23
        control 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
    so-top-mutants   PASS  mutants  2 of 2 items passed, 1601 s
        all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 4 set aside)
        control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
            note: survivor 12 (all): rtl/cdu_road_port.sv:85: u_road_port.g_entry[2].beat is never reset
            note: survivor 32 (all): rtl/cdu_cluster.sv:177: u_part0.u_cluster.c_match is never reset
            note: survivor 97 (control): rtl/cdu_road.sv:199: u_road.reads_left stuck at 0
            note: survivor 101 (control): rtl/cdu_road.sv:230: u_road.header_due is never reset

Mutant 5 is caught in the ``config`` run, and the top's mutants 10 and 13
in the twelfth run at 8.70 ns. The survivors are release 1.4's, and none
lies in the FIFO's read side, the arrival stage or the bank wrapper.

``tests/test_cdc_hold.sh`` passes on the RTL, where the fixed crossing
passes in partitions 0, 1 and 2 and release 1.2's crossing and the five
faulty ones fail as before, and ``tests/test_xcheck.sh`` passes.

Not run or not checked: the held-stage check on netlists, since no
single-port netlist exists yet; the gate-level runs and every layout
check; the crossing check's new K and M, which are derived elsewhere.
After four of the ``cdc`` run's fourteen resets that follow a seed's
acceptance, the model's read phase is an edge off the RTL's, since the
seed port's own phase is not modelled. No aim lies there. The cluster
timer's 142-cycle pairs and about a quarter of the compare window's pairs
hold only for the crossing latency of a simulation without delays.
