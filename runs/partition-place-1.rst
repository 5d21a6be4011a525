Partition placed, first run on the landed RTL
=============================================

The partition (RTL 19eff68, ``LANES`` = 4) went through synthesis,
floorplan, power grid, scan swap, global placement, scan stitch, timing
repair and detailed placement, with ideal clocks at the slow corner, 5% OCV
and the SDC's uncertainty.

========================== =========
Figure                     Value
========================== =========
cells after placement      33,815
flops (mux-scan)           6,710
utilization                51%
overflow at placement end  0.099
worst setup slack          +2.667 ns
total negative slack       0
worst hold slack           -0.16 ns
========================== =========

Worst setup slack by clock pair::

    setup clk_core to clk_core worst slack 2.667
    setup clk_core to clk_bx   worst slack 5.602
    setup clk_bx   to clk_core worst slack 4.762
    setup clk_bx   to clk_bx   worst slack 5.484

An earlier placement on the work-tree RTL read -1.37 ns, all of it on paths
between ``clk_bx`` and ``clk_core`` inside the hit FIFO (for example
``u_hit_cdc.gen_entry[7].stored[4]`` into ``u_hit_cdc.word_tot[4]``), which the
flow SDC then timed as synchronous. Inside ``clk_core`` that run already met
with +0.26 ns, on ``gen_lane[1].u_lane.delta_entry_q[4]``. Once the constraints
bounded the crossings, the worst slack came to +2.667 ns.

The placed checks pass: no unconstrained endpoint, every constraint matched,
four banks fixed in the core in MX and R0, every supply pin on VDD or VSS and
both grids connected. The placed netlist, scan chains stitched, is proved equal
to the RTL with ``scan_en`` held low.

Not checked here: hold, which waits for the clock tree; routing; static IR
drop.
