Top's own power after release 1.3
=================================

The top's own cells and store macros must draw at most 9.7 mW at the
workload, which ``scripts/check_power_share.py`` checks in ``make
own-checks``. Release 1.3's top (``top-route-70``, ``signoff-17``) drew
9.844 mW. Three changes of the top's flow bring it to 9.481 mW
(``top-route-73``), with every other target kept. The partition and its
views are those of ``partition-route-16``, unchanged.

Reproduction
------------

The top laid out again from release 1.3's commit at 8 threads, on the
partition of the main build, gave ``top-route-70`` byte for byte (final DEF,
netlist and parasitics). The power check of the top counts each partition
with the power of the partition's own run, but only of a whole run whose
verdict is ``SIGNOFF PASS``. With a partition run of ``--only power`` beside
it, the top's figure held its own cells alone, and the share check then
fails on its own sum::

    power share: FAIL (the table's own cells give 9.844 mW, but the top's
    9.844 mW less 4 x 9.263 mW leaves -27.207 mW)

The smallest set is therefore the partition's whole run in
``build/signoff/cdu_partition`` and ``--only power`` on the top, each in a
folder of its own. On that set::

    power share: top 46.896 mW, partition 9.263 mW, top's own cells and macros 9.844 mW (at most 9.7)
    power share: FAIL (9.844 mW is over 9.7 mW)

Cause
-----

``make power-breakdown`` put the rise over release 1.2 (9.539 mW) into the
free-running clock tree (187 buffers and 0.972 mW against 150 and 0.837 mW,
wires 0.903 against 0.865 mW) and into logic (3.265 against 3.166 mW). We
rebuilt release 1.2's top from its commit through the ECO
(``scripts/release_rebuild.sh 2b6e27b build/releases/1.2 8 cdu_top-eco``,
the flow of ``make release-1.2`` without its sign-off) and compared the two
trees at the clock tree stage with ``make clock-power``. That script traces
the core clock from its port and prices each cell at the workload, a cell
behind a gate at that gate's output rate in the sign-off run, with wires
from the placement.

=================================== ================ ================
Core clock at the tree stage        release 1.2      release 1.3
                                    (rebuilt)        (``top-route-70``)
=================================== ================ ================
tree cells built                    984              1,016
levels                              15               16
latency, slow corner                0.764-2.702 ns   1.021-2.874 ns
free-running buffers                143              180
of these, driving one load          73 (0.558 mW)    101 (0.750 mW)
free tree with its wires            1.633 mW         1.818 mW
gated trees and gates               0.662 mW         0.658 mW
=================================== ================ ================

The top's own registers must wait for the partitions' internal insertion
(1.64 ns at the slow corner) and for its own deepest gated branches (the
filer's group gates and the road port's entry gate, 1.35 to 1.46 ns from the
gate to the last register). Every branch that is shallower gets that
difference as a chain of buffers, in the free tree and at the full clock
rate. On release 1.3's placement the builder took the tree for a deep one
and joined far sinks in twos to fours (its log line is quoted in *Tools of
the flow*, section Notes). That cost a level, and every branch carried the
longer latency: 101 buffers drove a single load, against 73 in release 1.2.
Only the partition's RTL and the top's grid changed between the releases, so
the placement moved the builder across its own threshold. The logic
difference comes from the repair buffers, whose count and sizes move from
one layout to the next by about 0.1 mW either way.

Attempts
--------

All three were judged at the clock tree stage and at global route first,
then routed in full, and each kept the changes before it.

*1. Sink clusters of bounded span* (``top-route-71``). ``clk_core``'s sink
clusters may span at most 500 um (``-sink_clustering_max_diameter``,
``CTS_CLUSTER_DIAMETER``). A buf_8 reaches the 0.15 ns slew aim at the slow
corner at about 0.17 pF. Less eight clock pins, that leaves about 1,000 um
of clock wire, which a Steiner tree over eight sinks spends on a span of
about 500 um. With the bound the builder no longer chose the deep tree. At
the tree stage we also built bounds of 60, 120 and 250 um on the same
placement. They came out worse (60 and 250 um) or little better (120 um),
with free trees of 208, 164 and 150 buffers and clock power of 2.812, 2.423
and 2.528 mW against 2.476 mW unbounded, since clusters below a buf_8's reach
need more leaf buffers (1,726, 1,169 and 997 tree cells against 957). The
250 um tree was also 0.3 ns later (1.254-3.160 ns). On release 1.2's placement
the 500 um bound gave 112 free buffers and 2.136 mW against 143 and 2.294 mW,
so the saving does not rest on one placement. The routed layout drew
9.608 mW. Its four partition clock pins, however, differed by 0.103 ns at the
slow corner, over the specification's share of 0.10 ns, because the new tree
reached the middle two pins 0.1 ns earlier and each pin took one buf_4::

    u_part0  buffers 1  slow: registers' mean 2.667, top's 2.571, gap -0.096
    u_part1  buffers 1  slow: registers' mean 2.563, top's 2.571, gap +0.008
    u_part2  buffers 1  slow: registers' mean 2.552, top's 2.571, gap +0.019
    u_part3  buffers 1  slow: registers' mean 2.652, top's 2.571, gap -0.081

*2. Sized balance buffers* (``top-route-72``). A pin's last balance buffer
takes the size (buf_4, buf_8 or buf_16) that lands its registers nearest the
top's mean (``CLOCK_BALANCE_LAST_CELLS``, ``flow/clock_balance.tcl``). The
outer pins took a buf_8 (gaps +0.009 and +0.024 ns), and the pins now differ
by 0.064 ns at most. The tree is otherwise the same, but the repairs behind it
came out differently, with logic at 3.317 mW against 3.209 mW, and the
layout drew 9.723 mW, a miss.

*3. Power recovered at global route* (``top-route-73``). Logic and repair
buffers draw about a third of the top's own power, and the placement's
repairs sized them on estimated wires with no weight on power. After its
setup repair, the global route stage now gives the spare slack of paths
with more than 0.30 ns in hand to power (``repair_timing -recover_power``,
``POWER_RECOVERY_MARGIN``). On ``top-route-72`` the worst setup read
0.390 ns at global route and 0.188 ns once extracted, so the margin covers
that difference and the ECO mends the rest. A first try at 0.15 ns
reached the same power but left the ECO 0.224 ns to mend and 0.070 ns of
setup in the flow's timing, so 0.30 ns was kept. At 0.30 ns the stage took
out 965 buffers, put in 652 and sized 1,413 cells down, logic fell to
3.070 mW and the layout drew 9.481 mW::

    power share: top 46.533 mW, partition 9.263 mW, top's own cells and macros 9.481 mW (at most 9.7)
    power share: PASS

Results
-------

The figures are the sign-off command's on each layout (``--only power,ir``
and ``--only slack,electrical,clocks``), the project's flat timing check on
those runs' parasitics, and the partition clock pins from ``scripts/doc_tables.py
clocks``. ``top-route-73`` was then signed off whole in ``signoff-18``, on
the partition's whole run of ``partition-route-16``, with its figures
recorded (``--record``), and ``make own-checks`` passed on the pair::

    SIGNOFF OPEN cdu_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
    power share: top 46.533 mW, partition 9.263 mW, top's own cells and macros 9.481 mW (at most 9.7)
    flat timing slow_1p08V_125C: clk_core skew 0.417 ns over 28927 flops and 36 macro pins
    own-checks: PASS

The lock check had nothing to compare, because the work tree that ran it has
no lock folder beside it. The committed flow rebuilds ``top-route-73`` byte
for byte (final DEF, netlist, parasitics and GDS).

=============================== ============ ============ ============ ============ ============
Figure                          Limit        top-route-70 top-route-71 top-route-72 top-route-73
=============================== ============ ============ ============ ============ ============
top's own cells and macros      9.7 mW       9.844        9.608        9.723        9.481
top with its partitions         57.3 mW      46.896       46.660       46.775       46.533
free tree, buffers              (none)       187, 0.972   125, 0.760   125, 0.769   125, 0.769
free tree, wires                (none)       0.903        0.913        0.912        0.916
gated trees, buffers and wires  (none)       0.814        0.839        0.834        0.839
logic                           (none)       3.265        3.209        3.317        3.070
setup slack, top                0 ns         +0.447       +0.182       +0.248       +0.201
hold slack, top                 0 ns         +0.089       +0.086       +0.086       +0.090
flat setup, slow / fast         0 ns         0.435 /      0.182 /      0.416 /      0.201 /
                                             2.033        2.016        2.015        2.112
flat hold, slow / fast          0 ns         0.239 /      0.239 /      0.238 /      0.238 /
                                             0.020        0.020        0.020        0.020
core-clock skew, flat, slow /   0.7 ns       0.349 /      0.389 /      0.395 /      0.417 /
fast                                         0.223        0.204        0.167        0.194
partition clock pins, slow /    0.10 ns      0.057 /      0.103 /      0.064 /      0.062 /
typical / fast                               0.053 /      0.086 /      0.025 /      0.056 /
                                             0.051        0.078        0.035        0.061
hold buffers, share of area     10%          8.86%        8.59%        8.54%        8.65%
static drop, VDD / VSS, top     1.5%         0.662 /      0.456 /      0.458 /      0.452 /
                                             0.313        0.319        0.319        0.317
=============================== ============ ============ ============ ============ ============

Power is in mW. On every layout the clock trees are built of drive 4 and up
(buf_4 and buf_8 for ``clk_core``, the balance buffers buf_4 to buf_16),
the excluded-cell report finds nothing, the chains are those of release 1.3
(seven of 442 or 443 flops and the empty chain 64), the 34 spare clusters
pass, and the floorplan, pins and placement are release 1.3's byte for
byte, since all three changes act from the clock tree on. The electrical
checks, the port clocks, the scan shift through all 72 chains and the
four-state run pass on ``top-route-73``.

Setup at the top fell from +0.447 to +0.201 ns. The worst path is the same
in both, the store's read into the extractor (``u_store_high`` ``B_DOUT[16]``
to ``u_road.data_high[16]``). The bounded tree clocks the store 0.26 ns
earlier and the register 0.11 ns earlier, and the power recovery put one
buf_4 where four inv_8 had driven the wire of about 300 fF. Its edge at the
register is now 0.72 ns (the flow's limit is 0.75 ns) and the register's
setup time 0.51 ns against 0.32 ns. The flat spread grew from 0.349 to
0.417 ns at the slow corner, within the 0.7 ns.

What failed or was not checked
------------------------------

* ``top-route-71`` missed the partition clock pins' share (0.103 ns) and
  ``top-route-72`` the power (9.723 mW). Neither is kept.
* The logic of the top moves by about 0.1 mW from one layout to the next
  with the repairs, so any later change of the top's flow or of the
  partition's views must have the power read again. ``top-route-73``
  leaves 0.22 mW.
* The clock tree figures at the tree stage are our own estimate on the
  placement's wires, not the sign-off command's. On ``top-route-70`` and on
  release 1.2's rebuild their difference in the free tree (0.18 mW) agreed
  with the sign-off runs' tables.
* The cluster bound was tried on two placements only (release 1.2's and
  1.3's). Other bounds were built at the tree stage alone.
* The power recovery left the store's read path with a slow edge, 0.72 ns
  at ``u_road.data_high[16]`` against the flow's limit of 0.75 ns (the
  library's is 2.51 ns). It is the top's worst setup path, +0.201 ns.
* The top's mutant draw (25 of 30) and the crossing check's delivery
  property stay open as in release 1.3. They do not depend on the layout.
* The generated tables of the integration notes, their clock figures and the
  README still give release 1.3's layouts. ``make docs-tables`` was not run.
