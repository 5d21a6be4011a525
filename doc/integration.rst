Parsnip-CDU integration notes
=============================

Parsnip-CDU is hardened in two levels. The partition ``cdu_partition`` is
laid out once and placed four times in the top ``cdu_top``, as instances
``u_part0`` to ``u_part3`` from west to east along the south edge of the
die. The top's own logic (merge, filer, store macros, seed and road ports,
configuration) sits in a strip along the north edge. The chip places
``cdu_top`` as one hard block.

``make handoff`` writes the views that the chip needs into
``build/flow/handoff``, for each level: the GDS merged with the kit's cells
and macros, the LEF abstract, a Liberty view of each corner, the netlist
with and without physical cells, the extracted parasitics (SPEF) of each
corner, the sign-off constraints by mode and the spare-cell list.
``handoff/manifest.rst`` lists every view with its generator, the layout
commit and a checksum, and ``make check-views`` checks that the views agree
with the layout they came from (ports, pin shapes, and the top timed on the
partition's views against flat timing within 10 ps). A GDS file carries
the time it was written in its library and structure headers, so its
checksum identifies one build only. Every other view comes out byte for
byte the same whenever the same commit is built.

Release 2.3 is the product. It is release 2.2 with the hit FIFO's
write side mended (*Parsnip-CDU release notes*, release 2.3), laid out
again at both levels. The outlines, the top's pins and the port timing
budgets are release 2.1's: every pin of ``cdu_top`` stands where releases
2.0 to 2.2 put it (``flow/cdu_top_pins.tcl``), so release 2.3 replaces
release 2.1 or 2.2 in the chip as it stands. Port cycle behaviour, reset
windows and registers are unchanged. The views, netlists and parasitics
inside the block are new. The partition's own pins moved with its new pin
placement, which only the top sees. The tables below are release 2.3's.

Every table below whose caption names a layout and a sign-off run is
generated. ``make docs-tables`` (in ``doc/doc.mk``) writes them into
``doc/generated`` and the power maps into ``doc/images`` from a build
folder and the whole sign-off runs of both levels::

    make docs-tables DOC_FLOW=build/flow DOC_SIGNOFF=build/signoff \
        DOC_SOURCE_cdu_partition="layout partition-route-15, sign-off run signoff-14" \
        DOC_SOURCE_cdu_top="layout top-route-69, sign-off run signoff-15" \
        DOC_SOURCE="layouts partition-route-15 and top-route-69, sign-off runs signoff-14 and signoff-15"

The ``DOC_SOURCE`` variables only name the runs in the captions. The
generators are ``scripts/pin_table.py`` (pins, supply pins, outline),
``scripts/power_map.py`` (power, IR-drop split, density maps and tile
grids) and ``scripts/doc_tables.py`` (clock insertion, scan chains, cell
list, spare cells).


Floorplan and pins
------------------

The die, the partitions and the memories are placed as below. All
coordinates are in um from the lower left corner of the level's die, in
the orientation of the table.

.. include:: generated/outline_cdu_top.rst

.. include:: generated/outline_cdu_partition.rst

Each pin table lists one level by edge, ordered along the edge. A bus
whose bits share edge, layer, budget and kind of endpoint is one row, and
its position is the span of its pin centres (x on the north and south
edges, y on the east and west edges). The budget is the external delay
that the level's constraints allow on the pin, counted from the mean clock
arrival at the level's port registers (an input delay for ``in``, an
output delay for ``out``). The last column names the register that the
pin meets through buffers and inverters. Where logic stands between the
pin and its registers, or the pin fans out to many cells, the column says
so instead. At the top, a pin that enters a partition is followed to the
partition's register.

.. include:: generated/pins_cdu_top.rst

Partition ``p`` takes ``hit_valid[p]`` and ``hit_data[32p+31:32p]``, and
top chain ``16p + c`` is chain ``c`` of partition ``p``. The cluster
stream and the register bus run between the partitions' north edges and
the strip and have no top pins.

.. include:: generated/pins_cdu_partition.rst

Some partition ports are wider than the partition uses, as the
*Parsnip-CDU interface* fixes them (sections Cluster stream and Partition
registers). ``clu_data[31:30]`` are 0 because the top writes the
partition index there, ``clu_last`` is 1 on every word, and
``cfg_wdata[15:11]`` are not read, since the widest register holds 11
bits. The sign-off configuration lists these as allowed constant outputs
and unread inputs. The ready inputs ``clu_ready`` and ``road_ready`` and
the hit port's ``hit_valid`` reach their registers through the queue and
clock-gate logic behind them, within the same budget.

``scripts/check_targets.py`` holds a placed or routed DEF and the flow's
settings to the floorplan and scan targets: 52% utilization in a
partition, channels and macro halos of at most 25 um at the top, the pin
sides above, macros in R0 or MX only, chains of at most 500 flops in one
clock domain each, and the routing layers (Metal1 to TopMetal1 in a
partition, all seven at the top). ``make signoff`` runs it on both final
layouts, and CI on the placed ones.


Clocks, resets and modes
------------------------

Both clocks come from the chip's clock network and are asynchronous to
each other (*Parsnip-CDU specification*, section Levels, clocks and modes).
``clk_core`` enters at the middle of the top's north edge, in the gap
between the stores, and ``clk_bx`` at the middle of its south edge, beside
the hit pins; the pin table gives their positions. In each partition
``clk_bx`` enters at the south edge in the middle of the hit pins.

============ ========== ============= ============ ==============
Clock        Period     Setup          Hold         Period in
                        uncertainty    uncertainty  ``shift``
============ ========== ============= ============ ==============
``clk_core`` 8.00 ns    0.26 ns        0.05 ns      50 ns
``clk_bx``   24.95 ns   0.75 ns        0.05 ns      50 ns
============ ========== ============= ============ ==============

Insertion delay
~~~~~~~~~~~~~~~

The insertion delays come from a short timing run in OpenROAD
(``scripts/doc_tables.py clocks``) on the layout that each sign-off run
exported (its ``layout/final.odb``), with that run's extracted parasitics
of each corner and the functional constraints, without the 5% derate. The
first table gives each level from its own clock port. At the top,
"partition pins" is the arrival at the four partitions' clock pins. The
second table adds each partition's own spread to the arrival at its pin,
so it covers every register of the hierarchy from the top's ports. The
partition's spread is taken as timed alone, with its port driven by the
constraints' ``sg13g2_buf_8``, so the sum is close to, not equal to, a flat
figure. The flat figure itself, with derates, is measured by the project's
own flat timing check (``make own-checks``).

.. include:: generated/clocks.rst

The top's tree balances each partition's clock pin by the partition's
internal insertion, and after the tree one buffer in front of each
partition's pin brings the mean arrival at its registers to that of the
top's registers at the slow corner, so that the core-clock skew across the
hierarchy stays within the specification's 0.7 ns (*Parsnip-CDU
specification*, section Clock structure and skew budget). A chip that
launches into the seed, road or hit ports from its own registers should
clock them near the mean insertion of the top's port registers, which the
budgets count from. The hit inputs are the exception: the top's registers
on ``clk_bx`` are all inside the partitions, which the top's timing sees as
blocks, so the hit budget counts from the ideal ``clk_bx`` at the top's pin,
and the hit inputs carry hold buffers for the ``clk_bx`` tree.

Resets
~~~~~~

``rst_core_n`` and ``rst_bx_n`` are asynchronous and active low. Each
level releases each one through a two-flop synchronizer on its domain's
clock, so both clocks must run while a reset is released. The
``RETIRE_WAIT`` reset value of 139 is for 8.00 ns. At 115 MHz (8.70 ns)
write 127 as the first access after every core reset; above 134 the lanes
lose hits at full rate there. The sequences
below are those of the *Parsnip-CDU interface*, section Clocks, modes and
resets, and of the *Parsnip-CDU specification*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Sequence
     - What happens
     - First cycle after it
   * - both together (normal start)
     - Every register of both domains at both levels returns to its reset
       value, and all ports come up idle. The levels leave reset within a
       cycle of each other.
     - ``seed_ready`` rises at the fourth ``clk_core`` edge after
       ``rst_core_n`` rises, or later, and a seed held valid from the first
       cycle after the release is accepted at the first edge at which
       ``seed_ready`` is high. By then every partition has left reset, so
       the first register access finds its target running.
   * - core reset alone
     - All core registers at both levels return to their reset values.
       ``seed_ready`` and ``road_valid`` are low, the top holds
       ``clu_ready`` low and the partitions hold ``clu_valid`` and
       ``cfg_ack`` low. Each hit FIFO clears its write pointer through a
       request and acknowledge handshake with the BX side before it reads
       again.
     - As above for seeds. Hits that arrive during the reset and the
       FIFO's clear handshake are dropped without being counted.
   * - BX reset alone
     - The hit port's valid flag and the FIFO's write side are cleared,
       apart from the data register, the entries and the entry select, and
       the core side stops reading within two core
       edges. After the release it reads
       again only after the same clear handshake as after a core reset.
       Hits already read finish normally.
     - A hit at a ``clk_bx`` edge during the reset and the handshake is
       dropped. Each hit from the 18th edge after ``rst_bx_n`` rises is
       kept. Seeds and roads are not disturbed.

No port accepts a transfer while the logic behind it is in reset. A hit
within a few crossings of a reset edge may be kept or lost, and the
interface leaves which one open. The ``resets`` and ``cdc`` runs of the
testbench cover each reset alone in mid-traffic, with an access in the
first cycle after it ends (*Parsnip-CDU verification*, section Runs).

Modes
~~~~~

=============== =========== ============= ========================== ==================================
Mode            ``scan_en`` ``test_mode`` Clocks                     Resets
=============== =========== ============= ========================== ==================================
``func``        0           0             8.00 ns and 24.95 ns       released through the synchronizers
``shift``       1           1             both 50 ns (20 MHz)        ports drive the flops directly,
                                                                     held high by the tester
capture         0           1             from the tester            ports drive the flops directly
=============== =========== ============= ========================== ==================================

Sign-off times ``func`` and ``shift``. ``test_mode`` only bypasses the
reset synchronizers (``cdu_reset_sync``), three in each partition (core,
BX, and the hit FIFO's core-side copy of the BX reset) and one at the top.
``scan_en`` is the shift enable of every scan flop and the test enable of
every clock gate, so all gated clocks run while the chains shift. The
capture cycle between two shifts is not a sign-off mode (see Test).


Timing for the integrator
-------------------------

Port budgets
~~~~~~~~~~~~

The top's budgets are the specification's and are locked in the top's
limits. All inputs are driven in the constraints by ``sg13g2_buf_4`` (the
clocks by ``sg13g2_buf_8``) and every output carries 20 fF. The scan ports
have 20.00 ns each way in ``shift``. In the other mode we keep the data
budgets and give the scan ports 2.00 ns, so that no endpoint is left
unconstrained in either mode. What each top port leaves inside the top is
derived in the *Parsnip-CDU specification*, section Ports and pin sides.
The budgets are the neighbours' delays and did not change with the 125 MHz
grade, so inside the block the seed ports keep 8.00 - 5.65 = 2.35 ns (3.05
ns at 115 MHz) and the road ports 8.00 - 4.35 = 3.65 ns (4.35 ns), before
the 0.26 ns of setup uncertainty. On release 2.0's top the seed inputs
end at +0.460 ns, ``seed_ready`` at +1.232 ns, ``road_ready`` at
+0.583 ns and the road outputs at +2.109 ns (+0.199, +1.131, +0.520 and
+2.334 ns on release 1.4's, ``signoff-33``), with the port flops fenced
at their pins and clocked at the mean arrival
(``runs/single-port-layout.rst``).

Every partition port except the clocks, resets and test controls meets a
register inside the partition, directly or (for ``clu_ready``) through the
output queue's logic, and the other end is a register at the top (or the
top's port, for hits and scan). A partition budget is therefore the
top's share of the period, counted from the mean clock arrival, and the
partition keeps the rest for its own port buffer and wire.

The cell figures for the partition budgets come from OpenSTA on the
restricted Liberty, on a path from an ``sg13g2_sdfrbpq_1`` through an
``sg13g2_buf_4`` into a second flop with 20 fF at the output. At the slow
corner the flop's clock-to-output is 0.28 ns (0.45 ns with a fanout of a
few loads), the buffer takes 0.11 to 0.16 ns and the flop's setup is
0.35 ns. The wire from a partition's north pins to the merge and
configuration logic crosses the channel and at most about 400 um of the
strip, about 80 fF on Metal3 and Metal4, or 0.15 ns. We allow the
specification's 0.70 ns of core-clock skew on every boundary, and the
same between the top's ``clk_bx`` and a partition's.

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

We round the core budgets up to 2.60 ns (33% of the 8.00 ns period), which
leaves the top about 1.1 ns for placement and repair, and the partition
8.00 - 0.26 - 2.60 = 5.14 ns from its pin to its port flop (5.84 ns at
115 MHz). The shares are the boundary's own delays and do not scale with
the clock; the partition's port paths keep 2.7 ns or more of setup at
8.00 ns (``runs/speed-grade-timing.rst``). The hit budget
is 11.00 ns, which leaves the partition 24.95 - 0.75 - 11.00 = 13.20 ns.
The scan budgets are 21.00 ns in ``shift`` and 3.00 ns in ``func``. A
change to any row must move both levels' files together. Every minimum
delay is 0. Hold across the boundary is closed at the top, which times the
partition by its Liberty views, and again by the flat timing check.

Crossings and exceptions
~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` and ``clk_bx`` meet only in each partition's hit FIFO. There
are no clock groups and no false or multicycle paths inside one clock.
Paths between the clocks and from the asynchronous inputs carry a maximum
delay of one core period (8.00 ns, the specification's limit), counted
without clock latency, and their hold checks are removed. Each exception
has its reason in a comment above it in ``constraints/``, and names its
objects by query on ports, leaf cells and leaf pins, because sign-off reads
the layout flat.

=============================== ============================================ ========== ================================================
Exception                       Paths                                        Level      Reason
=============================== ============================================ ========== ================================================
case analysis                   ``scan_en``, ``test_mode``                   both       Sets the mode (0 in ``func``, 1 in ``shift``).
maximum delay, no hold          from ``rst_core_n``, ``rst_bx_n``            both       Asserted asynchronously and released through
                                                                                        two-flop reset synchronizers.
maximum delay, no hold          to the first stage of each ``cdu_sync`` in   partition  Gray write pointer into ``clk_core``, the clear
                                ``u_hit_cdc``                                           request into ``clk_bx`` and its answer back. The
                                                                                        bound keeps the pointer bits within one sample.
maximum delay, no hold          from the FIFO entries                        partition  Words are read only after the synchronized
                                (``u_hit_cdc.gen_entry*.stored``) to                    pointer shows them written, so they are stable.
                                ``clk_core``
maximum delay, no hold          from ``clk_bx`` to the reset pins of         partition  The BX domain's released reset clears the
                                ``u_hit_cdc.u_reset_sync_bx_core``                      FIFO's core side through its own synchronizer.
maximum delay                   from ``scan_en``, ``test_mode``              both, flow Left free in the flow, they reach flops of both
                                                                             files only clocks.
no hold                         from ``scan_en``, ``test_mode``              top, flow  Every sign-off mode holds them by case analysis,
                                                                             file only  and their hold checks against the top's tree
                                                                                        asked for thousands of hold buffers.
=============================== ============================================ ========== ================================================

The crossings are listed in each level's sign-off configuration with their
schemes: the reset ports and the BX reset's core-side copy as resets, the
pointer and the handshake as synchronizers, and the FIFO words as
qualified data. In ``shift`` the reset synchronizers are bypassed, so the
reset ports are listed there with the scheme ``other``. The top has no
``clk_bx`` register of its own. Both raw resets go on to the partitions'
pins, whose own synchronizers release them.

The chip's constraints
~~~~~~~~~~~~~~~~~~~~~~

The chip times ``cdu_top`` flat: the top's netlist and parasitics, and the
partition's netlist with its parasitics read once under each instance
(``read_spef -path u_part0`` and so on), as ``scripts/check_flat_timing.tcl``
does. The chip-level SDC must carry:

* ``clk_core`` and ``clk_bx`` with the periods and uncertainties above,
  propagated, in both modes. They must not be put into clock groups or
  given false paths between them, because either removes the bound on the
  FIFO crossings.
* The section "Hit FIFO crossings" of ``constraints/cdu_partition.sdc``.
  Its queries start with a wildcard, so they match all four partitions in
  the flat netlist.
* A maximum delay of 8.00 ns without clock latency, and no hold check,
  from the chip's reset sources to ``rst_core_n`` and ``rst_bx_n``.
* ``scan_en`` and ``test_mode`` held by case analysis at 0 in the
  functional mode and at 1 in the shift mode, or the chip's own test
  control giving these values at our pins.
* The 5% early and late derates on cells and nets.

The driving cells and loads in our constraints only stand in for the chip
and are left out. Our port budgets then become real paths. The chip's
side of each path must fit the budget, counted from the mean arrival of
our port registers' clock, which the insertion table gives.

The partition's timing model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's hand-off Liberty is written for its place in ``cdu_top``.
A Liberty pin carries one capacitance, so a timer that reads the model
puts the wire behind a pin on the top's driver as a lumped load, where flat
timing sees the same wire distributed behind the driver, which is faster.
Four partition pins have long wires behind them inside the partition:
``clk_core`` and ``clk_bx`` to the roots of their trees, and ``scan_in[0]``
and ``scan_in[1]`` to their first buffers, between 444 and 605 ohm and 75
to 110 fF at the slow corner. Read as written, the model put the core clock
of each partition about 21 ps late at the slow corner, 18 ps of it in the
top's ``sg13g2_buf_4`` balancing buffer, and the top on the views read up
to 24.2 ps off flat timing (setup at ``u_part2/cfg_rdata[4]``, shift mode).

``make handoff`` therefore times the top on the first model and flat, and
takes the arrival of each corner at the output of the first cell behind
every partition input. What the model adds there over flat timing comes off
every arc that a clock pin starts or checks and off the checks of each data
pin (``flow/handoff_context.tcl``, ``scripts/model_context.py``). One model
serves four instances, so each pin moves by the middle of their four
figures. The late moves of a rising edge are below, the early ones 9 to
13% smaller, and no other pin moves by more than 0.1 ps (run
``views-context``).

============== ======== ========== ========
Pin            slow     typ        fast
============== ======== ========== ========
``clk_core``   21.2 ps  20.4 ps    16.4 ps
``clk_bx``      5.6 ps   3.0 ps     1.0 ps
``scan_in[0]`` 12.7 ps  10.5 ps     8.8 ps
``scan_in[1]`` 12.3 ps   9.5 ps     7.8 ps
============== ======== ========== ========

Moved, the top on the views reads within 3.9 ps of flat timing at every
corner and mode (release 1.0). What is left on a path has three parts: the
one model standing for four instances at its data pin, the same at its
clock pin (each at most half the spread of the four instances' figures),
and the model's tables read between their points. The first is not a
property of the partition. It depends on the cell and wire that the top's
repair puts in front of each instance's pin, so it changes from one top
layout to the next and is measured on each, in the context report that
``make handoff`` writes beside the moved model (``context_CORNER.rpt``,
the figure in parentheses). The parts add within one corner. Below, the
tables' part is the largest difference at a pin without a long wire, less
that corner's clock-pin part:

=========================== ========== ============================= =============================
Part                        release    release 1.2, slow / typ /     release 1.3, slow / typ /
                            1.0        fast                          fast
=========================== ========== ============================= =============================
data pin (largest)          4.0 ps     4.6 / 7.8 / 7.2 ps            1.5 / 0.6 / 0.5 ps
clock pin (``clk_bx``)      1.5 ps     1.0 / 0.8 / 0.4 ps            2.4 / 1.9 / 0.9 ps
tables                      3.3 ps     3.1 / 2.8 / 1.3 ps            3.9 / 2.0 / 2.4 ps
sum                         8.8 ps     8.7 / 11.4 / 8.9 ps           7.8 / 4.5 / 3.8 ps
measured, largest           3.9 ps     6.8 / 9.5 / 7.6 ps            6.3 / 3.9 / 3.4 ps
=========================== ========== ============================= =============================

Release 1.2's 9.5 ps lay at ``u_part3/scan_in[0]`` (typical corner, hold),
where the four instances' figures at ``scan_in[0]`` spread over 15.6 ps.
The top drove ``u_part2`` and ``u_part3`` there through ``sg13g2_buf_2``
hold buffers over 11 um of its own wire, and ``u_part0`` and ``u_part1``
through repair buffers (``sg13g2_buf_2`` and ``buf_4``) over about 295 um,
and each driver sees the partition's 1.1 mm wire behind the pin as one
lumped load in its own way. On release 1.3's layouts the four drivers were
alike again and the views read within 6.3 ps. On ``top-route-73`` the
power recovery and the hold repair left ``buf_1`` and ``buf_2`` cells
there and the views read 10.1 ps off, so since release 1.3.1 the top's ECO
puts one ``sg13g2_buf_4`` in front of each partition's ``scan_in[0]``,
``scan_in[1]`` and ``scan_in[3]``, just outside the edge, which later
repairs leave alone (``runs/views-pin-buffers.rst``). The data-pin part
is then 0.2 ps at most.

=========================== ====================== ====================== ======================
Part                        release 1.3.1,         release 1.4,           release 2.0,
                            ``top-route-74``,      ``top-route-79``,      ``top-route-81``,
                            slow / typ / fast      slow / typ / fast      slow / typ / fast
=========================== ====================== ====================== ======================
data pin (largest)          0.1 / 0.2 / 0.1 ps     2.6 / 1.1 / 0.8 ps     2.6 / 2.4 / 3.2 ps
clock pin (``clk_core``)    5.8 / 6.5 / 6.9 ps     3.6 / 6.0 / 5.8 ps     3.9 / 5.7 / 5.9 ps
clock pin (``clk_bx``)      1.6 / 1.2 / 0.6 ps     1.1 / 0.7 / 0.4 ps     1.2 / 1.1 / 0.9 ps
measured, largest           7.1 / 8.2 / 8.4 ps     5.5 / 6.3 / 7.3 ps     6.8 / 6.2 / 7.6 ps
=========================== ====================== ====================== ======================

The clock pin of ``clk_core`` now takes most of the tolerance. Its last
balancing buffer is sized per partition (``buf_4`` to ``buf_16``) to keep
the four pins within their 0.10 ns share, and the one model then stands
for four differently driven wires behind the pin. The tolerance of ``make
check-views`` stays 10 ps, and 3.6 ps of it is left in release 2.3 (6.4 ps
measured), 4.7 ps in release 2.2, 2.4 ps in release 2.0 (2.7 ps
in release 1.4, 1.6 ps in release 1.3.1). In release 1.4 the largest
data-pin figure was at ``scan_in[2]``, which has no buffer of its own
(2.6 ps at the slow corner), and in release 2.0 it is at ``scan_in[4]``
and ``scan_in[5]``, also without buffers (3.2 ps at the fast corner). The check's own
reading is the figure that counts. The moves hold only with the top's drivers and wires at these pins, so a
partition placed in another parent needs its model moved again in that
parent.


Power
-----

Grid and supply pins
~~~~~~~~~~~~~~~~~~~~

A partition's grid has Metal1 rails, horizontal Metal5 straps over the
whole core that cross the history banks' vertical Metal4 supply stripes,
and vertical TopMetal1 straps, which are its supply pins. The SRAMs'
``VDD!`` and ``VDDARRAY!`` join ``VDD`` and their ``VSS!`` joins ``VSS``.
The top has its own Metal1, Metal5 and TopMetal1 grid in the strip and the
channels, and horizontal TopMetal2 straps across the whole die that meet
every partition's TopMetal1 pins through vias, so the partitions need no
supply pins at their edges (``flow/pdn.tcl``). The top's TopMetal1 straps end
3.28 um from a partition, which leaves the rows nearest the partitions'
north and south edges (``VDD`` at 1,436.40 um, ``VSS`` at 18.90 um) to the
straps that run up the channels between partitions and at the die's west
and east edges. The edge pairs are 2 um wide, since the edge channels are
12.48 um wide. The chip connects to the
top's TopMetal2 straps. The top's pin list also holds its TopMetal1
straps, which lie under the TopMetal2 straps and join them, so the chip
needs to reach only TopMetal2.

.. include:: generated/supply_cdu_top.rst

.. include:: generated/supply_cdu_partition.rst

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, since a cell in a partition sees the
partition's grid behind the top's. The specification's 3% per rail is
therefore shared as 1.5% for each level in their limits, and what the two
leave is what the chip's own grid may drop up to the top's TopMetal2
straps (*Parsnip-CDU specification*, section Power grid and IR-drop
split). Each level's drop is the sign-off command's static analysis at the
workload's power, fed ideally at the level's own supply pins.
``scripts/check_ir_split.py`` adds the two in ``make own-checks`` and
fails past 3%.

.. include:: generated/ir_split.rst

The last two columns give the power that each analysis carried. The top's
analysis should carry its own cells and its four partitions' run power,
since the sign-off command adds a hardened block's own run to each
instance. Where it shows only the top's own cells, the partition run was
missing when the top's ran, and the top's figure leaves out the
partitions' current through the TopMetal2 straps.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The sign-off command computes power from the ``workload`` run of the
testbench (one hit per crossing in every partition and seeds offered every
cycle, *Parsnip-CDU verification*, section Runs) at the signed-off period,
with extracted parasitics. It does so at the typical corner only
(``typ_1p20V_25C``), so no slow or fast figure is given. The activity
comes from a run without cell delays, which leaves out glitch power. The
partition's figure is that of ``u_part0`` in the top's testbench, and the
top counts each of its four partitions with that figure.

.. include:: generated/power_cdu_partition.rst

.. include:: generated/power_cdu_top.rst

Power density
~~~~~~~~~~~~~

``scripts/power_map.py`` puts each instance's power from the sign-off
table (``power/instances.tsv``) on square tiles of the die, spread over the
instance's footprint from the routed DEF. In the top's table each partition
is one instance with no power of its own, so the map places the cells of
the partition's own run at each partition's origin and orientation. All
four partitions therefore show ``u_part0``'s activity. An instance that
synthesis or the flow named without hierarchy (gates, clock, hold and
repair buffers) takes the unit of most of its named neighbours on the
nets it shares with them, which assigns almost all power to an RTL unit.
The hot spots are the densest tiles, each at least 200 um from a denser
one, numbered on the map.

.. image:: images/cdu_top_power_density.png
   :width: 700
   :alt: Power density of the top at the workload, with its four partitions, on 50 um tiles

.. image:: images/cdu_partition_power_density.png
   :width: 400
   :alt: Power density of one partition at the workload, on 50 um tiles

For a thermal model of the chip we give the power of every tile as a table,
``doc/generated/power_grid_cdu_top.csv`` for the whole block and
``power_grid_cdu_partition.csv`` for one partition. Each line holds the
tile's corners in um from the die's lower left corner (``x0_um``,
``y0_um``, ``x1_um``, ``y1_um``), its power in mW, its density in
mW/mm2 and the unit with the most power in it. Tiles are 50 um squares,
cut at the die's north and east edges. ``make docs-tables
DOC_TILE_UM=25`` writes a finer grid. The figures are at the typical
corner and the workload above, the same for all four partitions, and
without leakage's rise with temperature.


Test
----

Full scan uses mux-scan flops in chains of at most 500 flops, each in one
clock domain, since the restricted list has no lock-up latch. There are
72 chains: 16 in each partition and 8 at the top. Chain 0 of each
partition holds its ``clk_bx`` flops. Chain 64 is kept for the top's
``clk_bx`` flops, of which there are none, so ``scan_in[64]`` is unread
and ``scan_out[64]`` is tied low. ``flow/scan_stitch.tcl`` orders each
chain by location after the first global placement and writes the chain
report that the table below is generated from.

.. include:: generated/chains.rst

A pattern set is applied as follows:

1. ``test_mode`` is set to 1 for the whole test and both resets are held
   high.
2. With ``scan_en`` at 1, ``clk_core`` and ``clk_bx`` are pulsed together
   at 20 MHz as many times as the longest chain has flops. The tester
   drives each ``scan_in`` before the rising edge, and a shorter chain
   takes its bits in the last pulses of the load. The scan ports have
   20 ns each way against the clock.
3. ``scan_en`` goes to 0 for the capture pulse and back to 1.
4. The next load shifts the captured state out. ``scan_out[c]`` shows the
   last flop of chain ``c`` first, so the unload of one pattern overlaps
   the load of the next.

The chip must route the 72 scan inputs and outputs, ``scan_en`` and
``test_mode`` to
its test access, or tie ``scan_en`` and ``test_mode`` to 0 and the scan
inputs to a constant where the block is not tested. The scan shift
testbench (``tb/scan/scan_shift_tb.sv``, run by ``tools/scan_shift.sh``
in ``make own-checks``) shifts random bits through every chain of the
routed netlists in this way, with both clocks at 50 ns, and
``tb/scan/check_chains.py`` holds each chain's measured length to the
chain report.

The capture cycle is not a sign-off mode. Within one clock its paths are
the functional ones at a longer period. The paths between ``clk_core`` and
``clk_bx`` have no hold check, since in function the clocks are
asynchronous, so a capture that pulses both clocks together must not rely
on the first synchronizer stages or the FIFO words. A pattern generator
should mask those flops, or pulse one clock per capture. The SRAMs are not
on the chains and their BIST inputs are tied inactive, so scan tests
neither the memories nor the logic between their outputs and the
registers next to them.


Restricted cell list
--------------------

The foundry's pilot-lot yield qualification approved only part of the
library for this product. ``scripts/cell_list.py views`` derives the restricted
Liberty of each corner and the restricted cell LEF from the installed kit
at build time (``make cells``, into ``build/flow/cells``). It only removes
cells, so the kit's decks still apply. It removes the cells that the
qualification left out: four-high stacks (4-input NAND, NOR, AND and OR),
all delay cells, and every latch other than the integrated clock gates. A
fourth rule forbids drive-1 buffers and inverters on clock nets. Those
cells stay in the views for other nets, and the report checks the clock
nets for them instead.

.. include:: generated/cells.rst

``scripts/cell_list.py check`` reads a Verilog netlist or a DEF, traces the
clock nets from ``clk_core`` and ``clk_bx`` through buffers, inverters and
clock gates, and fails on any excluded instance or any drive-1 buffer or
inverter on a clock net. The flow runs it after synthesis, placement,
clock tree, routing and the ECO, and ``make own-checks`` again on the
final layouts. ``make test-cell-list`` shows it failing on a netlist with
a four-input NAND and on one with a drive-1 clock buffer.

To rerun against a kit update, point ``PDK_ROOT`` at the new kit and run
``make cells``. The stage reruns when the kit's Liberty or LEF content
changes. The rules match cells by name (``sg13g2_nand4_*``,
``sg13g2_dlygate*``, ``sg13g2_dlh*`` and so on), so compare the new
``build/flow/cells/excluded_cells.txt`` with the table above and review
any cell that is new in the kit. A new cell that breaks a rule under
another name passes unnoticed until its pattern is added. Then rebuild
both levels (``make signoff``) and read the excluded-cell reports of every
stage in ``build/flow/LEVEL/reports/excluded_*.rpt``.


Spare cells and metal-only changes
----------------------------------

Each level carries clusters of spare gates on a regular grid, placed after
global placement and fixed: two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``,
two ``sg13g2_nor2_2``, one ``sg13g2_mux2_2`` and one ``sg13g2_buf_4``, with
their inputs on a tie-low and a tie-high cell of their own, at a pitch of
160 um in the partition and 240 um in the strip, about 1% of each level's
cell area. Every spare is dont_touch in the flow, and the check
``scripts/spare_list.py`` holds each stage's layout to the list. The list,
with master, place and cluster of every spare, is the hand-off file
``LEVEL_spares.csv`` (see the manifest). There are no spare flops: a spare
flop would have to sit on the clock tree and in a chain, and be balanced,
stitched and tested like the design's own.

.. include:: generated/spares.rst

A metal-only change uses them without touching the base layers. The
change is made as an ECO on the frozen database: an RTL patch in ``eco/``
gives the new netlist, each new gate is mapped onto a spare cell of the
same function near its nets, the spare cell's inputs are taken off their
tie cells, and only the nets that change are rerouted, extracted and
signed off again under the ECO's own sign-off configuration. A change
inside a partition changes all four instances.

Release 1.1 was such a change: odd parity on the hit port. It used one
spare, ``spare_4_1`` (an ``sg13g2_inv_2`` of the partition's cluster 4),
and changed the partition's Metal1 to Metal3 and Via1 and Via2 only. Its
patch, scripts and hand-off manifest are in release 1.1's commit, which
``make release-1.1`` rebuilds (``runs/eco-odd-parity.rst``). From release
1.2 on the RTL holds the change, and every spare of the new layouts is
unused.


Known limits and open items
---------------------------

* Power is signed off at the typical corner only.
* The top's grid analysis feeds the TopMetal2 straps ideally, so the
  drop in the chip's grid up to them must stay within what the IR table
  leaves of the 3%.
* The store macros stand 1,000 um apart on the strip's north edge, not side
  by side as the architecture's plan has them, so that the die meets its
  outline goal (``runs/top-floorplan.rst``).
* The core-clock skew across the hierarchy is 0.567 ns at the slow corner
  and 0.267 ns at the fast one on release 2.3's layouts (0.616 and 0.355 ns
  in release 2.2, 0.651 and 0.359 ns
  in release 2.0 and 2.1, 0.608 and 0.365 ns in release 1.4, 0.417 and
  0.194 ns in release 1.3.1), read flat on
  sign-off's parasitics, against 0.7 ns. The stores' read clocks, moved up
  their branches ahead of their data registers since release 1.4, are the
  earliest sinks. The partitions' clock pins are balanced against the
  top's registers at the slow corner, and the last buffer at each pin takes
  the size (``sg13g2_buf_4``, ``buf_8`` or ``buf_16``) that lands it
  nearest the top's mean, and the ECO sizes the four again on the
  extracted wires. The four pins differ by 0.063, 0.061 and 0.061 ns at
  the slow, typical and fast corners in release 2.3, by 0.091, 0.094 and
  0.087 ns in release 2.2, by 0.065, 0.029 and
  0.036 ns in release 2.0 and 2.1, by 0.066, 0.087 and
  0.094 ns in release 1.4, and by 0.062, 0.056 and 0.061 ns in release
  1.3.1, against the specification's share of 0.10 ns (release 1.1 read
  0.104 ns at the fast corner, release 1.2 0.093, 0.072 and 0.063 ns,
  release 1.3 0.057, 0.053 and 0.051 ns with one ``buf_4`` each on a
  deeper tree). With one ``buf_4`` each on release 1.3.1's bounded tree
  they read 0.103 ns (``runs/top-clock-power.rst``). The input ports of
  the core clock carry the hold margin that flat timing needs against the
  mean arrival it counts their budgets from: 0.10 ns more than the ECO's
  up to release 1.4 (``runs/clock-spread.rst``), none in release 2.0,
  whose flat mean comes after the top's own at the fast corner
  (``runs/single-port-layout.rst``).
* Hold buffers on the hit inputs are 4.3% of the top's cell area, since
  the hit budget counts from the ideal ``clk_bx`` at the top's pin.
* The capture cycle of scan test is not timed, no pattern set has been
  generated, and no chain-order file is written for a pattern generator,
  which must read the order from the netlist.
* The memories have no BIST and are not covered by scan.
* The partition's hand-off Liberty is moved to the arrivals that
  ``cdu_top`` gives at its inputs, so it holds in that top only (section
  The partition's timing model).
* The mutation runs leave survivors above the bars, each listed with its
  cause in *Parsnip-CDU verification*, section Coverage and mutants.
* The skew of the hit FIFO's synchronizers cannot be reproduced in RTL
  simulation, so the crossing rests on its constraints and on the sign-off
  command's crossing check (*Parsnip-CDU verification*, section Limits of
  RTL simulation).
