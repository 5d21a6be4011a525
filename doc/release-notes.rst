Parsnip-CDU release notes
=========================

Release 2.3
-----------

Release 2.3 is release 2.2 with the hit FIFO's write side mended, laid
out again at both levels with release 2.1's outlines and with every pin
of the top where releases 2.1 and 2.2 have it, so it replaces either in
the chip. Port budgets, clocks, modes, registers, port cycle behaviour
and reset windows are unchanged.

* The fault. Each entry's clock gate was decoded from the write pointer
  (``write && write_count[2:0] == i``) and the entry loaded the port
  register. The BX reset clears both, and its tree reaches their flops at
  scattered times, so at a ``clk_bx`` edge inside that spread the gate of
  an entry that still held an unread word could open and load a partly
  cleared word, or a word that the write side had not accepted. The core
  side reads on for two core edges after the fall, so that word could be
  delivered, counted in ``HITS_RECEIVED`` and, with bad parity, in
  ``PARITY_ERRORS``. Releases 2.1 and 2.2 carry the fault.
* The change. The entries are written at an entry select of their own
  (``write_slot``, three flops per partition, following the pointer's low
  bits and zeroed by the clear) and from the port's data register, and
  neither has a reset. A reset at scattered times can then only turn on or
  off the write of the entry after the newest word, which no pointer value
  that the read side still uses covers, and it is written again after the
  clear before any pointer covers it. The pointer, the clear handshake and
  the crossing's bounds are release 2.2's.
* Verification. The crossing check's skew task, which lets every flop and
  clock gate see each cleared output before or after on its own, is part
  of ``make check-crossing``, fails release 2.2 and proves the design in
  all ten tasks. ``tests/crossing/reset_spread.py`` scans both levels for
  state that a reset does not clear but loads from logic the reset clears
  and that is read outside it, and finds only synchronizers and the FIFO's
  entries, entry gates and select (``runs/crossing-entry-select.rst``).
  Every proof task but ``open`` now runs the solver with its anytime
  schedule off, since the schedule's time-outs let one run of ``safety``
  reach the 7,200 s limit undecided; ``safety`` now takes about 1,250 s
  to 1,450 s.
  The interface now says that a history bank word written while the core
  reset asserts can read back damaged until it is written again.
* Layout. No setting changed (``runs/entry-select-layout.rst``). ``make
  release-2.2`` rebuilds release 2.2 from its own commit.

======================================= ================== ============== ============== ============== ==============
Target                                  Limit              Partition      Partition      Top            Top
                                                           2.2            2.3            2.2            2.3
======================================= ================== ============== ============== ============== ==============
die area (outline goal)                 1.66e6 / 9.02e6    1.633e6        1.633e6        8.886e6        8.886e6
utilization at final                    52% +/- 2%         52.4%          52.6%          (none)         (none)
power, whole workload, typical          11.6 / 57.3 mW     9.32 mW        9.468 mW       47.068 mW      47.355 mW
top's own cells and store macros        10.8 mW            (none)         (none)         9.793 mW       9.484 mW
power, hit-carrying window              (reported)         10.99 mW       11.17 mW       55.30 mW       55.65 mW
setup slack, slow corner, OCV           0 ns or more       +0.839 ns      +0.866 ns      +0.237 ns      +0.212 ns
hold slack, all corners                 0 ns or more       +0.031 ns      +0.084 ns      +0.072 ns      +0.104 ns
flat setup slack (slow / fast)          0 ns or more       (in the top)   (in the top)   +0.237 /       +0.257 /
                                                                                         +1.377 ns      +1.388 ns
flat hold slack (slow / fast)           0 ns or more       (in the top)   (in the top)   +0.187 /       +0.280 /
                                                                                         +0.031 ns      +0.069 ns
core-clock skew, hierarchy (slow)       0.7 ns at most     (in the top)   (in the top)   0.616 ns       0.567 ns
partition clock pins, all corners       0.10 ns at most    (in the top)   (in the top)   0.094 ns       0.063 ns
seed inputs / ``road_ready`` slack      0 ns or more       (none)         (none)         +0.549 /       +0.756 /
                                                                                         +0.469 ns      +0.212 ns
road latency                            8 cycles at most   6              6              6              6
road cycles per packet                  8 at most          8              8              8              8
hits lost at full rate                  0                  0              0              0              0
hold buffers, share of area             under 10%          0.17%          0.94%          8.40%          7.44%
static IR drop, own grid                1.5% at most       0.070%         0.069%         0.600%         0.385%
static IR drop, both levels             3% per rail        (in the top)   (in the top)   0.670%         0.451%
excluded cells                          none               none           none           none           none
cells after synthesis                   51,000 / 39,000    30,063         30,091         15,031         15,569
line coverage                           90% at least       100.00%        100.00%        99.84%         99.84%
branch coverage                         90% at least       99.66%         99.66%         99.33%         99.33%
mutants caught, all                     85% at least       27 of 30       27 of 30       28 of 30       28 of 30
mutants caught, control                 70% at least       20 of 20       20 of 20       18 of 20       18 of 20
crossing check                          proved             9 tasks        10 tasks       (partition's)  (partition's)
bank check                              proved             3 proofs       3 proofs       (none)         (none)
DRC and LVS                             clean              clean          clean          clean          clean
views against flat timing               10 ps at most      (views)        (views)        5.3 ps         6.4 ps
======================================= ================== ============== ============== ============== ==============

Release 2.2's figures are those of ``signoff-50`` and ``signoff-52`` and
their own checks. Release 2.3's are those of ``signoff-55`` (partition)
and ``signoff-56`` (top), the project's own checks, ``make check-views``,
``make power-window`` and the clock table of ``scripts/doc_tables.py`` on
them, and the release run repeats them (``runs/release-2.3.rst``). The
partition's worst setup path is still the copy-to-sample path against its
2.0 ns bound. The top's worst is now ``road_ready`` into the road port
(+0.212 ns, +0.469 ns in release 2.2).

What is weaker: the top's setup slack at ``road_ready`` is +0.212 ns,
against +0.469 ns, and the partition's hold buffers take 0.94% of its cell
area, against 0.17%. The partition draws 0.15 mW more at the workload.
The views keep 3.6 ps of their 10 ps tolerance, against 4.7 ps.

Release 2.2
-----------

Release 2.2 is release 2.1's RTL with three faults mended, laid out again
at both levels with release 2.1's outlines and with every pin of the top
where release 2.1 has it, so it replaces release 2.1 in the chip. Port
budgets, clocks, modes and registers are unchanged.

* Roads back to back for one slot. Each road holds its slot from its
  descriptor read to its last store read, and the next road's descriptor
  read follows at once, so seeds back to back kept a slot held in every
  cycle. A word that restarts the slot waited at the head of the filer's
  queue for as long as the seeds lasted, filing stopped, and the lanes lost
  hits (with 45 roads, 39 and 40 hits in each of partitions 1 to 3). The
  filer now reports a restart that a hold or an idle expiry holds back, a
  cycle later, and a road seed for that slot takes no hold and is answered
  stale, so a restart waits at most eight cycles. The waiting word is at
  least 64 crossings newer than the slot's, so the seed's crossing has
  left its seed window.
* Lane deadlines. An entry that was still pending 256 or more cycles after
  its deadline read as not due in the 9-bit cycle count until the count
  came round again, and every hit behind it waited too, so the lanes stayed
  full after long back-pressure. Each lane now runs a sweep that marks an
  entry once its deadline has passed, every entry once in 16 cycles, and a
  marked head is due. A review of every other compare of an age or a
  deadline in a wrapping count found none that a stall can defeat inside
  the block. The interface now bounds how long a partition's cluster
  stream may be held (51.2 us) and asks for the same ``RETIRE_WAIT`` in
  every partition.
* The BX reset's copy used as data. The core side's copy of the BX reset
  asserts at any time in the core cycle and was read directly by the hit
  FIFO's read logic, so its flops and clock gate could see one assertion
  at different edges: a word presented twice, or a word mixed from two
  entries. The copy is now one flop that the BX reset clears, and a second
  core flop outside that reset samples it before any logic uses it. The
  two release in two core edges, as before. The constraints bound the
  copy's route to 6.0 ns and the copy to the sample to 2.0 ns, so the
  sample takes the assertion cleanly at the second core edge after the
  fall, and a word can be read only at the first or the second edge, one
  edge before the cleared write pointer can reach the read logic. Sign-off's
  reset crossing entry names the copy's flop as its only endpoint.
* Verification. The ``filing`` and ``filter`` runs end with a case for each
  of the first two faults, and ``make test-fault-cases`` shows each failing
  on release 2.1's RTL and passing only with its own mend; sign-off's
  ``faults`` check plants both faults again in a copy and sees the bench
  catch them. The crossing check resolves a reset's change in the step of
  an edge at each flop and clock gate on its own, fails release 2.1 on
  property 1, bounds reading after a BX reset to the first two core edges
  (property 6) and proves the mended crossing
  (``runs/crossing-reset-sample.rst``). ``tests/crossing/reset_loads.py``
  shows that no reset synchronizer's output reaches logic other than a
  test-mode bypass or the one sample flop.
* Layout. The partition's bank halos grew from 15 to 20 um at their sides,
  where one global-routing cell beside a bank's corner was a track short
  (``runs/mends-2.1-layout.rst``). The release 2.1 ECO is no longer part of
  the build and runs from its commit (``make release-2.1``).

======================================= ================== ============== ============== ============== ==============
Target                                  Limit              Partition      Partition      Top            Top
                                                           2.1            2.2            2.1            2.2
======================================= ================== ============== ============== ============== ==============
die area (outline goal)                 1.66e6 / 9.02e6    1.633e6        1.633e6        8.886e6        8.886e6
utilization at final                    52% +/- 2%         52.5%          52.4%          (none)         (none)
power, whole workload, typical          11.6 / 57.3 mW     9.36 mW        9.32 mW        46.99 mW       47.068 mW
top's own cells and store macros        10.8 mW            (none)         (none)         9.55 mW        9.793 mW
power, hit-carrying window              (reported)         11.05 mW       10.99 mW       55.23 mW       55.30 mW
setup slack, slow corner, OCV           0 ns or more       +1.345 ns      +0.839 ns      +0.240 ns      +0.237 ns
hold slack, all corners                 0 ns or more       +0.085 ns      +0.031 ns      +0.066 ns      +0.072 ns
flat setup slack (slow / fast)          0 ns or more       (in the top)   (in the top)   +0.240 /       +0.237 /
                                                                                         +1.414 ns      +1.377 ns
flat hold slack (slow / fast)           0 ns or more       (in the top)   (in the top)   +0.270 /       +0.187 /
                                                                                         +0.080 ns      +0.031 ns
core-clock skew, hierarchy (slow)       0.7 ns at most     (in the top)   (in the top)   0.651 ns       0.616 ns
partition clock pins, all corners       0.10 ns at most    (in the top)   (in the top)   0.065 ns       0.094 ns
seed inputs / ``road_ready`` slack      0 ns or more       (none)         (none)         +0.460 /       +0.549 /
                                                                                         +0.583 ns      +0.469 ns
road latency                            8 cycles at most   6              6              6              6
road cycles per packet                  8 at most          8              8              8              8
hits lost at full rate                  0                  0              0              0              0
hold buffers, share of area             under 10%          1.00%          0.17%          7.99%          8.40%
static IR drop, own grid                1.5% at most       0.070%         0.070%         0.364%         0.600%
static IR drop, both levels             3% per rail        (in the top)   (in the top)   0.416%         0.670%
excluded cells                          none               none           none           none           none
cells after synthesis                   51,000 / 39,000    29,254         30,063         14,930         15,031
line coverage                           90% at least       100.00%        100.00%        99.84%         99.84%
branch coverage                         90% at least       98.96%         99.66%         98.87%         99.33%
mutants caught, all                     85% at least       26 of 30       27 of 30       28 of 30       28 of 30
mutants caught, control                 70% at least       20 of 20       20 of 20       18 of 20       18 of 20
crossing check                          proved             8 tasks        9 tasks        (partition's)  (partition's)
bank check                              proved             3 proofs       3 proofs       (none)         (none)
DRC and LVS                             clean              clean          clean          clean          clean
views against flat timing               10 ps at most      (views)        (views)        7.6 ps         5.3 ps
======================================= ================== ============== ============== ============== ==============

Release 2.1's figures are those of its release run (``runs/release-2.1.rst``).
Release 2.2's are those of ``signoff-50`` (partition) and ``signoff-52``
(top), the project's own checks, ``make check-views``, ``make power-window``
and the clock table of ``scripts/doc_tables.py`` on them, and the release
run repeats them (``runs/release-2.2.rst``). The partition's setup slack
falls to +0.839 ns, on the copy-to-sample path against its 2.0 ns bound,
and the lanes' worst path to +0.937 ns with the sweep's choice of
deadlines. The partition's hold buffers fall from 1.00% to 0.17% of its
cell area.

The partition clock pins differ by 0.091, 0.094 and 0.087 ns at the slow,
typical and fast corners. The core-clock skew across the hierarchy is
0.616 ns at the slow corner and 0.355 ns at the fast one, and the views
read within 5.3 ps of flat timing. Over the hit-carrying window a
partition draws 10.99 mW and the block 55.30 mW.

What is weaker: the partition's hold slack is +0.031 ns at the fast
corner, against +0.085 ns in release 2.1, and the partition clock pins
keep 0.006 ns of their 0.10 ns share, against 0.035 ns. The crossing
check's stronger skew task, outside the check, fails the mended crossing
through the entries without reset of release 2.1, which the mends do not
change; release 2.3 mends it.

Release 2.1
-----------

Release 2.1 is release 2.0 with the hit FIFO's entries without reset, laid
out as an ECO of release 2.0's routed partition. Outlines, pins, port
timing, the clock tree, the scan chains and the top's layout are release
2.0's, so it drops into the chip in release 2.0's place. Release 2.0 is
rebuilt by ``make release-2.0``, and the main tree's ``make signoff`` still
builds and signs it off.

* The fault. A BX reset reaches the FIFO's entries and the core side's
  copy of the reset (``u_reset_sync_bx_core``) over two branches of one net
  that nothing orders. In releases 1.3 to 2.0 a core edge that reads
  between the two arrivals takes a cleared entry, whose parity bit is 0,
  and the partition counts a parity error and a received hit that was
  never sent. Without their reset the entries hold the word written before
  the reset, which is delivered as if read one edge earlier.
* The change. The 232 entry flops of a partition lose their reset. The
  bank wrapper takes ``test_mode``, and its assertion ``one_access`` is off
  while it is 1, so that scan capture cycles can't fire it; synthesis
  removes the input. Nothing else in the RTL changes (``make
  equiv-entries``). The interface now says that a word still in the FIFO
  when a BX reset starts is dropped, or delivered once if the core side
  reads it before its copy of the reset asserts. A word that was never
  sent is never delivered, and a word sent with good parity is never
  counted as a parity error.
* Verification. The crossing check models the BX reset's routes to the
  write side, the entries and the copy separately, counts a word as stale
  from the copy's assertion, fails release 2.0's crossing through a
  delivered cleared entry and proves release 2.1's
  (``runs/crossing-entry-reset.rst``). A held-stage case holds each
  partition's copy for 8 ns over a read-phase edge with a word in the
  FIFO: release 2.0's RTL and routed partition fail it, release 2.1's RTL
  and ECO netlist pass it (``make test-entry-reset``). Release 2.0's cases
  pass unchanged, and the draws are run again on the patched RTL
  (``runs/entry-reset-cases.rst``).
* The ECO. In the netlist the entries' ``RESET_B`` pins move from the BX
  reset tree to 29 tie-high cells of 8 loads each, placed in free sites
  next to their entries. The 35 reset buffers left without a load are
  removed. The 48 nets whose pins changed are routed again with every
  other net held, and no cell of release 2.0 moves or changes size
  (``eco/entry_reset/README.rst``, ``runs/eco-entry-reset.rst``).
* Recovery and removal. The partition's recovery and removal checks lose
  the 232 entry reset pins, 6,469 of its 6,701 reset pins are left, and
  its timed endpoints fall from 41,355 to 40,891.
* Runs: the ECO layout of ``partition-route-18`` (``partition-eco-entries-1``)
  and release 2.0's ``top-route-81``, signed off under the ECO's
  configurations in ``signoff-40`` and ``signoff-41`` and again in the
  release run (``runs/release-2.1.rst``).

======================================= ================== ============== ============== ============== ==============
Target                                  Limit              Partition      Partition      Top            Top
                                                           2.0            2.1            2.0            2.1
======================================= ================== ============== ============== ============== ==============
die area (outline goal)                 1.66e6 / 9.02e6    1.633e6        1.633e6        8.886e6        8.886e6
die aspect                              2.4 to 2.6         (none)         (none)         2.51 : 1       2.51 : 1
utilization at final                    52% +/- 2%         52.5%          52.5%          (none)         (none)
cells added / removed / moved / resized ECO goals          (none)         29 / 35 /      (none)         0 / 0 /
                                        (29 / 35 / 0 / 0;                 0 / 0                         0 / 0
                                        top all 0)
nets rerouted                           83 / 0             (none)         83             (none)         0
power, whole workload, typical          11.6 / 57.3 mW     9.36 mW        9.36 mW        46.99 mW       46.99 mW
top's own cells and store macros        10.8 mW            (none)         (none)         9.55 mW        9.55 mW
power, hit-carrying window              (reported)         11.05 mW       11.05 mW       55.23 mW       55.23 mW
setup slack, slow corner, OCV           0 ns or more       +1.345 ns      +1.345 ns      +0.240 ns      +0.240 ns
hold slack, all corners                 0 ns or more       +0.085 ns      +0.085 ns      +0.066 ns      +0.066 ns
flat setup slack (slow / fast)          0 ns or more       (in the top)   (in the top)   +0.240 /       +0.240 /
                                                                                         +1.414 ns      +1.414 ns
flat hold slack (slow / fast)           0 ns or more       (in the top)   (in the top)   +0.270 /       +0.270 /
                                                                                         +0.080 ns      +0.080 ns
core-clock skew, hierarchy (slow)       0.7 ns at most     (in the top)   (in the top)   0.651 ns       0.651 ns
partition clock pins, all corners       0.10 ns at most    (in the top)   (in the top)   0.065 ns       0.065 ns
seed inputs / ``road_ready`` slack      0 ns or more       (none)         (none)         +0.460 /       +0.460 /
                                                                                         +0.583 ns      +0.583 ns
road latency                            8 cycles at most   6              6              6              6
road cycles per packet                  8 at most          8              8              8              8
hits lost at full rate                  0                  0              0              0              0
hold buffers, share of area             under 10%          1.00%          1.00%          7.99%          7.99%
static IR drop, own grid                1.5% at most       0.070%         0.070%         0.364%         0.364%
static IR drop, both levels             3% per rail        (in the top)   (in the top)   0.416%         0.416%
excluded cells                          none               none           none           none           none
cells after synthesis                   51,000 / 39,000    29,292         29,254         14,930         14,930
line coverage                           90% at least       100.00%        100.00%        99.84%         99.84%
branch coverage                         90% at least       98.97%         98.96%         98.88%         98.87%
mutants caught, all                     85% at least       27 of 30       26 of 30       28 of 30       28 of 30
mutants caught, control                 70% at least       20 of 20       20 of 20       18 of 20       18 of 20
crossing check                          proved             7 tasks        8 tasks        (partition's)  (partition's)
bank check                              proved             3 proofs       3 proofs       (none)         (none)
DRC and LVS                             clean              clean          clean          clean          clean
views against flat timing               10 ps at most      (views)        (views)        7.6 ps         7.6 ps
======================================= ================== ============== ============== ============== ==============

Release 2.0's figures are those of its release run, repeated by ``make
release-2.0`` (``runs/release-2.0-rebuild.rst``). Release 2.1's are those
of ``signoff-40`` and ``signoff-41``, the ECO's own checks, ``make
eco-flat-skew``, ``make power-window`` and the clock table of
``scripts/doc_tables.py`` on them, and the release run repeats them. Over
the hit-carrying window a partition draws 11.05 mW and the block 55.23 mW,
of which the top's own cells and store macros take 11.05 mW, as in release
2.0. The
partition clock pins differ by 0.065, 0.029 and 0.036 ns at the slow,
typical and fast corners, as in release 2.0. The partition's hold slack
moves from +0.0846 to +0.0851 ns, and every top figure is release 2.0's to
the picosecond, since the partition's clock network, pins and boundary
timing are unchanged.

What is weaker: the partition's mutant draw stands at 26 of 30, its bar.
Mutant 8 (the plan's mutant 7, the core side's copy of the BX reset without
its own asynchronous reset) now survives, because its only effect is a
word delivered one edge late, which the interface allows. The branch
coverage of both levels falls by 0.01 point, since the entries' reset
branch is gone. The held-stage case tests one placement of the reset and
the full 8 ns hold.


Release 2.0
-----------

Release 2.0 is a derivative of release 1.4 with single-port history banks.
The sixteen banks are the kit's ``RM_IHPSG13_1P_256x16_c2_bm_bist``
(236.80 x 118.78 um, half the two-port macro's area), and both outlines
shrink: the partition to 1,154.88 x 1,413.72 um and the top to 4,720.32 x
1,882.44 um. Function, port names, port edges, port cycle behaviour and
``clk_core`` at 8.00 ns stay release 1.4's. It is not a drop-in for
release 1.4, whose outline and pin positions differ. Release 1.4 stays
the two-port 125 MHz product (``make release-1.4``) and release 1.3.1 the
115 MHz product (``make release-1.3.1``).

* The read phase. A single port does one access a cycle, so the hit FIFO's
  read side takes a word only in the odd cycles of a divide-by-two that the
  core reset starts. Arrival reads of the banks then fall in even cycles
  and stage-3 writes in odd ones, and the two can't meet. A word waits at
  most one more core cycle in the FIFO, which still holds two or three
  words, and the rate stays one word every second cycle.
* The arrival stage. Hits now arrive an even number of cycles apart, so a
  hit three cycles ahead of another on its tube can't occur, and its
  forwarding and the stage-4 registers are removed, with the proof in the
  specification. Each bank wrapper chooses its own address from the access
  it serves, holds its port idle in ``shift``, and asserts one access per
  edge once the first core reset has armed it.
* Read-back. A ``BANK_DATA`` read takes its bank in a cycle in which that
  bank has neither an arrival read nor a write. It can wait up to six
  cycles, so its answer comes at the 5th to 11th edge after a plain access
  (release 1.4: 5th to 8th), inside the register bus's 16 (*Parsnip-CDU
  interface*).
* Verification. A formal check proves on the partition that no bank is
  asked for two accesses at one edge and that every access brings its own
  address (``make check-banks``, in CI), and fails on the arrival stage
  without the phase and on read-back rules that ignore writes or arrival
  reads. The crossing check's delivery bound needs six core edges now and
  keeps M = 7, and K = 141 is unchanged (``runs/crossing-check.rst``). The
  units other than the FIFO, the arrival stage and the bank wrapper are
  proved equal to release 1.4's RTL (``make equiv-single-port``). The model
  takes the phase, the cases are made again, and the boundary cases are
  aimed at waits of both parities, since lane entries, survivors and
  retirements are now an even number of cycles apart
  (``runs/cases-single-port.rst``).
* Layout. The partition keeps two rows of two banks, 438.48 um apart, so
  that the arrival stage keeps about 210,000 um2 facing the banks' pins.
  The port hold margin is derived again from the flat timing check that it
  covers and falls from 0.15 to 0.05 ns, since the flat mean arrival now
  comes after the top's own at the fast corner; the seed inputs gain
  0.24 ns. No class of paths failed on the first layouts
  (``runs/single-port-layout.rst``).
* Runs: layouts ``partition-route-18`` and ``top-route-81``, signed off in
  ``signoff-36`` and ``signoff-37`` and again in the release run
  (``runs/release-2.0.rst``).

======================================= ================== ============== ============== ============== ==============
Target                                  Limit              Partition      Partition      Top            Top
                                                           1.4            2.0            1.4            2.0
======================================= ================== ============== ============== ============== ==============
die area (outline goal)                 1.66e6 / 9.02e6    1.872e6        1.633e6        9.935e6        8.886e6
                                        um2 (1.88e6 /
                                        9.95e6 in 1.4)
die aspect                              2.4 to 2.6         (none)         (none)         2.40 : 1       2.51 : 1
utilization at final                    52% +/- 2%         51.9%          52.5%          (none)         (none)
power, whole workload, typical          11.6 / 57.3 mW     9.46 mW        9.36 mW        47.92 mW       46.99 mW
top's own cells and store macros        10.8 mW            (none)         (none)         10.06 mW       9.55 mW
power, hit-carrying window              (reported)         11.17 mW       11.05 mW       56.29 mW       55.23 mW
setup slack, slow corner, OCV           0 ns or more       +1.249 ns      +1.345 ns      +0.199 ns      +0.240 ns
hold slack, all corners                 0 ns or more       +0.097 ns      +0.085 ns      +0.107 ns      +0.066 ns
flat setup slack (slow / fast)          0 ns or more       (in the top)   (in the top)   +0.227 /       +0.240 /
                                                                                         +1.304 ns      +1.414 ns
flat hold slack (slow / fast)           0 ns or more       (in the top)   (in the top)   +0.310 /       +0.270 /
                                                                                         +0.097 ns      +0.080 ns
core-clock skew, hierarchy (slow)       0.7 ns at most     (in the top)   (in the top)   0.608 ns       0.651 ns
partition clock pins, all corners       0.10 ns at most    (in the top)   (in the top)   0.094 ns       0.065 ns
seed inputs / ``road_ready`` slack      0 ns or more       (none)         (none)         +0.199 /       +0.460 /
                                                                                         +0.520 ns      +0.583 ns
store read slack                        0 ns or more       (none)         (none)         +0.436 ns      +0.380 ns
history bank read slack                 0 ns or more       +1.788 ns      +1.921 ns      (none)         (none)
road latency                            8 cycles at most   6              6              6              6
road cycles per packet                  8 at most          8              8              8              8
hits lost at full rate                  0                  0              0              0              0
hold buffers, share of area             under 10%          0.97%          1.00%          7.84%          7.99%
static IR drop, own grid                1.5% at most       0.072%         0.070%         0.602%         0.364%
static IR drop, both levels             3% per rail        (in the top)   (in the top)   0.674%         0.416%
excluded cells                          none               none           none           none           none
cells after synthesis                   51,000 / 39,000    29,223         29,292         14,992         14,930
line coverage                           90% at least       100.00%        100.00%        99.84%         99.84%
branch coverage                         90% at least       98.97%         98.97%         98.88%         98.88%
mutants caught, all                     85% at least       27 of 30       27 of 30       27 of 30       28 of 30
mutants caught, control                 70% at least       20 of 20       20 of 20       18 of 20       18 of 20
crossing check                          proved             6 tasks        7 tasks        (partition's)  (partition's)
bank check                              proved             (none)         3 tasks        (none)         (none)
DRC and LVS                             clean              clean          clean          clean          clean
views against flat timing               10 ps at most      (views)        (views)        7.3 ps         7.6 ps
======================================= ================== ============== ============== ============== ==============

Release 1.4's figures are those of its release run (``signoff-32`` and
``signoff-33``), repeated by ``make release-1.4``. Release 2.0's are those
of ``signoff-36`` and ``signoff-37``, the own checks, ``make check-views``,
``make power-window`` and ``make docs-tables`` on them, and the release
run repeats them. The static IR drop of both levels is the larger rail's,
``VDD``; ``VSS`` reads 0.348%. Over the hit-carrying window the block draws
55.23 mW, under its 57.3 mW goal, so there is no excess to split, and the
top's own cells and store macros take 11.05 mW of it (11.60 mW in release
1.4).

Margins against release 1.4: the top's setup is +0.240 ns (the filer,
against the ECO's repair margin of 0.20 ns) where release 1.4 had +0.199
ns at the seed inputs, which now keep +0.460 ns. The partition pins keep
0.064 ns of their 0.10 ns share at the fast corner (6 ps in release 1.4),
and the top's own cells 1.25 mW of their power share (0.74 mW). The skew
keeps 0.049 ns of its 0.7 ns (0.092 ns), the views 2.4 ps of their 10 ps
(2.7 ps), and the partition's hold +0.085 ns (+0.097 ns).

What is weaker: the skew and the views keep less than in release 1.4. The
stores' read clocks, moved up their branches until they arrive no later
than their data registers, are still the earliest sinks, and on the
narrower strip one of them took a second branch level and stands 0.13 ns
before its data registers. The read-back can take three more cycles to
answer. The crossing check's delivery bound keeps one edge of margin
instead of two. The cluster timer's 142-cycle boundary pairs and part of
the compare window's pairs hold only for the crossing latency of a
simulation without delays. The bank assertion is live in scan capture
cycles, where a pattern simulation could ask a bank for a write-through.
The bank wrapper's idle port in ``shift`` rests on the assertion and the
scan shift simulation, since the testbench ties ``scan_en`` low.


Release 1.4
-----------

Release 1.4 is the 125 MHz speed grade: ``clk_core`` runs at 8.00 ns
instead of 8.70 ns. ``clk_bx``, scan shift, the uncertainties, corners,
modes, outlines, pins and every port's cycle behaviour are release
1.3.1's, which stays the 115 MHz product (``make release-1.3.1``). Both
levels are signed off at 8.00 ns with the release bars and nothing pending.

* The grade. The locked limits time ``clk_core`` at 8.00 ns and bound
  crossings, asynchronous inputs and test controls to 8.0 ns. The core
  period is set once, in the constraints' clocks file, and the design
  descriptions, the bench's period and the reference model follow from it
  (``scripts/clock_period.py``).
* The lane wait. ``RETIRE_WAIT`` resets to 139 cycles (1,112 ns) instead of
  127 (1,105 ns at 8.70 ns, 1,016 ns at 8.00 ns), and the lanes hold 146
  cycles at full rate, so the margin of 7 cycles stays. No other count of
  core cycles stands for a time that the new clock breaks: the idle timers
  (1,024 cycles, 8.2 us), the sweeps, the FIFO's read rate and the port
  cycle counts keep their values, each derived again in the specification
  (section "Change after release 1.3.1"). This is the only RTL change.
* Function. The cases are made again at 3.12 core cycles per crossing by a
  generator that derives every spacing from the period and the wait, bounds
  every search and fails on a missed aim (``runs/cases-125mhz.rst``). The
  two exact reset window cases keep 8.70 ns in a twelfth run of their own,
  since their late answer needs three core periods longer than a
  ``clk_bx`` period. The locked bench asserts its resets at 60 ns, where
  its eighth core edge falls at 8.00 ns, and judges the outputs there
  before the reset has acted. From any start but zeros that fails, so the
  eleven other runs give the bench 8.002 ns (``runs/bench-period-125mhz.rst``).
* The crossing check runs with three or four core edges a ``clk_bx`` period
  and the 8.00 ns bound: the read side opens within K = 141 core edges, a
  word is delivered within M = 7, and the late-answer cover is reached at
  8.00 ns (``runs/crossing-check.rst``).
* Timing. Laid out again at 8.00 ns with release 1.3.1's flow, no class of
  paths failed (top +0.128 ns, partition +1.249 ns), but the stores' read
  clocks arrived 0.26 ns after their data registers. On the global routes
  the read clocks now move up their branches (store read +0.128 to +0.436
  ns), power recovery leaves the store read and port paths alone, the ECO
  repairs setup to 0.20 ns (filer +0.199 to +0.276 ns), the road port's
  output flops are clocked at the mean, and the partition clock pins' last
  buffers are sized on the extracted wires (``runs/speed-grade-timing.rst``).
  The top's worst path is now the seed inputs, +0.199 ns of the 2.35 ns
  budget inside the block.
* Power. The block's goal stays 57.3 mW, split as 11.6 mW a partition and
  10.8 mW for the top's own cells and store macros. Over the hit-carrying
  window the block draws 56.29 mW, under the goal: there is no excess to
  split into clock and hit parts. In that window the top's own cells take
  11.60 mW of it, of which the clock network (tree buffers, gates, wires
  and flop clock pins) takes 5.34 mW.
* Runs: layouts ``partition-route-17`` and ``top-route-79``, signed off in
  ``signoff-30`` and ``signoff-31`` and again in the release run
  (``runs/release-1.4.rst``).

======================================= ================== ============== ============== ============== ==============
Target                                  Limit at 125 MHz   Partition      Partition      Top            Top
                                        (at 115 MHz)       1.3.1          1.4            1.3.1          1.4
======================================= ================== ============== ============== ============== ==============
clock period                            8.00 ns (8.70 ns)  8.70 ns        8.00 ns        8.70 ns        8.00 ns
power, whole workload, typical          11.6 / 57.3 mW     9.26 mW        9.46 mW        46.53 mW       47.92 mW
                                        (11.9 / 57.3 mW)
top's own cells and store macros        10.8 mW (9.7 mW)   (none)         (none)         9.48 mW        10.06 mW
power, hit-carrying window              (reported)         10.96 mW       11.17 mW       54.79 mW       56.29 mW
setup slack, slow corner, OCV           0 ns or more       +1.854 ns      +1.249 ns      +0.201 ns      +0.199 ns
hold slack, all corners                 0 ns or more       +0.020 ns      +0.097 ns      +0.090 ns      +0.107 ns
flat setup slack (slow / fast)          0 ns or more       (in the top)   (in the top)   +0.201 /       +0.227 /
                                                                                         +2.112 ns      +1.304 ns
flat hold slack (slow / fast)           0 ns or more       (in the top)   (in the top)   +0.238 /       +0.310 /
                                                                                         +0.020 ns      +0.097 ns
core-clock skew, hierarchy (slow)       0.7 ns at most     (in the top)   (in the top)   0.417 ns       0.608 ns
partition clock pins, all corners       0.10 ns at most    (in the top)   (in the top)   0.062 ns       0.094 ns
seed inputs / ``road_ready`` slack      0 ns or more       (none)         (none)         +1.202 /       +0.199 /
                                                                                         +0.957 ns      +0.520 ns
store read slack                        0 ns or more       (none)         (none)         +0.201 ns      +0.436 ns
road latency                            8 cycles at most   6              6              6              6
road cycles per packet                  8 at most          8              8              8              8
hits lost at full rate                  0                  0              0              0              0
hold buffers, share of area             under 10%          0.25%          0.97%          8.65%          7.84%
static IR drop, own grid                1.5% at most       0.072%         0.072%         0.452%         0.602%
static IR drop, both levels             3% per rail        (in the top)   (in the top)   0.523%         0.674%
excluded cells                          none               none           none           none           none
cells after synthesis                   51,000 / 39,000    29,192         29,223         14,854         14,992
line coverage                           90% at least       100.00%        100.00%        99.84%         99.84%
branch coverage                         90% at least       98.97%         98.97%         98.88%         98.88%
mutants caught, all                     85% at least       27 of 30       27 of 30       27 of 30       27 of 30
mutants caught, control                 70% at least       20 of 20       20 of 20       18 of 20       18 of 20
crossing check                          proved             6 tasks        6 tasks        (partition's)  (partition's)
DRC and LVS                             clean              clean          clean          clean          clean
views against flat timing               10 ps at most      (views)        (views)        8.4 ps         7.3 ps
======================================= ================== ============== ============== ============== ==============

Release 1.3.1's figures are those of its release run (``signoff-22`` and
``signoff-23``). Release 1.4's are those of ``signoff-30`` and
``signoff-31``, the own checks, ``make check-views``, ``make power-window``
and ``make docs-tables`` on them, and the release run repeats them. The
core-clock skew is the flat timing check's, from the earliest late
arrival to the latest; the store read clocks, now the earliest sinks, add
to it.

Margins against release 1.3.1: the top's setup is +0.199 ns against
+0.201 ns, the partition's +1.249 ns against +1.854 ns; the skew keeps 0.09
ns of its 0.7 ns (0.28 ns in release 1.3.1), the partition pins 0.006 ns
of their 0.10 ns share at the fast corner (0.038 ns), and the views 2.7 ps
of their 10 ps (1.6 ps). Power keeps 0.74 mW on the top's own cells
(0.22 mW), 2.14 mW a partition and 9.38 mW for the block, and 1.01 mW over
the hit-carrying window.

Known limits: the eleven function runs and the workload's activity for
power run at 8.002 ns, 2 ps off the product's clock, only to keep the
locked bench's reset off a core edge. The late answer of the crossing
cannot occur in zero-delay simulation at 8.00 ns, so the top's mutants 10
and 13 are caught only by the run at 8.70 ns, and at 8.00 ns the late
answer rests on the crossing check's cover and the held-stage check. The
seed inputs have 0.199 ns in hand; the port hold margin of 0.15 ns costs
them about 1.1 ns of hold buffers at the slow corner. The partition clock
pins leave 6 ps of their share at the fast corner.


Release 1.3.1
-------------

Release 1.3.1 closes the three items that release 1.3 left open, so both
levels are signed off with nothing pending. The RTL is release 1.3's.

* The top's own cells and store macros draw 9.481 mW against 9.7 mW
  (9.844 mW in release 1.3). On release 1.3's placement the clock-tree
  builder took ``clk_core``'s tree for a deep one, joined far sinks in twos
  to fours and added a level (180 free-running buffers against 143 in
  release 1.2). Its sink clusters now span 500 um at most, the last
  balancing buffer at each partition clock pin is sized to keep the pins
  within their 0.10 ns share, and spare setup slack beyond 0.30 ns is
  given to power at global route. Three layouts were made, and the third
  keeps every target (``runs/top-clock-power.rst``).
* The top's mutant draw catches 27 of 30 against 26 (25 in release 1.3).
  Two ``cdc`` cases demand exact reset windows, derived edge by edge from
  the handshake's rules with every synchronizer resolving at its first
  edge: a 10 ns core reset during an earlier reset's handshake, which gives
  a late answer while reading is open, and a BX reset placed where the core
  side's own release decides the request's edge. They catch the survivor
  in the fix (reading left open on a late answer) and the ``test_mode``
  survivor of the BX reset's copy, and reach the two lines of
  ``cdu_hit_cdc.sv`` that no run reached (``runs/mutants-exact-windows.rst``).
* The crossing check's delivery property is proved. It now follows from
  the bound on opening and two lemmas, each proved unbounded in a task of
  its own, and ``make check-crossing`` proves all six tasks in 1,154 s
  in the release run. Four more mutants, which delay or lose a word, fail it
  (``runs/crossing-check.rst``).
* The top's ECO puts one ``sg13g2_buf_4`` in front of each partition's
  ``scan_in[0]``, ``scan_in[1]`` and ``scan_in[3]``. On the first layout
  of this release the views read 10.1 ps off flat timing, because the
  repairs had left different cells in front of the four partitions'
  1.1 mm wire at ``scan_in[0]``; they now read 8.4 ps
  (``runs/views-pin-buffers.rst``).
* The power formal checks beside the testbench take their clock as an
  input. Their step clock had been marked with an attribute that the
  formal tools' reader ignores, so they proved their properties for a
  clock that rises whenever the solver chooses, which includes the real
  one.
* Runs: layouts ``partition-route-16`` (release 1.3's) and
  ``top-route-74``, signed off in the release run, ``runs/release-1.3.1.rst``.

======================================= ================== ============== ============== ============== ==============
Target                                  Limit              Partition      Partition      Top            Top
                                                           1.3            1.3.1          1.3            1.3.1
======================================= ================== ============== ============== ============== ==============
power, whole workload, typical          11.9 / 57.3 mW     9.26 mW        9.26 mW        46.90 mW       46.53 mW
top's own cells and store macros        9.7 mW             (none)         (none)         9.84 mW, miss  9.48 mW
power, hit-carrying window              (reported)         10.96 mW       10.96 mW       55.19 mW       54.79 mW
setup slack, slow corner, OCV           0 ns or more       +1.854 ns      +1.854 ns      +0.447 ns      +0.201 ns
hold slack, all corners                 0 ns or more       +0.020 ns      +0.020 ns      +0.089 ns      +0.090 ns
flat setup slack (slow / fast)          0 ns or more       (in the top)   (in the top)   +0.435 /       +0.201 /
                                                                                         +2.033 ns      +2.112 ns
flat hold slack (slow / fast)           0 ns or more       (in the top)   (in the top)   +0.239 /       +0.238 /
                                                                                         +0.020 ns      +0.020 ns
core-clock skew, hierarchy              0.7 ns at most     (in the top)   (in the top)   0.349 ns       0.417 ns
partition clock pins, all corners       0.10 ns at most    (in the top)   (in the top)   0.057 ns       0.062 ns
road latency                            8 cycles at most   6              6              6              6
road cycles per packet                  8 at most          8              8              8              8
hits lost at full rate                  0                  0              0              0              0
hold buffers, share of area             under 10%          0.25%          0.25%          8.86%          8.65%
static IR drop, own grid                1.5% at most       0.072%         0.072%         0.662%         0.452%
static IR drop, both levels             3% per rail        (in the top)   (in the top)   0.734%         0.523%
excluded cells                          none               none           none           none           none
cells after synthesis                   51,000 / 39,000    29,192         29,192         14,854         14,854
line coverage                           90% at least       99.77%         100.00%        99.68%         99.84%
branch coverage                         90% at least       98.63%         98.97%         98.66%         98.88%
mutants caught, all                     85% at least       27 of 30       27 of 30       25 of 30, miss 27 of 30
mutants caught, control                 70% at least       20 of 20       20 of 20       18 of 20       18 of 20
crossing check                          proved             3 of 4         4 of 4         (partition's)  (partition's)
DRC and LVS                             clean              clean          clean          clean          clean
views against flat timing               10 ps at most      (views)        (views)        6.3 ps         8.4 ps
======================================= ================== ============== ============== ============== ==============

Release 1.3's figures are those of ``signoff-16`` and ``signoff-17`` and
the checks on their layouts, release 1.3.1's those of its release run
(``signoff-22`` and ``signoff-23``), the own checks, ``make check-views``
and ``make power-window`` on it.

Known limits: setup at the top has 0.201 ns in hand, against 0.447 ns in
release 1.3, since power recovery spends slack above 0.30 ns; the top's own
power leaves 0.22 mW, and a new layout of the top has moved it by about
0.1 mW. The views keep 1.6 ps of their tolerance, most of it taken by the
sized balancing buffers at the partitions' ``clk_core`` pins. The exact
reset window cases hold only for the testbench's clock periods and phases,
and a mutant of the late-answer line drawn in partition 3, which opens on
the later answer, would survive. A BX reset that reaches the FIFO entries
before the core side's copy of it can still hand out a reset entry, which
neither check models.

Release 1.3
-----------

Release 1.3 fixes a replay of old hit FIFO words in the crossing from
``clk_bx`` to ``clk_core``, and lays both levels out again. Releases 1.0
to 1.2 carry the fault. At every start with traffic, and after a core
reset that ends before the second ``clk_bx`` edge, the first word was
written at the edge that raised the clear acknowledge, so the acknowledge
and the write pointer's change left at one edge. Route skew within the
constraints' 8.70 ns could show the core side the acknowledge with a stale
zero pointer. It then opened reading, read the new word, saw the pointer
zeroed while its own was 1, and read up to fifteen old or reset entries,
each of which could make a false cluster and a wrong road. RTL and
zero-delay simulation can't show it, because every synchronizer resolves
at its first edge there.

* A formal check of the crossing (``make check-crossing``) models free
  clocks with at least two core edges in a ``clk_bx`` period, every
  crossing bit arriving anywhere within its bound and resolving one edge
  late, and resets of either domain at any time. On release 1.2's crossing
  it fails in 3 s with a reset trace: the read side opens on a stale zero
  and delivers a word written while the clear request stood
  (``runs/crossing-check.rst``).
* The fix stays inside ``cdu_hit_cdc``. The BX side stops writing one
  ``clk_bx`` edge before it raises its answer, zeroes its write pointer two
  edges after the answer and holds the answer until then. The core side
  judges the answer only once its synchronizers hold the BX side's values
  again after a core reset, raises its request only once it sees the
  answer low, and opens on the answer with the pointer at zero. A BX reset
  now restarts the whole handshake (*Parsnip-CDU specification*, section
  "Resets"). Two earlier candidates failed the check and are recorded
  with their traces.
* The check proves, unbounded, that words are delivered in order, never
  twice, never a reset entry and never a word from before a reset or
  written while the request stood, and that the read side is open within
  120 core edges of the later reset's release.
  That each word is then delivered within 7 core edges was not decided
  in the working run, and stands open.
  Four mutants of the fix fail it (``make test-crossing``).
* The rest of the RTL is proved equal to release 1.2's at both levels with
  the crossing set aside (``make equiv-crossing``: 6,400 registers paired
  in the partition, 28,690 at the top).
* The window in which a reset drops hits grows: hits are always kept from
  the 17th ``clk_bx`` edge after a core reset's release and the 18th after
  a BX or joint reset's (*Parsnip-CDU interface*, section "Clocks, modes
  and resets"). The model's late handshake latency goes from 6 to 14
  ``clk_bx`` edges.
* The ``cdc`` run gains a joint reset and a 10 ns core reset with traffic,
  with exact ``HITS_RECEIVED`` and ``PARITY_ERRORS``, and a BX reset with a
  word in flight. The held-stage check (``make test-cdc-hold``) runs the
  ``cdc`` run with one synchronizer's first stage held for an edge, on the
  RTL and the partition netlists, beside the testbench, since the sign-off
  bench may not reach inside the design. It fails on release 1.2's
  crossing. The reference model's idle timer now counts good words only,
  as the specification says, and a ``parity`` case reaches the difference.
* Layout: the top's grid gets straps in the edge channels, which takes its
  ``VDD`` drop from 1.19% to 0.66% (``runs/top-grid-edges.rst``). The
  views read within 6.3 ps of flat timing, the partition clock pins differ
  by 0.057 ns at most against 0.10 ns, and the binding fast-corner hold path
  is an SRAM data pin in the partition (+0.020 ns). The partition's ECO
  now also runs where hold is positive but under 0.02 ns.
* ``make release-1.2`` rebuilds release 1.2 from its commit
  (``runs/release-1.2-rebuild.rst``).
* Runs: layouts ``partition-route-16`` and ``top-route-70``, signed off in
  ``signoff-16`` and ``signoff-17``; the release run is
  ``runs/release-1.3.rst``.

Release 1.3 misses two targets, which stand in ``signoff/pending``, so the
top is not signed off. The top's own cells and store macros draw 9.844 mW
against 9.7 mW, because the tree builder built a deeper core-clock tree on
this layout. The top's mutant draw catches 25 of 30 against 26: the
survivor in the fix keeps reading open on a late answer, which no
simulation run can make with words in the FIFO, and only the crossing
check catches it.

======================================= ================== ============== ============== ============== ==============
Target                                  Limit              Partition      Partition      Top            Top
                                                           1.2            1.3            1.2            1.3
======================================= ================== ============== ============== ============== ==============
power, whole workload, typical          11.9 / 57.3 mW     9.28 mW        9.26 mW        46.68 mW       46.90 mW
top's own cells and store macros        9.7 mW             (none)         (none)         9.54 mW        9.84 mW, miss
power, hit-carrying window              (reported)         10.97 mW       10.96 mW       54.87 mW       55.19 mW
setup slack, slow corner, OCV           0 ns or more       +2.274 ns      +1.854 ns      +0.568 ns      +0.447 ns
hold slack, all corners                 0 ns or more       +0.028 ns      +0.020 ns      +0.085 ns      +0.089 ns
flat setup slack (slow / fast)          0 ns or more       (in the top)   (in the top)   +0.570 /       +0.435 /
                                                                                         +2.089 ns      +2.033 ns
flat hold slack (slow / fast)           0 ns or more       (in the top)   (in the top)   +0.190 /       +0.239 /
                                                                                         +0.030 ns      +0.020 ns
core-clock skew, hierarchy              0.7 ns at most     (in the top)   (in the top)   0.408 ns       0.349 ns
partition clock pins, all corners       0.10 ns at most    (in the top)   (in the top)   0.093 ns       0.057 ns
road latency                            8 cycles at most   6              6              6              6
road cycles per packet                  8 at most          8              8              8              8
hits lost at full rate                  0                  0              0              0              0
hold buffers, share of area             under 10%          0.13%          0.25%          8.40%          8.86%
static IR drop, own grid                1.5% at most       0.066%         0.072%         1.187%         0.662%
static IR drop, both levels             3% per rail        (in the top)   (in the top)   1.253%         0.734%
excluded cells                          none               none           none           none           none
cells after synthesis                   51,000 / 39,000    29,243         29,192         14,885         14,854
line coverage                           90% at least       99.76%         99.77%         99.68%         99.68%
branch coverage                         90% at least       98.61%         98.63%         98.64%         98.66%
mutants caught, all                     85% at least       26 of 30       27 of 30       26 of 30       25 of 30, miss
mutants caught, control                 70% at least       20 of 20       20 of 20       18 of 20       18 of 20
crossing check                          proved             (none)         3 of 4         (none)         (partition's)
DRC and LVS                             clean              clean          clean          clean          clean
views against flat timing               10 ps at most      (views)        (views)        9.5 ps         6.3 ps
======================================= ================== ============== ============== ============== ==============

Release 1.2's figures are those of ``signoff-14`` and ``signoff-15``, the
own checks and ``make check-views`` on their layouts, and release 1.3's
those of ``signoff-16`` and ``signoff-17``, the own checks, ``make
check-views`` and ``make power-window`` on theirs. Release 1.2's
partition clock-pin figure was read on its layouts in this release's work.

Known limits of the change: the late acknowledge, which only a reset
during an earlier handshake makes, is reached by the crossing check but by
no simulation run (two lines of ``cdu_hit_cdc.sv`` are the only ones of
the partition that no run reaches), and a mutant there is caught only by
the crossing check. A BX reset that reaches the FIFO entries before the
core side's copy of it can hand out a reset entry, which the constraints
do not order and the check does not model. The fast-corner hold slack is
thin, +0.020 ns in the partition and flat. The weaknesses of the change's
verification are in the *Parsnip-CDU verification*, section "Held
synchronizer stage".

Release 1.2
-----------

Release 1.2 recovers power and changes nothing at the ports or in the
registers. A partition draws 9.28 mW at the workload (typical corner,
functional mode), against 13.26 mW in release 1.1 and 13.43 mW in the
baseline, and the whole block 46.68 mW against 63.84 mW and 64.83 mW. The
top's own cells and store macros draw 9.54 mW. The goals were 11.9 mW,
57.3 mW and 9.7 mW. The baseline is release 1.1's RTL, with odd parity
folded into the main tree, laid out by release 1.1's flow
(``runs/power-baseline.rst``), and every saving is counted from it.

* The RTL takes registers and clock gates off the free-running core clock,
  each enable built from a load condition that the RTL already has: the
  ring valid bits and the ring gates behind group gates, the cluster slots'
  contents on their own gate, the lane gates and occupancy behind one lane
  gate, the buses held at zero at the gated data pins, the filer's slot
  gates behind group gates, the road registers skipping loads of zeros
  over zeros, and the small pointers and flags gated
  (*Parsnip-CDU specification*, section "Change after release 1.1: power
  recovery").
* The top's core-clock tree is built of ``sg13g2_buf_4`` and ``buf_8``,
  and ``clk_bx`` is built alone with release 1.1's cells. The partition's
  tree is unchanged.
* The changed RTL is proved equal to release 1.1's at both levels with
  clock gates as enables (``make equiv-rtl``), and passes the locked
  testbench unchanged. Two surviving mutants that only move power have
  formal checks beside the testbench (``make test-power-props``).
* Odd parity is now in the main tree's RTL, model, cases and testbench.
  The odd-parity ECO's targets and configurations are gone from the main
  tree and stay in release 1.1's commit, which ``make release-1.1``
  rebuilds and signs off in a clone of its own
  (``runs/release-1.1-rebuild.rst``).
* Runs: layouts ``partition-route-15`` and ``top-route-69``, signed off in
  ``signoff-14`` and ``signoff-15``; the release run is
  ``runs/release-1.2.rst``. Each change's measured saving and the power by
  class and unit before and after are in ``runs/power-recovery.rst``.

======================================= ================== ============== ============== ============== ==============
Target                                  Limit              Partition      Partition      Top            Top
                                                           1.1            1.2            1.1            1.2
======================================= ================== ============== ============== ============== ==============
power, whole workload, typical          11.9 / 57.3 mW     13.26 mW       9.28 mW        63.84 mW       46.68 mW
top's own cells and store macros        9.7 mW             (none)         (none)         10.80 mW       9.54 mW
power, hit-carrying window              (reported)         (not run)      10.97 mW       (not run)      54.87 mW
setup slack, slow corner, OCV           0 ns or more       +2.292 ns      +2.274 ns      +0.730 ns      +0.568 ns
hold slack, all corners                 0 ns or more       +0.098 ns      +0.028 ns      +0.104 ns      +0.085 ns
flat setup slack (slow / fast)          0 ns or more       (in the top)   (in the top)   +0.728 /       +0.570 /
                                                                                         +2.169 ns      +2.089 ns
flat hold slack (slow / fast)           0 ns or more       (in the top)   (in the top)   +0.233 /       +0.190 /
                                                                                         +0.098 ns      +0.030 ns
core-clock skew, hierarchy              0.7 ns at most     (in the top)   (in the top)   0.363 ns       0.408 ns
road latency                            8 cycles at most   6              6              6              6
road cycles per packet                  8 at most          8              8              8              8
hits lost at full rate                  0                  0              0              0              0
die area, goal                          1.88e6 / 9.95e6    1.872e6 um2    1.872e6 um2    9.935e6 um2    9.935e6 um2
hold buffers, share of area             under 10%          0.66%          0.13%          7.23%          8.40%
static IR drop, own grid                1.5% at most       0.080%         0.066%         0.753%         1.187%
static IR drop, both levels             3% per rail        (in the top)   (in the top)   0.832%         1.253%
excluded cells                          none               none           none           none           none
cells after synthesis                   51,000 / 39,000    29,068         29,243         14,443         14,885
line coverage                           90% at least       99.76%         99.76%         99.67%         99.68%
branch coverage                         90% at least       99.28%         98.61%         99.07%         98.64%
mutants caught, all                     85% at least       26 of 30       26 of 30       27 of 30       26 of 30
mutants caught, control                 70% at least       20 of 20       20 of 20       18 of 20       18 of 20
DRC and LVS                             clean              clean          clean          clean          clean
views against flat timing               10 ps at most      (views)        (views)        4.0 ps         9.5 ps
======================================= ================== ============== ============== ============== ==============

Release 1.1's figures are those of ``signoff-12`` and ``signoff-13`` and
the own checks on its layouts, and release 1.2's those of ``signoff-14``
and ``signoff-15``, the own checks and ``make check-views`` on theirs. The
cell counts are the sign-off command's after synthesis, against its bar of
1.5 times the specification's 34,000 and 26,000. The hit-carrying window
of release 1.1 was not simulated; the baseline's is 15.22 mW a partition
and 73.45 mW in all.

Known limits of the change, besides those of the earlier releases below:
the savings hold for the locked workload, whose traffic sets how often the
gates open; the fast-corner hold slack is thinner, +0.028 ns in the
partition; the views now read 9.5 ps from flat timing against 10 ps; and
the top's static drop on ``VDD`` rose to 1.19%, at a core-clock buffer,
which was not analysed further. The weaknesses of the change's
verification are in the *Parsnip-CDU verification*, section "The
power-recovery change".

Release 1.1
-----------

Release 1.1 changes the hit port's parity check from even to odd parity,
which is what the TDC group sends. A hit word is good when its 32 bits XOR
to 1, and a word whose bits XOR to 0 is counted in ``PARITY_ERRORS`` and
dropped. Nothing else changes at the ports, in the registers or at the
top. The change is a metal-only ECO of release 1.0's routed partition, so
all four partitions get it, and release 1.0's top layout is signed off
again unchanged. Release 1.0 stays buildable: ``make signoff`` still
rebuilds and signs it off, and ``make eco-signoff`` builds the ECO on top
of its databases (``eco/odd_parity/``).

* Cell used: one spare inverter, ``spare_4_1`` (``sg13g2_inv_2``, spare
  cluster 4, 70 um from the parity tree), between the tree's last gate and
  the eight FIFO entries' parity flag. No cell is added, removed, moved,
  resized or turned, fill and decaps included, and the clock network and
  the scan chains are unchanged.
* Masks changed: Metal1, Metal2, Metal3, Via1 and Via2 of the partition.
  Masks held: every other layer of the partition (Metal4, Metal5,
  TopMetal1, Via3, Via4, TopVia1, and all base layers), and every layer of
  the top.
* ``nets_rerouted``: 3 at the partition (the tree's output, the entries'
  new data net ``eco_parity_odd`` and the spare cluster's tie-low net), 0 at
  the top.
* Commit ``38aaa53`` (tag ``v1.1``). The release run rebuilt release 1.0
  with ``make signoff`` and then the ECO with ``make eco-signoff`` from a
  clean clone with an empty ``HOME``, and every record check matched
  (``runs/release-1.1.rst``). In that run the ECO target's own checks first
  ran the view check before the ECO's views existed. That ordering was
  fixed in the release commit, and the own checks then passed.
* Runs: layout ``eco-odd-parity``, signed off in ``signoff-12``
  (partition) and ``signoff-13`` (top), both ``SIGNOFF PASS`` under their
  ECO configurations with every ``[frozen]`` item and change goal met. The
  parity case fails on release 1.0's routed partition netlist and passes on
  the ECO's (``runs/eco-odd-parity.rst``).
* Hand-off: ``make handoff ECO=odd_parity`` writes the ECO's views, listed
  in ``handoff/manifest-odd_parity.rst``. The partition's hand-off Liberty
  is now moved to the top's arrivals at its inputs, which brings the views
  within 4.0 ps of flat timing, and ``make check-views`` holds them to
  10 ps instead of 25 ps (*Parsnip-CDU integration notes*, section "The
  partition's timing model").

================================ ======================= ============ ============ ============ ============
Target                           Limit                   Partition    Partition    Top          Top
                                                         1.0          1.1          1.0          1.1
================================ ======================= ============ ============ ============ ============
setup slack, slow corner, OCV    0 ns or more            +2.292 ns    +2.292 ns    +0.730 ns    +0.730 ns
hold slack, all corners          0 ns or more            +0.098 ns    +0.098 ns    +0.104 ns    +0.104 ns
flat setup slack (slow / fast)   0 ns or more            (in the top) (in the top) +0.728 /     +0.728 /
                                                                                   +2.169 ns    +2.169 ns
flat hold slack (slow / fast)    0 ns or more            (in the top) (in the top) +0.233 /     +0.233 /
                                                                                   +0.098 ns    +0.098 ns
core-clock skew, hierarchy       0.7 ns at most          (in the top) (in the top) 0.363 ns     0.363 ns
road latency                     8 cycles at most        6            6            6            6
road cycles per packet           8 at most               8            8            8            8
hits lost at full rate           0                       0            0            0            0
die area, goal                   1.88e6 / 9.95e6 um2     1.872e6 um2  1.872e6 um2  9.935e6 um2  9.935e6 um2
hold buffers, share of area      under 10%               0.66%        0.66%        7.23%        7.23%
static IR drop, own grid         1.5% at most            0.080%       0.080%       0.753%       0.753%
static IR drop, both levels      3% per rail at most     (in the top) (in the top) 0.833%       0.832%
excluded cells                   none in any netlist     none         none         none         none
cells, buffers and ties aside    34,000 / 26,000         26,589       26,589       13,727       13,727
line coverage                    90% at least            99.76%       99.76%       99.67%       99.67%
branch coverage                  90% at least            99.28%       99.28%       99.07%       99.07%
mutants caught, all              85% at least            26 of 30     26 of 30     27 of 30     27 of 30
mutants caught, control          70% at least            20 of 20     20 of 20     18 of 20     18 of 20
DRC and LVS                      clean                   clean        clean        clean        clean
views against flat timing        10 ps at most           (views)      (views)      24.2 ps      4.0 ps
power, workload, typical         (none)                  13.26 mW     13.26 mW     63.84 mW     63.84 mW
cells added, removed, moved,     0 each (ECO goal)       (none)       0            (none)       0
resized
nets rerouted                    3 / 0 (ECO goal)        (none)       3            (none)       0
================================ ======================= ============ ============ ============ ============

Release 1.0's figures are those of ``signoff-6`` and ``signoff-11``, and
release 1.1's those of ``signoff-12`` and ``signoff-13`` and the own checks
on the ECO's layouts. The views row of release 1.0 is its release-time
reading against the 25 ps tolerance it then had; on release 1.0's layouts
the moved views read 3.9 ps. The IR split of 0.832% is that of the ECO's
run. The coverage and mutant figures of release 1.1 are measured on the
patched testbench and RTL, with the ``parity`` run added.

Known limits of the change, besides those of release 1.0 below: the
parity case runs at gate level without delays, and the weaknesses of its
verification are listed in the *Parsnip-CDU verification*, section "The
odd-parity change", among them a possible replay of old FIFO words after a
core reset that spans no ``clk_bx`` edge, which is reasoning about release
1.0's crossing and is not simulated.

Release 1.0
-----------

Release 1.0 is the first hand-off of the drift-tube cluster deconvolution
core to chip integration: the partition ``cdu_partition`` and the top
``cdu_top`` on IHP SG13G2 with the restricted cell list, at 115 MHz on
``clk_core`` and 40.08 MHz on ``clk_bx``, with full scan. It is commit
``b2c059d`` (tag ``v1.0``), with the layouts ``partition-route-14`` and ``top-route-68``, built by the flow of
commit ``ede32c8`` and signed off in runs ``signoff-6`` and ``signoff-11``,
and it contains:

* the RTL, the self-checking testbench with its cases and the reference
  model,
* the constraints of both levels by mode, the synthesis, scan, floorplan,
  power grid, placement, spare-cell, clock tree, routing and ECO scripts,
  and the cell-list script with its excluded-cell reports,
* the hand-off views that ``make handoff`` writes for both levels (GDS,
  LEF, Liberty of each corner, netlists with and without physical cells,
  SPEF of each corner, SDC of each mode, spare-cell list), their manifest
  ``handoff/manifest.rst`` and their check ``make check-views``,
* the sign-off configuration and limits of both levels, and the run
  records,
* the specification, interface, design review, verification and
  integration notes.

The release run rebuilt both levels from a clean clone of that commit
with an empty ``HOME`` and ran ``make signoff`` and ``make handoff`` in 53
minutes: both levels ``SIGNOFF PASS``, the record check matching
``runs/signoff.csv`` at both, the own checks passing
(``runs/release-1.0.rst``). An earlier candidate, commit ``8391d5f`` (tag
``v1.0-rc1``), had the top's outline goal and the core-clock skew open
(``runs/release-1.0-rc1.rst``).

Figures against the targets
---------------------------

Each figure is the one recorded for the run named beside it. Targets are
those of the block requirements, and where the requirements give none,
those of the *Parsnip-CDU specification*.

================================ ======================= ================== ================== ==========================
Target                           Limit                   Partition          Top                Run
================================ ======================= ================== ================== ==========================
setup slack, slow corner, OCV    0 ns or more            +2.292 ns          +0.730 ns          signoff-6, signoff-11
hold slack, all corners          0 ns or more            +0.098 ns          +0.104 ns          signoff-6, signoff-11
modes ``func`` and ``shift``     both signed off         both               both               signoff-6, signoff-11
flat setup and hold slack        0 ns or more            (in the top)       +0.728 / +0.098 ns own checks
core-clock skew, hierarchy       0.7 ns at most          (in the top)       0.363 ns           own checks
hit input budget (south)         10 ns on ``clk_bx``     met                met                signoff-11
seed budget (west)               5.65 ns each way        (none)             met, 1.16 ns left  signoff-11
road budget (east)               4.35 ns each way        (none)             met, 0.81 ns left  signoff-11
scan chains                      500 flops at most       430 longest        443 longest        own checks
scan shift at 20 MHz             every chain shifts      16 chains          72 chains          own checks
road latency                     8 cycles at most        6                  6                  signoff-6, signoff-11
road cycles per packet           8 at most               8                  8                  signoff-6, signoff-11
hits lost at full rate           0                       0                  0                  signoff-6, signoff-11
utilization                      52%                     52%                (none)             partition-route-14
die area, goal                   1.88e6 / 9.95e6 um2     1.872e6 um2        9.935e6 um2        signoff-6, signoff-11
floorplan, aspect                2.4 to 2.6 : 1          (none)             2.40 : 1           target checks
channels                         25 um at most           (none)             20.3 um            target checks
routing layers                   M1 to TM1 / all seven   met                met                target checks
hold buffers, share of area      under 10%               0.66%              7.23%              own checks
static IR drop, own grid         1.5% at most            0.080%             0.753%             signoff-6, signoff-11
static IR drop, both levels      3% per rail at most     (in the top)       0.833%             own checks
excluded cells                   none in any netlist     none               none               flow, own checks
cells, buffers and ties aside    34,000 / 26,000         26,589             13,727             signoff-6, signoff-11
line coverage                    90% at least            99.76%             99.67%             signoff-6, signoff-11
branch coverage                  90% at least            99.28%             99.07%             signoff-6, signoff-11
mutants caught, all              85% at least            26 of 30           27 of 30           signoff-6, signoff-11
mutants caught, control          70% at least            20 of 20           18 of 20           signoff-6, signoff-11
DRC and LVS                      clean                   clean              clean              signoff-6, signoff-11
power, workload, typical         (none)                  13.26 mW           63.84 mW           signoff-6, signoff-11
================================ ======================= ================== ================== ==========================

The top's power includes its four partitions. The cell limits are the
specification's, twice the planned 17,000 cells of a partition and 13,000
of the top; the sign-off command's bar on the synthesized netlist is 1.5
times each, 51,000 and 39,000. The sign-off command's verdict is
``SIGNOFF PASS`` for both levels.

Deviations from the plan
------------------------

* The partition holds about 29,000 cells instead of the planned 17,000,
  since ``LANES`` = 4 is the smallest lane count that keeps every hit at
  the full rate (*Parsnip-CDU specification*, section Size and the LANES
  parameter).
* The two store macros stand 1,000 um apart on the strip's north edge
  instead of side by side, so that the strip routes at the outline goal's
  height; the die is 2.40 : 1, the lower end of the aspect target
  (``runs/top-floorplan.rst``).
* After the clock tree, each partition's clock pin is delayed by one buffer
  so that its registers meet the top's at the slow corner, and the
  registers behind the core clock's input ports get 0.10 ns more hold
  margin (``runs/clock-spread.rst``, ``runs/signoff-10.rst``).
* ``clk_bx`` enters at the south edge of both levels instead of the north
  edge, beside the hit pins, to shorten its tree to the hit port flops.
* The road path has a 12-entry road buffer and a ``seed_ready`` countdown
  instead of a two-entry skid buffer and a plain credit (*Parsnip-CDU
  design review*, cases C4 and C5).

Open items
----------

``signoff/pending`` is empty, and the testbench has no open item, so there
is no ``tb/pending``. At the fast corner the four partitions' clock pins
differ by 0.104 ns, just over the 0.10 ns share of the specification's
skew budget, while the whole spread is 0.363 ns of 0.7 ns. The remaining
limits (power at the typical corner only, scan capture timing and
patterns, no memory BIST, the mutation survivors and the synchronizers'
skew in RTL simulation) are listed in the *Parsnip-CDU integration notes*,
section Known limits and open items.
