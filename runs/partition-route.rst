Partition from the clock tree to GDS
====================================

The partition went from its placed database through the clock tree, repair
behind it, global route, detailed route, fill and the ECO stage to GDS. Each
run below is one pass of ``make partition-gds``, judged at global route.

Clock tree
----------

The tree is built from ``sg13g2_buf_2`` to ``sg13g2_buf_16`` with clusters of
8, no inverters, the clock gates as instantiated and a skew bound of 0.20 ns.
At the slow corner ``clk_core`` came out with 6,433 sinks, 1,350 buffers and a
latency of 1.44 to 1.62 ns, and ``clk_bx`` with 277 sinks and 27 ps of skew.
The largest slew at a register was 240 ps with an aim of 250 ps, so the aim
went down to 200 ps, which keeps the typical corner under sign-off's 150 ps.

The first hold repair started from 2,330 endpoints at -0.71 ns, nearly all on
the scan enable pins, because the flow leaves ``scan_en`` free with a zero
input delay. It took 259 buffers (0.29% of cell area), so nothing was changed
at this level.

Runs
----

============ ======== ======== ========= ========= ===== ======= =============================
Run          Overflow Router   Setup     Hold fast Util. Hold    Change before the run
                      markers  slow (ns) (ns)      (%)   buffers
============ ======== ======== ========= ========= ===== ======= =============================
route-1      1        0        +2.160    +0.020    52.5  0.14%   first pass
route-2      0        0        +2.386    +0.021    52.5  0.20%   Metal2 adjustment 0.65 to 0.60
route-3      1        (none)   (none)    (none)    51.9  0.20%   five rows more
route-4      0        0        +1.672    +0.038    51.9  0.23%   bank halo 10 to 15 um
route-5      0        0        +2.197    +0.044    52.6  0.43%   repair on the global routes
route-6      1        (none)   (none)    (none)    51.7  (none)  seven rows more
route-7      0        0        +2.042    +0.030    51.7  0.25%   two cuts across in rail stacks
route-9      0        0        +2.370    +0.063    51.1  0.28%   one row more, for the top's
                                                                 pin edges
route-12     0        0        +2.172    +0.051    51.5  0.25%   hit pins 8 um apart, hold left
                                                                 to the ECO stage
============ ======== ======== ========= ========= ===== ======= =============================

Runs 1, 3 and 6 each ended global routing with one vertical edge over
capacity, for example::

    violation type: Vertical congestion
        srcs: net:_16982_ net:_16983_ net:_21033_ net:net1823 net:net2610 net:u_arrival.s1_time\[13\] ...
        comment: capacity:6 usage:7 congestion:1
        bbox = (439.2000, 496.8000) - (446.4000, 504.0000) on Layer -

The first two lay at the east edge of the west bank column, where the hit
path and the arrival stage climb between the banks. Run 3 cleared it with a
wider bank halo, which leaves free tracks beside the banks. Run 6 had its
edge in the lanes, at (777.6, 1137.6), under a TopMetal1 strap. Each strap
was joined to every Metal1 rail by a via stack as wide as the strap, which
closes Metal2 and Metal4 under it and left that gcell 7 vertical tracks.
Limiting the rail stacks to two cuts across gave 6% more routing capacity
(1,221,729 to 1,300,348) and no overflow.

Utilization is measured as standard cells and banks over the core. The tree
and repairs took it from 51% at placement to 52.5%, so the outline grew by
five rows, and after repair on the global routes was added (run 5) by seven
more, to 1,196.16 x 1,561.14 um.

Runs 9 and 12 came from the top. The partition grew by one row to 1,564.92
um, which is 2.52 um over a multiple of the global router's 7.2 um cells, so
that the top can set both pin edges just outside a row of them. Its hit pins
now stand at least 8 um apart across the gap between the bank columns, where
they were packed into 77 um, so that the top's hold buffers for them spread
less along the channel under the partitions.

Result
------

Run 12 is the partition at GDS::

    slow   setup worst 2.172 tns 0.000  hold worst 0.239 tns 0.000
    fast   setup worst 4.671 tns 0.000  hold worst 0.051 tns 0.000
    Design area 943477 um^2 52% utilization.
    hold buffers: 1760.0 um2 of 713394.9 um2 standard cells (0.25%)
    antenna violations: 0

The outline is 1,196.16 x 1,564.92 um, and utilization 51.5% of the core.

The ECO stage found nothing to repair on the extracted wires and kept the
database as routed. Slew, capacitance and fanout show no violation, and the
excluded-cell report finds no excluded cell and no drive-1 cell on a clock
net in the placed, tree, routed and final DEFs. The signal layers are Metal2
to TopMetal1, with Metal1 used only inside the cells.
