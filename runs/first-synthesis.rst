First synthesis and the size of the partition
=============================================

The partition was synthesized on the restricted library at the slow corner,
with every register kept by name and the history banks as black boxes with
their Liberty. The cell count sets ``LANES``, which the architecture plan
leaves between two and eight and fixes at the count nearest its estimate of
17,000 cells.

Counts
------

The first run took the RTL as it stood in the work tree, at the default
``LANES`` = 4. The two other counts were made with the same script and only
``LANES`` changed. Cells are counted in the netlist by the excluded-cell
report, and the area is the synthesis figure, macros included
(4 x 57,520 um2).

======= ======== ========================== ====== ============ ===================
LANES   Cells    Without buffers and ties   Flops  Area (um2)   Estimated slack (ns)
======= ======== ========================== ====== ============ ===================
2       22,628   20,641                     4,807    636,253    -1.42
4       33,191   30,057                     6,566    806,906    -1.42
8       53,557   48,328                     10,129 1,148,973    -1.42
======= ======== ========================== ====== ============ ===================

Each lane costs about 5,300 cells, and the rest of the partition about
12,000. ``LANES`` = 2 comes nearest the estimate, 5,600 cells above it. The RTL
that then landed (19eff68) gives 29,078 cells and 6,710 flops at
``LANES`` = 4, and 778,862 um2.

The synthesis estimate missed the clock by 1.42 ns in all three runs, on a
reset path from the ``clk_bx`` reset synchronizer into the core side of the
hit FIFO, which the constraints of that time timed as a synchronous path.
With the landed RTL and constraints it reads 0.37 ns, on ``rst_bx_n`` into the
same synchronizer.

Outline
-------

The outline was set from the ``LANES`` = 4 run: 577,000 um2 of cells, 20% for
scan, tree and repair, and the four banks, at 52% of the core. That gives a
core of 1,180.8 x 1,500.7 um and a die of 1,196.16 x 1,515.78 um, kept in the
1.1 : 1.4 shape of the plan. The placed partition of the landed RTL stands at
51% before the clock tree (``partition-place-1``).

Scan
----

At ``LANES`` = 4 chain 0 holds 285 ``clk_bx`` flops and the fifteen
``clk_core`` chains 419 each. At ``LANES`` = 8 the core chains would hold
about 660 flops each, over the limit of 500, so sixteen chains do not leave
room for eight lanes with this RTL. The stitch step fails on a chain over the
limit rather than cutting it.
