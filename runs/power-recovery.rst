Power recovery of release 1.2
=============================

Release 1.2 takes a partition from 13.43 mW to 9.28 mW and the whole block
from 64.83 mW to 46.68 mW at the workload, against goals of 11.9 mW and
57.3 mW, with the top's own cells and store macros at 9.54 mW against
9.7 mW. The baseline is the folded release 1.1 RTL laid out by release
1.1's flow (``baseline-partition``, ``baseline-top``,
``runs/power-baseline.rst``). The final layouts are ``partition-route-15``
and ``top-route-69``, signed off whole in ``signoff-14`` and ``signoff-15``
(both ``SIGNOFF PASS``, their figures recorded with ``--record``), and the
project's own checks pass on them.

What was changed
----------------

The baseline's tables showed the clock as the largest share: the free
tree, the clock pins of the 423 gates on it and 374 flops clocked in every
cycle. Each RTL change takes registers or gates off the free clock with an
enable built from a load condition that the RTL already has. The savings
below were measured on routed layouts with the sign-off command's power
check, group by group, against the baseline's table. The tree's own share
moves by about 0.2 mW from one layout to the next, so the per-change
figures count only the changed flops and gates and the tree that feeds
them alone.

============================================================== ============== ============
Change                                                          Level          Saving, mW
============================================================== ============== ============
Ring valid bits behind eight group gates, ring gates behind     partition      0.761
them (0.583 mW of flops clocked in every cycle, 0.223 mW of
gates on the free clock)
Buses held at zero at the lane entries' and ring slots'         partition      0.649
data pins (``deadline_stored`` drew 0.459 mW at its D pins)
Cluster slot contents on their own gate (``selected``)          partition      0.517
Lane entry gates behind one lane gate                           partition      0.189
Lane head, tail and count gated                                 partition      0.175
Order-queue and register-write gates behind dispatch and        partition      0.121
write gates
Small pointers and counters gated                               partition      0.097
Filer slot gates behind eight group gates                       top            0.425
Road packet-buffer entries skip zeros over zeros, behind one    top            0.304
gate
Road beat register skips zeros over zeros                       top            0.220
Road port register skips zeros over zeros                       top            0.218
Configuration flags gated                                       top            0.034
Core-clock tree of buf_4 and buf_8, ``clk_bx`` built alone      top            0.36
============================================================== ============== ============

The partition's figures come from a routed layout that equals
``partition-route-15``. The top's RTL figures come from a layout that also
had a gate per partition on the merge's pointers. That change saved
0.006 mW at its own groups, which the tree's spread swamps, so it was
taken out before release. The top's tree figure was measured on the
baseline RTL (11.10 to 10.74 mW). Every change saves more than its gate
or mux costs. A group gate in front of rarely opened gates was tried in
the flow as well, by moving 352 gates into groups of eight at placement:
the gated branches grew longer and the tree builder added buffers, for
about 0.20 mW more by our estimate at the clock tree stage, so gating
groups is done in the RTL only.

Two flow ideas were measured and not taken. ``repair_timing
-recover_power`` saved about 0.05 mW for 1.9 ns of setup slack, because the
partition's cells above drive 1 draw only 0.25 mW. A partition tree of
``sg13g2_buf_2`` and ``buf_4`` saved 1.01 mW on the baseline RTL, within
the tree's rules, but added 0.44 ns of insertion delay, which the top's
tree and its hold repair would have to take up. The RTL changes alone
reached the partition's goal, so the partition keeps release 1.1's tree
cells.

Power before and after
----------------------

.. include:: power-baseline/partition_classes.rst

.. include:: power-recovery/partition_classes.rst

.. include:: power-baseline/partition_units.rst

.. include:: power-recovery/partition_units.rst

.. include:: power-baseline/top_classes.rst

.. include:: power-recovery/top_classes.rst

.. include:: power-baseline/top_units.rst

.. include:: power-recovery/top_units.rst

In the partition the free tree and its wires fell from 2.80 to 1.35 mW,
the gates from 0.81 to 0.32 mW and the flops clocked in every cycle from
1.75 to 0.79 mW. The gated flops' data pins fell from 2.30 to 1.68 mW.
Logic is almost unchanged (2.28 to 2.14 mW). At the top the free tree and
its wires fell from 2.18 to 1.70 mW, the gated trees and gates from 1.51
to 0.89 mW, and the road port from 1.55 to 0.98 mW.

The register groups of both levels are in ``power-recovery/partition_registers.rst``
and ``power-recovery/top_registers.rst``, made by ``make power-breakdown``.

Hit-carrying window
-------------------

.. include:: power-recovery/window.rst

Over the hit-carrying window a partition draws 10.97 mW and the block
54.87 mW, against 15.22 mW and 73.45 mW at the baseline. The window now
lies 18.6% above the whole workload in the partition, against 13.8% at the
baseline, because the gates that the change added open with the traffic.
The block's full-rate figure is still below the goal of 57.3 mW that the
whole workload is held to.

Targets before and after
------------------------

=============================== ================== ============== ============== ============== ==============
Target                          Limit              Partition,     Partition,     Top,           Top,
                                                   baseline       1.2            baseline       1.2
=============================== ================== ============== ============== ============== ==============
power, workload, typical        11.9 / 57.3 mW     13.432 mW      9.284 mW       64.832 mW      46.675 mW
top's own cells and macros      9.7 mW             (none)         (none)         11.104 mW      9.539 mW
setup slack, slow corner, OCV   0 ns or more       +2.448 ns      +2.274 ns      +0.512 ns      +0.568 ns
hold slack, all corners         0 ns or more       +0.091 ns      +0.028 ns      +0.100 ns      +0.085 ns
flat setup, slow / fast         0 ns or more       (in the top)   (in the top)   +0.512 /       +0.570 /
                                                                                 +2.071 ns      +2.089 ns
flat hold, slow / fast          0 ns or more       (in the top)   (in the top)   +0.234 /       +0.190 /
                                                                                 +0.089 ns      +0.030 ns
core-clock skew, flat           0.7 ns at most     (in the top)   (in the top)   0.458 ns       0.408 ns
hold buffers, share of area     under 10%          0.84%          0.13%          7.68%          8.40%
hold buffers on the hit inputs  (part of the 10%)  (none)         (none)         2,133, 4.25%   2,142, 4.89%
static IR drop, own grid        1.5% at most       0.076%         0.066%         0.782%         1.187%
static IR drop, both levels     3% per rail        (in the top)   (in the top)   0.846%         1.253%
die area                        1.88e6 / 9.95e6    1.872e6 um2    1.872e6 um2    9.935e6 um2    9.935e6 um2
cells after synthesis           51,000 / 39,000    29,068         29,243         14,462         14,885
line coverage                   90% at least       99.76%         99.76%         99.67%         99.68%
branch coverage                 90% at least       99.28%         98.61%         99.07%         98.64%
mutants caught, all             26 of 30           26 of 30       26 of 30       27 of 30       26 of 30
mutants caught, control         14 of 20           20 of 20       20 of 20       18 of 20       18 of 20
views against flat timing       10 ps at most      (views)        (views)        (not run)      9.5 ps
=============================== ================== ============== ============== ============== ==============

Function (the eleven runs, road latency 6 cycles, 8 cycles a packet, no
hit lost), DRC, LVS, antennas, the port budgets and clock slew, the chains
of at most 500 flops and the scan shift, the four-state run, the excluded
cells and the spare clusters pass at both levels in both the baseline and
release 1.2. The partition keeps its outline and pins at 52% utilization,
so the top's floorplan holds.

Notes on the figures:

* The fast-corner hold slack fell to +0.028 ns in the partition and
  +0.030 ns flat. Nested gates add their delay in front of the flops behind
  them, and the hold repair meets those paths with a margin of 0.03 ns.
* The top's static drop on ``VDD`` rose from 0.78% to 1.19%, with its worst
  point at a core-clock tree buffer at the strip's east end
  (``clkbuf_3_3__f_clk_core``). We did not analyse it further. It is within
  the top's share of 1.5% and the 3% over both levels.
* The hit inputs' hold buffers kept their count (2,142 against 2,133) and
  grew from 4.25% to 4.89% of the top's cell area, taking more drive 2
  buffers. ``clk_bx``'s tree at the top is built with release 1.1's cells,
  alone, as before the change. The partition's ``clk_bx`` tree keeps its
  cells too, but its registers moved with the new layout.
* The views' largest difference from flat timing is 9.5 ps, at a
  partition's ``scan_in[0]`` (shift mode, typical corner, hold), against the
  tolerance of 10 ps, up from 4.0 ps in release 1.1.
* The RTL is proved equal to the folded release 1.1 RTL at both levels
  with clock gates as enables (``make equiv-rtl``), and the mutants that
  survive in changed code have formal checks beside the testbench
  (*Parsnip-CDU verification*, section "The power-recovery change").

What was not checked: power at corners other than the typical one, power
under other traffic than the locked workload, and glitch power, which
neither the sign-off activity nor our window simulation includes.
