Power baseline before the power recovery
========================================

The baseline is the folded release 1.1 RTL (commit ``b5ab9c4``) laid out
with release 1.1's flow unchanged by ``make signoff``. Every saving of
release 1.2 is counted from its sign-off runs, the partition run (called
``baseline-partition`` below) and the top run (``baseline-top``). Before
any RTL change we break their workload power down by class, by unit and by
register group, add up what the candidates could save, and measure the
power over the part of the workload that carries hits.

``baseline-partition`` draws 13.432 mW, 1.3% above release 1.1's 13.259 mW
(``signoff-12``). The difference is the new layout's clock tree: it has 255
``sg13g2_buf_16`` against 236 (1,450 buffers against 1,474), and the clock
buffers and wires draw 0.146 mW more. Logic draws 0.038 mW more (38,493
placed cells against 37,386). Every register group draws what it drew
before within 5 uW.

``baseline-top`` first gave ``SIGNOFF FAIL`` on its record check alone
(``setup_slack_ns: 0.51181, recorded as 0.73045 (within 0.174)``), since
the new synthesis gives a new layout whose setup slack lies 0.22 ns below
release 1.1's. Every other check passed. Its figures were then recorded
(``--record``) on the same layout and the whole run repeated, which gave
``SIGNOFF PASS`` with the same figures, ``power_mw=64.832`` among them.
Of that, 53.728 mW are the four partitions and
11.104 mW the top's own cells and store macros, 2.8% above release 1.1's
10.802 mW (``signoff-13``). The free clock tree takes
0.166 mW more (144 buffers against 128) and the gated trees 0.064 mW more,
and logic takes 0.129 mW more. The register groups draw what they drew
before within 6 uW, except the filer's queue, which draws 0.052 mW less.

How the tables are made
-----------------------

``scripts/power_breakdown.py`` (``make power-breakdown``) reads a sign-off
run's instance table and pin activity, the final netlist that its power
check read and the Liberty files it named. Its classes add up to the run's
``power_mw`` exactly, and the script fails when they don't.

* The clock network is traced from each clock port through buffers and
  clock gates. A buffer's internal power counts as clock tree buffer and its
  switching power as clock wire, since the timer books a net's switching
  power on its driver. The gates are split the same way.
* A flop's clock pin is traced back through buffers to the first
  ``sg13g2_slgcp_1`` output (behind a gate) or to the clock port (clocked in
  every cycle).
* A flop's clock-pin power comes from the typical Liberty's internal power
  tables of its ``CLK`` pin at 0.15 ns slew, each ``when`` condition
  weighted by its probability from the pins' duties, times the pin's toggle
  rate. This is how the timer computes it, the unconditional table included.
  The data pins (``D``, ``SCD``, ``SCE``, ``RESET_B``) are computed the same
  way. The rest of the flop's power is its output (``Q`` internal power and
  the switching of its net). On the 202 flops whose ``D`` and ``Q`` never
  toggle, the computed clock pin is 98% to 100% of the table's internal
  power for nine in ten of them (78% at the lowest), and the gap is the slew
  we don't know.
* A logic cell belongs to the units whose flops, gate enables or macros it
  drives through other logic, split equally between them. A cell that
  drives only ports or partition pins belongs to the units that drive it.
  The top's cells between its hit ports and the partitions' pins reach
  neither, so they form a unit of their own. ``logic.csv`` gives the same
  split by register group.
* A register group is the RTL name of its flops with every index folded.
  Edges delivered are the flop's clock toggles over the clock port's. The
  share of clock edges at which a word's next state differs from its state
  is counted in an RTL simulation of the locked workload
  (``tools/register_trace.sh``), averaged over the four partitions. The
  script fails unless it lies between the word's fastest bit and the sum of
  its bits in the sign-off activity.
* What gating could save in a word is its flops' clock-pin power at the
  full clock rate, with the pins' share of the clock net, times the share
  of edges that are delivered but change nothing. For a word clocked in
  every cycle one new gate's clock pin is taken off, 2.50 uW at 115 MHz.
  For a gated word the figure is what a tighter enable would save. The
  synchronizers and the ``clk_bx`` domain are marked as kept.

The estimate leaves out the leaf buffers and wires that a new gate would
also stop, which makes it low, and the enable logic, which makes it high.
Whether an enable can be built from a load condition that the RTL already
has is judged for each candidate below.

Partition
---------

.. include:: power-baseline/partition_classes.rst

.. include:: power-baseline/partition_units.rst

The clock network takes 4.67 mW (35%), and the flops' clock pins another
3.49 mW. The 374 flops clocked in every cycle draw 1.75 mW, of which
1.53 mW at their clock pins. The 6,350 flops behind gates draw 4.60 mW, but
half of it (2.30 mW) is data-pin power: the broadcast buses toggle the
``D`` pins of lane entries and ring slots whose clocks are off. The lane
entries' ``deadline_stored`` alone take 0.448 mW at their ``D`` pins,
because the deadline bus follows the free-running ``now`` counter. Its
bits toggle at 0.22 of the clock edges, against 0.08 for the time bus,
which changes only with an arrival. The lanes' compare trees are the largest
logic (0.28 mW behind each of ``partner_q``, ``delta_entry_q`` and
``delta_new_q``).

Top
---

.. include:: power-baseline/top_classes.rst

.. include:: power-baseline/top_units.rst

The filer is the largest unit at 3.71 mW. Its queue (``u_filer.queue``,
172 flops behind gates open at 58% of the edges) draws 0.667 mW and drives
0.665 mW of logic, and the descriptor slots' count, valid and tag logic
another 0.44 mW. The store banks' 1.20 mW is 0.765 mW of macros and
0.437 mW of logic in front of their inputs. The road port draws 1.55 mW,
most of it in the twelve-entry packet buffer (``u_road_port.g_entry``,
780 flops, 0.589 mW), whose ``D`` pins see every beat. The free clock tree
takes 2.18 mW, and 167 flops are clocked in every cycle (0.868 mW).

Register groups
---------------

The tables list every group above 5 uW. ``make power-breakdown`` also
writes the full list of each level as ``registers.csv``, and the logic by
register group as ``logic.csv``.

.. include:: power-baseline/partition_registers.rst

.. include:: power-baseline/top_registers.rst

Candidates
----------

The candidates below are added up group by group from the tables above.
An enable is counted only where it can be built from a load condition that
the RTL already has.

Partition. The goal of 11.9 mW was set as 1.36 mW below release 1.1's
13.26 mW. From ``baseline-partition`` it takes 1.53 mW.

.. csv-table::
   :header: "Candidate", "Flops", "Saving, mW", "Basis"
   :widths: 55, 8, 10, 27

   "``u_cluster.gen_cluster[]`` fields other than ``idle`` and ``valid`` behind a second gate per slot (enable: open or selected)", "192", "0.640", "table, tighter enable, less four gates"
   "``u_arrival.gen_ring[].valid`` behind a gate per tube (enable: update or clear)", "128", "0.323", "table, new gates"
   "Deadline bus held between allocations (``u_retire_merge.deadline`` loaded only for an allocation)", "432", "0.30", "worked from the trace"
   "Lane occupancy: ``count``, ``head``, ``tail``, ``own_slot_1``, ``own_slot_2`` (enable: allocate, retire, ``own_pending_1``)", "84", "0.289", "table, new gates"
   "Other pointers and counters with a push or pop (``latest_high``, ``order_write``, ``order_read``, ``next_number``, ``read_count``, ``queue_*``, ``output_*``)", "39", "0.116", "table, new gates"
   "128 ring gates merged to 16 (eight tubes each)", "1,024", "0.13", "worked from the tables"
   "**Sum**", "", "**1.80**", ""

On paper the candidates reach 1.36 mW with 0.44 mW to spare, and the 1.53 mW
that the baseline needs with 0.27 mW to spare. But 0.43 mW of the sum is
worked by hand, and the cluster slot alone is a third of it. The table's
figures without the two hand-worked lines add up to 1.37 mW, which reaches
1.36 mW and not 1.53 mW. The cluster's saving exceeds the fields' own power
(0.603 mW), because it also counts the clock pins' share of the clock net,
which the table books on clock wires.

Two candidates were left out. The lanes' match and geometry flags
(``partner_q``, ``delta_entry_q``, ``delta_new_q``, ``partner_geometry``,
``delta_geometry``, 240 flops) hold at 99% of the edges their gates deliver,
worth 0.44 mW, but they are loaded on every compare and no tighter load
condition exists. The single-bit flags clocked in every cycle
(``own_pending_1`` and the like, 0.04 mW in all) have no load condition.
The deadline bus figure is the ``D`` pins' 0.448 mW times the toggles that
holding removes: sampled only when a lane entry is written, the bus would
toggle 3,726 times in ``u_part0`` over the workload against 11,471 now. The
ring gate merge saves 112 of the 128 gates' 0.223 mW and costs about
0.06 mW of extra edges at the 1,024 slot and high flops, whose share of
delivered edges grows eightfold from 0.0017.

Top's own cells. The goal of 9.7 mW was set as 1.1 mW below release 1.1's
10.80 mW. From ``baseline-top`` it takes 1.40 mW.

.. csv-table::
   :header: "Candidate", "Flops", "Saving, mW", "Basis"
   :widths: 55, 8, 10, 27

   "Pointers, fills and counters with a push, pop or event (``u_filer.newest``, ``u_merge.g_part[]`` fill and indices, ``u_road_port`` fill and indices, ``u_cfg.part_valid`` and others)", "68", "0.228", "table, new gates"
   "``u_seed_port.offer_word`` behind a gate (enable: ``seed_valid``)", "32", "0.123", "table, new gate; a port flop"
   "Filer descriptor slots (``tag_bits``, ``count_bits``, ``overflow_bit``, ``valid_bit``)", "768", "0.084", "table, tighter enable"
   "``u_filer.queue`` entries", "172", "0.097", "table, tighter enable, no load condition found yet"
   "``u_seed_port.head_word``, ``u_road.answer_rdata``", "48", "0.022", "table, tighter enable"
   "**Sum**", "", "**0.55**", ""

The candidates do not reach the goal. They add up to 0.55 mW against the
1.1 mW of the plan and the 1.40 mW that the baseline needs. Two more groups
would bring 0.54 mW, but neither can be taken as it stands. The road beat
words (``u_road.beat_data`` and ``u_road_port.road_data``, 0.357 mW) are
reloaded with the same value, mostly zeros after a packet's hits, at 55% of
the edges, and an enable that skips them needs a condition the RTL doesn't
have. The packet buffer entries (0.181 mW) are written on every beat on
purpose, so that their gates don't wait for ``road_ready``, and a tighter
enable would put that port input, with its 4.35 ns budget, on the gates'
enable path. ``offer_word`` is the seed port register, whose clock arrival
is budgeted, so a gate in front of it must keep that arrival. The other
groups clocked in every cycle (0.10 mW in all, mostly single-bit state
flags and the filer's idle counter) have no load condition. The rest of
the top's own power is the free clock tree (2.18 mW), the filer's queue and
descriptor logic and the store banks' input logic, which gating doesn't
reach.

Hit-carrying window
-------------------

The workload's hits arrive at crossings 20 to 1,617 (``tests/cases/workload``),
which the testbench takes at the ``clk_bx`` edges from 502.1 ns to
40,372.2 ns, 79.5% of the 50,159.85 ns run. ``scripts/power_window.py``
(``make power-window``) simulates both final netlists in the locked
testbench's workload run with the kit's cell models and no delays
(``tools/power_activity.sh``), once whole and once stopped at the window's
end with its activity counted from the window's start. It then computes the
power in the timer on the sign-off runs' own database, parasitics, Liberty
files and port loads, with our own script, and fails if the whole
workload's figure differs from the sign-off run's by more than 3%.

.. include:: power-baseline/window.rst

Our whole-workload figures lie within 0.5% of the sign-off runs', so the
simulation and the timer agree with sign-off's own. Over the hit-carrying
window a partition draws 15.22 mW, 13.8% above its whole-workload figure,
and the block 73.45 mW. The partition's free clock tree and its flops
clocked in every cycle draw the same in and out of the window. The rise is
where the gates open and the data moves:

.. csv-table::
   :header: "Partition class (our own runs)", "Whole, mW", "Window, mW", "Rise, mW"
   :widths: 50, 12, 12, 12

   "Flops behind a gate, clock pin", "1.936", "2.383", "+0.447"
   "Flops behind a gate, data pins and output", "2.620", "3.149", "+0.529"
   "Logic", "2.270", "2.788", "+0.518"
   "Clock gates, gated trees and their wires", "1.875", "2.143", "+0.268"
   "Free tree, flops clocked in every cycle, memories and the rest", "4.673", "4.756", "+0.083"
   "**Total**", "**13.374**", "**15.219**", "**+1.845**"

By unit, the lanes rise by 0.94 mW, the cluster builder by 0.33 mW and the
arrival stage by 0.26 mW. A new gate on a group clocked in every cycle
saves about the same in both figures (0.321 mW against 0.323 mW for the
ring valid bits). A tighter enable saves more in the window: the cluster
slots' gates deliver 92% of the edges there against 77% over the whole
workload, and ``first_time`` alone would save 0.228 mW against 0.191 mW
(word changes bounded from toggle rates in both, since the trace covers
the whole workload only). So the candidates are not smaller at the full
hit rate than over the whole workload.

Checks and what was not checked
-------------------------------

Each script was seen to fail on a bad input, exiting 1::

    report.json without power_mw
    power_breakdown: FAIL (build/power/bad/run/report.json has no figure power_mw)
    a value of the instance table replaced by n/a
    power_breakdown: FAIL (build/power/bad/run/power/instances.tsv:5000: not a number in
      FILLER_151_2126 sg13g2_fill_8 0.0 0.0 0.0 n/a)
    a line of the activity file replaced
    power_breakdown: FAIL (build/power/bad/run/activity/activity.tcl:70000: line not
      understood: set ::so::activity(x) 1)
    a register taken out of the trace
    power_breakdown: FAIL (1 register words are not in build/power/bad/workload.vcd, such
      as ['u_cluster.gen_cluster[0].first_time'])
    a count in the window's SAIF made unreadable
    power_window: FAIL (build/power/bad/window/window.saif:30000: net line not understood:
      (u_arrival\.gen_ring\[51\]\.high\[1\] (T0 39870100) (T1 0) (TX 0) (TC x0)))
    the top run's report.json without power_mw
    power_window: FAIL (build/power/bad/toprun/report.json has no figure power_mw)
    a run without report.json and no figure given by hand
    power_breakdown: FAIL ([Errno 2] No such file or directory:
      'baseline-build/signoff/cdu_top/report.json')
    release 1.0's even-parity netlists in the locked testbench
    power_activity: FAIL (workload run gave 'BENCH FAIL (257 errors)' (exit 0), see
      build/power/bad/r10/whole.saif.log)

The savings are estimates from the
baseline's activity, not measured changes. The clock-pin split rests on a
fixed 0.15 ns slew. The saving of a new gate leaves out the leaf buffers and
wires it would stop and the enable logic it needs. The deadline bus and ring
gate figures are worked by hand from the trace and the tables, as described
above. Glitch power is left out by the sign-off activity and by ours, since
both come from simulations without cell delays.