Top from the floorplan to GDS
=============================

The top went through its clock tree, global route, detailed route, the ECO
stage and GDS on the partition's views from its routed database. Most of the
work was in global routing, which overflowed in the strip under the store
macros. Every run below ended in global routing, and the figures are the
router's final congestion total (tracks over capacity) and wire length.

Floorplan changes before routing
--------------------------------

The channel under the partitions had no rows, so the hit inputs had no port
buffer. The macro halo went from 12 um to 1 um in y, which gives that channel
three rows and the channel above the partitions three more. The channels
between partitions keep no rows. The top's TopMetal1 straps now repeat 16
times over the partition pitch of 1,216.32 um, so that one VSS and VDD pair
runs up each channel between partitions and joins the south channel's rails
to the strip's grid. Every port now gets a buffer at placement.

Global routing runs
-------------------

======== ======== ========== ====================================================
Run      Overflow Wire (mm)  Change before the run
======== ======== ========== ====================================================
top-1    22,656   3,963      rows in the channels (halo 1 um in y)
top-2    20,818   5,625      15 um keep-out under the stores' pins, density 0.45,
                             lower layer adjustments
top-3    9,161    3,594      pin edges set off the router's cell lines, density 0.60
top-4    837      3,089      die 20 rows taller, Metal3 adjustment 0.15
top-5    51       3,634      north pins beside the stores, density 0.45
top-6    866      3,627      adjustments 0.2 and less (taken back)
top-7    789      3,346      partition abstract blocks its whole outline
top-8    110      4,069      density 0.35
top-9    245      4,182      row above the stores kept empty
top-10   106      3,831      pin edges 2.0 um off the cell lines
top-11   24       3,785      TopMetal1 keeps all its tracks
top-12   28       3,881      60 um between the stores, Metal2 0.3
top-13   34       3,935      the gap between the stores kept empty
top-14   7        4,050      TopMetal1 straps 3 um wide
top-15   0        (n/a)      Metal3 and Metal5 adjustments 0.05
top-16   0        (n/a)      no hold checks from the test controls; setup -0.846 ns
                             at global route, so repair on the global routes added
top-17   1        3,138      repair on the global routes
top-18   2        3,099      pin edges 1.0 um off the cell lines
top-19   0        (n/a)      Metal5 adjustment 0
top-22   0        (n/a)      rail via stacks two cuts across, partition grown
top-23   14       (n/a)      keep-out along the TopMetal2 straps (see below)
top-24   5        (n/a)      first TopMetal2 strap moved over the partitions
top-26   119      (n/a)      rows down to the south edge (taken back)
top-27   11       (n/a)      rows to one row height from the south edge
top-28   20       (n/a)      all nets routed again after the repairs
top-29   20       (n/a)      no hold repair at global route
top-30   1        (n/a)      partition one row taller, hit pins 8 um apart
top-31   0        (n/a)      Metal2 0.25, Metal3 0, Metal4 0.05
======== ======== ========== ====================================================

The first runs crowded the band under the two store macros. Its logic (the
merge, the filer's 64-entry descriptor table and the road extractor) was
packed against the stores' pin edge, and all four partitions' streams run
along the strip to it. In the first floorplan the band was about 186 um high.
Two findings changed the approach. The stores' pin edge lay 0.18 um above a
line of the router's 7.2 um cells, so the pins sat in a row of cells almost
entirely inside the store, with almost no capacity. Setting each store's
south edge 1 um below a cell line and each partition's north edge 1 um above
one (the partition pins are 0.72 um long) took the overflow from 20,818 to
9,161. The die then grew by 20 rows, to give the band 258 um.

The remaining overflow was read off the congestion report net by net. It
came from cells placed where their wires had to cross the stores: in the row
left above the stores, in the gap between them, and at the north pins over
them, where Metal4 pins cannot go down through the stores' Metal1 to Metal4
blockage. The pins now stand beside the stores (the clocks in the gap), and
the gap and the row above are placement blockages. The last edges lay under
the TopMetal1 straps, whose via stacks to the rails close horizontal tracks,
and in the descriptor table's multiplexers, so the straps are narrower and the
strip's logic is spread at a density of 0.35 (it is about a fifth full).

Hold and the clock tree
-----------------------

The tree delays the top's flops by the partitions' internal insertion
(latency 0.88 to 2.44 ns at the slow corner, the early end being the
partitions' clock pins). Hold repair then starts at -1.62 ns on the hit inputs::

    0 |  0 |  0 |  0 | +0.0% | -1.625 | -213.532 | u_part3/hit_data[18]

The hit ports count their minimum input delay of 0 from the ideal clock,
because the top has no ``clk_bx`` register of its own to take the mean
arrival from, while the partitions' hit port registers see the whole tree.
These 132 inputs take most of the hold buffers, which sit in the channel under
the partitions. A second cause was the flow's zero input delay on ``scan_en``
and ``test_mode``, whose removal checks against the reset pins asked for
about 3,800 buffers (8.7% of cell area) and still missed hold by 0.5 ns at
global route. Every sign-off mode holds these two ports by case analysis, so
the top's flow constraints now drop their hold checks.

TopMetal2 spacing
-----------------

Sign-off's routing check of top-22 found 24 spacing faults on TopMetal2, each
a signal wire running beside a supply strap::

    Metal Spacing/TopMetal2: VSS and net5782 at 1563.260 1772.300 um
    bbox = (1131.3400, 1771.0000) - (1995.1800, 1773.6000) on Layer TopMetal2

The wire lay 2.6 um from a 6 um strap over 864 um. The kit's technology LEF,
which sign-off reads, asks 5 um beside a wire of 5 um or more over a run of
50 um (a spacing table), while the router's LEF has the plain 2 um. Routing
blockages 3 um wide now run along every TopMetal2 strap while the router
works and are taken out before the database is written.

The blockage over the first strap took the top tracks of the channel under
the partitions, so that strap moved up over the partitions (top-24). The
channel itself then overflowed where the hit inputs' hold buffers crowd it.
Rows now reach to 3.78 um from the south edge, giving the channel four rows,
and the partition's hit pins are spread so that the buffers lie under them
(top-30). Hold repair at global route added several hundred buffers more
there, so hold is now repaired behind the tree and in the ECO stage only.

Result
------

Top-31 routed with no overflow before or after the global-route repairs and
no router marker. The ECO stage found the hold misses on the extracted wires
(-0.166 ns), repaired them, and routed them clean::

    slow   setup worst 0.585 tns 0.000  hold worst 0.322 tns 0.000
    fast   setup worst 1.864 tns 0.000  hold worst 0.097 tns 0.000
    Design area 8182268 um^2 81% utilization.
    hold buffers: 30418.4 um2 of 393389.1 um2 standard cells (7.73%)
    antenna violations: 0

Flat timing of the routed hierarchy (``make flat-skew``) reads the core
clock at all 28,919 registers, against the limit of 0.7 ns::

    corner slow_1p08V_125C: 28919 core registers, latency 1.910 to 2.347 ns, spread 0.437 ns
    top       3099 registers, latency 2.033 to 2.347 ns, mean 2.157 ns
    u_part0   6455 registers, latency 1.910 to 2.170 ns, mean 2.056 ns
    corner fast_1p32V_m40C: 28919 core registers, latency 0.881 to 1.067 ns, spread 0.186 ns

Top-22 read 0.387 and 0.195 ns.

The hold buffers take 7.73% of the top's own cell area, almost all of them on
the hit inputs. The die is now 4,885.44 x 2,079.00 um (2.35 : 1).

Rebuild on the current partition
--------------------------------

After the sweep fix in the arrival stage, the partition was rebuilt and
passed sign-off whole (``signoff-2``). Its new views moved the top's
timing-driven placement enough that the unchanged top flow no longer routed.
The strip had no margin left, so each run below was chosen from the
congestion report and the router's markers of the one before.

======== ======== ======== ======================================================
Run      Global   Router   Change before the run
         overflow markers
======== ======== ======== ======================================================
top-32   114      (n/a)    none; 101 of the overflows on TopMetal2
top-33   42       (n/a)    TopMetal2 not derated, since the strap keep-outs
                           already take its tracks beside the straps
top-34   4        (n/a)    north pins 5 um apart instead of 2
top-35   0        65       north pins end 40 um short of the stores
top-36   0        56       Metal2 and Metal4 blocked over the stores
top-37a  7        (n/a)    clock nets on Metal2 to Metal4 only
top-37b  4        (n/a)    30 um keep-out under the stores' pin edge
top-37c  1        (n/a)    both of the above
top-38   0        0        as top-37c, die 10 rows (37.8 um) taller
top-38b  0        0        as top-37c, die 20 rows taller (not taken)
======== ======== ======== ======================================================

In top-33 the overflow moved to vertical edges beside the west store's
corner, where the 32 scan pins of the second partition stood 2.4 um apart
against the store. Spread out and moved away from the corner they left four
edges over (top-34) and then none (top-35).

Top-35 and top-36 then failed in detailed routing. All markers were shorts
on Metal5 over the west store, between two clock leaf nets of the filer's
descriptor table and signal wires::

    violation type: Short
        srcs: net:net718 net:clknet_leaf_0__00441_
        bbox = (1883.2350, 1951.2200) - (1883.4350, 1951.4200) on Layer Metal5

The clock nets' guides ran along the row of routing cells at the stores'
pin edge, and the detailed router took them up over the store on Metal5,
against its direction, where nothing else was free. Blocking Metal2 and
Metal4 over the stores changed nothing, since the global router already
saw them as full. Clock nets now stay on Metal2 to Metal4, so they cannot
enter the stores' area at all, and the band under the stores' pin edge is
30 um wide. Each step alone left a few edges over (top-37a to top-37c), and
ten more rows of die height cleared them. The die is now 4,885.44 x
2,116.80 um (2.31 : 1).

The routed top-38 was repaired by the ECO stage on extraction scaled as
sign-off scales it::

    before the ECO: setup -0.739, hold -0.172
    slow   setup worst 0.061 tns 0.000  hold worst 0.243 tns 0.000
    fast   setup worst 2.124 tns 0.000  hold worst 0.036 tns 0.000
    hold buffers: 30411.2 um2 of 388435.8 um2 standard cells (7.83%)

Top-38b, twenty rows taller, ended at +0.115 ns but needed 9.29% of the
cell area in hold buffers, close to the limit of 10%, so the smaller die was
kept. These runs used four threads, and the committed flow at eight gave
the same figures for top-38.
