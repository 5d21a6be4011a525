Parsnip-CDU verification
========================

The design is verified at the top level by one self-checking testbench,
``tb/cdu_tb.sv``, written from the *Parsnip-CDU interface* and not from the
RTL. It drives the four hit ports on ``clk_bx``, offers seeds and register
packets on the seed port, and checks every road packet against an expected
packet. The partition is tested where it stands in this testbench (instance
``dut.u_part0``), so both levels share the runs below.

Reference model and cases
-------------------------

``model/cdu_model.py`` is a cycle-stepped Python model of the partition
filter, the cluster builder, the top's filing and the road extractor. The
interface leaves several latencies open: the hit crossing into the core
clock, the cluster path, the seed decode and the register bus. The model
takes them from a timing set, and every stimulus is run twice, once with the
shortest and once with the longest latencies we expect. From release 2.0
the shortest crossing is the RTL's own in a simulation without delays,
read phase included (see "The single-port derivative" below), and the
longest lies six cycles later, an even count, so both give the same
spacing between any two hits. An answer that
differs between the two runs is reported by the generator, and the case is
changed until it no longer depends on timing. Where the specification itself
allows two outcomes, the generator writes both and the testbench accepts
either. Cluster numbers after a reset depend on which hits the reset
dropped, so the testbench masks that field in those answers.

The model steps in core cycles, by default at the period of ``clk_core``
in the design description (``designs/cdu_top.json``, which
``scripts/clock_period.py`` writes from the clocks file), 8.00 ns in
release 1.4, and it stops when that period can't be read. The generator
sets it to each run's own period, which the run's plusargs give (see "Core
period of the runs"). ``RETIRE_WAIT`` resets to 139 cycles there as in the
RTL. The generator places its stimuli in core cycles, so every spacing that
stands for a time is derived from the period and the reset value of the
wait. A case that misses its aim, a search that runs out, an answer that
depends on the model's timing where the case did not allow for it, and a
model note outside the cycles that a case meant, all make the generator
exit with a failure. A register read that the two timings leave a count or
two apart is written as a range and listed by the generator (the
``lanes full`` and ``partner after retirement`` counters of the ``filter``
run). With a spacing changed by hand in a copy (the compare window case
allowed two skips instead of three), the generator stops with::

    FAIL: filter: compare window edge at a wait of 138 meets 47 and 48 lane entries
    gen_cases: FAIL (1 cases miss their aims)

``tests/gen_cases.py`` builds the stimulus of every run and writes it to
``tests/cases/RUN/``:

============== ============================================================
File           Content
============== ============================================================
``hits.hex``   hit words and BX resets by ``clk_bx`` edge
``seeds.hex``  seed words with the earliest cycle at which each is offered
``ctrl.hex``   ``road_ready`` stalls, core resets and the end of the run
``expect.hex`` one record per accepted seed, with its alternatives
``xtab.hex``   workload only: expected road of every crossing
============== ============================================================

Each file names the command that wrote it in its first line. The cases are
committed with the generator, and ``python3 tests/gen_cases.py`` rewrites
them exactly.

How a packet is checked
-----------------------

Seeds are offered in file order, each from its own cycle until it is
accepted. Every accepted seed queues one expected record, and packets must
come back in acceptance order. The header is compared bit for bit with the
seed word, answer, flags, count and carried fields. Entries beyond
``carried`` must be zero, and so must all seven beats of a stale road or a
register answer.

The order of words from different partitions in a slot is free, and a
partition's own words keep their order. The testbench therefore splits the
carried entries by their partition field and requires each partition's
words to be a prefix of that partition's expected list. When the slot
holds 14 words or fewer, the prefixes must be the whole lists. The same
rule covers truncation and overflow, because the words that are stored,
and those that are carried, are always the first ones of each partition.

In directed cases every arrival has exactly one pending partner, so the
first-partner choice that the interface leaves free never arises. The
workload is built so that each track meets only its own hits, which makes
its filing crossings exact as well.

The following are checked in every run:

* ``seed_ready`` and ``road_valid`` are low during a core reset, and
  ``seed_ready`` is low at the first four ``clk_core`` edges after
  ``rst_core_n`` rises.
* Every accepted road seed has its first beat on the port within 8 edges
  of acceptance, plus one for every edge with ``road_ready`` low from the
  accepting edge to the one before the first beat. A seed accepted with
  nothing ahead of it and no stall must show its first beat at exactly 6
  edges. Register answers are exempt.
* While ``road_valid`` is high and ``road_ready`` low, the beat and its
  flags hold.
* ``road_first`` is on the first beat of each packet only, and a packet is
  exactly eight beats.
* A first beat comes only while an accepted seed waits for it, and a road
  seed whose first beat is still missing once its limit has passed fails
  at that edge, so a packet that never comes is caught before a later reset
  empties the queue.

The testbench samples every port at the rising edge of ``clk_core``, before
that edge's own updates. A seed is accepted at the edge at which it samples
``seed_valid`` and ``seed_ready`` high (edge 0), and the latency is the
number of edges from there to the first edge at which it samples
``road_valid`` and ``road_first`` high. The east port register is loaded at
edge 5, so the beat is on the port at edge 6, as the plan's six stages
give. In the ``latency`` run, for example, the seed of the first short
stall is sampled accepted at edge 316 and its header at edge 322. A
latency of 9 fails.

A run passes when its last line is ``BENCH PASS``. A mismatch prints the
seed with the expected and seen fields, the run carries on, and it ends
with ``BENCH FAIL``. A watchdog ends the run 4,000 cycles after its last
scheduled event if seeds are still waiting for packets.

Runs
----

Each run is selected with ``+test=NAME``. Both design descriptions list
the same twelve runs, which the sign-off command runs in the simulator with
the core period appended, and ``tb/sim.sh`` runs that list the same way.

============ ===============================================================
Run          What it checks
============ ===============================================================
workload     one hit per crossing in every partition (a four-layer track
             every eight crossings and lone hits between them, the two in
             turn first, so that both pass through every lane entry) for
             1,600 crossings, with delta-ray groups in place of the tracks
             for 200 crossings; 420 seeds offered every cycle with
             ``road_ready`` high, then 150 seeds with register reads mixed
             in; every road against the model; all counters at the end
resets       a core reset alone and a BX reset alone in mid-traffic, each
             with an access in the first cycle after it ends
config       every register: defaults, write and read-back, counters cleared
             by a write, bank read-back, reserved addresses, error answers
errors       parity errors, stale seeds, slots of 14, 15, 16 and 20 words,
             the reserved kind, random ``road_ready`` back-pressure
filter       after-pulse aliasing, every tube of every partition with an
             after-pulse and a hit 2,308 crossings later that only the sweep
             keeps from being one, the sweep clearing stale tubes while the
             tubes that differ from them in one bit of their number stay
             fresh, the 0/390/410 ns train, a ringing tube,
             a one-layer burst, the late-trailing pair, full lanes in every
             partition (a 255-cycle wait at one hit per crossing), 48 pairs
             in every partition whose second hit arrives 146 cycles after
             the first, after it has retired, delta rays made 1 to 4
             cycles before the pending hit's wait of 138 to 141 cycles ends,
             delta rays in both roles through every lane entry, history
             reads of layer 3 while a tube of layer 3 rings every crossing,
             the compare window's edge in every lane entry, the sweep
             across a late word of the previous period, in every lane
             entry of every partition a lone hit and a pair's opening hit
             that its partner finds while another hit's own flags are held,
             and hits that enter every lane of every partition in the cycle
             in which its oldest hit leaves, then 46 pending hits with none
             lost, and lanes drained through one slot after a wait of 255
             cycles, whose last entries leave 256 cycles after their
             deadline, then a hit at every edge with none lost
clusters     interleaved tracks, drift spread over 20 crossings, diagonal
             tracks, a cluster kept open 30 crossings and closed after 80,
             the mean-timer across the time wrap, and in every partition
             a cluster in each of the four cluster registers, joined at
             two tubes beyond its range, not joined by an open cluster
             three tubes away, and closed by its timer, both at the
             default wait and at waits of 141 cycles, with the next
             survivor 142 cycles after the last join (joins), and 142
             cycles, with it 144 cycles after (opens a cluster)
filing       tag aliasing after 2,048 crossings, a late cluster, a quiet
             period of 1,200 crossings, a restart under a held slot, and
             45 roads back to back for one slot while a restart of it
             waits, under a hit at every edge in three partitions, with no
             hit lost and the roads stale once the restart waits
latency      a long stall before acceptance, then stalls of 1 to 12 cycles
cdc          a BX reset with the FIFO empty at pointer 5, a 10 ns core
             reset between ``clk_bx`` edges while a packet is on the port,
             and a core reset 1 to 14 edges after a seed's acceptance, each
             followed by a seed that must find an empty table; a joint
             reset and a 10 ns core reset with a hit at every ``clk_bx``
             edge into them, each followed by exact ``HITS_RECEIVED`` and
             ``PARITY_ERRORS`` in every partition; a BX reset just before
             the core side reads a word, after which no parity error may
             be counted
spread       a long-drift, long-ToT cluster while another partition files
             64 crossings later
parity       bad words in mid-traffic, around a BX reset and a core reset,
             and the idle timer with only bad words
cdc at       a 10 ns core reset during the clear handshake of a 40 ns core
8.70 ns      reset and a BX reset, each with a hit at every ``clk_bx`` edge
             and counts exact from the handshake's rules
============ ===============================================================

Core period of the runs
~~~~~~~~~~~~~~~~~~~~~~~

The runs don't take the design's 8.00 ns. The testbench asserts both
resets 60 ns after time zero and, from then on, checks at every rising
``clk_core`` edge that ``seed_ready`` and ``road_valid`` are low during a
core reset. Its core clock rises at (k + 1/2) periods, so at 8.00 ns the
eighth edge falls at exactly 60 ns, in the time step in which the reset is
asserted, and the outputs are judged before the reset has acted. From a
start of zeros they are low anyway and the run passes. From all ones, or
from the random starts of the sign-off command's gate-level check, the
run fails at that edge, in RTL and netlist alike::

    [7] workload: ERROR road_valid high during core reset
    [7] workload: ERROR seed_ready high during core reset

The testbench is locked for release 1.4 and the design is not changed for
this, so the runs take a testbench period 2 ps longer than the design's,
8.002 ns, which moves the eighth edge to 60.015 ns. The testbench rounds
its half period to 1 ps, so 8.001 ns would run as 8.000 ns and fail too.
``scripts/clock_period.py --bench`` derives the period from the clocks
file: the design's period, plus 2 ps where a core edge would meet the
reset assertion. ``--write`` puts it into the plusargs of every run
except one with a case folder of its own, and ``--check`` fails while a
run is left without it (``tests/test_clock_period.sh``, case ``bench``).
The sign-off command's design check accepts a run within 1% of the clock.

The two ``cdc`` cases with exact reset windows need a late clear answer,
which in a simulation without delays needs three core periods to be longer
than a ``clk_bx`` period (26.10 against 24.95 ns at 8.70 ns, 24.00 ns at
8.00 ns). At 8.00 ns that answer can't occur, and a core-side copy of the
BX reset with or without its synchronizer behaves alike, so the two cases
keep 8.70 ns in a twelfth run with a case folder of its own:

=================================================================== ========== ==========================
Plusargs (the sign-off command adds ``+period_ns=8.0`` last)        Period     Cases
=================================================================== ========== ==========================
``+test=NAME +period_ns=8.002`` for the eleven runs above           8.002 ns   ``tests/cases/NAME``
``+test=cdc +cases=tests/cases/exact_windows +period_ns=8.70``      8.70 ns    ``tests/cases/exact_windows/cdc``
=================================================================== ========== ==========================

The testbench reads ``+period_ns`` with ``$value$plusargs``, which in
Verilator returns the first match on the command line. A small module that
prints its ``+period_ns``, built with Verilator 5.046, gives 8.70 for
``+test=cdc +period_ns=8.70 +period_ns=8.00`` and 8.00 for ``+period_ns=8.00
+period_ns=8.70``, and the sign-off bench check reports the periods that
the runs applied. The generator reads each run's period from its plusargs
in both design descriptions, fails if they differ or if a run names no
period or two, and runs the model at that period. The model's own default
stays the design's clock. The coverage and mutant checks run every entry
as they find it, the twelfth under the name
``test=cdc,cases=exact_windows,period_ns=8.70``.

Scripts that start the testbench themselves take the period from
``scripts/clock_period.py --bench`` too: ``tb/sim.sh`` for runs named on
its command line (it runs the design description's plusargs as they stand
otherwise), the held-stage check (``tb/hold/run.sh``) and the simulator's
runs in ``tools/``. The four-state reset check has a testbench of its own,
which asserts its resets at a falling edge and checks from the second
falling edge after that, so it keeps the design's 8.00 ns.

Every aim that stands for a time was derived again for the new clock and
the wait of 139 cycles, first at 8.00 ns and then at the runs' 8.002 ns.
The kinds and counts of stimuli stay those of release 1.3.1, apart from
the compare window case, whose pair count follows from its placement.

====================== ============================== ============================== ==============================
Run and case           Release 1.3.1 (8.70 ns, 127)   Release 1.4 (8.002 ns, 139)    Why
====================== ============================== ============================== ==============================
``workload``           drain 700 and tail 400 cycles, drain 761 and tail 435 cycles, the length in time (50.0 us)
                       5,746 cycles                   6,247 cycles                   and the hit-free share (20%)
                                                                                     stay
``config``, wait       127 written back               139 written back               reset value
``filter``, delta at   waits 126 to 129, pairs 43     waits 138 to 141, pairs 43     one below to two above the
retirement             or 44 crossings apart          or 44 crossings apart          reset value, spacing 1 to 4
                                                                                     cycles short of the wait
``filter``, compare    pairs 45 crossings (129        pairs 45 crossings (140        the spacing must equal the
window edge            cycles) apart, waits 127 to    cycles) apart, waits 138 to    wait, + 1 and + 2 and take in
                       129, 206, 167 and 172 pairs    140, 124 pairs each            the reset value
``filter``, partner    47 crossings, 134 cycles       47 crossings, 146 cycles       an entry stays 141 cycles
after retirement       against 129                    against 141
``filter``, entry and  53 crossings (152 cycles),     51 crossings (159 cycles),     24 spacings in a row must be
retirement             wait 151                       wait 158                       whole cycles at every edge
``clusters``, cluster  41 crossings, wait 116,        46 crossings, wait 142,        both spacings at one gap
timer                  spacings 117 and 118           spacings 143 and 144           need a gap of about half a
                                                                                     cycle over whole ones
``spread``, C2 seed    cycle 448                      cycle 478                      middle of the filing window
``cdc``, 10 ns core    4.0 ns after the falling       3.7 ns after it                0.35 ns before a core edge,
reset                  edge                                                          4.0 ns met the edge
``parity``, idle       500 crossings are 1,434        1,559 cycles, idle clear 328   the idle clear stays at
timer                  cycles, idle clear 357         crossings after the hit        1,024 cycles, at least 14
                       crossings after the hit                                       crossings from a bad word
exact reset windows    in ``cdc``                     own run at 8.70 ns             a late answer needs 3 core
                                                                                     periods over a ``clk_bx``
====================== ============================== ============================== ==============================

The seed of C2 must read crossing X after partition 0's last word for it
and before partition 1's first word for X + 64. At 8.00 ns and at 8.002 ns
the model's two timings both meet that for offers at cycles 472 to 485,
and at 8.00 ns the RTL meets it from 474 to 500. The 10 ns core reset began 4.0 ns after a falling
``clk_core`` edge, which at 8.00 ns is the next rising edge, and the
testbench's check that ``road_valid`` is low in a core reset then raced the
road port's own reset. The generator now fails any core reset edge within
0.2 ns of a ``clk_core`` edge.

From 8.00 to 8.002 ns the core clock slips 2 ps a cycle against
``clk_bx``, which keeps 24.95 ns. That is 12.5 ns over the 6,247 cycles of
the workload and 55 ns over the 27,644 cycles of ``config``. Stimuli placed
in core cycles therefore meet ``clk_bx`` at other phases, and the searches
that look for a phase find other crossings. The expected answers changed in
two runs only, and every other run keeps its expected records bit for bit:

====================== ============================== ============================== ==============================
Run and case           8.00 ns                        8.002 ns                       Why
====================== ============================== ============================== ==============================
``workload``           6,249 cycles                   6,247 cycles, 601 seeds 1 or   drain and tail set in time
                                                      2 cycles earlier, same roads   (49.99 us)
``config``, counters   34 hits from crossing 7,242,   2 crossings later, times 64    the cases start about 22,600
and bank read-back     times from 34,496 bins         bins later, and so are the 8   cycles into the run, 45 ns
                                                      bank read-back answers         later at 8.002 ns
``filter``, entry and  59 crossings (184 cycles),     51 crossings (159 cycles),     51 crossings are 159.02
retirement             wait 183                       wait 158                       cycles at 8.002 ns, close
                                                                                     enough to whole for 24
                                                                                     equal spacings
``filter``, compare    124 pairs at each wait         124 pairs at each wait, on     phase search
window edge                                           other crossings
``clusters``, cluster  gap 46, wait 142               gap 46, wait 142, the eight    phase search
timer                                                 cases up to 9 crossings moved
``cdc``, BX reset with reset at crossing 2,021        crossing 2,025                 search for a core edge 0.5 to
a word in flight                                                                     3.5 ns after a ``clk_bx`` edge
``cdc``, joint and     39,885.7 and 43,778.3 ns       the same times                 placed in time, written as
10 ns core resets                                                                    other cycles and offsets
``parity``, core reset 6.6 ns after cycle 2,891,      25.8 ns after it, bad word at  the slip of 5.8 ns leaves
                       bad word at crossing 930       crossing 931, one lone hit     crossing 930 only 0.8 ns
                                                      less in every partition        after the cycle, under the
                                                                                     2 ns that the case needs
====================== ============================== ============================== ==============================

In ``parity`` the silent span around the core reset grows by a crossing,
so ``HITS_RECEIVED`` reads one less in every partition, after the reset
and at the end, and ``NO_PARTNER`` (partitions 0 to 2) or ``SURVIVORS``
(partition 3) one less after the reset. In ``resets``, ``errors``,
``filing`` and ``spread`` only the seeds move, up to four cycles earlier,
and ``latency`` and the twelfth run are unchanged.

The workload prints the three figures that the limits bound:

========================== ==================================================
Figure                     How it is measured
========================== ==================================================
``road_cycles_per_packet`` cycles between the last beats of the first and the
                           last of the 420 sustained packets, divided by 419
``road_latency_cycles``    worst edges from acceptance to the first beat,
                           as counted above, over the accepted road seeds
                           with no stall
``hits_lost``              sum of the four partitions' ``HITS_LOST``, read
                           over the register path after the traffic
========================== ==================================================

The workload run is also the activity for power.

Review cases
------------

============ ============ ===================================================
Case         Run          Stimulus and expected outcome
============ ============ ===================================================
R1           workload     seeds every cycle with register reads of four
                          partitions mixed in; every road within 8 cycles
R2           filter       one tube hit four times 66 to 72 crossings apart,
                          then 2,060 crossings later with other tubes of the
                          partition hit every 100 crossings; no after-pulse
R3           filter       hits at 0, 499 and 525 bins on one tube (dead time
                          512 bins), and a tube hit on twelve crossings in a
                          row; after-pulses as the interface defines them
R4           workload,    no hit lost at one hit per crossing; 60 hits in
             filter       one layer, none lost
R5           filter       partners with drift 58 and 922 bins, the second
                          with 150 ns ToT and sent 37 crossings later; both
                          kept
R6           clusters     track A on four layers and pair B 15 tubes away,
                          arriving A0 B0 A1 B1 A2 A3; one cluster each
R7           clusters     drifts of 100 to 900 bins (28 crossings); the seed
                          for the collision finds all four words
R8           filing       a seed 2,048 crossings after a filing is stale;
                          a late pair for crossing N leaves N + 64 intact
C1           clusters     ``T_max`` = 1,024, ``t_a`` = 65,500 and ``t_b`` =
                          100; filed under crossing 2,033
C2           spread       a pair with drifts 950 and 30 bins joined by two
                          hits 940 bins later with 199 ns ToT, while another
                          partition files crossing X + 64; the seed for X
                          must find all four words
C3           filing       1,200 quiet crossings, then a filing and a tube hit
                          2,050 crossings after its last hit; no word
                          dropped, no after-pulse
C4           filing       ``road_ready`` low for 400 cycles once the seed
                          for N is accepted behind another packet, while
                          crossing N + 64 restarts its slot; the packet
                          carries N's words or is stale, never a mix
C5           latency      seed A at 0, B at 8, ``road_ready`` low from 9 to
                          99; every later seed meets the latency limit
C6           cdc, resets  BX reset at FIFO pointer 5 and a 10 ns core
                          reset; ``HITS_RECEIVED`` counts no replayed word
============ ============ ===================================================

For R3 the interface decides the outcome: an after-pulse never becomes its
tube's newest hit, so the hit at 525 bins is compared with the one at 0 and
passes.

Results
-------

Release 2.0's results are given under "The single-port derivative" below.
All twelve runs pass in the simulator on the RTL of release 1.4, eleven
at 8.002 ns and the twelfth at 8.70 ns, from a start of zeros, of ones and
of random values (``tb/sim.sh`` with ``START`` 0, 1 and 2). The sign-off
command's bench, coverage and gate-level checks pass at both levels on
commit ``8c5cc59`` (``so-top-gate`` and ``so-part-gate``). The gate-level
check runs every run on the synthesized and the final netlist of each
level, from three random starts and from all ones, 24 of 24 items at
each level. It read the layouts of the main build at the time, whose
``final.def`` SHA-256 begins ``464f43cc`` at the top and ``8901dac9`` at
the partition. The bench check reports the periods the runs applied::

    clock/clk_core  period_ns is 8.0; the runs applied 8.002, 8.7 ns

The runs' simulation takes 16.3 s at the top and 20.4 s at the partition,
against 40 s for all runs together, most of it in ``filter`` and
``config``. The figures below are from the ``workload`` run of
``so-top-gate``, and are those of release 1.3.1.

========================== ======== ==========================================
Figure (run ``workload``)  Value    Limit
========================== ======== ==========================================
``road_cycles_per_packet`` 8.00     at most 8
``road_latency_cycles``    6        at most 8
``hits_lost``              0        0
========================== ======== ==========================================

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Both are measured by the sign-off command over the twelve runs, with no
coverage exclusion. The figures below are from its coverage checks
``so-top-gate`` and ``so-part-gate`` on commit ``8c5cc59``, release 1.4's
RTL with the cases made at 8.002 ns and the exact reset windows at
8.70 ns. They are release 1.3.1's to the line, and so were those of the
cases made at 8.00 ns (``so-top-bench`` and ``so-part-bench``). Lines 207 and 208 of
``cdu_hit_cdc.sv``, which close reading on a late answer, are reached only
by the twelfth run.

================= =============== ============= ==============================
Level             Lines           Branches      Not reached
================= =============== ============= ==============================
``cdu_top``       1,247 of 1,249  442 of 447    counter saturation in the top
                                                registers, the ``test_mode``
                                                bypass of a reset
                                                synchronizer, a full
                                                two-entry seed queue, a word
                                                entering and leaving the
                                                cluster output queue or the
                                                survivor queue in one cycle
``cdu_partition`` 859 of 859      289 of 292    the ``test_mode`` bypass, a
                                                word entering and leaving the
                                                cluster output queue or the
                                                survivor queue in one cycle
================= =============== ============= ==============================

Release 1.4's draw with the default seed, on commit ``8c5cc59`` with the
cases at 8.002 ns and the twelfth run at 8.70 ns (``so-part-mut2`` in
356 s and ``so-top-mut2`` in 916 s, four cores), catches what release
1.3.1's did, and leaves the same survivors, each explained below. The
draw on commit ``ac0b640`` with the cases at 8.00 ns (``so-part-mutants``
and ``so-top-mutants``) gave the same counts and survivors:

================= =============== =============== =========================== ==========================
Level             All modules     Control logic   Survivors                   Bars
================= =============== =============== =========================== ==========================
``cdu_top``       27 of 30        18 of 20        5, 12, 32 (all), 97, 101    26 of 30 and 14 of 20
                                                  (control)
``cdu_partition`` 27 of 30        20 of 20        8, 13, 23                   26 of 30 and 14 of 20
================= =============== =============== =========================== ==========================

The top's mutants 10 (reading left open on a late answer) and 13
(``test_mode`` inverted in the core side's copy of the BX reset) are caught
in the run at 8.70 ns (2 and 1 errors), in both draws. With the draw's
mutated bench both pass the eleven runs at 8.00 ns, so without the twelfth
run the top would catch 25 of 30, under the bar. The earlier draws follow.

Mutants were drawn with the sign-off command's default seed, first on the
commit "Cases: the compare window's edge at waits of 127 to 129 through every
lane entry" (runs ``mutants`` of both levels), again with the same
results in ``signoff-2`` and ``signoff-3``, in ``signoff-4`` and
``signoff-5`` with the case that catches the top's mutant 100, and in
``signoff-6`` (partition) and ``signoff-9`` (top) with the case that
catches mutant 91, and again with the same results in ``signoff-11`` (top).

================= =============== =============== ==========================
Level             All modules     Control logic   Bars
================= =============== =============== ==========================
``cdu_top``       27 of 30        18 of 20        26 of 30 and 14 of 20
``cdu_partition`` 26 of 30        20 of 20        26 of 30 and 14 of 20
================= =============== =============== ==========================

The top's survivors in ``signoff-3`` were 5, 13, 33 (all modules) and 91,
95, 99, 100 (control). In ``signoff-9`` and ``signoff-11`` they are 5, 13, 33, 95 and 99, each
explained below. Mutant 107, the head entry's late delta match, is
caught by the ``filter`` run's compare window case.

Mutant 100 held the "own" input of one entry's partner flag at 1 (entry 10
of lane 2 in partition 0). The flags of an entry are clocked only when one
of its own events occurs, so the mutant shows only when a later hit
partners that entry in the cycle in which the previous hit's own flags are
still held: the entry then takes the held partner time in place of its
partner's, and a cluster that it opens is filed under the wrong crossing.
The ``filter`` run's case "pairs and lone hits in every lane entry" makes
that happen in every lane entry of every partition, with the held time 64
bins away, so that the pair would be filed 13 crossings early. Run on the
sign-off command's mutated netlist, it fails with mutant 100 (the road of
crossing 369 comes back stale), and on the RTL it passes.

Mutant 91 took ``retire`` as 0 in the term ``allocate && !retire`` of one
lane's entry count (lane 2 of partition 2), so a hit that entered the lane
in the cycle in which its oldest hit left raised the count with nothing to
lower it. The count then runs ahead of the entries, and once it reaches
``DEPTH`` the lane stands full with entries free, so the partition holds
fewer than 48 pending hits and loses hits that the RTL keeps. The
``filter`` run's case "entry and retirement in one cycle" sets the wait to
183 cycles and sends lone hits on 24 crossings in a row and again 59
crossings (184 cycles) later, where the spacing does not depend on the
crossing's latency (151 cycles and 53 crossings at 8.70 ns). Each hit of the second group then enters its lane in
the cycle in which the hit 24 before it leaves, six times in every lane of
every partition. 22 more hits take every partition to 46 pending hits, and
``HITS_LOST`` must then read 0. A lane that counted those six hits twice
stands full with six entries, so at least four hits are lost. Run on the
sign-off command's mutated netlist, the ``filter`` run fails with mutant 91
(partition 2 reads 8 lost hits) and passes with no mutant, and on the RTL
it passes.

The partition now meets its bars. Mutants 15, 90 and 93, which drop a
delta match that reaches the head entry as it retires, are caught by the
``filter`` run's compare window case. Its survivors are 7, 8, 13 and 22,
all four explained below.

The survivors below no bench input can show at the top's ports, so no test
is written for them:

* The road extractor's header flag without reset (top mutant 99). It is
  loaded at every edge from the extractor's state, which a reset holds idle
  for the two or more edges of the synchronizer's release.
* The retirement order entries 16 and 28 with bit 0 held at 0 (partition
  mutants 13 and 22). Hits go to the lanes in turn and leave in arrival
  order, so the lane next in turn is full only when every lane is, no lane
  is ever skipped, and order entry ``e`` always names lane ``e`` modulo 4,
  which is even for both.
* ``c_match`` of the cluster builder without reset (top mutant 33). It is
  read only through ``c_valid``, and ``c_valid`` is never high before the
  register has been loaded from stage B.
* The road's slot hold released after its first cycle (``reads_left``
  stuck at 0, top mutant 95). The store reads go two entries a cycle from
  entry 0, and a restart writes at most two entries a cycle from entry 0
  in a later cycle, so no entry is overwritten before the road reads it.
* The read-back grant allowed in two cycles in a row (top mutant 5). The
  second read is of the same address, and its extra ``cfg_ack`` comes when
  the top no longer waits for one.
* ``test_mode`` inverted in the core-side BX reset synchronizer (top mutant
  13), and its flops without reset (partition mutants 7 and 8). They move
  the core side's view of a BX reset by a cycle, and the interface leaves
  the fate of hits that near a reset edge open.

Each review case of the second review was run on the design as it stood:

==== ======== ==================================================================
Case Result   Detail
==== ======== ==================================================================
C1   pass     the pair across the wrap is filed under crossing 2,033
C2   pass     partition 0 sends its last word for X at cycle 436 and
              partition 1 its first word for X + 64 at cycle 462, so the seed
              window is 26 cycles (9 crossings) wide; the seed at cycle 448
              finds all four words
C3   pass     no word dropped and no after-pulse after 1,200 and 2,050 quiet
              crossings
C4   pass     the held road carries crossing N's four words
C5   pass     no accepted seed exceeds 8 cycles plus its own stall cycles
C6   pass     ``HITS_RECEIVED`` counts no replayed word after either reset
==== ======== ==================================================================

The latency check was seen to fail: with its bound lowered to 5 edges,
every road seed of the ``latency`` and ``workload`` runs fails it. The
check on a missing first beat was seen to fail on a copy of the RTL in which
the road extractor's header flag keeps its value through a core reset
(sign-off mutant 99 of the top): the core reset 3 edges after acceptance
leaves a stray header on the port and the next seed gets no packet.

The checks were seen to fail on bad input. On the first RTL that landed,
``seed_ready`` rose at the third ``clk_core`` edge after ``rst_core_n`` rose,
and the ``resets`` and ``cdc`` runs failed on it until the RTL was changed.
A clock-gate model of our own that sampled its enable at the falling edge
missed ``road_ready`` changes and made the beat-hold check fire in the
``errors`` and ``latency`` runs; with a latch like the kit's they pass.

The testbench asserts both resets only after each clock has run for a few
edges. A two-state simulator starts every flop at zero, so a reset that is
low from time zero gives the synchronizers' outputs no falling edge, and
flops with an asynchronous reset behind a clock gate then keep their
initial value.

Settled probes
--------------

Three probes found the RTL doing something that the interface did not
decide. The interface now fixes each outcome as built, and a run demands it.

Sweep across a late word
  Hit words leave the TDC after their trailing edge, so a word can reach the
  partition after one from the next 64-crossing period. The old rule ("two
  or more periods behind, modulo 32") then cleared every tube whose newest
  hit lay one period ahead of the latest arrival. In the workload this let
  an after-pulse through on layer 0 tube 6 of partition 1 (a hit at 18,895
  bins, 257 bins after its primary at 18,638, with a late word from the
  period before in between). The sweep now clears a tube only two to
  fifteen periods behind. The ``filter`` run demands this in every
  partition with that tube and those times, and with latest arrivals 1, 2,
  15 and 16 periods ahead of a tube's newest hit: three after-pulses where
  the old rule gives one. The workload's lone hits again carry leading
  times 14 to 17 crossings after the tracks' own crossing, as first
  written, and its ``AFTERPULSES`` reads are demanded too. On a copy of the
  RTL with the old rule, ``filter`` fails with 18 errors and ``workload``
  with 6.

Lane compare window
  A new hit is compared with every hit that arrived at most
  ``RETIRE_WAIT`` + 1 cycles before it. The ``filter`` run ("compare window
  edge") sends pairs 140 cycles apart at waits of 140, 139 and 138 cycles,
  so the spacing is ``RETIRE_WAIT``, + 1 and + 2. The pairs are placed until
  their first hits have sat in every entry of every lane in both roles, as
  the low hit that the later one makes a delta ray and as the high hit that
  makes the later one a delta ray. Each partition must count one delta ray
  per pair at 140 and 139 and none at 138.

Cluster timer
  A survivor that reaches the builder at most ``RETIRE_WAIT`` + 1 cycles
  after the cluster's last join still joins it. The ``clusters`` run
  ("cluster timer") sends, in each of the four cluster registers, a second
  pair 142 cycles after the last join at a wait of 141, whose words must
  be filed under the first pair's crossing, and one 144 cycles after at a
  wait of 142, which must open a cluster of its own. Survivors are an even
  number of cycles apart from release 2.0, so the two edges need waits of
  opposite parity.

The spacing of two arrivals in core cycles depends on the ``clk_bx`` edge
at which the crossing hands a hit over. Up to release 1.4 the generator
placed these pairs only where the spacing came out the same for each of
the next four ``clk_bx`` edges, because the model's crossing latency was
only a bound. A first version of the compare window case that ignored this
expected 106 delta rays at a wait of 128 and the RTL gave 107, from one
pair whose spacing was 130 cycles by the model's edge and 129 by the
RTL's. From release 2.0 the model takes the crossing's latency as the RTL
has it, and a pair is placed only where both arrivals stay put with the
``clk_bx`` edges moved 0.5 ns either way.

Limits of RTL simulation
------------------------

* The two reset synchronizers of one domain resolve on the same edge in
  simulation. The case of C6 in which they resolve a cycle apart cannot be
  made without forcing signals inside the design, so it rests on the
  crossing check, on review and on the held-stage check below, which
  forces one synchronizer beside the testbench.
* The counters' saturation at 0xFFFF is not reached in any run: the
  fastest counter moves once per crossing, so 65,535 events take about
  190,000 cycles, far beyond the time the runs may take.
* Hits within a few crossings of a reset edge are treated as lost or kept,
  either way, and the runs check only what follows from both. The two
  cases under "Exact reset windows" below are the exception.
* The testbench's own reset at the start of every run is not in the
  reference model. The first hits of a run come 15 ``clk_bx`` edges after
  the later release, which is past the end of the clear handshake in a
  simulation without delays (11 edges at most) but inside the window that
  the interface leaves open (up to 17 edges). A simulation with delays
  would need later first hits.
* A BX reset reaches the FIFO's write side and the core side's copy of
  the BX reset at once in simulation. In the layout the two are reached by
  one reset net over different paths, and the constraints bound each path
  but do not order them. Up to release 2.0 a core edge that read between
  the two arrivals took a cleared entry, counted in ``HITS_RECEIVED`` and
  ``PARITY_ERRORS``. No run of the testbench shows this window. The
  held-stage case of "FIFO entries without reset" below opens it by
  forcing the copy, and fails on release 2.0.
* A reset that asserts close to an edge is seen by every flop at that edge
  alike in simulation. In the layout each flop and clock gate resolves it
  on its own, and in release 2.1 the read side's flops could take the
  core side's copy of the BX reset differently at one edge. This rests on
  the crossing check's capture windows (below).
* The lane capacity is taken at ``LANES`` = 4 and ``DEPTH`` = 12, the RTL's
  defaults, which the testbench does not override.
* At 8.00 ns no run shows a late clear answer. The two cases that need one
  run at 8.70 ns, so the top's mutants 10 and 13 and three faulty crossings
  of the held-stage check are caught only at the old period, and at the
  product's clock the late answer rests on the crossing check.
* The testbench judges ``seed_ready`` and ``road_valid`` at every core edge
  from its reset assertion at 60 ns on, including an edge in the time step
  of the assertion itself, before the reset has acted. The runs sit 2 ps
  off the design's 8.00 ns only to keep a core edge off that instant. A
  testbench period that puts a core edge at 60 ns (any period for which
  60 ns is a whole number of periods plus a half) passes from zeros, in the
  RTL bench, coverage and mutant checks, and fails the gate-level check
  again from its random and all-ones starts. ``scripts/clock_period.py``
  guards this one instant only.
* The runs are not at the product's exact clock. The 2 ps a cycle add up to
  12.5 ns against ``clk_bx`` over the workload, so the cases and the
  workload's activity for power are those of 124.97 MHz. The cycle figures
  (cycles per packet, latency) don't depend on it.
* Every run keeps its period only because the simulator takes the first
  ``+period_ns`` on its command line. A sign-off command or simulator that
  took the last would run all twelve at 8.00 ns. From zeros, ``filter``
  (8 errors), ``clusters`` (64) and the twelfth run (16) then fail, so the
  change would be seen, not passed over.
* The model's late drop window (14 ``clk_bx`` edges) is a bound reasoned
  from the synchronizer stages and path bounds at either clock, not walked
  edge by edge, and the cases stay silent up to two edges past it.
* The spread case's seed must read its slot between two filings that the
  model's timings place only roughly. At 8.00 ns the model leaves offers at
  cycles 472 to 485, and the RTL takes 474 to 500, so the seed at 478 has
  four cycles of margin on the RTL's early side. At 8.002 ns the model
  gives the same cycles, and the RTL's window was not measured again.

Crossing check
--------------

The hit FIFO crossing has a formal check beside the testbench (``make
check-crossing``, ``tests/crossing/README.rst``), because RTL simulation
resolves every synchronizer at its first edge. It models free clocks,
every crossing bit arriving anywhere within its bound of one core period
(8.00 ns) and resolving one edge late, and resets of either domain at any
time. Properties 1 and 2 hold for every core clock with two or more edges
in each ``clk_bx`` period, and the bounded properties are taken at the
block's clocks, three or four core edges a ``clk_bx`` period at 8.00 ns.
Property 4 (a word written once both resets have been released for K core
edges is delivered within M) is proved from property 3 and two lemmas, each
proved in a task of its own, since as one task it was still undecided after
an hour. K = 141 and M = 7 are derived in the check's notes (117 and 7 at
8.70 ns, where release 1.3.1 took K = 120).

========================================= ========== ============ ==========
Property                                  Task       Result       Solver, s
========================================= ========== ============ ==========
1, 2: order, no reset entry, no replay    safety     proved       884
3: read side open within K = 141          open       proved       3,302
4a: FIRST's entry read within M = 7       read       proved       133
4b: FIRST's entry holds FIRST until read  entry      proved       1
4: delivered within M = 7 (from 3, 4a,    delivery   proved       2
4b)
covers of the four reset cases and more   reach      7 of 7       532
========================================= ========== ============ ==========

The figures are those of the design's run in ``make test-crossing`` on
commit ``9fddf37``, which passes in 3,303 s with two solver threads at a
time on a shared machine (``runs/crossing-check.rst``, section "The 125 MHz
grade"). The ``open`` task sets the time and ended 298 s short of its
limit of 3,600 s. ``make check-crossing`` alone, with four solver
processes, proves all six tasks in 2,225 s on commit ``1ea1d39`` and in
1,895 s in release 1.4's release run (``open`` 1,894 s). At 8.70 ns the
same derivation's K = 117 is proved in 1,072 s. Each task fails on at least one faulty crossing in ``make
test-crossing``, which also runs release 1.2's crossing and eight
mutants. Two of these mutants (the
pointer zeroed on the answer, the answer not held) are harmless at the
block's 8.00 ns clocks and fail only with two core edges in a ``clk_bx``
period. Lemma 4a also holds with M = 5 at both clocks and fails with
M = 4, so the specification's M = 7 has two core edges of margin.

The ``reach`` task's cover of the late answer (a request cut short by a
reset, then an answer seen rising while reading is open) is reached at
step 27 with three core edges in every ``clk_bx`` period. This is the
case that the zero-delay ``cdc`` runs can't show at 8.00 ns.

Release 2.0 reads the FIFO only while ``read_phase`` is high. The phase
does not enter the handshake, so K = 141 stands, and it delays a word by
one edge at most: lemma 4a now holds with M = 6 and fails with M = 5, so
the specification's M = 7 has one core edge of margin. A seventh task,
``burst``, proves property 5: at most four words are read at consecutive
read phases, from which the specification derives a read-back's longest
wait on one single-port bank (six cycles). Unlike the other tasks it is
seen failing only on a bound of three, since none of the faulty crossings
that we tried lengthens the runs (a listed weakness). ``make
check-crossing`` on the files of commit ``7dffbee``, before that task was
added, proves the six tasks in 1,759 s with three solver processes
(``open`` 1,757 s). ``make test-crossing`` on commit ``2a28808`` sees
release 1.2's crossing and the eight mutants fail as before and proves
all seven tasks of the design in 2,789 s, where ``safety`` took 2,787 s of
its 3,600 s limit. ``make check-crossing`` on the same check files then
proves the seven tasks in 2,585 s with two solver processes. The runs are
in ``runs/crossing-check.rst``, section "Release 2.0".

A reset clears its flops at any moment of the other flops' cycles. The
check resolves each such change that falls in the step of an edge at
every flop bit and clock gate that samples it, before or after on its
own, as it does at the synchronizers' first stages. Release 2.1's read
logic took ``bx_running`` straight from the copy of the BX reset, so a
read-phase edge in the copy's capture window could set ``word_valid``
while the word register's gate stayed closed, and the register's last
word was delivered again. The check fails release 2.1's crossing on
property 1 in seconds. The design samples the copy with one core flop
and is proved in all nine tasks, where property 6 (task ``stop``) proves
that the read logic sees the BX reset from the third core edge after it
falls, so that at most one word is read after the fall and the cleared
write pointer is never used (``runs/crossing-reset-sample.rst``).

The ``safety_skew`` task goes further and lets each flop and clock gate
see each output that a reset clears before or after on its own, as skew
inside one reset tree can show it. Release 2.2 fails it on property 1: at
a ``clk_bx`` edge in the BX reset's spread, the entry gate decoded from
the write pointer opens for an entry that still holds an unread word, and
the entry takes a partly cleared port word, which the read after the fall
delivers. The design writes the entries at an entry select and from a
data register that have no reset, and the task proves properties 1 and 2
on it. It is part of ``make check-crossing`` (``runs/crossing-entry-select.rst``).

A scan of each level (``tests/crossing/reset_spread.py``) lists every
element that a reset does not clear but that loads from flops it clears
and is read outside it. At both levels these are the synchronizers' first
stages, the sample of the BX reset's copy, and the hit FIFO's entries,
entry gates and select, which may load only from the write decision. The
scan runs with the own checks of ``make signoff``, and CI sees it fail on
four faulty designs (``tests/crossing/README.rst``, section "State
outside a reset"). It does not follow a memory's content past a reset: a
history bank word written in the core reset's spread can be damaged, and
a ``BANK_DATA`` read-back of it before it is written again returns it as
it stands. The arrival stage and the road extractor read such words only
behind flags that the core reset clears.

Single-port history banks
-------------------------

Each history bank of release 2.0 is a single-port macro, and its wrapper
asserts at every core edge that at most one of arrival read, read-back
read and write is asked of it (``one_access``). The testbench's runs reach
that assertion only on the traffic they make, so a formal check proves it
for every input sequence (``make check-banks``, ``tests/banks/README.rst``).
It takes one partition as written, with the FIFO's BX side, the register
block's outputs into the arrival stage (read-back requests and addresses,
filter parameters) and the banks' read data free in every cycle, both reset
ports and ``test_mode`` free, ``scan_en`` low, and any start state. The
assertions are armed by the first core reset, as in the RTL.

=============================================== ====== ======== =========
Property                                        Task   Result   Time, s
=============================================== ====== ======== =========
1: ``one_access`` at each of the four banks     access proved   4
2: each access at its own address               ports  proved   6
3: a read-back answers the word its bank gave   ports  proved   6
4: a read-back waits at most six cycles, with   wait   proved   4
the crossing check's property 5 assumed
covers: read-back beside an arrival read and    reach  8 of 8   22
beside a write, read then write on one bank,
a read-back held back, the longest wait, a
reset in traffic
=============================================== ====== ======== =========

``make test-banks`` sees the check fail on seven faulty designs: the FIFO
read without ``read_phase``, release 1.4's read condition, a read-back
that ignores writes, one that ignores arrival reads, a read-back at the
arrival stage's address, an answer taken from the macro's output, and the
partition's bank 1 wired to layer 2's arrival reads. The ``wait`` task
fails with a bound of five cycles and with runs of five words. The check
runs in CI (``ci-function``) and takes under a minute (38 s,
``runs/bank-check.rst``).

The check says nothing about data. The FIFO's BX side is free in it, so
the ``wait`` task assumes the crossing check's property 5 (at most four
words at consecutive read phases), which holds at the block's clocks, and
a read-back address that stays put while the request stands. The bank's
reset and ``scan_en`` wiring in the partition do not enter the assertion,
and rest on the testbench and the scan shift simulation.

Held synchronizer stage
-----------------------

Every synchronizer resolves at its first edge in RTL and zero-delay
netlist simulation, so no run can show the crossing fault of release 1.2,
in which the clear answer and a change of the write pointer leave at one
``clk_bx`` edge and reach the core side at different ``clk_core`` edges.
``tb/hold/cdu_hold_tb.sv`` wraps the testbench and makes that happen. At
every ``clk_bx`` edge that raises the clear answer of one partition
(partition 0 unless another is named), bit 0 of its write pointer reaches
the first stage of ``u_sync_write_pointer`` one ``clk_core`` edge late, as when that path is slower than the answer's
or the first stage resolves late. The testbench itself may not reach
inside the design (the sign-off command's design check fails a bench
that names ``dut.`` inside it), so this check runs beside it, on the
``cdc`` run and its expected records. ``tb/hold/run.sh`` builds it on the
RTL, on another crossing (``--crossing``) or on a partition netlist
(``--netlist``), whose flop and net names it reads from the netlist, and
``--part`` holds another partition's stage.

The ``cdc`` run's joint reset and 10 ns core reset are built for it. The
BX side writes until ``clearing`` rises, so a word written at that edge
takes the pointer from 0 to 1 whenever 16 words, or none, were written
since the last clear. After the joint reset partitions 2 and 3 send a hit at every
edge, and their first word after the release is written at the edge that
raises release 1.2's ``clearing``. Partition 0 stays silent after the
release until its first word is written at the edge that raises the
fixed crossing's ``clearing``, and partition 1 until one edge later. By
the 10 ns core reset partition 0 has written 32 words since the joint
reset's clear when the edge that raises the fixed crossing's
``clearing`` comes, partition 1 has written 32 by that edge, and
partition 2 by the edge before, which raises release 1.2's. The silent
edges lie where every handshake drops hits, so the expected records are
those of a hit at every edge. Partition 0 thus shows a crossing whose
answer leaves with the last write, and partition 1 one that still writes
at the answer's edge.

At the 10 ns reset these counts aim one ``clk_bx`` edge early. The
generator's ``clear_edge`` counts the request from the third core edge
after the time it is given, which fits the core side's copy of a BX
reset, but a core reset's request comes at the fifth core edge after
``rst_core_n`` rises. There ``clearing`` rises at edge 1760, and the
pointer moves from 0 to 1 at edge 1759 in partition 0, at 1760 in
partition 1 and at 1758 in partition 2 (the handshake walk below and a
probe of the RTL agree). At that reset it is partition 1's held stage,
not partition 0's, that shows a crossing whose answer leaves with the
last write. The counts that the case demands are not affected, and the
case is left as it is.

Release 1.2's crossing also fails the ``cdc`` run without a held stage,
by two or three hits more in every partition and one parity error more
after the 10 ns reset, because its shorter handshake keeps hits that the
fixed crossing drops. The replay is the held partition's parity errors
after the joint reset: its reset entries and entry 0 read again.

=============================================== ====== ===================================
Design and held partition                       Result Detail
=============================================== ====== ===================================
fixed crossing, RTL, partition 0, 1 or 2        pass   24 answers held (20 with release
                                                       1.3's cases)
fixed partition, synthesized netlist, 0         pass   20 answers held, release 1.3's
                                                       cases
fixed partition, routed netlist, 0              pass   20 answers held, release 1.3's
                                                       cases
release 1.2's crossing, RTL, 0                  fail   partition 0 reads 31 hits and 14
                                                       parity errors after the joint
                                                       reset (12 and 2 expected)
release 1.2's crossing, RTL, 2                  fail   partition 2 reads 28 hits and 13
                                                       parity errors after the joint
                                                       reset (9 and 1)
answer taken from ``clearing``, 0               fail   partition 0 reads 29 hits and 16
                                                       parity errors after the joint
                                                       reset (12 and 2)
writes during ``clearing``, 1                   fail   33 hits and 17 parity errors after
                                                       the joint reset (17 and 3), 37
                                                       hits after the 10 ns reset (21)
answer not held (``clear_answer <= clearing``)  fail   3 errors, see "Exact reset
                                                       windows"
request raised before the answer is seen low    fail   6 errors, see "Exact reset
                                                       windows"
pointer zeroed on ``clear_answer``              fail   9 errors, see "Exact reset
                                                       windows"
=============================================== ====== ===================================

The last three pass with release 1.3's cases, and the check listed them
as misses. Each changes what the handshake's rules give in simulation, so
the cases under "Exact reset windows" catch them with a held stage and
without one, and ``test_cdc_hold.sh`` now demands that they fail. With
the new cases the synthesized and routed partition netlists pass with 24
holds (``make test-cdc-hold`` on release 1.3.1's layouts).

From release 1.4 on, ``tb/hold/run.sh`` takes runs by name or by their
plusargs and puts the testbench's period after them (8.002 ns, see "Core
period of the runs"), since its runs start from random values. Each
crossing runs the ``cdc`` run at 8.002 ns and the exact reset windows' run
at 8.70 ns. ``make test-cdc-hold`` passes on commit ``8c5cc59``, with the
same results as on commit ``ac0b640``'s cases at 8.00 ns:

=============================================== ================= =================
Design and held partition                       ``cdc``, 8.002 ns exact windows,
                                                                  8.70 ns
=============================================== ================= =================
fixed crossing, RTL, partition 0, 1 or 2        pass, 20 held     pass, 5 held
release 1.2's crossing, RTL, 0 and 2            fail, 13 errors   fail, 16 errors
answer taken from ``clearing``, 0               fail, 3 errors    fail, 6 errors
writes during ``clearing``, 1                   fail, 2 errors    fail, 5 errors
answer not held                                 pass              fail, 3 errors
request raised before the answer is seen low    pass              fail, 6 errors
pointer zeroed on ``clear_answer``              pass              fail, 9 errors
synthesized and routed partition netlists, 0    pass, 20 held     pass, 5 held
=============================================== ================= =================

The last three are caught at 8.00 ns by no run, since each changes only
what a late answer or an exact window gives, so at the product's clock
they rest on the run at 8.70 ns and on the crossing check. The netlist
rows ran on the partition layout of the main build at the time (its
``final.def``, whose SHA-256 begins ``8901dac9``, and the netlist written
with it), which the sign-off run ``so-part-gate`` read too.

The mutant draw with the sign-off command's default seed, on release
1.3's crossing and cases, catches 27 of 30 and 20 of 20 at the partition
and 25 of 30 and 18 of 20 at the top (``signoff-16`` and ``signoff-17``),
which misses the bar of 26 by one. The partition's survivors are 8, 13
and 23, the top's 5, 10, 12, 13, 32, 97 and 101. The two cases under
"Exact reset windows" below catch top mutants 10 and 13, and with them
the same draw catches 27 of 30 and 18 of 20 at the top, and 27 of 30 and
20 of 20 at the partition as before (``signoff run --only mutants`` of
both levels on commit ``064a6e4``, ``runs/mutants-exact-windows.rst``). The top's survivors are now 5, 12, 32,
97 and 101, the partition's again 8, 13 and 23.

* Partition mutant 7 leaves the core side's copy of the BX reset
  (``u_reset_sync_bx_core.held``) without its asynchronous reset, so
  reading stops one core edge late. It survived earlier draws and is now
  caught by the ``cdc`` case "BX reset with a word in flight", in which
  the core edge that would read the last word comes after the entry has
  been cleared. The crossing then counts a reset entry as a parity error
  in every partition.
* Partition mutant 8 leaves the clear request's synchronizer on the BX
  side without its reset. The core side drops the request within a core
  period of seeing the BX reset, and the BX domain stays in reset for at
  least three ``clk_bx`` edges, so the synchronizer holds 0 again before
  the release. The mutant changes nothing that a port can show.
* Top mutant 10 keeps reading open when the answer rises while it is open
  (``cdu_hit_cdc.sv`` line 208, in partition 1). Release 1.3's notes held
  that no case could show it. It needs a late answer, which in simulation
  comes only from a core reset during an earlier handshake, at the clock
  phase that the specification derives, and with the write pointer at zero
  when the earlier clear stops the writes. The ``cdc`` case "core reset
  during an earlier reset's handshake" makes exactly that, and the mutant
  keeps the eight hits of the repeated handshake. A copy of the RTL
  without the line fails the ``cdc`` run in both simulators (partitions 0
  to 2 read 32 hits and 8 parity errors, 24 and 6 expected), and the
  sign-off draw catches the mutant in the ``cdc`` run.
* Top mutant 13 inverts ``test_mode`` in the core side's copy of the BX
  reset, so that the copy follows the BX reset directly in the functional
  mode and the request rises two core edges sooner after a BX reset. The
  ``cdc`` case "BX reset with a hit at every edge" is placed where those
  two edges decide which ``clk_bx`` edge takes the request, so the mutant's
  window ends one edge sooner. A copy of the RTL with the condition
  inverted reads 43 hits in every partition, 42 expected, and the
  sign-off draw catches the mutant (in partition 2) in the ``cdc`` run.

The other survivors are those explained above under their earlier numbers
(5, 32 as 33, 97 as 95 and 101 as 99), and mutant 12 is the road port's
``beat`` register without reset, which the check ``road_port_beat`` covers
(see "The power-recovery change" below). None of them changes a port.

Exact reset windows
-------------------

In RTL and zero-delay netlist simulation every synchronizer resolves at
its first edge and the clock phases are fixed, so the handshake's rules
(*Parsnip-CDU specification*, section "Resets") decide the fate of every
hit near a reset, apart from a word that the reset meets on its way to
the read side. Two cases of the ``cdc`` run demand those fates, with a hit
at every ``clk_bx`` edge into the reset and out of it.

The case generator walks the rules edge by edge (``handshake_walk``): the
reset synchronizers, the two-flop crossings of the request, the answer
and the pointer, and the steps of both sides. A hit is kept when its word
is written while reading is open and reading stays open for nine core
cycles after it (eight up to release 1.4, before the read phase could hold
a word one edge longer), and dropped when its word is not written or is
written while reading is closed. Any other hit is left out of the case. The walk
must give the same fates with the ``clk_bx`` edges or the resets moved by
0.5 ns either way, so that no count rests on two edges that nearly meet.
The reference model takes the fates as windows that the case states, at
both of its timings, in place of the reset windows it would derive
itself. Before the cases were written, the walk was compared with the
crossing's RTL alone in a harness outside the repository, and it gave the
RTL's delivered words in 2,592 random pairs of core and BX resets that
met the 0.5 ns test, and at 501 start times of the second core reset
around the first case below.

Core reset during an earlier reset's handshake
  A 40 ns core reset and a 10 ns core reset during its clear handshake,
  placed as the specification derives (section "Resets"). Partitions 0 to
  2 have written 32 words since their last clear when the first clear
  stops the writes. They open on the first answer, see the second one rise
  while reading is open, clear again, and drop the hits up to 13 edges
  after the second reset's R. They read 24 hits and 6 parity errors.
  Partition 3 has written 29 words, opens on the second answer, drops the
  hits up to 6 edges after R and reads 31 and 7. A road for a track in
  each partition follows.

BX reset with a hit at every edge
  A BX reset of three ``clk_bx`` periods, placed where the BX side's
  synchronizer releases 0.6 ns after a core edge. The core side's copy
  then releases two core edges later, and its request at the next edge
  comes 0.55 ns after the following ``clk_bx`` edge, so the request is
  taken one edge later than it would be without that copy. The hits up to
  9 edges after the BX side's release are dropped, and every partition
  reads 42 hits and 6 parity errors.

The cases pass on the RTL in Verilator, as the sign-off command runs
them, and in the simulator's four-state mode (``tools/README.rst``). Each
faulty crossing below was made by hand in a copy of the RTL, in all four
partitions, and run on the ``cdc`` run without a held stage:

=============================================== ====== ===================================
Crossing                                        Result Detail
=============================================== ====== ===================================
fixed crossing                                  pass
reading left open on a late answer (line 208    fail   partitions 0 to 2 read 32 hits and
lost, top mutant 10)                                   8 parity errors (24 and 6)
core-side BX reset copy without its             fail   43 hits after the BX reset in
synchronizer (top mutant 13)                           every partition (42)
answer not held (``clear_answer <= clearing``)  fail   25 hits in partitions 0 to 2 (24)
request raised before the answer is seen low    fail   32 hits and 8 parity errors in
                                                       partitions 0 to 2 (24 and 6)
pointer zeroed on ``clear_answer``              fail   25 hits in every partition after
                                                       the core resets (24, and 31 with 7
                                                       parity errors in partition 3), 43
                                                       after the BX reset (42)
=============================================== ====== ===================================

The late answer needs the answer to rise within three core periods less
one ``clk_bx`` period after a core edge, 1.15 ns at 8.70 ns, so the first
case's closest edges are 0.55 ns apart, and both cases hold only for the
testbench's clock periods and phases. At 8.00 ns the margin is -0.95 ns
and no late answer can occur, so the two cases stand in the twelfth run
at 8.70 ns (see "Core period of the runs"), where the generator walks the
handshake at that period and finds the same placement and counts as in
release 1.3.1. Played at 8.00 ns the same files fail with 16 errors
(partitions 0 to 2 read 41 hits and 9 parity errors, 24 and 6 expected).
At 8.00 ns no simulation shows a late answer, and it rests on the crossing
check's cover.

The odd-parity change
---------------------

Release 1.0's testbench, model and cases checked even parity on the hit
word. Release 1.1 brought odd parity (*Parsnip-CDU specification*, section
"Change after release 1.0") as a patch that its build applied to a copy,
and from release 1.2 on the main tree holds it. The reference model and the
case generator take the polarity as a setting (``tests/gen_cases.py
--parity odd``, the default), so every case drives odd-parity words, and
with ``--parity even`` the generator of release 1.1 wrote release 1.0's
cases byte for byte. From release 1.4 on the cases also follow the core
period and the wait, so that no longer holds. The testbench reads its cases from ``tests/cases`` or from the folder
that ``+cases=DIR`` names.

The change added an eleventh run, ``parity``, to both levels' runs. In mid-traffic each partition
receives 34 bad words in place of lone hits: a good word with each of its
32 bits flipped, then 0x00000000 and 0xFFFFFFFF. A BX reset follows, with
bad words at the first and the second ``clk_bx`` edge after ``rst_bx_n``
rises, and then a core reset that spans two ``clk_bx`` edges, with a bad
word at the first edge after ``rst_core_n`` rises. Release 1.3 adds a case
for the idle timer, described below. The run checks 97 road packets,
``PARITY_ERRORS`` and ``HITS_RECEIVED`` after each phase, and all seven
partition counters after the flips and at the end: ``PARITY_ERRORS`` is 34
after the flips, still 34 after the BX reset, and 0 after the core reset.
The partitions send nothing from four crossings before each reset until
two edges past the latest end of its window, apart from the bad words,
because the crossing's latency near a reset is left open by the
interface.

The parity run fails on release 1.0's RTL (136 errors) and passes on
release 1.1's. In release 1.1's commit, ``make eco-parity-case`` ran it on
the routed partition netlists with the kit's cell models and no delays,
where it failed on release 1.0's and passed on the ECO's
(``runs/eco-odd-parity.rst``). From release 1.2 on, the sign-off command
runs it with the other runs on the RTL and on each level's netlist.

The change's verification had four known weaknesses. Release 1.3
answers them as follows.

* After a short core reset, and after every joint reset, a word is written
  at the edge at which the BX side raises the clear, and a pointer at 0
  could be seen stale with the acknowledge. Release 1.2 has this fault.
  The held-stage check above shows it on release 1.2's RTL and passes on
  the fixed crossing.
* The reference model restarted its idle timer on a parity-error word,
  against the specification. It now counts good words only, and the
  ``parity`` run's case "idle timer and bad words" reaches the
  difference: each partition hits a tube, sends 17 bad words over 500
  crossings and hits the tube again 200 bins later. The old model expects
  one after-pulse in every partition, and with its expectations the run
  fails with four errors.
* The bad word after the core reset was dropped both by the write block
  and by the pointer clear. Release 1.3 raises the request only after the
  core reset is released, so the BX side writes on through the reset and
  a word presented at the first ``clk_bx`` edges after the release is
  written, and removed by the pointer clear alone. The ``parity`` run's
  core reset sends its bad word at the first edge after the release, and
  the ``cdc`` run's 10 ns core reset sends bad words before and after it.
  A crossing that loses the pointer clear never sees its pointer at zero
  after a reset, stays closed and fails both runs (49 and 17 errors). The
  write block matters only when a pointer change and the answer are seen
  at different edges, so a crossing that loses it at ``clearing`` is
  caught by the held-stage check above.
* A bad word at the second ``clk_bx`` edge after ``rst_bx_n`` rises meets
  the hit port register just as the BX reset synchronizer releases it.
  From release 1.3 on, every BX reset is followed by a clear handshake
  that drops whatever the BX side writes before the clear, so that word
  is dropped however the race ends, and the ``parity`` run's BX reset
  sends a bad word at that edge too, which must not be counted. The race
  itself is not simulated, since the simulation has no delays. The
  register also stays in reset at that edge when its removal check holds,
  which the sign-off command's slack check times at every register. On
  release 1.2's partition layout (sign-off run of the release)
  ``port_valid`` and the 32 ``port_data`` flops have removal slack of at
  least 0.688 ns (fast), 1.119 ns (typical) and 1.916 ns (slow), and
  recovery slack of at least 21.69 ns, from ``u_reset_sync_bx.held``. On
  release 1.3's partition (``signoff-16``) the worst removal slack of any
  register is 0.261 ns (fast), 0.418 ns (typical) and 0.734 ns (slow),
  from ``u_reset_sync_bx.held`` to a FIFO entry, so the port registers
  have at least that.

The power-recovery change
-------------------------

Release 1.2 adds clock gates and gates nested behind other gates, and holds
some buses at zero at the data pins of gated flops (*Parsnip-CDU
specification*, section "Change after release 1.1: power recovery"). The
testbench and its cases are release 1.1's and unchanged, so the change is
verified by what it must not do: change any register's next state while its
new gate is closed, or any output.

* ``make equiv-rtl`` proves each level's RTL equal to the folded release
  1.1 RTL (commit ``b5ab9c4``), register by register, with every clock gate
  read as the enable of its flops: 6,724 registers paired at the partition
  and 29,986 at the top, the top taken flat with its four partitions.
  ``make test-equiv-rtl`` shows the proof passing a correct gate on the ring
  valid bits and failing the same gate whose enable leaves out the clears.
* The eleven runs pass unchanged on the changed RTL at both levels, and the
  sign-off command runs them on each level's netlist too.
* Mutants were run on each change before it landed, with the default draw
  and two more seeds at the partition and one more at the top. Every mutant
  drawn in a changed line was caught, proved to change no output or set
  aside, but two. They move only the cycles in which a register is
  clocked, so no run can see them:

  ============================================ ===================================== =========================
  Mutant                                       Why the testbench can't catch it      Check beside the testbench
  ============================================ ===================================== =========================
  ``partner_q[e]`` stuck at 1 in the lane's    the extra loads come only while       ``lane_partner_time``
  partner-time gate enable (seed 2; it         ``partner`` is 0, when the partner
  survives on release 1.1's RTL too)           time is never read
  ``u_road_port.g_entry[2].beat`` never reset  the reset only decides whether a      ``road_port_beat``
  (default draw at the top)                    zero-over-zero write is skipped, and
                                               an entry is written before it is read
  ============================================ ===================================== =========================

  Each check in ``tests/power`` (``make test-power-props``) proves the gated
  register equal to a reference register on the free clock that release
  1.1's rule loads, and fails on its mutant. They run outside CI and outside
  the testbench's runs.

  Each check's top takes the core clock as an input, so the solver picks
  the steps in which it rises and a proof holds for any clock, the block's
  regular one included. In release 1.3 the tops derived the clock from a
  step signal marked with the ``gclk`` attribute, which the formal tools'
  SystemVerilog reader keeps but does not act on. The flow left that signal
  undriven and made it a free input, so the clock was free there too, rising
  at most once in four steps, and the assertions were checked in every step.
  Those checks therefore proved what their notes said, for any clock rather
  than only for the one with an edge in every step that their comments
  described. With the clock as an input both checks
  still prove the property, reach every cover and fail on their mutants, in
  14 s for all six tasks.

Known weaknesses of the change's verification:

* The RTL proof runs with ``scan_en`` and ``test_mode`` held at 0 and with
  glitches on gated clocks not looked for, and it needs the registers to
  keep their names. The changed RTL reaches it through a generic gate
  mapping that the proof trusts.
* The enables of the road beat, port and buffer registers compare a
  register's own bits and the incoming beat with zero. The RTL proof and
  the formal check of entry 2 cover them, and the testbench sees a fault
  there only where the skipped load reaches a road beat.
* The power figures come from the locked workload alone. Other traffic
  opens the gates in other shares of cycles.

The single-port derivative
--------------------------

Release 2.0 keeps release 1.4's function and port behaviour with
single-port history banks (*Parsnip-CDU specification*, section "Change
after release 1.4"). The hit FIFO's read side takes a word only in one
phase of a divide-by-two that the core reset starts, so the arrival stage
reads a bank in even cycles and writes it at stage 3 in odd ones. The
testbench is release 1.4's and locked. The hit FIFO, the arrival stage and
the bank wrapper, which change, rest on the reference model, that
testbench, the formal checks and the mutant draws. The other units are
proved equal to release 1.4's RTL (``make equiv-single-port``, see
"Single-port history banks").

The read phase as simulated
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We looked at the phase with a probe module that wraps the testbench
outside the repository and prints the partition's signals. At 8.002 ns,
with core edges counted from 0 at 4.001 ns, the testbench's ``rst_core_n``
rises at 120.030 ns and the partition's core reset synchronizer releases
at edge 16 (132.033 ns). ``read_phase`` is still held low at that edge and
rises at edge 17 (140.035 ns). Counting cycle 0 as the cycle that ends at
edge 17, the read condition holds in cycles 1, 3, 5 and so on, each read
loads its word at the edge that ends its cycle (edges 18, 20, ...), and
``word_valid`` is high in the even cycles. A hit that the port register
takes at ``clk_bx`` edge 30 (751.6 ns) is written at edge 31, the write
pointer's synchronizer has it at core edges 97 and 98, and the word is
read at edge 100, one edge later than release 1.4 would read it. After a
later core reset the count starts again at the second core edge after
``rst_core_n`` rises. A BX reset leaves the phase alone.

The model takes the phase in the same way. A hit's arrival cycle is the
first cycle of the read phase at or after the first core edge past its
FIFO write, which is the RTL's read edge less two. The phase is counted
from the testbench's own reset and from each core reset. The arrival
cycles of all 5,957 hits of partition 0 in ``filter`` and all 104 in
``clusters`` are the RTL's read edges less two, and every read in
``resets``, ``parity`` and the twelfth run falls on the model's phase. In
``cdc`` the reads after four of the fourteen resets placed after a seed's
acceptance fall an edge off the model's phase (see the weaknesses below).
The model's late timing lies six cycles behind its early one, an even
count, so the two give the same spacing between any two hits, and the
read phase alone makes every such spacing even.

The model also flags a seed that reads a slot within 64 cycles of the
cycle in which the model's sweep cleared it, since the RTL's sweep visits
one slot per cycle and clears it up to a round later.

Cases
~~~~~

Release 1.4's cases on the new RTL fail two runs (``tb/sim.sh``)::

    test=errors,period_ns=8.002       0.9 s  BENCH FAIL (1 errors)
    test=clusters,period_ns=8.002     2.7 s  BENCH FAIL (32 errors)

In ``errors`` the seed for crossing 102 must find its slot swept once
crossing 172 is filed, and the filing now comes a cycle later, after the
sweep has passed slot 38, so the road came back with its four words. In
``clusters`` the cluster timer's "joins" half aimed at 143 cycles, which
came out as 144, so each second pair opened a cluster. The other runs
passed, but some of their aims had gone, since an odd spacing can no
longer occur. The generator now derives every spacing from the model's
arrivals, fails where none meets the aim, and the cases were made again.
Every expectation that changed comes from the phase:

====================== ============================== ============================== ==============================
Run and case           Release 1.4                    Release 2.0                    Why
====================== ============================== ============================== ==============================
``errors``, stale      two seeds at cycle 624         at cycle 688                   they wait a round of the top's
seeds                                                                                sweep after the newest moves on
``clusters``, cluster  wait 142, the second pair 143  wait 142 with 144 cycles       spacings are even, so the two
timer                  cycles (joins) and 144         (opens), wait 141 with 142     edges need waits of opposite
                       (opens) after the last join    cycles (joins), four more      parity
                                                      register writes
``filter``, entry and  51 crossings (159 cycles),     59 crossings (184 cycles),     the spacing is the wait plus
retirement             wait 158                       wait 183                       one and must be even, at every
                                                                                     latency too
``filter``, delta at   pairs 43 or 44 crossings       43 to 46 crossings, a pair up  the odd waits are met 1 and 3
retirement             apart, three crossings apart   to three crossings late,       cycles short, the even ones 2
                                                      reads 60 crossings after the   and 4
                                                      last pair
``filter``, compare    140 cycles, 124 pairs at each  140 cycles, 189, 174 and 154   only pairs whose arrivals stay
window edge            of the waits 139, 138, 140     pairs                          put are taken, so more pairs
                                                                                     meet every lane entry
``filter``, counters   two counts in lanes full and   three counts, such as 3,071    the late timing lies one cycle
read as a range        partner after retirement,      to 3,073                       further behind
                       such as 3,072 to 3,073
``filter``, length     62,456 cycles                  59,279 cycles                  the shorter delta case
``config``, bank       partition 1: ten hits on one   every partition, 40 hits and   a better case for the top's
read-back              tube, its eight slots read     32 slot reads, 40 crossings    mutant 5 (see the draws); the
                                                      later                          later cases move with it
``spread``, C2 seed    cycle 478                      cycle 479                      the middle of the model's
                                                                                     window moves with the arrivals
``cdc``, a packet cut  four words                     stale                          the model's reset now comes
three edges after                                                                    2 ns after the edge, as the
acceptance                                                                           testbench places it, before
                                                                                     the descriptor read; a cut
                                                                                     packet is never checked
====================== ============================== ============================== ==============================

``workload``, ``resets``, ``filing``, ``latency``, ``parity`` and the
twelfth run keep their files byte for byte, so the workload keeps its
length in time (6,247 cycles) and its hit-free share. The kinds and counts
of stimuli are release 1.4's, apart from the compare window case, whose
pair count follows from its placement, the cluster timer's second wait,
and the ``config`` run's history read-back, which now covers every
partition to catch a surviving mutant (see the draws below).

Boundary cases at both parities
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane entries, survivors and retirements are an even number of cycles
apart, so an aim at an odd spacing can't be met (*Parsnip-CDU
specification*, section "Retirement and judgement"). Each boundary case
is therefore aimed at waits of both parities. The cluster timer runs at
141 (the next survivor 142 cycles after the last join, which joins) and
at 142 (144 cycles, which opens a cluster). With the wait loaded as
``retire_wait ^ 1`` into the cluster timer, in a copy of the RTL, the
``clusters`` run fails in all eight registers' cases at both waits.
Entry and retirement in one cycle runs at the odd wait of 183 with a
spacing of 184, the compare window edge at waits 138, 139 and 140 with a
spacing of 140, and delta at retirement at waits 138 to 141. A 142-cycle
spacing at 8.002 ns comes only from a gap of 45 crossings (140.3 cycles on
average, 141 at some crossings before the phase) whose first hit falls on
the phase, or of 46 crossings (143.4, and 143 at some) whose first hit
falls off it, so the generator searches the crossings for such a phase.
Where it can, it takes a pair whose spacing is the same before the phase,
so that it holds for any crossing latency: all four pairs at 144 cycles
are, and the 24 pairs of entry and retirement must be. It still fails on
a missed aim. In a copy
that asks the cluster timer's second wait for 143 cycles::

    FAIL: clusters: a second pair 143 cycles after the first: nothing found in 300 steps from 3141
    gen_cases: FAIL (1 cases miss their aims)

and it exits with 1.

Exact windows and drop windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The handshake doesn't use the read phase, so the drop windows' ends stay
at 6 and 14 edges after R (5 and 14 after a BX reset). A word can wait one
more edge in the FIFO, so a core reset can meet it there an edge later,
but the reset empties the lanes and counters as well, and no port shows
whether a hit was read just before the reset or dropped. The walk of the
exact windows keeps a hit only when reading stays open nine core cycles
after its write, and with that rule it places the twelfth run's resets
and hits as before and gives the same counts, so its case folder is
unchanged. Top mutants 10 and 13 of release 1.4's draw are caught by that
run again (see the draws below).

Runs, coverage and draws
~~~~~~~~~~~~~~~~~~~~~~~~

All twelve runs pass in the simulator on the single-port RTL, from a
start of zeros, of ones and of random values (``tb/sim.sh`` with ``START``
0, 1 and 2). The sign-off
command's bench and coverage checks pass at both levels on commit
``f1191ff`` (``so-part-bench``, ``so-top-bench``), and the workload gives
8.00 cycles per packet, a latency of 6 cycles at an idle port and no hit
lost. The runs took 24.9 s of simulation at the partition and 19.6 s at
the top, against 40 s for all runs together, each with another sign-off
run of two cores beside it. The held-stage check
(``tests/test_cdc_hold.sh`` on the RTL) passes with the fixed crossing in
partitions 0, 1 and 2, and release 1.2's crossing and the five faulty
ones fail with the same error counts as in release 1.4. The four-state
reset check (``tests/test_xcheck.sh``) passes, and fails on its faulty
road port as before. Neither depends on the read timing, and neither
needed a change.

================= =============== ============= ==========================
Level             Lines           Branches      Release 1.4
================= =============== ============= ==========================
``cdu_top``       1,243 of 1,245  440 of 445    1,247 of 1,249, 442 of 447
``cdu_partition`` 855 of 855      287 of 290    859 of 859, 289 of 292
================= =============== ============= ==========================

Both levels lost the lines and branches of the forwarding from stage 4,
and keep release 1.4's shares (99.84% and 98.88% at the top, 100.00% and
98.97% at the partition). What is not reached is what release 1.4 did
not reach: counter saturation in the top registers, the ``test_mode``
bypass of a reset synchronizer, a full two-entry seed queue, and a word
entering and leaving the cluster output queue or the survivor queue in
one cycle.

================= =============== =============== =========================== ==========================
Level             All modules     Control logic   Survivors                   Bars
================= =============== =============== =========================== ==========================
``cdu_top``       28 of 30        18 of 20        12, 32 (all), 97, 101       26 of 30 and 14 of 20
                                                  (control)
``cdu_partition`` 27 of 30        20 of 20        9, 13, 23                   26 of 30 and 14 of 20
================= =============== =============== =========================== ==========================

The top's first draw on the new cases (commit ``b52af60``, two cores,
1,661 s) caught 27 of 30 and 18 of 20, and left mutant 5 alive, a new
draw in the arrival stage: bit 0 of ``s1_slot`` inverted where the stage
picks the newest slot without forwarding, in partition 0. The ring then
writes only every second slot and reads back the slot it wrote, so the
after-pulse test is unharmed, and the only case that read back every slot
of a tube did so in partition 1. The ``config`` run's history read-back
now sends its ten hits and reads all eight slots in every partition, and
a slot never written reads 0xFFFF, which is no hit of its tube. On the
draw's mutated bench the ``config`` run passes with the old cases and
fails with the new ones (``bank read ffff is no hit of its tube``, twice),
and on the RTL it passes. The draw on commit ``f1191ff``
(``so-top-mutants``, two cores, 1,601 s) catches it in the ``config``
run, and catches the top's mutants 10 and 13 in the twelfth run at
8.70 ns, as in release 1.4. Its survivors are those of release 1.4 under
the same numbers and explained above: 12 (the road port's ``beat``
register without reset, which the check ``road_port_beat`` covers), 32
(``c_match`` without reset), 97 (``reads_left`` stuck at 0) and 101 (the
header flag without reset). None changes a port. Four mutants were set
aside by the sign-off command's rule, among them 15, which holds the bank
wrapper's write enable on in ``shift`` (``!scan_en`` stuck at 1). The
testbench ties ``scan_en`` low, so the port's idle state in ``shift``
rests on the wrapper's assertion and the scan shift simulation.

The partition's draw on commit ``f1191ff`` (``so-part-mutants``, two
cores, 591 s) leaves the survivors of release 1.4 under new numbers. Mutant 9 is the clear
request's synchronizer on the BX side without its reset (release 1.4's 8),
and 13 and 23 are the retirement order entries 28 and 16 with bit 0 held
at 0, explained above. None lies in the FIFO's read side, the arrival stage
or the bank wrapper.

Weaknesses
~~~~~~~~~~

* Up to release 1.4 a boundary case was placed only where its spacing held
  for any crossing latency of up to four ``clk_bx`` edges. With the phase
  the cluster timer's 142-cycle spacing at 8.002 ns exists only for the
  latency that the RTL has in a simulation without delays, since it comes
  from an odd spacing before the phase. A crossing that took one core edge
  more or less would move it by two cycles, and the case would then miss
  its boundary (140) or fail on a correct design (144). The same holds
  for 42 of the compare window's 189 pairs at the wait of 139, 38 of 174
  at 138 and 40 of 154 at 140, whose 140 cycles are 141 before the phase.
  The 144-cycle pairs of the cluster timer and the 184-cycle pairs of
  entry and retirement are even before the phase and hold for any such
  latency.
* A core reset that the testbench places after a seed's acceptance is
  placed by the model at the early pacing of the seeds. An idle seed port
  takes a seed only at every second edge, at a phase that the model does
  not follow, so after four of the ``cdc`` run's fourteen such resets the
  model's read phase is an edge off. No aim lies after such a reset, and
  the generator fails one that would.
* The model's top sweep still clears a stale slot at once. It only flags a
  seed that reads the slot within the sweep's round.
* The held-stage check's netlist runs (``make test-cdc-hold``) ran on the
  single-port layouts ``partition-route-18`` and ``top-route-81``.

FIFO entries without reset
--------------------------

Release 2.1 takes the reset off the hit FIFO's entries and turns the bank
wrapper's assertion off in test mode (*Parsnip-CDU specification*,
section "Change after release 2.0"). In RTL and zero-delay netlist
simulation a BX reset reaches the entries and the core side's copy of the
reset in the same time step, so no run of the testbench reads between the
two, and every port behaves as in release 2.0. The testbench is not
changed.

Cases and model
~~~~~~~~~~~~~~~

All twelve runs pass on the patched RTL with release 2.0's cases, from a
start of zeros, of ones and of random values (``tb/sim.sh`` with
``START`` 0, 1 and 2), and so does the four-state reset check
(``tests/test_xcheck.sh``), in which the entries now start unknown. The
interface now leaves open the fate of a word that a BX reset meets in the
FIFO, which may be dropped or delivered once, where it was dropped before.
We went through every BX reset of the cases for an expectation that rests
on that fate and found none:

======================== ============================ ===================================
Run and case             Words in the FIFO at the     What the case demands
                         reset
======================== ============================ ===================================
``cdc``, C6 BX reset at  none, the last hit is 34     exact counts after the handshake
pointer 5                crossings earlier
``cdc``, BX reset with a the last words of a hit at   ``HITS_RECEIVED`` 9 to 12 and
word in flight           every edge                   ``PARITY_ERRORS`` 0, already a range
``resets``, BX reset     the last lone hits and       no counter is read after it, and
                         track hits                   the tracks that meet it have no
                                                      road seed
``parity``, BX reset     none, silent from four       exact counts
                         crossings before
exact windows, BX reset  none, the walk leaves every  exact counts
with a hit at every edge edge silent whose word is
                         written within nine core
                         cycles of the reset
======================== ============================ ===================================

So the model and the cases of the twelve runs stay as they are, and the
generator writes them byte for byte. Two comments of the generator that
gave the old rule now give the new one. The only new case is that of the
held-stage check below, which no run of the testbench takes.

Held-stage case
~~~~~~~~~~~~~~~

``tb/hold/cdu_entry_reset_tb.sv`` wraps the testbench, as the held
synchronizer stage does, and opens the window that simulation closes. At
each BX reset that falls while the core domain runs, it forces the output
of every partition's copy (``u_hit_cdc.u_reset_sync_bx_core.held``, in a
netlist the output net of that flop) to 1 from the reset's fall for
8.00 ns, the constraints' bound on the copy's reset path, and then to 0,
its own value while the reset is still asserted. The copy's reset input
is never forced, because it is the entries' reset net in release 2.0, and
forced it would keep the entries from being cleared. The wrapper fails the
run if that input is not low 10 ps into the hold or if the BX reset is
released inside it. A hold of two core periods would let the zeroed write
pointer reach the read side, which the layout can't do, and 8 ns is one.

The case (``tests/cases/entry_reset/cdc``, from the generator) clears the
counters and then sends, in every partition, a four-layer track with one
hit every four crossings. The last hit is taken at ``clk_bx`` edge 133 and
written at edge 134, half a ``clk_bx`` period before the BX reset falls at
3,358.9 ns. The generator places the reset so that the read-phase edge
that reads this word lies 1 to 7 ns into the hold. It lies 5.97 ns in. The
word is then read before the core side sees the reset, so the interface
leaves one outcome, delivery, and the case demands the word itself: every
road carries its four hits, and every partition reads 4 in
``HITS_RECEIVED`` and 0 in ``PARITY_ERRORS``. Without the hold the word
is dropped, which the interface allows too, and the case fails, so it runs
only here.

``make test-entry-reset`` (``tests/test_entry_reset.sh``, which calls
``tb/hold/entry_reset.sh``) runs it on release 2.0's RTL from ``3d336af``,
which must fail, and on the RTL in ``rtl/``, which must pass. For each
design it also demands that the core edge inside each partition's hold
reads a word, with bad parity on release 2.0 and good parity now, so that
each outcome comes from the window and not from a case that missed it.
Without the hold, release 2.0's RTL drops the word and fails the case,
which shows that the case rests on the hold. The RTL in ``rtl/`` samples
the copy with a core flop of its own, so reading stops one core edge
later, and it reads the word with or without the hold. The script's
netlist runs (``--netlist``, ``--ref-netlist``) take a routed partition
and release 2.0's, and ran only on release 2.1's layouts.

=============================== ====== ==========================================
Design                          Result Detail
=============================== ====== ==========================================
release 2.0, RTL                fail   every held edge reads a cleared entry;
                                       every road carries three hits and every
                                       partition reads 1 in ``PARITY_ERRORS``
                                       (8 errors)
release 2.0, routed partition   fail   the same 8 errors
release 2.1, RTL                pass   every held edge reads the track's last
                                       hit with good parity
release 2.1, ECO partition      pass   the same
release 2.1, synthesized        pass   the same (``tb/hold/entry_reset.sh``
partition                              alone)
release 2.1, RTL, no hold       fail   the word is dropped: every road carries
                                       three hits and every partition reads 3 in
                                       ``HITS_RECEIVED`` (8 errors)
release 2.2, RTL                pass   every held edge reads the track's last
                                       hit with good parity, and so does the
                                       edge without the hold
release 2.0, RTL, no hold       fail   the word is dropped (8 errors)
=============================== ====== ==========================================

Release 2.0 reads 4 in ``HITS_RECEIVED`` as well, since the cleared entry
is counted as a received word, so it fails on the roads and on
``PARITY_ERRORS``. The held synchronizer stage check passes on the
patched RTL as in release 2.0 (``tests/test_cdc_hold.sh``), and on the ECO
partition netlist with 20 and 5 holds. The results are those of ``make test-entry-reset`` on
commit ``1736b4e`` (``runs/entry-reset-cases.rst``).

Draws and coverage
~~~~~~~~~~~~~~~~~~

The sign-off command's bench, coverage and mutant checks ran on the
patched RTL with the default seed and three cores (``draws-2.1-partition`` and
``draws-2.1-top``, commit ``bf97873``, whose cases are those above):

================= =========== =========== ============================ ===============================
Level             All modules Control     Survivors                    Release 2.0
================= =========== =========== ============================ ===============================
``cdu_partition`` 26 of 30    20 of 20    8, 9, 13, 23                 27 of 30, 20 of 20 (9, 13, 23)
``cdu_top``       28 of 30    18 of 20    12, 32 (all), 97, 101        28 of 30, 18 of 20, the same
                                          (control)
================= =========== =========== ============================ ===============================

Both draws are release 2.0's mutant for mutant. The bank wrapper's new
input moved none of them. The only new survivor is partition mutant 8,
which takes the asynchronous reset off the second flop of the core side's
copy (``u_hit_cdc.u_reset_sync_bx_core.held``). It was mutant 7 in release
1.3's draw, and release 2.0 caught it in the ``cdc`` run's case "BX reset
with a word in flight", where the read edge after the reset took a
cleared entry. With the entries kept, that edge reads the word written
before the reset. The copy then sees the reset at the next core edge, up
to one core period late, which is the window that the interface allows,
and the word is delivered once with good parity, inside the range that
the case demands. A copy of the RTL with that change, run on the held-stage
case without a hold, passes, because the mutant delivers the word exactly
as the hold does. No case can catch it without demanding a drop that the
interface leaves open, so it stays a survivor, and the partition's draw
meets the bar of 26 with no mutant to spare.

================= =============== ============== ===========================
Level             Lines           Branches       Release 2.0
================= =============== ============== ===========================
``cdu_top``       1,240 of 1,242  438 of 443     1,243 of 1,245, 440 of 445
``cdu_partition`` 852 of 852      285 of 288     855 of 855, 287 of 290
================= =============== ============== ===========================

The entries lost three lines and two branches, all reached before, and
the branches not reached are release 2.0's. Their shares fall to 98.96% at
the partition and 98.87% at the top, against release 2.0's 98.97% and
98.88%, with the lines at 100.00% and 99.84% as before. The runs' simulation
took 27.7 s at the partition and 26.1 s at the top, on a machine with a
load of about 30 on its 15 cores.

Weaknesses
~~~~~~~~~~

* The partition's draw catches 26 of 30, the bar. Any other mutant that
  survives a later change fails it.
* The branch shares are 0.01 point under release 2.0's at both levels,
  from the arithmetic of the removed branches, and the three branches
  that were never reached are still not reached.
* The model keeps every word sent before a BX reset's first edge, where
  the RTL drops the ones still in flight at that moment. That was so in
  release 2.0 too. No expectation of the cases rests on those words, as
  the table above shows, but the generator does not check this itself.
* The held-stage case holds the copy for the whole bound of 8 ns at one
  placement, with the read edge 5.97 ns in, at 8.002 ns. It does not sweep
  the hold's length or the edge's place, and it does not model the
  entries' reset arriving later than the copy's, which release 2.1 makes
  moot.
* The ECO netlist was checked only by this case. The sign-off command's
  gate-level check of release 2.1 is not part of this work.

Road holds and overdue lane entries
-----------------------------------

Two cases stand at the end of existing runs, ``filing`` for a slot held
by roads back to back and ``filter`` for lane entries held far past their
deadline, because the sign-off command takes a bench of at most twelve
runs. The records of the earlier cases in both runs are unchanged.

Slot held by roads back to back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case first clears the counters it reads and writes ``DEAD_TIME`` 0
in every partition, so that a partition can send one tube at one leading
time again. Partition 0 sends 14 hits at consecutive ``clk_bx`` edges
(tubes 2 and 5 in layers 0 to 3, then tubes 8 and 11 in layers 0 to 2,
all at leading time 32X + 480), which all survive and are filed under X.
Once they are filed at both of the model's timings, 45 road seeds for X
are offered back to back. One is accepted every eight cycles, and each
road carries 14 words and holds the slot from its descriptor read to its
seventh store read, so the slot is held in every cycle. From 16 cycles
after the first seed, partitions 1 to 3 each send a hit at every edge for
250 edges (layer k mod 2, tube 4 + 3((k/2) mod 8), leading time 32(X + 4
+ p) + 480, ToT 100), filed under X + 5 to X + 7. At the 10th and 11th of
those edges partition 0 sends a pair at tube 20 with leading time 32(X +
64) + 480, whose first word restarts the slot of X. At the end every
partition reads ``HITS_RECEIVED``, ``HITS_LOST`` (0) and ``SURVIVORS``,
and the top its five counters.

A road seed for a slot whose restart waits is answered stale
(*Parsnip-CDU interface*, section "Where requests meet"). When the
answers turn depends on when the restart word reaches the filer, which
the model places 193 cycles after the first seed's offer at its early
timing and 214 at its late one. Each road that the early timing starts
from eight cycles before the first of these to eight cycles after the
second may therefore carry X's 14 words or a stale header, as
alternative records. These are roads 23 to 27. Roads 0 to 22 carry all
14 words of X, and roads 28 to 44 are stale. ``STALE_ANSWERS`` is a range
of 17 to 22 for the same reason.

Entries held past their deadline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the lanes of the case before it have drained, the case clears the
counters it reads and writes ``DEAD_TIME`` 0 and ``RETIRE_WAIT`` 255 in
every partition. Each partition then sends 48 hits of one crossing Y,
one at every edge, in the pattern above, partition p starting p edges
after partition 0. A write offered 30 cycles after the first hits' edge
lowers the wait to 0, which the generator checks lands at least eight
cycles after each partition's first hit at both timings. The hits that
enter before it wait 257 cycles and hold the rest, which are due at
once. Once the first retire, 192 words of Y reach the filer at one a
cycle, so the last entries of each partition leave about 256 cycles
after their deadline. From 100 cycles after the first hits are due,
every partition sends a lone hit in layer 0 at every edge for 200 edges,
and none may be lost. At the end every partition reads
``HITS_RECEIVED`` (248), ``NO_PARTNER`` (200), ``HITS_LOST`` (0) and
``SURVIVORS`` (48).

The model takes the lanes as the interface states them. Each entry keeps
the wait in force at its entry, entries leave in arrival order, and an
entry that an older one holds past its own deadline is still compared
with new hits. The model has no back-pressure, so its ``HITS_LOST`` in
this case counts the hits that find 48 pending entries, and the case
reads the counters only after the drain, where the model and the RTL
both give 0. The model's top does not flag a seed that reads a slot
within the sweep's round when a newer word has restarted the slot since,
because the seed then reads the newer crossing whatever the sweep does.

Both cases fail on release 2.1's RTL (commit ``786bb67``). ``make
test-fault-cases`` (``tests/test_fault_cases.sh``) runs ``filing`` and
``filter`` there in a copy of the tree, alone and with either side of
the mends put in, and demands that each run fail unless its own side is
mended: the filer, extractor and top for ``filing``, the lane for
``filter``. The failing lines and the sign-off checks on the cases are in
``runs/hold-and-overdue-cases.rst``.

Weaknesses
~~~~~~~~~~

* The lane case holds its last entries only just long enough. The latest
  retire 258, 255, 258 and 259 cycles after their deadline in partitions
  0 to 3, and a compare that wraps at 256 misses the head only from 257
  on, so release 2.1's RTL fails the case in partitions 0, 2 and 3 and
  not in 1. No legal traffic that holds entries much longer was found
  (``runs/hold-and-overdue-cases.rst``).
* The road hold's loose records cover five seeds around the turn, and
  the testbench does not check that the answers turn only once.
* The gate-level check and the held-stage check do not run these cases.
