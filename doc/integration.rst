Parsnip-CDU integration notes
=============================

Parsnip-CDU is hardened in two levels. The partition ``cdu_partition`` is
laid out once and placed four times at the top ``cdu_top``, as instances
``u_part0`` to ``u_part3`` from west to east along the south edge of the
die. The top's own logic (merge, filer, store macros, seed and road ports,
configuration) sits in a strip along the north edge.

Clocks and modes
----------------

Both levels have the same two clocks, which are asynchronous to each other.

============ ========== ============= ============ ============
Clock        Period     Setup          Hold         Shift mode
                        uncertainty    uncertainty  period
============ ========== ============= ============ ============
``clk_core`` 8.70 ns    0.26 ns        0.05 ns      50 ns
``clk_bx``   24.95 ns   0.75 ns        0.05 ns      50 ns
============ ========== ============= ============ ============

Sign-off times two modes. In ``func`` the case analysis holds ``scan_en``
and ``test_mode`` at 0, and in ``shift`` it holds both at 1, so that the
reset ports drive the flops directly and the chains shift. Every mode
derates cells and nets by 5% early and late.

The constraints live in ``constraints/``, one file for each level and mode
(``cdu_partition.func.sdc``, ``cdu_partition.shift.sdc``, ``cdu_top.func.sdc``,
``cdu_top.shift.sdc``). Each sets the mode and sources the level's file
(``cdu_partition.sdc`` or ``cdu_top.sdc``), which sources ``cdu_clocks.sdc``
for what both levels share. The layout flow reads ``cdu_partition.flow.sdc``
and ``cdu_top.flow.sdc``. These have the functional clocks and budgets but
no case analysis, so that the shift paths are timed and get hold repair in
the flow. Because ``scan_en`` and ``test_mode`` then reach flops of both
clocks, the flow files bound them like the resets, with a maximum delay of
one core period, and give them a zero input delay on ``clk_core`` only so
that the flow's check finds every endpoint constrained.

Port budgets count from the mean clock arrival at the level's registers.
Each level file sources the sign-off helper ``/opt/signoff/sdc.tcl`` and
takes ``at_mean_arrival`` for each clock. Before the clock tree this is the
plain clock. The flow sources the flow file again after the tree with
``::clock_tree_built`` set to 1, and the budgets then move to the register
nearest the mean. Synthesis needs ``/opt/signoff`` among its SDC folders.

Abstract views must be written without the ports' driving cells, because a
driving cell from the slow library would be counted into every arc of every
corner. The flow sets ``constraints_views`` to 1 before reading the SDC for
that step, and ``cdu_clocks.sdc`` then leaves out ``set_driving_cell``.

Top ports
---------

The top's budgets are the specification's and are locked in the top's
limits. All ports are driven by ``sg13g2_buf_4`` (the clocks by
``sg13g2_buf_8``) and outputs carry 20 fF.

=================================================== ====== ======== ============= =============
Ports                                               Side   Clock    Input delay   Output delay
=================================================== ====== ======== ============= =============
``hit_valid[3:0]``, ``hit_data[127:0]``             south  clk_bx   10.00 ns
``seed_valid``, ``seed_data[31:0]``                 west   clk_core 5.65 ns
``seed_ready``                                      west   clk_core               5.65 ns
``road_ready``                                      east   clk_core 4.35 ns
``road_valid``, ``road_first``, ``road_data[63:0]`` east   clk_core               4.35 ns
``scan_in[71:0]``, ``scan_out[71:0]``               north  (scan)   20.00 ns      20.00 ns
``clk_core``, ``clk_bx``, ``rst_core_n``,           north
``rst_bx_n``, ``test_mode``, ``scan_en``
=================================================== ====== ======== ============= =============

Partition ``p`` takes ``hit_valid[p]`` and ``hit_data[32p+31:32p]``, and
top chain ``16p + c`` is chain ``c`` of partition ``p``. Chain 0 of each
partition holds its ``clk_bx`` flops, so top chains 0, 16, 32 and 48 are
timed on ``clk_bx`` and every other chain on ``clk_core``. Chains 64 to 71
are the top's own, all on ``clk_core``.

The limits give scan budgets only for ``shift`` and data budgets only for
``func``. In the other mode we keep the data budgets as they are and give
the scan ports 2.00 ns, so that no endpoint is left unconstrained in either
mode.

Partition ports
---------------

Every partition port except the clocks, resets and test controls is
registered inside the partition, and the other end is a register at the top
(or the top's port, for hits and scan). A budget is therefore the top's
share of the period, counted from the mean clock arrival, and the partition
keeps the rest for its own port buffer and wire to the port flop.

=============================================================== ====== ========= ============= =============
Ports                                                           Side   Clock     Input delay   Output delay
=============================================================== ====== ========= ============= =============
``hit_valid``, ``hit_data[31:0]``                               south  clk_bx    11.00 ns
``clu_ready``, ``cfg_valid``, ``cfg_write``, ``cfg_addr[7:0]``, north  clk_core  2.60 ns
``cfg_wdata[15:0]``
``clu_valid``, ``clu_data[31:0]``, ``clu_bx[10:0]``,            north  clk_core                2.60 ns
``clu_last``, ``cfg_rdata[15:0]``, ``cfg_ack``
``scan_in[15:0]``, ``scan_out[15:0]`` in ``shift``              north  (chain)   21.00 ns      21.00 ns
``scan_in[15:0]``, ``scan_out[15:0]`` in ``func``               north  (chain)   3.00 ns       3.00 ns
``clk_core``, ``clk_bx``, ``rst_core_n``, ``rst_bx_n``,         north
``test_mode``, ``scan_en``
=============================================================== ====== ========= ============= =============

Some partition ports are wider than the partition uses, as the interface
fixes them. ``clu_data[31:30]`` are 0 because the top writes the partition
index there, ``clu_last`` is 1 on every word, and ``cfg_wdata[15:11]`` are
not read, since the widest register holds 11 bits. The sign-off
configuration lists these as allowed constant outputs and unread inputs.

Every minimum delay is 0. Hold across the boundary is closed at the top,
which times the partition by its Liberty views and sees the real skew
between its own flops and the partitions' (see below).

Derivation
~~~~~~~~~~

The cell figures come from OpenSTA on the restricted Liberty, on a path from
an ``sg13g2_sdfrbpq_1`` through an ``sg13g2_buf_4`` into a second flop with
20 fF at the output. At the slow corner the flop's clock-to-output is
0.28 ns (0.45 ns with a fanout of a few loads), the buffer takes 0.11 to
0.16 ns and the flop's setup is 0.35 ns. At the fast corner the same are
0.12, 0.06 and -0.13 ns. The core-clock skew across the hierarchy is at
most 0.70 ns by the specification, and we allow the same between the top's
``clk_bx`` and a partition's.

The wire from a partition's north pins to the merge and configuration logic
in the strip crosses the 25 um channel and at most about 400 um of the
strip. On Metal3 and Metal4 that adds about 80 fF to the driving buffer,
about 0.15 ns at the slow corner, with negligible wire delay.

=========================== ============ ==================================================
Boundary                    Top's share  Sum
=========================== ============ ==================================================
core inputs of a partition  1.46 ns      0.45 clock-to-output + 0.16 buffer + 0.15 wire
                                         + 0.70 skew
core outputs of a partition 1.36 ns      0.15 wire + 0.16 buffer + 0.35 setup + 0.70 skew
hit inputs                  10.91 ns     10.00 top budget + 0.16 buffer + 0.05 channel
                                         + 0.70 skew
scan ports in ``shift``     20.91 ns     20.00 top budget + 0.16 buffer + 0.05 channel
                                         + 0.70 skew
scan ports in ``func``      2.91 ns      2.00 top budget + 0.16 buffer + 0.05 channel
                                         + 0.70 skew
=========================== ============ ==================================================

We round the core budgets up to 2.60 ns (30% of the period), which leaves
the top about 1.1 ns for placement and repair, and the partition
8.70 - 0.26 - 2.60 = 5.84 ns from its pin to its port flop. The hit budget
is 11.00 ns, which leaves the partition 24.95 - 0.75 - 11.00 = 13.20 ns.
The scan budgets are 21.00 ns in ``shift`` and 3.00 ns in ``func``. A
change to any row above must move both levels' files together.

Timing exceptions
-----------------

There are no clock groups and no false or multicycle paths inside one
clock. Paths between the clocks and from the asynchronous inputs carry a
maximum delay of one core period (8.70 ns, the specification's limit),
counted without clock latency, and their hold checks are removed. Each
exception in the SDC has its reason in a comment above it, and each names
its objects by query on ports, leaf cells and leaf pins, because sign-off
reads the layout flat.

=============================== =========================================== ========== ================================================
Exception                       Paths                                       Level      Reason
=============================== =========================================== ========== ================================================
case analysis                   ``scan_en``, ``test_mode``                  both       Sets the mode (0 in ``func``, 1 in ``shift``).
maximum delay, no hold          from ``rst_core_n``, ``rst_bx_n``           both       Asserted asynchronously and released through
                                                                                       two-flop reset synchronizers.
maximum delay, no hold          to the first stage of each ``cdu_sync``     partition  Gray write pointer into ``clk_core``, the clear
                                in ``u_hit_cdc``                                       request into ``clk_bx`` and its answer back.
maximum delay, no hold          from the FIFO entries                       partition  Words are read only after the synchronized
                                (``u_hit_cdc.gen_entry*.stored``) to                   pointer shows them written, so they are stable.
                                ``clk_core``
maximum delay, no hold          from ``clk_bx`` to the reset pins of        partition  The BX domain's released reset clears the
                                ``u_hit_cdc.u_reset_sync_bx_core``                     FIFO's core side through its own synchronizer.
maximum delay                   from ``scan_en``, ``test_mode``             both, flow Left free in the flow, they reach flops of both
                                                                            files only clocks.
=============================== =========================================== ========== ================================================

The bound on the Gray pointer keeps its bits within one sample of each
other at the synchronizer. The crossings themselves are listed in each
level's sign-off configuration with their schemes: the reset ports and the
BX reset's core-side copy as resets, the pointer and the handshake as
synchronizers, and the FIFO words as qualified data. In ``shift`` the reset
synchronizers are bypassed, so the reset ports are listed there with the
scheme ``other``.

The top has no ``clk_bx`` register of its own, so its only exceptions are
those of the reset ports and the flow's test controls. Both raw resets go
on to the partitions' pins, whose own synchronizers release them, and the
top's configuration lists that crossing with the scheme ``other``. The
top's chain 64, which the flow reserves for ``clk_bx`` flops, stays empty,
so ``scan_in[64]`` is unread and ``scan_out[64]`` is tied low.

Views and power
---------------

The partition's flow writes its LEF (``cdu_partition.lef``) and one Liberty
view for each corner (``cdu_partition_slow.lib``, ``cdu_partition_typ.lib``,
``cdu_partition_fast.lib``) into ``build/flow/cdu_partition/``, each view in
a session with one corner loaded, and its GDS beside them. Until the
partition is routed these views come from its placed database, so the top's
timing across the boundary is an estimate. The top's sign-off configuration names these under the
partition's ``[[macro]]`` entry, beside the two SRAM macros. The SRAM
``RM_IHPSG13_2P_256x16_c2_bm_bist`` is listed at both levels because the
top reads the partition's GDS, which contains it.

A partition's supply pins are its vertical TopMetal1 straps (``VDD`` and
``VSS``). The top crosses them with horizontal TopMetal2 straps and joins
them by vias only, so the partitions need no supply pins at their edges.
The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes on Metal4 are
crossed by horizontal Metal5 straps at both levels, and ``VDD!`` and
``VDDARRAY!`` both join ``VDD``. Each level may drop at
most 1.5% of the supply, half of the specification's 3%, because the drops
of the two levels add.

Floorplan and scan checks
-------------------------

``scripts/check_targets.py`` holds a placed or routed DEF and the flow's
settings to the floorplan and scan targets: 52% utilization in a partition
(at most that before the clock tree, 50 to 54% at final), partition
channels and macro halos of at most 25 um at the top, pin sides as in the
tables above, macros in R0 or MX only, chains of at most 500 flops that
each stay in one clock domain with every flop on a chain, and the routing
layers (Metal1 to TopMetal1 in a partition, all seven at the top). It also
holds chain 0 of a partition to ``clk_bx`` and every other chain to
``clk_core``, which the scan budgets above assume. The channel between the
partition row and the strip is not measured, because the strip is no object
in the DEF.

.. code-block:: sh

   scripts/check_targets.py --level cdu_partition --def build/flow/cdu_partition/3_place.def \
       --settings flow/cdu_partition.mk
   scripts/check_targets.py --level cdu_top --def build/flow/cdu_top/3_place.def \
       --settings flow/cdu_top.mk --lef build/flow/cdu_partition/cdu_partition.lef

``tests/cases/targets_bad.def`` (with ``targets_bad.mk``) and
``tests/cases/targets_top_bad.def`` (with ``targets_top_bad.mk`` and
``targets_partition.lef``) fail on each target, and
``tests/cases/targets_good.def`` passes.

What has been checked
---------------------

The partition is routed (``build/flow/cdu_partition/final.def``). A sign-off
run of its timing group on that layout passes sdc, constrained, exceptions,
clocks, electrical, corners and parasitics in both modes, so the budgets,
derates and exceptions above hold with the built tree and extracted
parasitics. Its slack is 1.87 ns for setup at the slow corner, and hold
misses by 0.035 ns at the fast corner at one endpoint, a history bank's
data input. The logic and layout groups pass on the same layout, crossings
and structure included. The target check passes on it, with 52.0%
utilization.

The top is routed too (``build/flow/cdu_top/final.def``) and is timed with
the partition's Liberty views. Its timing group passes in both modes, with
0.61 ns of setup slack and 0.075 ns of hold slack, so the partition budgets
above are consistent with the top's as far as those views show. Flat timing
across both levels has not been judged here. Its logic and layout groups
pass but for 24 spacing faults on TopMetal2 between the supply straps and
signal wires. The target check passes on the routed top as well.

Figures above come from sign-off runs of the timing, logic and layout
groups (and for the partition the decks) on the layouts in ``build/flow``
at the time of writing; ``signoff/pending`` lists what is still open.
