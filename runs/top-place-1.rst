Top placed, first run
=====================

The top (RTL 0e83992) was synthesized with the partition as a hard macro,
from the partition's abstract LEF and its Liberty of each corner written from
the placed partition database, and placed on a die of 4,885.44 x 1,954.26 um
(2.5 : 1). The four partitions stand 20.16 um apart and from the die edges,
with the top strip above them and the two store macros side by side at the
middle of its north edge in R0.

========================== =========
Figure                     Value
========================== =========
cells at synthesis         13,807 (13,140 without buffers and ties)
flops                      3,094
cells after placement      17,589
overflow at placement end  0.100
worst setup slack          -0.231 ns
total negative slack       -0.29 ns
worst hold slack           -0.37 ns
========================== =========

The worst path is the flow's bound on ``scan_en`` (4.35 ns, from the north
edge) into ``u_part3``, the easternmost partition, and the next into
``u_part0``. Inside ``clk_core`` the worst register path reads +0.20 ns, from
the store macro ``u_store_high`` into ``u_road.data_high[7]``. Both lie within
the 0.44 ns allowed at this stage.

The top has no ``clk_bx`` flops of its own, so chain 64 stays tied low and the
7 ``clk_core`` chains hold 442 flops each.

Open points
-----------

- The channels have no placement rows. The grid builder could not reach rows
  20 um wide with a strap, so the hit inputs have no buffer at the top's port.
- The top's supply pins are on TopMetal1 and TopMetal2, since the second pass
  of the grid joins only to pin shapes of the first.
- The partition's timing views come from its placed database, with ideal
  clocks and no tree latency.

Second run
----------

After the flow moved to the open flow's technology LEF and the partition's
views were written again from ``partition-place-1``, the top placed with a
worst setup slack of +0.681 ns and no negative slack (``top-place-2``). Hold
before the tree reads -0.36 ns.
