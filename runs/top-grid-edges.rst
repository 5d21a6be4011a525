Top grid: straps at the die's edges
===================================

Release 1.2's top dropped 1.19% on ``VDD`` at the workload, against 0.78% in
release 1.1, while the block's power fell by 28%. The worst point was
``clkbuf_3_3__f_clk_core`` near the strip's east end (``signoff-15``)::

    Worstcase IR drop: 1.42e-02 V
    Percentage drop  : 1.19 %
    FILLER_5_10000,VDD,Metal1,4809.6000,1587.6000,1.185756

Cause
-----

The whole drop sat on one Metal1 rail. The ``VDD`` rail at y = 1,587.60 um
runs along the first row above the partitions, 2.34 um above their north
edges. The grid builder ends the strip's TopMetal1 straps 3.28 um from a
partition (at 1,588.54 um), so none of them reaches that rail, and it met
the grid only where the straps in the three channels between partitions
cross it, at x = 1,229.88, 2,446.20 and 3,662.52 um. East of the last one
it ran 1,215 um to the die's edge with no via. The ``VSS`` rail at 18.90 um
under the partitions is the same, and the grid builder said so for both
(PDN-0257). In release 1.2 the tree builder put four core-clock buffers
on that east stretch, between 4,363 and 4,580 um:

=========================== ============== ===========
Cell                        Master         Power, uW
=========================== ============== ===========
``clkbuf_leaf_6_clk_core``  sg13g2_buf_8   34.8
``clkbuf_3_3__f_clk_core``  sg13g2_buf_4   9.6
``clkbuf_leaf_3_clk_core``  sg13g2_buf_8   9.1
``clkbuf_2_2_0_clk_core``   sg13g2_buf_4   5.7
=========================== ============== ===========

Together with a few repair buffers they drew 50.8 uA through the rail just
east of 3,662.52 um, and 0.44 um of Metal1 (0.31 ohm/um) over about 900 um
gives the 14 mV. In the baseline of release 1.2 (release 1.1's flow,
0.78%) the east stretch carried 19.9 uA, and the worst point lay in the
channel under the partitions instead, whose rows reach the
grid through the same channel straps, the ends of the channel from one side
over 1,215 um. So the rise came from the placement of the tree buffers,
and the cause in both releases is the grid.

A trial layout of the crossing change with release 1.2's grid shows the same: its
east stretch carries only ``clkbuf_leaf_3_clk_core`` (12.0 uA), and the
worst point is back in the channel under ``u_part0``, 0.80%.

Fix
---

A pair of 2 um TopMetal1 straps now runs up each edge channel between the
die's edge and the outer partitions (``EDGE_STRAPS`` in ``flow/cdu_top.mk``,
``flow/pdn.tcl``), 4.16 um from the partitions, where the straps are not
cut. They reach the TopMetal2 straps over the partitions and every rail of
both channels. The regular pairs stop at the 63rd, since the 64th had only
its ``VSS`` strap inside the core, in the east edge channel. The strip, the
pins and the placement settings are unchanged. PDN-0257 no longer appears.

Result
------

The first two columns after release 1.2's are trial layouts of the top on
an earlier candidate of the crossing change, made in a work tree with 4
threads, before and after the straps, with the sign-off groups ``power``,
``ir``, ``slack``, ``clocks``, ``routing``, ``grid``, ``antenna`` and
``electrical``. They carry the top's own cells and store macros only. The
last column is release 1.3's top, ``top-route-70``, in the whole sign-off
run ``signoff-17``, which carries the partitions too. Their own pins drop
less than 0.1 mV at the top, since their current flows from the TopMetal2
straps, which are the sources, straight into their pins.

============================== ================ ============= ============= ================
Figure                         release 1.2      trial,        trial,        release 1.3
                               (``signoff-15``) release 1.2's edge straps   (``signoff-17``)
                                                grid
============================== ================ ============= ============= ================
``VDD`` drop                   1.19%            0.80%         0.42%         0.66%
worst point                    north rail,      south         south         north rail,
                               x = 4,580 um     channel,      channel,      x = 2,857 um
                                                x = 390 um    x = 3,096 um
``VSS`` drop                   0.56%            0.54%         0.31%         0.31%
setup, slow corner             +0.568 ns        +0.723 ns     +0.723 ns     +0.447 ns
hold, fast corner              +0.085 ns        +0.086 ns     +0.110 ns     +0.089 ns
hold buffers                   8.40%            8.37%         8.39%         8.86%
router violations, antennas    0, 0             0, 0          0, 0          0, 0
============================== ================ ============= ============= ================

In release 1.3 the worst point is ``rebuffer1387`` on the north rail at
1,588.05 um, under ``u_part2`` and 411 um from the channel strap at
2,446.20 um. The rails beside the partitions are now fed from both ends of
every 1,216 um span, which the edge straps do not shorten, so the drop
there follows how many repair buffers the placement puts on a span. The
drop is within release 1.1's 0.78% and the split of the specification
(0.072% in the partition, 0.734% over both levels, against 3%). Cutting
the rails beside the partitions, as the grid builder suggests, would take
a row of the south channel's hold-buffer space, so it was not done.

DRC and LVS of release 1.3's GDS pass in ``signoff-17``.
