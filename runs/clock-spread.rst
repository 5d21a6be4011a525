Core-clock spread
=================

The flat core-clock spread (the late ``clk_core`` arrival at every register
of the hierarchy, which the flat timing check holds to 0.7 ns) grew from
0.437 ns in ``top-31`` to 0.603 ns in ``signoff-3``. The latest registers
were the filer's slot registers behind their clock gates, and the record of
``signoff-2`` put that on the ECO's hold repair.

What the ECO changed
--------------------

``make clock-diff LEVEL=cdu_top`` compares the clock network of the routed
database with that of the ECO's output: every tree buffer and clock gate
(master, place, status), the clock nets' drivers, loads and wire length,
any hold buffer on a clock net or before a gate's enable, and the arrival at
every register at both corners. On the layout of ``signoff-3`` the ECO had
added, removed, resized or moved no clock cell and put no buffer on a clock
net. Twenty-two clock nets were 45 um longer in all, rerouted around the new
hold buffers, and the latest register's arrival moved by 1.9 ps. The
record's explanation was wrong: the spread was already 0.574 ns (midway,
the flow's extraction) before the ECO, and it had grown in the tree and
routing of ``top-32`` to ``top-38``.

The ECO now holds the clock as the tree stage built it (clock nets and tree
cells dont_touch, tree cells locked through its placement). On the final
layout the diff again shows no clock cell changed and 10 nets up to 1.9 um
longer, with the spread at 0.3914 ns before the ECO and 0.3918 ns after it
at the slow corner.

Cause and fix
-------------

With the kit's via resistances in the extraction (``runs/correlation.rst``)
the final floorplan first read a flat spread of 0.847 ns at the slow corner
(``top-route-60``), the top's own registers alone 0.684 ns. The latest were
again the filer's slot registers. On their branch a ``sg13g2_buf_2`` drove
0.12 pF at 0.39 ns slew, twice the tree's slew aim: the tree was balanced on
the placement's estimate, and its weakest stages met longer routed loads than
that estimate. The tree stage now builds from drive 4 and up at a slew aim
of 0.15 ns (``top-route-61``), with no other change.

Spread at top-route-63
----------------------

The layout flow's transition limit of 0.75 ns (``top-route-63``, see
``runs/top-floorplan.rst``) changed the top's placement once more, and its
spread grew back to 0.522 ns. ``make flat-skew`` on the final layouts
(flow extraction, corner-scaled), late arrival:

================= ======== ========= ============================================ ============================================
Scope             Corner   Spread    Earliest register                            Latest register
================= ======== ========= ============================================ ============================================
partition alone   slow     0.215 ns  ``u_arrival.gen_ring[44].slot[0]``, 1.342    ``gen_lane[1]...gen_entry[8].tot[1]``, 1.558
partition alone   fast     0.116 ns  ``gen_lane[1]...partner_time[11]``, 0.617    ``gen_lane[3]...gen_entry[3].tube[2]``, 0.733
top alone         slow     0.522 ns  ``u_road.port_sent``, 2.239                  ``u_filer.g_slot[58].overflow_bit``, 2.761
top alone         fast     0.373 ns  ``u_cfg.g_counter[3].value[2]``, 1.052       ``u_cfg.part_wdata[14]``, 1.425
hierarchy, flat   slow     0.657 ns  ``u_part2/u_arrival...slot[0]``, 2.104       ``u_filer.g_slot[58].overflow_bit``, 2.761
hierarchy, flat   fast     0.380 ns  ``u_part2/...partner_time[11]``, 1.044       ``u_cfg.part_wdata[14]``, 1.425
================= ======== ========= ============================================ ============================================

Times are in ns. The four partitions' registers average 2.105 to 2.235 ns
at the slow corner, so their clock pins differ by 0.13 ns, over the
specification's share of 0.10 ns, while the whole stays inside 0.7 ns. The
margin of 0.043 ns at the slow corner is the design's thinnest. The filer's
slot registers behind their clock gates are again the latest, and the tree
builder balances gated branches only coarsely against the rest. On
sign-off's own extraction with its derates the flat timing check read
0.721 ns on this layout (``signoff-9``), over the limit.

Partition clock pins balanced
-----------------------------

The tree builder balances each partition's clock pin by the clock tree path
of the partition's timing view, yet every partition's registers came out
earlier than the top's: 0.09 to 0.22 ns at the slow corner on average. The
tree stage now measures this after the tree is built and delays each
partition's clock pin by ``sg13g2_buf_4`` stages until the means meet
(``flow/clock_balance.tcl``). The mean latency from the partition's pin to
its registers, 1.331 ns at the slow corner (midway between early and late),
is measured where the partition's timing views are written and read by the
top's tree stage from there. One buffer served each partition; its report
in ``top-route-66`` (slow corner, midway arrivals, placement estimate):

========= ========================= ========================= ===========
Partition Registers' mean, before   Registers' mean, after    Top's mean
========= ========================= ========================= ===========
u_part0   2.247 ns                  2.428 ns                  2.427 ns
u_part1   2.258 ns                  2.440 ns                  2.427 ns
u_part2   2.226 ns                  2.432 ns                  2.427 ns
u_part3   2.235 ns                  2.445 ns                  2.427 ns
========= ========================= ========================= ===========

On the floorplan of ``top-route-63`` this alone took the flat spread from
0.657 to 0.605 ns at the slow corner (``top-route-65``), since the top's own
registers then spread over 0.6 ns by themselves. With the stores apart
(``top-route-66``, ``runs/top-floorplan.rst``) the strip's logic is compact
and its own spread fell to 0.320 ns.

Spread at the final layout
--------------------------

``make flat-skew`` on ``top-route-66`` and the partition of ``signoff-6``
(flow extraction, corner-scaled), late arrival:

================= ======== ========= ============================================ ============================================
Scope             Corner   Spread    Earliest register                            Latest register
================= ======== ========= ============================================ ============================================
partition alone   slow     0.215 ns  ``u_arrival.gen_ring[44].slot[0]``, 1.342    ``gen_lane[1]...gen_entry[8].tot[1]``, 1.558
partition alone   fast     0.116 ns  ``gen_lane[1]...partner_time[11]``, 0.617    ``gen_lane[3]...gen_entry[3].tube[2]``, 0.733
top alone         slow     0.320 ns  ``u_filer.g_slot[17].overflow_bit``, 2.470  ``u_road.data_high[7]``, 2.790
top alone         fast     0.229 ns  ``u_road_port.write_index[0]``, 1.292        ``u_road.data_high[7]``, 1.521
hierarchy, flat   slow     0.354 ns  ``u_part3/u_arrival...slot[0]``, 2.436       ``u_road.data_high[7]``, 2.790
hierarchy, flat   fast     0.411 ns  ``u_part0/...partner_time[11]``, 1.111       ``u_road.data_high[7]``, 1.521
================= ======== ========= ============================================ ============================================

At the slow corner, where the pins are balanced, the partitions' registers
average 2.420 to 2.446 ns against the top's 2.431 ns. At the fast corner
they average 1.099 to 1.203 ns against the top's 1.260 ns: the buffer in
front of each pin scales differently from the tree, so the four pins differ
by 0.104 ns there, just over the specification's share of 0.10 ns, while
the whole spreads 0.411 ns of 0.7 ns. The figure that the flat timing check
reads on sign-off's own extraction is given in the sign-off record.
