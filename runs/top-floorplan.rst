Top floorplan at the outline goal
=================================

At RTL freeze the outline became a goal: the top at most 9.95e6 um2, which at
the die's width of 4,885.44 um is 2,036.7 um of height and an aspect of at
least 2.4:1. The die was 2,116.80 um tall (2.31:1), so the strip above the
partitions had to lose about 80 um. We tried three floorplans at 538 rows
(2,033.64 um, 9.94e6 um2, 2.40:1) and judged each at global route. The
figures are the router's overflow at the end of global routing (tracks on
gcell edges), or after the repairs on the global routes where the first
route was clean. Pictures show placed cell area in grey, macros and blocks
in blue and each overflowed gcell in red (``scripts/congestion_map.py`` on
the tree stage's DEF and the congestion report).

Floorplan 1: the die lowered alone
----------------------------------

``top-route-40`` lowered the die and changed nothing else. Global routing
ended with 837 tracks over, almost all in the mouth of the gap between the
two stores and under the west store.

.. image:: images/top-route-40.png

The band kept free under the stores' pin edge stopped at each store, so
the placer filled the pocket under the gap with cells, and their wires went
up into the gap, which the clocks from the north pins already used.
``top-route-41`` ran the band on under the gap: 635 tracks over, still in
the gap and under the west store.

.. image:: images/top-route-41.png

Floorplan 2: causes removed
---------------------------

Several causes that the earlier height had hidden were then taken out, one
run each:

============== ======== ==============================================================
Run            Overflow Change
============== ======== ==============================================================
top-route-42   0        ``clk_bx`` at the south edge of both levels (its trunk no
                        longer comes down the gap), port fences, partition Metal4
                        adjustment 0.12 (one edge of the rebuilt partition was one
                        track over)
top-route-43   0        hit budgets counted from the partitions' insertion (see
                        below)
top-route-44   3        the port fences now hold (the scan swap had dropped their
                        members); overflow at the stores' corners in their pin row
top-route-45   9        stores one gcell higher, so the band under them is deeper
top-route-46   2        90 um between the stores
top-route-47   1        the band under the gap 60 um deep
top-route-48   0        Metal2 adjustment 0.15
============== ======== ==============================================================

``top-route-48`` routed and passed the ECO at +0.183 ns setup and +0.098 ns
hold, with hold buffers at 4.88% of cell area. Its partition was the one
before the spare cells.

With the final partition (spare clusters, and its views from the corrected
extraction) and the top's own spares, the same floorplan overflowed again
(``top-route-49``, 4 tracks at the west store's corners). The next runs
removed what the congestion reports showed, again one change each:

============== ======== ==============================================================
Run            Overflow Change
============== ======== ==============================================================
top-route-49   4        spares at both levels, band beyond the stores' outer corners
top-route-50   2,948    north pins spread evenly; this showed filer flops that global
                        placement had put in the channel under the partitions, whose
                        nets ran up the middle channel
top-route-51   8        soft blockage on the south channel (after the repairs)
top-route-52   6        stores' outer edges just inside a gcell line
top-route-53   7        wing columns beside the stores kept free, Metal2 0.10,
                        Metal4 0
top-route-54   1        wings above the band kept empty, density 0.45 (after the
                        repairs; setup -1.95 ns before them)
top-route-55   3        as top-route-53 without the top's spares, to see whether
                        they mattered (they did not)
top-route-56   1        every adjustment 0 (after the repairs, at a gcell under the
                        west store with a capacity of 2)
============== ======== ==============================================================

The remaining overflow stayed at the stores' pin row, where the vertical
capacity into the stores' area is a few tracks and the band's nets climb
over the stores once the band is full.

Floorplan 3: the strip spread out
---------------------------------

A lower density clears the band. ``top-route-57`` (density 0.30) routed with
no overflow at all, but missed setup by 0.60 ns at global route on the core
reset's recovery paths: the spread north pins had put ``rst_core_n`` at the
west end, and its synchronizer with it. ``top-route-58`` brought the core
clock, the core reset and the test controls into the gap between the stores
and routed with no overflow and setup at -0.007 ns on the global routes.
Detailed routing and extraction then read -2.15 ns, on paths from the
filer's queue to its slot registers, which the lower density had spread
over the strip, and the ECO reached -0.328 ns (a second ECO round
-0.338 ns). ``top-route-59`` at density 0.35 with the controls in the gap
overflowed again under the west store.

Interim outcome
---------------

No floorplan with the stores side by side both routed and met timing at 538
rows with the final partition. For one round the die went back to 2,116.80 um
(560 rows, 10.34e6 um2, 2.31:1), with every fix above that also serves there:
``clk_bx`` at the south edge, the port fences, the stores' placement and
keep-outs, the spread north pins with the controls in the gap.
``top-route-60`` is that floorplan, and ``top-route-61`` the same with the
clock tree of drive 4 and up (``runs/clock-spread.rst``). Its global route
ends with no overflow, and its ECO with +0.072 ns setup and +0.084 ns hold in
the flow. That layout was signed off as ``signoff-9``, with the goal and the
aspect target open.

.. image:: images/top-route-61.png

What limits the strip is the band under the two stores. The stores' 752
pins face down into it, the filer's 64 slots and the road extractor sit in
it, and their nets between the two wings cross under the stores.

Floorplan 3 again, with the later fixes
---------------------------------------

``top-route-64`` repeated floorplan 3 at 538 rows (density 0.30, controls in
the gap) with the fixes found after it: the layout flow's transition limit of
0.75 ns and the tree of drive 4 and up. Setup read -1.662 ns after the tree,
again on the filer's paths from its queue to its slot registers, which the
low density spreads over the whole strip, and global routing ended with
4,825 tracks over, in the channel between partitions 1 and 2 and in the
middle of the south channel.

.. image:: images/top-route-64.png

Floorplan 4: the stores apart
-----------------------------

``top-route-66`` keeps 538 rows and density 0.35 and moves the stores
1,000 um apart about the middle of the north edge (``STORE_GAP``), in place
of 90 um. The merge, filer and extractor logic then sits between the stores
under no macro, where every layer is free, and the band under each store
carries only that store's pins. Each store keeps its own band, free columns
beside both of its edges and an empty row above it.

.. image:: images/top-route-66.png

========================= ================= ================
Figure                    ``top-route-63``  ``top-route-66``
                          (560 rows, gap    (538 rows, gap
                          90 um)            1,000 um)
========================= ================= ================
Die                       10.34e6 um2,      9.935e6 um2,
                          2.31:1            2.40:1
Global-route overflow     0                 0
Global-route usage        14.18%            14.71%
Global-route wire         3.55 m            3.19 m
Setup at global route     +0.072 ns         +0.520 ns
Setup and hold after ECO  +0.287, +0.090 ns +0.556, +0.086 ns
Hold buffers, share       7.52%             7.23%
Flat core-clock spread,   0.657 ns          0.354 ns
slow (flow extraction)
========================= ================= ================

The flat spread in ``top-route-66`` also has the partitions' clock pins
balanced against the top's registers (``runs/clock-spread.rst``). The die
meets the outline goal (9.935e6 of 9.95e6 um2) and the aspect target
(2.40:1, 2.4 to 2.6). The architecture's plan puts the two stores side by
side; this floorplan departs from it, as the specification says.

Hit inputs and their hold buffers
---------------------------------

The hit inputs' minimum delay of 0 counts from the ideal ``clk_bx`` at the
top's pin, while the partitions' hit port flops see the whole ``clk_bx``
tree, so hold is repaired on the hit inputs against that tree. ``clk_bx``
now enters at the south edge of the top and of each partition, beside the
hit pins and the CDC write side, which shortens the tree from about 2 ns
to 0.7 ns at the fast corner and 1.5 ns at the slow one.

``top-route-43`` also counted each partition's hits from its ``clk_bx`` pin
plus the partition's mean insertion, on the reading that sign-off counts
the budget from the mean arrival at the partitions' registers. That cut the
hit hold buffers to a fifth, but sign-off times the top on the partitions'
timing views, which hide those registers, and counts from the ideal clock:
the top's run ``signoff-7`` missed hold on all 132 hit inputs, by up to
0.668 ns at the slow corner. The credit was taken out again
(``top-route-62``). The hit inputs' hold chains, some 2,100 buffers in the
channel under the partitions, then overflowed global routing there by
156,590 tracks: the soft blockage put on that channel in ``top-route-51``
left their wires no room. Without it they routed, and the strip's logic
stays out of the channel, since the controls moved to the gap. The ECO then
ended at -0.479 ns on filer paths whose cells drove long strip nets at 1.0
to 1.5 ns of transition, which the repairs on the routed wires no longer
recovered. ``top-route-63`` gives the layout flow a transition limit of
0.75 ns (the flow's constraints only) and ends the ECO at +0.287 ns setup
and +0.090 ns hold. Hold buffers on the hit inputs, by the class script on
the final DEFs:

==================== ================= ===================================
Layout               Hit-input hold    All hold buffers
                     buffers
==================== ================= ===================================
``top-route-39``     2,923, 26,075 um2 4,128, 35,089 um2 (8.93%)
``top-route-60``     450, 3,373 um2    2,673, 20,252 um2 (4.97%), missed
                                       hold at sign-off
==================== ================= ===================================

The final figures by class are given in the sign-off record.
