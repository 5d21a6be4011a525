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
shortest and once with the longest latencies we expect. An answer that
differs between the two runs is reported by the generator, and the case is
changed until it no longer depends on timing. Where the specification itself
allows two outcomes, the generator writes both and the testbench accepts
either. Cluster numbers after a reset depend on which hits the reset
dropped, so the testbench masks that field in those answers.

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

Each run is selected with ``+test=NAME``. The sign-off command runs all
ten in the simulator, and ``tb/sim.sh`` does the same for our own runs.

============ ===============================================================
Run          What it checks
============ ===============================================================
workload     one hit per crossing in every partition (a four-layer track
             every eight crossings and lone hits between them) for 1,600
             crossings; 420 seeds offered every cycle with ``road_ready``
             high, then 150 seeds with register reads mixed in; every road
             against the model; all counters at the end
resets       a core reset alone and a BX reset alone in mid-traffic, each
             with an access in the first cycle after it ends
config       every register: defaults, write and read-back, counters cleared
             by a write, bank read-back, reserved addresses, error answers
errors       parity errors, stale seeds, slots of 14, 15, 16 and 20 words,
             the reserved kind, random ``road_ready`` back-pressure
filter       after-pulse aliasing, the 0/390/410 ns train, a ringing tube,
             a one-layer burst, the late-trailing pair, and full lanes
             in every partition (a 255-cycle wait at one hit per crossing)
clusters     interleaved tracks, drift spread over 20 crossings, diagonal
             tracks, a cluster kept open 30 crossings and closed after 80,
             the mean-timer across the time wrap
filing       tag aliasing after 2,048 crossings, a late cluster, a quiet
             period of 1,200 crossings, a restart under a held slot
latency      a long stall before acceptance, then stalls of 1 to 12 cycles
cdc          a BX reset with the FIFO empty at pointer 5, a 10 ns core
             reset between ``clk_bx`` edges while a packet is on the port
spread       a long-drift, long-ToT cluster while another partition files
             64 crossings later
============ ===============================================================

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

All ten runs pass in the simulator on the RTL of the commit "Shorten the
top's longest paths and hold seed_ready until the fourth edge after reset",
both under the sign-off command and in the four-state simulator for the runs
tried there (workload, clusters, spread). Together they take 25 s.

========================== ======== ==========================================
Figure (run ``workload``)  Value    Limit
========================== ======== ==========================================
``road_cycles_per_packet`` 8.00     at most 8
``road_latency_cycles``    6        at most 8
``hits_lost``              0        0
========================== ======== ==========================================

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

Limits of RTL simulation
------------------------

* The two reset synchronizers of one domain resolve on the same edge in
  simulation. The case of C6 in which they resolve a cycle apart cannot be
  made without forcing signals inside the design, so it rests on the
  crossing check and on review.
* The counters' saturation at 0xFFFF is not reached in any run.
* Hits within a few crossings of a reset edge are treated as lost or kept,
  either way, and the runs check only what follows from both.
* Mutants (sign-off, both before and after the diagonal, timeout,
  full-lane and reset-during-packet cases were added): 25 of 30 caught over all modules
  and 12 of 20 in control logic, against bars of 26 and 14. Survivors sit
  in the cluster join range and idle counters, lane occupancy and
  delta-ray entries, the road slot lock and two flops without reset.
  The workload has no delta rays, and no run restarts a slot during a
  packet's store reads, so those survivors are expected to remain.
* The lane capacity is taken at ``LANES`` = 4 and ``DEPTH`` = 12, the RTL's
  defaults, which the testbench does not override.
