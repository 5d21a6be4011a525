Parsnip-CDU specification
=========================

Parsnip-CDU is the cluster deconvolution core of the second-stage muon
trigger. It takes one hit word per bunch crossing from each of four TDC
groups, rejects after-pulses, delta rays and hits with no partner in an
adjacent layer, groups the surviving hits into clusters, files them by the
bunch crossing of the collision, and answers each first-stage seed with a
fixed eight-beat road packet. It is built on IHP SG13G2 with the restricted
cell list and runs at 125 MHz. Release 1.3.1, the same design at 115 MHz
with a lane wait of 127 cycles, stays the 115 MHz grade.

The core has two levels. The partition ``cdu_partition`` serves 128 tubes
(four layers of 32). It is hardened once and placed four times as
``u_part0`` to ``u_part3``, west to east. The top ``cdu_top`` merges the
four cluster streams, files the words in two store macros and runs the seed
and road ports. Word formats, handshakes, registers and the outcome of
every conflict are in the *Parsnip-CDU interface*, and this document
refers to it rather than repeating them. Here we describe how the design
works, and derive its main sizes and margins. A case number in
parentheses (C1, R10) names the failing case in the *Parsnip-CDU design
review* that a rule answers.

A few unit conversions are used throughout. A bunch crossing (BX) is 24.95
ns and a core cycle is 8.00 ns, which makes one BX 3.12 core cycles. Times
are counted in bins of 0.78125 ns, 32 to a crossing. The 11-bit drift time
kept in the history banks wraps after 2,048 bins (64 crossings, 1.6 us),
and the 16-bit leading time wraps after 65,536 bins (2,048 crossings, 51.2
us).


Levels, clocks and modes
------------------------

=================== ====================================================
Level               Contents
=================== ====================================================
``cdu_partition``   hit port and crossing, arrival stage, four history
                    banks, ``LANES`` filter lanes, cluster builder,
                    register bus target
``cdu_top``         four partitions, merge, filer, two store banks, seed
                    port, road extractor, road port, configuration
=================== ====================================================

=============== ========== ============== =================================
Clock           Period     Setup / hold   Reaches
                           uncertainty
=============== ========== ============== =================================
``clk_core``    8.00 ns    0.26 / 0.05 ns everything behind the hit FIFOs
``clk_bx``      24.95 ns   0.75 / 0.05 ns hit port registers and the FIFO
                                          write sides
=============== ========== ============== =================================

The two clocks are asynchronous and meet only in the hit FIFOs. The Gray
pointers, the reset flags and the FIFO reset handshake cross through
two-flop synchronizers behind the ``cdu_sync`` wrapper. The FIFO data is
written on ``clk_bx`` and read on ``clk_core`` only after the pointer that
announces it has been synchronized. Each crossing path is
bounded to one core period (8.00 ns). The bits of a Gray pointer then
cannot be seen a whole destination cycle apart.

There are two modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0.
In ``shift`` both are 1, both clocks run at 50 ns (20 MHz) and the scan
ports have 20 ns each way.


Partition data path
-------------------

A hit goes through the partition in this order:

==================== =========================================================
Unit                 Work
==================== =========================================================
``cdu_hit_cdc``      ``clk_bx`` port register, parity check and 8-entry
                     asynchronous FIFO into ``clk_core``, read on one phase
``cdu_arrival``      ring state of 128 tubes, after-pulse test, history bank
                     access, broadcast to the lanes
``cdu_hist_bank``    one 256 x 16 single-port macro per layer, address
                     {tube, slot} chosen for each access
``cdu_lane``         ``DEPTH`` = 12 pending hits with their comparators
                     (``LANES`` instances)
``cdu_retire_merge`` lane allocation in turn, retirement in arrival order,
                     judgement
``cdu_cluster``      four open clusters, mean-timer, four-word output queue
``cdu_part_regs``    configuration, threshold table, counters, bank read-back
==================== =========================================================

Hit crossing
~~~~~~~~~~~~

The TDC group sends at most one word per crossing and cannot be stalled,
so the hit port has no ready. The port register samples ``hit_valid`` and
``hit_data`` on ``clk_bx``, and the parity is checked from that register.
A word is good when its 32 bits XOR to 1, which is the odd parity that the
TDC group sends. Release 1.0 checked even parity instead, and dropped every
good word as a parity error while it took every word with one bit flipped.
The word goes into an 8-entry FIFO with Gray-coded pointers, with the
parity result in place of the parity bit and the ToT cut to its 5-bit
code. A word with bad parity therefore crosses like any other, and the
arrival stage drops and counts it.

The entries (``gen_entry[*].stored``, 8 x 29 flops) have no reset. An
entry is written before the pointer that covers it moves and is read only
behind the synchronized pointer, so it needs no reset value. A reset would
do harm at a BX reset, which reaches the entries and the core side's copy
of the reset over two paths, each bounded but not ordered: a core edge
between the two arrivals would read a cleared entry, whose parity bit is
0, and count a hit that was never sent as a parity error. Kept, the entry
gives the word written into it (see Resets).

An entry is loaded from the port's data register (``port_data``) at the
entry named by the entry select (``write_slot``, 3 flops), which follows
the low bits of the write pointer. Neither has a reset, so the write
decision (``write``) is the one input of an entry that the BX reset
clears. The reset's tree reaches the write side's flops at scattered
times, so at a ``clk_bx`` edge inside that spread the decision can be
taken from a mix of cleared and uncleared flops. The select changes only
at ``clk_bx`` edges, so such an edge can load only the entry after the
newest word, wholly, in part or not at all, and only with a word as it
was sent. No pointer value that the read logic can still use covers that
entry (see Resets), and after the clear it is written again before any
pointer covers it. An entry selected from the write pointer itself, which
the reset clears bit by bit, could be one still holding an unread word,
and a data register with a reset could give it a partly cleared word.
After a BX reset the select differs from the pointer, which the reset
zeroed, until the clear handshake zeroes both, and nothing is read in
that time.

The kit has no flop without a reset pin, so in the netlist the entries,
the data register and the select (267 flops) take their ``RESET_B`` from
tie-high cells. The port's valid flag, the write pointer and every other
register keep their resets.

The read side takes a word only while ``read_phase`` is high. This flop
is cleared by the core reset and toggles at every core edge. We count core
cycles from the release of the level's synchronized core reset, so that
cycle 0 is the one that follows the releasing edge, and the phase is then
high in the odd cycles. A word read in cycle 2k + 1 is presented to the
arrival stage (``word_valid``) in cycle 2k + 2, so every hit enters the
arrival stage in an even cycle. The single-port history banks rely on this
(see the next section).

The phase keeps the read rate at one word every second core cycle
(62.5 MHz), which is faster than the one word per crossing (40.08 MHz)
that can be written. The FIFO cannot fill, so the write side has no full
check. A word whose pointer is seen in a cycle with the phase low waits
one cycle more than it would without the phase, so a word now waits at
most one more core cycle (8 ns) in the FIFO. Every word is read within six
core edges of its write, and writes are at least three core edges apart,
so in running the FIFO still holds two or three words at most. Eight
entries keep the Gray counter a power of two and leave room for the
synchronizer delay on both pointers. The read side is closed while a reset
of either domain is being cleared (see Resets). The core side's copy of
the BX reset asserts between core edges, so it reaches the read logic
only through one core flop.

Only the core reset moves the phase. A core reset alone clears the phase
together with every register of the arrival stage, so after its release the
phase starts again from cycle 0 with no hit in flight, and no hit from
before the reset can write in an even cycle. A BX reset alone leaves the
phase running. Reading stops and starts again after the handshake, on the
same phase. The phase has no relation to ``clk_bx`` and needs none.

Arrival stage and after-pulse test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arrival stage keeps, in flops, a ring state for each tube: the slot of
the newest hit, a newest-valid bit, and bits [15:11] of the newest hit's
leading time (9 bits, 1,152 flops for 128 tubes). The history bank keeps
only the 11-bit time, and these five bits complete the newest hit's
16-bit time for the test.

A word with bad parity is dropped and counted as it enters the stage. A
good hit enters in an even cycle and passes a four-stage pipeline:

* Stage 0 looks up the tube's ring state and reads its newest slot ``n``
  from its layer's bank.
* Stage 1 takes in, by forwarding, the result of a hit on the same tube
  two cycles ahead of it, while the macro's read data settles.
* Stage 2 starts with the read data registered next to the macro and
  compares the two 16-bit leading times.
* Stage 3 writes a passing hit into slot ``n+1`` of its layer's bank,
  advances the ring state and broadcasts the hit to the lanes.

An after-pulse is dropped at stage 3 and never reaches a bank or a lane,
so each tube's eight slots hold its last eight passing hits.

Each bank is a single-port macro and takes one access at an edge: an
arrival read, a stage-3 write or a read-back. Stage 0 runs in even
cycles, so arrival reads fall in even cycles, and stage 3 runs three
cycles later, so writes fall in odd cycles. An arrival read and a write
can therefore never meet on a bank, whatever the layers of the hits. The
bank wrapper picks the macro's address from the access it serves (write,
else arrival read, else read-back), so each bank has its own address and
no address is shared between banks. While ``scan_en`` is 1 the wrapper
holds its port idle, because the chains shift through the stage registers
and would otherwise write the banks.

A hit looks up its tube in stage 0 before the hits ahead of it have
updated the ring. Hits enter in even cycles, so a leader on the same tube
is an even number of cycles ahead of its follower:

* A leader two cycles ahead is in stage 3 when the follower is in stage
  1. It had not written its bank or the ring when the follower looked
  them up, so the follower takes the leader's time and slot from stage 3
  instead of the stale lookup and read.
* A leader four or more cycles ahead left stage 3 in an odd cycle at
  least one cycle before the follower's stage 0. Its bank write and ring
  update took effect at the edge ending that cycle, so the follower's
  lookup and read already see them. Nothing is forwarded.
* A leader one or three cycles ahead can't occur, because both hits
  entered in even cycles after the same core reset. A leader three ahead
  would also write the follower's bank at the edge of its read, which the
  bank check proves never happens (*Parsnip-CDU verification*, section
  Single-port history banks).

Release 1.4 forwarded a leader three cycles ahead as well, from stage 4
registers, since hits could enter in any cycle two or more apart. Those
registers and that case are gone.

The stage's rate is one hit per 2 cycles against one arrival per 3.12, so
it runs 1.56 times faster than the hits come and never holds the FIFO back.

The test uses 16-bit times so that it cannot alias on the 1.6 us wrap of
the 11-bit time. As an example, take a tube whose last hit was at BX 100,
fine time 0 (time 3,200), and a new hit 1.63 us later at BX 165, fine
time 10 (time 5,290). In 11 bits the two times are 1,152 and 1,194, only
42 bins apart, and the new hit would be taken for an after-pulse. In 16
bits they are 2,090 bins apart and the hit passes.

A 16-bit difference misreads only when the newest hit is 65,536 minus
``DEAD_TIME`` bins old (at least 64,512 bins, 2,016 crossings). Two
mechanisms keep each newest hit far younger than that:

* A sweep uses the ring lookup in every cycle without an arrival and
  visits one tube in each such cycle. It clears the newest-valid bit of a
  tube whose leading-time bits [15:11] lie two to fifteen (modulo 32)
  behind those of the latest arrival in the partition. The ring keeps only
  these five bits, so a newest hit is judged stale once it is somewhere
  between 65 and 128 crossings behind the latest arrival. A newest hit in
  the latest arrival's period or a later one is left alone, because hit
  words leave the TDC group after their trailing edge and can arrive out
  of time order by up to 8 crossings; an earlier rule that cleared every
  tube outside the latest two periods also cleared tubes one period ahead
  of such a late word, and let their next after-pulse through. Since at most every second cycle carries an
  arrival, a round of 128 tubes takes at most 256 cycles (82 crossings),
  and while hits arrive no newest hit is older than about 128 + 82 = 210
  crossings behind the latest arrival.
* An idle timer clears all newest-valid bits after 1,024 core cycles
  (8.2 us, 328 crossings) with no arrival at all, and again after every
  further 1,024. Without it a quiet period would stop the sweep's
  reference, and a hit 2,050 crossings after its tube's last one would
  look like an after-pulse.

An arrival here is any word with good parity, after-pulses included. With
both mechanisms, a newest hit is at most about 210 + 328 = 538 crossings
old when a new hit is tested, under a third of the 2,016 at which the test
would misread. ``DEAD_TIME`` is limited to 800 ns (1,024 bins), the
longest dead time the chambers need.

History read-back
~~~~~~~~~~~~~~~~~

A ``BANK_DATA`` read takes the bank named by ``BANK_ADDR[9:8]`` in a
cycle in which that bank has neither an arrival read nor a write, and
reads at ``BANK_ADDR[7:0]``. The other three banks may be busy in that
cycle. The word goes into the bank's read register at the next edge, and
the register block takes it from there as the answer at the edge after.
An arrival read of the same bank in the cycle after the grant loads the
read register at that same edge, too late to change the answer, so the
read data stay in their register until the read-back completes.

The wait is bounded by the hits that keep one bank busy. A bank is busy
in an even cycle only with an arrival read of its layer, and in an odd
cycle c only with the write of a hit of its layer that arrived in cycle
c - 3. Three busy cycles in a row therefore need hits of the layer at
consecutive read phases. If r such hits arrive in cycles a, a + 2, up to
a + 2(r - 1), and none at the phases just before and after, the bank is
busy from cycle a + 2 to a + 2r - 1 without a break, which is 2r - 2
cycles. Cycles a + 1 and a + 2r are free, since no hit arrived in cycle
a - 2 or a + 2r.

At most four words are read at consecutive read phases. Each word is read
at least three core edges after its write (two synchronizer stages and the
read edge) and at most six. Writes are at least three core edges apart at
8.00 ns, while reads at consecutive phases are two apart, so each word of
such a run is read at least one edge sooner after its write than the word
before it. From six down to three this leaves four words. So r is at most
4, and a read-back waits at most 6 cycles. The crossing check proves the
four words (its property 5) and finds a run of four, and the bank check
proves the six cycles from them and finds a wait of six.

As an example, take four hits of layer 2 that arrive in cycles 10, 12, 14
and 16 and all pass. Bank 2 is read in cycles 10, 12, 14 and 16 and
written in cycles 13, 15, 17 and 19. A ``BANK_DATA`` read of bank 2 whose
request first stands in cycle 12 is granted in cycle 18, six cycles later.

The answer follows the grant by three edges (read, read register, answer
register), so a ``BANK_DATA`` read is acknowledged three to nine cycles
after a plain read would be, at most the 11th edge after the one that
sampled ``cfg_valid``, well inside the register bus's 16 cycles. In
release 1.4 a read-back waited only for a cycle without an arrival read
and without a write to its own word, at most three cycles.

Filter lanes
~~~~~~~~~~~~

A hit that passes goes to the next lane in turn that has a free entry, so
the lanes together hold ``LANES`` x ``DEPTH`` pending hits whatever their
layers. The lane is chosen in the cycle before the hit arrives, which the
two-cycle spacing of hits allows, so an entry freed in that cycle is seen
one cycle later. Lanes tied to layers were rejected because a burst in
one layer would fill its lane while the others stand empty. Each hit
leaving the
arrival stage is broadcast to all lanes, and each lane compares it with
all of its valid entries in the same cycle. The partner and delta-ray
rules are in the *Parsnip-CDU interface*, section Filtering. A new hit's
flags are the OR of the match results of all entries in all lanes, twelve
from each lane and 48 in all at ``LANES`` = 4. Without four-input gates a
12-input OR takes three levels of three-input gates instead of two, and
the 48-input OR four instead of three. The match bits are therefore
registered before they are reduced, each lane reduces its twelve in the
next cycle, and the lanes' shares are combined in the cycle after that.

An entry retires ``RETIRE_WAIT`` + 2 core cycles after it entered its
lane, with the wait in force at its entry. The wait must cover the longest
time between two partners' arrivals. A partner's word leaves
the TDC group only after its trailing edge, and the wait covers the maximum
drift time (800 ns), the largest time-over-threshold (200 ns), the TDC
group's readout queue and the crossing into the core clock. The wait is a
time, so its default count follows the core clock: 139 cycles is 1,112 ns
at 8.00 ns. Drift and ToT take 1,000 ns of it, and the remaining 112 ns
cover the crossing (about 50 ns) and two crossings of readout queue. At
115 MHz (release 1.3.1) the default was 127 cycles, 1,105 ns. Kept at 8.00
ns, those 127 cycles would be only 1,016 ns, and a partner pair at the
limits would arrive after its early hit had retired with no partner.

The lanes must hold each hit for the whole wait at the full rate of one
hit per crossing. With a wait of ``W`` cycles a hit takes its entry for
``W`` + 2 cycles, and the entry is seen free one cycle after it is
released, so each hit uses an entry for ``W`` + 3 cycles and the lanes
hold (``W`` + 3) / 3.12 hits. The longest wait the lanes can hold is
therefore

    ``LANES`` x ``DEPTH`` x 3.12 - 3 cycles,

which is 48 x 3.12 - 3 = 146 cycles (1.17 us) at ``LANES`` = 4. At the
default wait about 46 of the 48 entries are in use, and the wait can grow
by 7 cycles (56 ns) before hits are lost. A hit that finds all entries
taken is dropped and counted in ``HITS_LOST``. Each lane tests one hit per
core cycle and the stage sends at most one per two. A lane therefore
cannot stall the arrival stage.

Retirement and judgement
~~~~~~~~~~~~~~~~~~~~~~~~

At retirement a hit is rejected as a delta ray, or rejected for having no
partner, or it survives. An entry keeps the leading time of its first
partner, which the cluster builder needs for the mean-timer. The retire
merge keeps the lane number of every pending hit in an order queue of
``LANES`` x ``DEPTH`` entries and retires only the head of that queue, so
hits leave in arrival order even after ``RETIRE_WAIT`` has been lowered.
Survivors wait in a four-word queue for the cluster builder, and the
builder's output queue holds another four words. A hit is retired only
when its survivor would find room. Back-pressure on ``clu_ready`` that
fills both queues therefore stops retirement, the lanes fill, and further
hits are counted in ``HITS_LOST``. No word is dropped without being
counted.

Each entry keeps its deadline in the 9-bit count of core cycles, and the
head is due while the count is at most 255 past it. A head held back for
longer than that by back-pressure would read as not due until the count came
round again, up to 256 cycles, and every hit behind it would wait too. Each
lane therefore runs a sweep that visits one entry per cycle (the count's
low four bits name it, so every entry is visited once in 16 cycles) and
marks a valid entry once its deadline has passed. The mark holds until the
entry is allocated again, and a marked head is due. Since the 256-cycle
window is far longer than the sweep's round, every entry is marked before
its deadline can wrap, however long retirement is stopped.

Words leave the hit FIFO only in the read phase, so hits enter the lanes
an even number of cycles apart. Every entry waits the same ``RETIRE_WAIT``
+ 2 cycles, so without back-pressure and with the wait unchanged between
them, retirements and survivors are an even number of cycles apart too. A
spacing of the wait plus one therefore occurs only at an odd wait, and the
cluster timer's two edges (a survivor ``RETIRE_WAIT`` + 1 cycles after the
last join still joins, one ``RETIRE_WAIT`` + 2 after opens a cluster) only
at waits of opposite parity. For example, at a wait of 141 a survivor can
come 142 cycles after the last join, and at 142 one can come 144 after,
but 143 cycles can't occur.

Cluster builder
~~~~~~~~~~~~~~~

The builder keeps four open clusters. For each it holds only what the join
test and the words need: the tube range, the opening hit's leading time,
the filing crossing, the hit count, the cluster number and an idle
counter. A survivor joins the first open cluster that matches (the rule is
in the *Parsnip-CDU interface*, section Clusters) or opens a new one,
closing the oldest if four are open.

A cluster is filed under the collision's bunch crossing, not under the
crossing of its hits, because a seed names the collision and the leading
edges of a track's hits spread over up to 32 crossings after it. The
mean-timer gives the collision time from the opening hit ``a`` and its
first partner ``b``::

    t0 = t_a + (signed16(t_b - t_a) - T_max) / 2
    clu_bx = t0[15:5]

For a track crossing two adjacent layers the two drift times add up to
about ``T_max``. As an example, a collision at BX 100 (time 3,200) with
drifts of 300 and 660 bins gives ``t_a`` = 3,500 and ``t_b`` = 3,860. With
the default ``T_max`` of 960 bins, ``t0`` = 3,500 + (360 - 960) / 2 =
3,200, which is BX 100.

The difference is taken as a signed 16-bit number so that a pair
straddling the wrap of the leading time is still right. With ``t_a`` =
65,500, ``t_b`` = 100 and ``T_max`` = 1,024, the signed difference is 136,
``t0`` = 65,500 - 444 = 65,056 and the crossing is 2,033. The plain sum
``(t_a + t_b - T_max) / 2`` in 16 bits gives crossing 1,009 instead. The
filer would take that for about 1,017 crossings newer than the newest, and
its sweep would clear the whole table for about 25 us (case C1).

Each survivor is sent to the top as one cluster word at the moment it joins
or opens its cluster, under that cluster's crossing. Sending at once keeps
the spread of filing times short, which the top's 64-crossing window needs
(see Filing window below). The words wait in a four-word output queue
behind the registered ``clu_valid``. Every word is sent with ``clu_last``
high, so the top grants word by word and does not read ``clu_last``.

Registers
~~~~~~~~~

``cdu_part_regs`` answers the register bus from the top with one access
outstanding. It holds the filter parameters, the 32-entry ToT threshold
table, the counters and the bank read-back. Every bus input is registered
at the partition's edge, and an access is answered one cycle after that
register. A ``BANK_DATA`` read waits until its bank is free, up to six
cycles (see History read-back). The map and the timing are in the *Parsnip-CDU interface*, sections
Register bus and Partition registers.


Top data path
-------------

=================== ==========================================================
Unit                Work
=================== ==========================================================
``cdu_merge``       4-entry FIFO per partition, round-robin granting up to two
                    partitions per cycle, partition index into bits 31:30
``cdu_filer``       four-word input queue, 64-slot descriptor table in flops,
                    sweep, idle timer, writes of up to two words per cycle
                    into the store
``cdu_store_bank``  two 512 x 32 two-port macros, entry ``e`` of slot ``s`` in
                    macro ``e[0]`` at address {s, e[3:1]}
``cdu_seed_port``   west port registers, ``seed_ready`` credit, 2-entry seed
                    queue
``cdu_road``        road extractor: descriptor read, slot hold, header, seven
                    store reads, beat register
``cdu_road_port``   12-entry road buffer and east port registers
``cdu_cfg``         configuration decode, top registers and counters, register
                    bus to each partition, answers
=================== ==========================================================

Filing
~~~~~~

The merge passes up to two words a cycle, as many as the filer's
four-word input queue has room for. The filer writes each cluster word
into the slot of its crossing, slot ``clu_bx[5:0]`` tagged with
``clu_bx[10:6]``, as entry ``count`` of that slot. The outcomes for old,
new, full and restarted slots are listed in the *Parsnip-CDU interface*,
section Filing at the top. Two entries of one slot lie in different macros
when their numbers differ in bit 0. A road beat reads one word from each
macro in one cycle.

Each cycle the filer judges the two oldest words of its queue side by side
and takes them in order. The second word waits a cycle when it names the
first one's slot or would be written into the same store half, because one
descriptor and one write port can serve only one word a cycle. When the
first word is newer than the newest crossing, the second word's age is
judged against the first word, so that the pair behaves as if filed one
after the other. A word that would restart the slot held by the road
extractor waits (see Slot lock and packet buffer), and since the queue is
taken in order, every word behind it waits too, for at most eight cycles. A word's update
of its slot wins over the sweep's clear in the same cycle, since the word
makes the slot current again. The store write is registered and lands
one edge after the word's descriptor update.

The store holds 64 slots of 16 words (1,024 words, two macros of 512). A
road carries at most 14 of them, seven beats of two words. A crossing with
more than 14 words gets a truncated road, and words beyond 16 are dropped
and flagged.

Filing window
~~~~~~~~~~~~~

The filer judges a word's crossing against the newest crossing it has seen.
What matters is the spread of filing delays, because the newest crossing
comes from the words with the shortest delay and an old crossing's last
word comes with the longest. A word's delay from its collision is the sum
of its drift, its ToT, the readout queue, the crossing into the core, the
lane wait and the cluster path. The lane wait and the fixed pipeline
stages are the same for every word, so they cancel, and the spread is:

=============================== =============
Part                            Crossings
=============================== =============
drift time (800 ns)             32
time-over-threshold (200 ns)    8
readout queue, crossing, merge  about 2
**spread**                      **about 42**
=============================== =============

The descriptor table covers 64 crossings, which leaves 22 crossings for the
error of the mean-timer estimate and for queueing in the merge. Before
survivors were sent one by one, a cluster's words left only when it closed,
up to a full retire wait after its last hit, and the spread grew past 64
(case C2).

A sweep visits one slot per core cycle, so a round takes 64 cycles (21
crossings), and it clears a slot 64 or more crossings behind the newest.
Like the tube sweep, it needs new words to move its reference. An idle
timer therefore counts the cycles in which no word is written to the
store, and clears all slots after 1,024 of them (328 crossings). The filer
takes no word in the cycle that clears the table, and the first word taken
after that, or after reset, sets the newest crossing. With words at least
every 328 crossings, a genuinely new crossing is at most 328 + 42
crossings ahead of the newest, well
inside the 1,023 that the 11-bit comparison reads as newer. Without the
timer, a word 1,200 crossings after a quiet period is read as 848
crossings old and dropped (case C3). Clearing on expiry loses nothing a
seed could still ask for, because all seed windows have closed by then.

Seed window
~~~~~~~~~~~

A seed for crossing ``X`` finds all of its words from the time the newest
crossing reaches about ``X`` + 42 until it passes ``X`` + 63. In time after
the collision, the window opens when the longest-delayed word is filed and
closes when the words with the shortest delay reach crossing ``X`` + 64.
At the default wait the shortest delay is about 48 crossings (lane wait 45,
crossing and pipeline 3) and the longest about 88, so a seed should arrive
between about 2.2 us and 2.8 us after its collision. An earlier seed gets
the words filed so far, and its count says how many. A later seed gets a
stale road once its slot is cleared or restarted. The window moves with
``RETIRE_WAIT``, one crossing for every 3.12 cycles.

Road extractor and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

A road seed passes these registers, counted from the edge at which it is
accepted:

===== ================================================= =================
Edge  Register loaded                                   Unit
===== ================================================= =================
0     west port register (acceptance)                   ``cdu_seed_port``
1     seed queue head                                   ``cdu_seed_port``
2     seed word and descriptor, slot held               ``cdu_road``
3     first read of both store macros                   ``cdu_road``
4     header into the beat register, store data         ``cdu_road``
      registered next to the macros
5     east port register, header on ``road_data``       ``cdu_road_port``
6     header taken at the port                          link
===== ================================================= =================

The header is taken six edges after acceptance, against the limit of
eight, when nothing is ahead of the seed and ``road_ready`` is high. The
descriptor is registered as read and judged in the next cycle, which keeps
the table read short. The seven hit beats follow the header one per cycle,
each from one read of both store macros. The extractor starts the next
packet eight cycles after the previous one, in the cycle after its last
store read, so the next header follows the last beat without a gap and one
packet leaves every eight cycles while ``road_ready`` is high.

``seed_ready`` is a registered credit. The seed port keeps a countdown of
the edges until the last beat of every accepted packet has been taken at
the east port, assuming that ``road_ready`` stays high. An accepted road
seed sets it to the edge of its own last beat. Its header comes six edges
after acceptance, or one edge after the last beat ahead of it if that is
later, and seven beats follow. A configuration answer sets it in the same
way from the cycle in which the answer starts, four edges before its
header. The countdown stands still for each edge at which the port was
seen holding a beat. The port's outcome reaches the seed port through two
flops, so the countdown lags the port by two edges.

A seed is offered only when the countdown, with the holds seen so far, is
seven or less. The decision is made in the cycle before ``seed_ready``
rises, that is two edges before an acceptance at edge 0. A countdown of
seven there puts the last beat ahead at edge 5 and the new header at edge
6. The holds not yet seen at that time are those at edges -2 and -1, and
each delays the header by one edge, so the worst case is exactly edge 8.
Holds from edge 0 on come after acceptance and delay the packet cycle for
cycle, which the limit allows. A credit of one acceptance every eight
cycles, as first planned, let the first seed after a ``road_ready`` stall
find up to nine beats ahead of it and reach ten cycles (case C5).

The port flop samples ``seed_valid`` at the same edge at which
``seed_ready`` must already be decided for the next cycle, so the credit
logic learns of an acceptance one cycle late. It therefore lowers
``seed_ready`` after every cycle in which it was high, which makes it high
at most every second cycle. With seeds offered every cycle, one is accepted
every eight cycles. When the countdown allows a seed, at most one earlier
packet has not started, so the two-entry seed queue always has room and
needs no check of its own. ``seed_ready`` also stays
low from the acceptance of a configuration word until its answer starts,
and first rises at the fourth edge after reset (see Resets).

Slot lock and packet buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A road reads its slot's count at the descriptor read and then reads the
store for up to seven cycles. If the filer restarted the slot in between,
the road would carry another crossing's words under this crossing's count.
The extractor therefore holds the slot from the cycle of its descriptor
read to the last store read that the packet needs, and the filer waits
before restarting a held slot. A stale road reads nothing and holds its
slot for the descriptor cycle and the one after it. Appends to a held slot
go on, because they land beyond the count that was read (*Parsnip-CDU
interface*, section Where requests meet).

To keep the hold short whatever ``road_ready`` does, the store reads never
wait. The packet goes through a 12-entry road buffer in front of the east
port register, and the extractor starts a packet only when the buffer can
take all eight beats. ``road_ready`` acts directly only at the east edge,
on the load of the port register and the read side of the buffer, so a
beat holds in the cycle in which ``road_ready`` is low. Everything else
sees ``road_ready`` through two flops, as the outcome (beat taken or beat
held) that the port registers at each edge and the extractor and the seed
port register again.

The extractor counts the beats it has started and not yet seen leaving,
and starts a packet only when at most five are unseen. In steady running
the next start comes eight cycles after the previous one. By then the
previous header and two hit beats have been seen leaving, so five beats
are unseen. If ``road_ready`` falls at that moment, none of the five
leaves. One of them stands in the port register and the rest in the
buffer, and the new packet adds eight, so the buffer needs

    8 + 5 - 1 = 12 entries.

An eight-entry buffer would allow a start only with one beat unseen, four
cycles later, and the port would idle for four cycles in every twelve.
With twelve, a store read never waits, and the hold lasts at most eight
cycles (the descriptor cycle and seven reads). Before the buffer, a descriptor read ahead of a
stalled road left its slot open to a restart (case C4).

Seeds that name one slot back to back would keep it held without a
break, since each road's descriptor cycle follows the previous road's
last read, and a restart of that slot, with all filing behind it, would
wait for the whole run of seeds. The filer therefore reports a restart
that it holds back, one cycle later, with its slot. A road that starts on
that slot while the report stands takes no hold and is answered stale,
and the restart goes ahead in that cycle. A restart thus waits at most
for the rest of one packet, eight cycles. The waiting word's crossing is
at least 64 newer than the slot's, so the crossing that the seed names
has left its seed window, and a stale answer is what a seed after the
restart gets too. In the example of a slot held by back-to-back seeds for
crossing ``X`` when a word of ``X`` + 64 arrives, the road under way
completes with ``X``'s words, and every later seed for ``X`` is answered
stale.

Configuration
~~~~~~~~~~~~~

Configuration words come in on the seed stream and are answered in seed
order on the road stream. ``cdu_cfg`` decodes them, serves the top's
registers and runs one access at a time on the register bus of the
addressed partition. A partition access starts when its word reaches the
head of the seed queue, which may be while the packet ahead of it is
still streaming, and its answer starts once the acknowledge is back and
the extractor is free. A top access or an error answer is ready at once.
Because ``seed_ready`` stays low from the acceptance of a configuration
word until its answer starts, an open access never delays a road seed
that has already been accepted.

Top registers are read, or cleared, when the answer starts. A road seed
is counted at its descriptor read and a stale answer one cycle after it,
and every earlier packet started at least eight cycles before the answer,
so every earlier seed has been counted by then. The outcomes are in the
*Parsnip-CDU interface*, section Top registers.


Resets
------

Each level has a two-flop synchronizer for each reset, and the levels
leave a reset within a cycle of each other. In normal running both
resets are asserted and released together, and all ports come up idle.
While the top's core domain is in reset, ``seed_ready`` and ``road_valid``
stay low and the top holds ``clu_ready`` low. A partition in reset holds
``clu_valid`` and ``cfg_ack`` low. So no port accepts a transfer while the
logic behind it is in reset. The first seed can be accepted no earlier
than the fourth core edge after release, and by then all partitions have
left reset. The first register access finds its target running.

A reset of one domain alone is a special case, and the hit FIFO is the
only place where the two domains meet. The rules are:

* **Core reset alone.** All core registers at both levels return to their
  reset values, and the FIFO's read side closes and empties. Reading starts
  again only after a clear handshake with the BX side, described below.
  Hits that arrive during the core reset and the handshake are dropped
  without being counted.
* **BX reset alone.** The hit port's valid flag and the FIFO's write side
  are cleared, apart from the entries, the data register and the entry
  select. The BX reset reaches the core side
  through a flop of its own (``u_reset_sync_bx_core``, a reset
  synchronizer of one stage), which it clears at any time and which is set
  again at a ``clk_core`` edge. A second core flop outside the BX reset
  (``u_sample_bx_reset``) samples it, and the read logic takes
  ``bx_running`` from that flop alone, so that every flop and clock gate
  of the read side sees the assertion at one edge. The two flops release
  in two core edges, as a two-flop reset synchronizer does. The constraints must
  bound the copy's route and its path to the sample together to one core
  period less the sample's setup time, so that the sample takes the
  assertion at the second core edge after the BX reset falls at its source
  at the latest. While ``bx_running`` is low the core side holds its
  request and its read window closed, and after the release reading starts
  again only after a whole clear handshake. The words that the BX side
  writes between its release and the clear are dropped with it. Hits
  already read from the FIFO finish normally, and seeds and roads are not
  disturbed. A word can be read at the first or the second core edge after
  the fall, one edge before the cleared write pointer can reach the read
  logic at the third. The pointer values compared at those two edges were
  taken before the fall, so they cover only entries written before it, and
  the entry select keeps every write after the fall out of those entries.
  Only one of the two is a read phase, so a word still
  in the FIFO when the reset starts is dropped, or delivered once, and
  this can happen to one word at most. For a BX reset a word becomes stale
  when ``bx_running`` falls, not when the reset falls at its source.
* **Joint reset.** Each side waits for its own release, so the handshake
  runs once both resets are released. This is what happens at every start.

Without these rules old FIFO words could be replayed. The pointer and the
reset flag of a BX reset could resolve a cycle apart, a core reset shorter
than a BX period could be missed by the BX side (case C6), and a word
written at the edge that raises the acknowledge could reach the core side
after it (release 1.2).

The clear handshake works as follows. On the core side:

1. After a reset of either domain, and after reading closes, the core side
   waits until it sees the answer (``acknowledge``, the synchronized
   ``clear_answer``) low, then raises ``request``. The answer's and the
   pointer's synchronizers are reset with the core domain, so after a core
   reset the answer is judged only from the second edge after the
   release (``resynced``), once they hold the BX side's values again.
   Otherwise the core side would see the answer low at once, raise its
   request against an answer left from a clear before the reset, and open
   on it.
2. It opens reading when it sees the answer high and the synchronized
   write pointer at zero, and drops ``request`` at the same edge. The read
   pointer starts at zero.
3. Reading closes when the answer rises while reading is open, or at once
   when the BX reset is seen, and the handshake starts again at step 1.

On the BX side, ``clearing`` is the request after its two-flop
synchronizer:

1. Writing stops at the edge after ``clearing`` rises, so the last word is
   written at the edge that raises it.
2. ``clear_answer`` rises one ``clk_bx`` edge after ``clearing``.
3. ``clear_zero`` follows ``clear_answer`` by one edge, and the pointer is
   zeroed at the next edge, two edges after the answer.
4. ``clear_answer`` stays high until ``clear_zero`` has been high, and
   after that follows ``clearing``. Writes are blocked while any of the
   three is high, so they resume three edges after ``clearing`` falls.

Because the last write leaves a ``clk_bx`` edge before the answer, the
pointer's last change reaches the core side no later than the answer,
even when one path takes its whole bound of one core period (8.00 ns) and
the other none.
Because the zero leaves two ``clk_bx`` edges (49.9 ns) after the answer,
the core side sees the answer at least one core edge before the zero under
the same bound. A late answer, seen rising while reading is open, comes
from a request cut short by a reset. Reading then closes, the words in the
FIFO are dropped without being counted, and waiting for the answer low
keeps the core side from opening on that old answer. The answer is held
until the pointer is zeroed because an answer of one ``clk_bx`` period
could pass between two samples of a late synchronizer unseen.

The window in which a core reset drops hits is counted in ``clk_bx``
edges from a reference edge R, the last ``clk_bx`` edge before the fourth
or fifth ``clk_core`` edge after ``rst_core_n`` rises. The core reset
synchronizer releases at the second ``clk_core`` edge, the core side
judges the answer two edges later, and the request rises at the fifth. With every synchronizer resolving at its first edge, as in
simulation, the BX synchronizer takes the request at B1, which is R + 1
or R + 2, and ``clearing`` rises at B2. The last word is written at B2,
``clear_answer`` rises at B3, ``clear_zero`` at B4, and the pointer is
zero from B5. The core side sees the zero two core edges later and drops
the request at the next edge, at most three core periods (24.0 ns) after
B5, which is before B6, so ``clearing`` falls at B7 and the first word is
written three edges after that. The last hit dropped is therefore the one
presented at B8, 8 or 9 edges after R. At 8.70 ns three core periods
(26.1 ns) reach past B6, and the window ended 8 to 10 edges after R. If no word was written since the last clear, the pointer
is already zero and the core side opens on the answer alone, about two
``clk_bx`` edges sooner, so no fewer than 6 edges after R are dropped. If
every synchronizer on the way takes one edge more (the core reset's, the
request's, the pointer's and the request's fall), the window ends 11 or
12 edges after R, and if each crossing path also takes its whole bound of
a core period, 12 to 14 edges after R. The core side's part of that, five
core periods (40.0 ns, 43.5 ns at 8.70 ns), takes two ``clk_bx`` edges at
either clock, so the late end is the same.

After a BX reset the count starts at the third ``clk_bx`` edge after
``rst_bx_n`` rises, the first whose hit the port register takes. The BX reset
synchronizer releases just after the edge before it, and the core side
raises the request at the third ``clk_core`` edge after that release. The
window then ends 7 edges after that first edge in simulation (7 or 8 at
8.70 ns, and 5 or 6 with the pointer still at zero), 12 with each
synchronizer late and 12 to 14 at the paths' bound. After a joint reset the later of the two ends
holds.

The reference model drops hits over these windows, which it derives from
the core period. Its early timing takes the shortest ends (6 edges after
R, 5 after a BX reset) and its late timing the longest (14 after both), at
8.00 ns as at 8.70 ns, where release 1.2's model had 2 and 6 after R and
no handshake after a BX reset. The cases keep their
partitions silent between the two ends and for two edges after the late
one. These windows assume that no handshake is under way when the reset
starts. A core reset that starts during the handshake of an earlier reset
can end its window as soon as two edges after R, when the core side opens
on the answer to the earlier request, or later, when the answer rises once
more while reading is open and the handshake is repeated. The model takes
the window of such a reset only as the case states it, and every other
case keeps its resets a whole handshake apart.

The FIFO's read phase (release 2.0) moves none of these ends. The
handshake and the writes that it blocks don't use the phase, which only
holds a word one core edge longer before it is read. A word can therefore
still be in the FIFO one edge later when a core reset comes, but the reset
empties the lanes and counters too, so a hit read just before the reset
is lost as surely as one dropped from the FIFO, and no port shows the
difference. The model keeps its ends of 6 and 14 edges after R (5 and 14
after a BX reset).

With every synchronizer resolving at its first edge, the rules above fix
which hits such a pair of resets drops, and the case generator walks them
edge by edge. A late answer needs two things. The write pointer must be
at zero when the earlier clear stops the writes (16 or 32 words written
since the last clear), so that the core side opens on the earlier answer
alone. And the later request must be up at the ``clk_bx`` edge after the
earlier answer rises, but not at the edge of the answer itself. The core
side drops the request when it sees the answer, two or three core edges
after the answer rises, so the next ``clk_bx`` edge must come before that.
This needs the answer to rise within three core periods less one ``clk_bx``
period after a core edge. At 8.00 ns three core periods are 24.0 ns, less
than a ``clk_bx`` period, so with every synchronizer resolving at its first
edge no late answer can occur. It can still come where a synchronizer or
a path is a core edge late. At 8.70 ns (26.1 ns) the answer must rise within
1.15 ns after a core edge.

The ``cdc`` cases with exact reset windows therefore run at 8.70 ns, in a
run of their own, and one of them has such a pair, a 40 ns core reset
followed by a 10 ns core reset. The edges are counted from B1, the
``clk_bx`` edge that takes the first reset's request, at 8.70 ns:

* ``clearing`` rises at B2, where the last word is written. The second
  reset starts 7.35 ns before B2, so B2 takes the request low.
* The first answer rises at B3, 0.55 ns after a core edge.
* The second request rises at the fifth core edge after the second
  reset's release, 8.1 ns before B4, and B4 takes it. The core side sees
  the first answer with the pointer at zero 0.6 ns after B4, opens and
  drops the request.
* The first answer falls at B5, since B2 and B3 took the request low, and
  the second answer rises at B6 while reading is open. Reading closes and
  waits for the answer low, which comes at B8.
* The third request is taken at B9, the last word is written at B10, the
  pointer is zero from B13, and reading opens before B14, which takes the
  request low. ``clearing`` falls at B15, and writes resume at B18.

The hits presented up to B16 are dropped, which is 13 edges after the
second reset's R (B3). A partition whose pointer is not at zero sees no
late answer. It waits for the zero, which comes as the first answer
falls, and opens on the second answer, so its window ends at B9, 6 edges
after R.

With the read phase, a word written while reading is open is read within
four core periods of its write instead of three. The case generator's walk
leaves out every hit whose word is written less than nine core periods
before reading closes (eight before the phase), and with that rule it
finds release 1.4's placement and counts at 8.70 ns.

In ``test_mode`` the synchronizers are bypassed and the reset ports drive
the flops directly. Scan then controls all resets.


Memories
--------

Both macros have their signal pins on Metal2 along the bottom edge, supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) as vertical Metal4 stripes, and
block Metal1 to Metal4. The wrappers tie the BIST inputs inactive and
``A_DLY`` (and the stores' ``B_DLY``) to 1. Only orientations R0 and MX
are used, which keeps the supply stripes vertical.

====================================== ===== ================== ============
Macro                                  Count Size (um)          Clock to
                                                                output, slow
====================================== ===== ================== ============
``RM_IHPSG13_1P_256x16_c2_bm_bist``    16    236.80 x 118.78    5.0 ns
``RM_IHPSG13_2P_512x32_c2_bm_bist``    2     685.49 x 219.77    6.56 ns
====================================== ===== ================== ============

The read paths set the rule that read data goes straight into a register
next to the macro. Of the 8.00 ns period, 0.26 ns is setup uncertainty,
and the 5% late derate adds to the macro's own delay:

================== ============ ============ =================
Macro              Clock to     with 5%      Left for wire,
                   output       derate       setup and skew
================== ============ ============ =================
history bank       5.0 ns       5.25 ns      2.49 ns
store bank         6.56 ns      6.89 ns      0.85 ns
================== ============ ============ =================

The history bank's figures are those of the kit's slow Liberty for the
single-port macro (4.99 to 5.13 ns over its load table). Release 1.4's
two-port bank gave 5.07 ns and left 2.42 ns. On the routed partition of
release 2.0 the bank read keeps +1.921 ns at sign-off (layout
``partition-route-18``, run ``signoff-34``), against release 1.4's
+1.788 ns. The store's 0.85 ns (1.55 ns at 115 MHz) leaves no room
for logic. It must also cover any lateness of the macro's clock against
its data register's.
The extractor's data registers therefore stand at each store's output
pins, each driven by the pin through at most a strong inverter pair, and
the stores' read clocks arrive no later than the mean of those registers
(see Change after release 1.3.1, Timing at 8.00 ns).


Ports and pin sides
-------------------

Each top port is registered at the first level it enters, and each
partition port except clocks, resets and test controls is registered
inside the partition. No path runs through logic on both sides of a
partition boundary.

================================================= ==== ====== =============
Top ports                                         Pins Side   Budget
================================================= ==== ====== =============
``hit_valid[3:0]``, ``hit_data[127:0]``           132  south  10 ns input
                                                              on ``clk_bx``
``seed_valid``, ``seed_data[31:0]``               33   west   5.65 ns input
``seed_ready``                                    1    west   5.65 ns output
``road_valid``, ``road_first``,                   66   east   4.35 ns output
``road_data[63:0]``
``road_ready``                                    1    east   4.35 ns input
``clk_bx``                                        1    south  (clock)
``clk_core``, resets, ``test_mode``, ``scan_en``, 149  north  scan 20 ns
``scan_in[71:0]``, ``scan_out[71:0]``                         in ``shift``
================================================= ==== ====== =============

Each partition has its 33 hit pins and ``clk_bx`` on its south edge and
its other 126 pins on its north edge: ``clk_core``, resets and test
controls (5), scan (32), the cluster stream (46) and the register bus (43).
At 1.1 mm that is one pin per 8.7 um, on Metal4. The hit pins sit under
the gap between the bank columns, straight above the top's south pins,
with ``clk_bx`` in their middle beside the CDC write side.

The top's north pins are spread evenly over the edge beside the stores in
chain order, and ``clk_core``, ``rst_core_n``, ``scan_en`` and
``test_mode`` stand in the gap between the stores, so that their trees
spread from the middle of the strip. ``clk_bx`` enters at the south edge
in the middle channel.

Port budgets count from the mean clock arrival at the port registers. What
is left inside for each top port is:

=================== =========================== ===============================
Port                Left of the period           After setup uncertainty
=================== =========================== ===============================
seed inputs         8.00 - 5.65 = 2.35 ns        2.09 ns
``seed_ready``      8.00 - 5.65 = 2.35 ns        2.09 ns
road outputs        8.00 - 4.35 = 3.65 ns        3.39 ns
``road_ready``      8.00 - 4.35 = 3.65 ns        3.39 ns
hit inputs          24.95 - 10.00 = 14.95 ns     14.20 ns
=================== =========================== ===============================

The seed ports are the tight ones, because the neighbour across the die
drives an unregistered seed mux. The seed inputs and ``seed_ready`` go
straight between the pin and a flop placed at the west edge, with one
buffer at most. For ``seed_ready`` the 2.09 ns must hold the flop's
clock-to-output and the buffer and wire to the pin, plus whatever the
flop's clock arrives after the mean. The input side must hold the buffer,
the wire and the setup time, minus that same lateness. A clock on time at
the port flops serves both, which is why they are clocked at the mean
arrival through a tree of drive-2 and larger buffers. The measured slack is
to be taken from the routed top.

The hit inputs pass from the south pins to the partition's port
register. The plan put one buffer in the channel, but the channels as
built have no placement rows, so the top has no buffer on these pins (run
``top-place-1``). The cluster stream and register bus are registered on
both sides of the channel. How the period is shared
across the partition boundary on these pins is derived in the
*Parsnip-CDU integration notes*, section Partition ports.


Scan and clock gating
---------------------

Scan uses mux-scan flops in chains of at most 500 flops, each chain in one
clock domain, because the restricted list has no lock-up latch. Chain
``16p + c`` is chain ``c`` of partition ``p``, and chains 64 to 71 are the
top's. A partition's chain 0 holds its ``clk_bx`` flops (the hit port
register, the FIFO's eight words and the write-side pointers and flags,
under 300 flops). Its other 15 chains hold up to 7,500 core flops. The
top's eight chains hold up to 4,000 flops. The top has no ``clk_bx`` flops
of its own, so chain 64 stays tied low and the other seven hold its 3,094
core flops, 442 each (run ``top-place-1``). No chain ends on the first
stage of a synchronizer.

Clock gates are ``sg13g2_slgcp_1`` behind ``cdu_clock_gate``, with the
test enable on ``scan_en``. Each register group with a load enable is
gated: lane entries, ring state (one gate per tube), FIFO entries,
descriptor entries, configuration and counters. At least three quarters of
the flops sit behind a gate. From release 1.2 on, gates that open seldom
sit behind a gate of their group, so that only the group gates load the
free-running tree (section "Change after release 1.1: power recovery").

Without delay cells, hold on scan and crossing paths is fixed with plain
buffers, and hold buffers must stay under 10% of cell area. For a
partition of about 550,000 um2 of cells (see Partition outline) that is
55,000 um2, or about 7,600 ``sg13g2_buf_1`` at 7.26 um2, 1.3 for each
flop. A scan hop between neighbouring flops on one gate needs none at
the fast corner. The budget is spent on the hops that cross between
clock-gate branches and on the crossing paths. Chains are stitched
by location after the first placement to keep the hops short.


Floorplan
---------

The die is a row of the four partitions along its south edge with the top
strip along its north edge. Hits enter each partition from the south,
clusters leave it northward into the strip, seeds enter the strip at its
west end and roads leave at its east end. Every pin faces the logic it
talks to, so the only signal that runs along a channel is ``clk_bx``, from
its pin in the middle of the south edge to the four partitions' hit side. The plan allowed channels
of 25 um between partitions, between the row and the strip and at the die
edges, for the top's port buffers and the power straps. As built they are
20.16 um and hold only routing and power, since the grid builder could not
reach placement rows that narrow (run ``top-place-1``).

Partition outline
~~~~~~~~~~~~~~~~~

The outline is sized for 52% utilization at final, counting standard cells
and macros over the core area. The estimate, from the planned counts at
``LANES`` = 4, is:

=============================== ========================= ============
Part                            Basis                     Area (um2)
=============================== ========================= ============
flops (``sg13g2_sdfrbpq_1``)    5,800 x 63.50             368,300
other cells                     11,200 x about 10         112,000
clock tree, hold and repair     about 15%                 72,000
history banks                   4 x 57,520                230,100
**total**                                                 **782,400**
=============================== ========================= ============

At 52% this needs 1.50 mm2, or an outline of 1.1 x 1.4 mm (1.54 mm2).
The width is set by the two bank columns (2 x 419.95 um) and the gap of
about 260 um between them that carries the hit path north.

The synthesized partition came out larger than planned (see Size and the
LANES parameter), so the outline was set from run ``first-synthesis`` at
``LANES`` = 4: 577,000 um2 of cells, 20% for scan, clock tree and repair,
and the four banks, at 52% of the core. That gives a core of 1,180.8 x
1,500.7 um and a partition of 1,196.16 x 1,515.78 um, in the planned
shape. The placed partition stands at 51% before the clock tree (run
``partition-place-1``).

The banks sit in the southern part in two rows of two, the lower row in MX
and the upper in R0, so that both rows face one pin channel where the
arrival stage and its ring-state flops sit. The arrival stage is about
100,000 um2 of cells. Over the 840 um where the banks face each other, a
250 um channel offers 210,000 um2 and is filled to about 48%, close to the
partition's own 52%. A 140 um channel would be filled to 82% (case R10).
The banks and channel take the southern 524 um. The CDC and hit port flops
are at the south edge under the gap, the lanes fill the northern part, and
the cluster builder and register bus sit at the north edge under their
pins.

With the single-port banks of release 2.0 the outline is sized again for
52% at final. Release 1.4's 720,295 um2 of standard cells and four banks
of 28,127 um2 (112,508 um2) need a core of about 1.60 mm2. The partition
is 1,154.88 x 1,413.72 um (1.633 mm2, 374 rows), about 1,155 um wide so
that four of them and five channels keep the die at about 2.5 : 1 under
the strip. The banks keep their two rows of two at the west and east core
edges, lower row in MX and upper in R0. At 236.8 um a bank, the rows face
each other over only 473.6 um, where the old 250 um channel would give the
arrival stage 118,400 um2 and be filled to about 84% (case D1). The rows
therefore stand 438.48 um apart (116 rows), which keeps 207,700 um2 facing
the banks' pins, as release 1.4 had. The banks and channel take the
southern 676 um, the gap between the bank columns is about 666 um wide, and
the lanes fill the northern 723 um.

Die and strip
~~~~~~~~~~~~~

Four partitions and five channels of the plan give a width of 4 x 1.1 +
5 x 0.025 = 4.53 mm. The height is 1.4 mm of partition, three channels and
the strip. The strip must hold the store macros (219.77 um tall) with room
for the merge, filer and extractor below them, and 325 um does that, which
gives a die of about 4.5 x 1.8 mm (2.5:1). With the measured partition
outline and channels of 20.16 um, the die is 4,885.44 x 1,954.26 um, still
2.5:1 (run ``top-place-1``). The strip then offers 1.45 mm2 for
about 290,000 um2 of estimated cells and 301,300 um2 of store macros, about
41%. Routing then asked for more height in the strip, where the band under
the store macros carries the merge, filer and extractor wiring. At RTL freeze the
outline became a goal of at most 9.95e6 um2 (2.4 : 1 at this width), where
the die had grown to 4,885.44 x 2,116.80 um (2.31 : 1, 10.34e6 um2). Three
floorplans at 2,033.64 um with the stores side by side did not both route
and meet timing with the final partition; a fourth, with the stores apart,
did. The die as built is 4,885.44 x 2,033.64 um (538 rows, 2.40 : 1,
9.935e6 um2), and the strip about 430 um tall (``runs/top-floorplan.rst``).

With the single-port partition of release 2.0 the die narrows to 4 x
1,154.88 + 5 x 20.16 = 4,720.32 um and, with the strip kept at its height
over the lower partitions, comes to 1,882.44 um (498 rows), 2.51 : 1 and
8.886e6 um2, inside the goal of 9.02e6 um2.

The two store macros sit on the strip's north edge in R0, 1,000 um apart
about its middle, pins facing down. The architecture's plan has them side by
side; at the outline goal's height the band under them then overflowed,
since it carried both stores' pins and every net between the logic west and
east of them. Apart, the merge, filer and extractor logic sits between them
under no macro, and the band under each carries its own pins only
(``runs/top-floorplan.rst``, layout ``top-route-66``). A band 30 um deep is
kept free of cells under each store's pin edge and one keep-out depth beyond
its corners, and so are the columns beside both of its edges and the row
left above it.

The seed port flops (``offer_valid``, ``offer_word``, ``ready_given``,
``seed_ready`` and the credit) are fenced in an 80 um deep region at the
west edge beside the seed pins, and the road port's output register with
its read side (``road_valid``, ``road_first``, ``road_data``, the read
index, the fill count and the outcome flops) in one at the east edge beside
the road pins. The seed queue and the road buffer's entries are left to the
placer, and a seed goes from the port flops to the queue's head, and a beat
from the buffer's read side into the port register, in a cycle of its own.
Setup slack at the slow corner with sign-off's parasitics, before the
fences (layout ``top-route-39``, run ``signoff-5``), after them (run
``signoff-9``) and on the final floorplan with the stores apart (run
``signoff-11``):

================================= ============== ============== ==============
Port path                         Before         After          Final
================================= ============== ============== ==============
seed inputs to the port flops     1.195 ns       1.421 ns       1.163 ns
``seed_ready``                    1.437 ns       2.101 ns       1.767 ns
``road_ready`` to the read side   1.292 ns       1.032 ns       0.811 ns
road outputs                      2.090 ns       2.854 ns       3.303 ns
================================= ============== ============== ==============

The budgets count from the register nearest the mean arrival, so each
figure moves with the port flops' own arrival against that mean from one
layout to the next.

Every port flop is clocked within the sign-off command's bound of the mean
arrival, by a tree of ``sg13g2_buf_4`` and larger.


Power grid and IR-drop split
----------------------------

Partitions route on Metal1 to Metal5 and TopMetal1, the top on all seven
layers. A partition's grid has Metal1 rails, horizontal Metal5 straps over
the whole core (crossing the banks' vertical Metal4 supply stripes), and
vertical TopMetal1 straps that are its supply pins. The top adds
horizontal TopMetal2 straps across the die that meet each partition's
TopMetal1 pins, and its own Metal1, Metal5 and TopMetal1 grid in the
strip.

A cell in a partition sees the drop in its partition's grid added to the
drop in the top's grid up to that partition's pins. The 3% limit per rail
is therefore split into 1.5% for each level. Each level's drop is measured
from its own supply pins, and the top's includes the current of all four
partitions.


Clock structure and skew budget
-------------------------------

``clk_core`` enters at the middle of the north edge. The top's tree
drives the four partition clock pins, the store macros and the top's own
flops. The partitions' tree uses ``sg13g2_buf_2`` and larger, the top's
``sg13g2_buf_4`` and larger at a slew aim of 0.15 ns, since its drive-2
stages met routed loads that the placement's estimate had not seen (see the
record of the core-clock spread). A
partition's internal insertion delay is given by its timing views, and the
top's tree balances each partition's clock pin by it. Balanced that way,
the partitions' registers still came out up to 0.22 ns earlier on average
than the top's own (layout ``top-route-63``). After the tree, each
partition's clock pin is therefore delayed by buffers until the mean
arrival at its registers (the pin's arrival plus the mean latency behind
the pin, which the partition's views stage measures and writes beside its
timing views) meets the mean arrival at the top's registers at the slow
corner. All core flops are then clocked around one mean arrival.

Core-clock skew across the hierarchy must stay within 0.7 ns. A partition's
flops spread around their clock pin's arrival, and the four pins may
differ, so the two add. The top's flops are centred on the same mean and
do not add to them. We share the 0.7 ns as:

=========================================== ========
Share                                       Budget
=========================================== ========
spread inside a partition, as hardened      0.40 ns
spread between the four partition clock     0.10 ns
pins at the top
difference between hardened views and flat  0.10 ns
timing, including derate on the shared tree
reserve                                     0.10 ns
=========================================== ========

The skew across the hierarchy is measured by flat timing of the routed
top. ``clk_bx`` reaches only the hit ports and the FIFO write sides of each
partition and has no skew limit across partitions, because the four hit
ports are independent. It enters the top at the south edge in the middle
channel and each partition at its south edge beside the hit pins, so its
tree runs along the channel under the partitions to the registers it
clocks. Sign-off times the top on the partitions' timing views, which hide
their registers, so the hit budget counts from the ideal ``clk_bx`` at the
top's pin, and the hit inputs' hold buffers make up for the whole tree from
the top's pin to the partitions' hit port flops. The short tree keeps them
few.


Size and the LANES parameter
----------------------------

======================= ===================== ================================ =========================
Level                   Planned               Synthesized                      Run
======================= ===================== ================================ =========================
``cdu_partition``       17,000 cells,         29,078 cells, 6,710 flops        ``first-synthesis``,
                        about 5,800 flops     (``LANES`` = 4)                  ``partition-place-1``
``cdu_top`` (own logic) 13,000 cells,         13,807 cells (13,140 without     ``top-place-1``
                        about 2,300 flops     buffers and ties), 3,094 flops
======================= ===================== ================================ =========================

``LANES`` is the sizing parameter and ``DEPTH`` stays at 12. The plan sets
``LANES`` to the count that comes nearest the cell estimate, but the lanes
must also hold the retire wait at the full hit rate (see Filter lanes):

=========== ======== ====================== ========= ============== ========
``LANES``   Entries  Longest wait (cycles)  Cells     Without        Flops
                                                      buffers, ties
=========== ======== ====================== ========= ============== ========
2           24       71                     22,628    20,641         4,807
3           36       109                    --        --             --
4           48       146                    33,191    30,057         6,566
5           60       184                    --        --             --
6           72       221                    --        --             --
7           84       259 (register max 255) --        --             --
8           96       296 (register max 255) 53,557    48,328         10,129
=========== ======== ====================== ========= ============== ========

The cell and flop counts are those of runs ``first-synthesis`` (``LANES`` =
4) and ``lanes-count`` (2 and 8), made on the RTL before it landed with
only ``LANES`` changed. The RTL as landed gives 29,078 cells and 6,710
flops at ``LANES`` = 4. Counts for 3, 5, 6 and 7 were not made. Each lane
costs about 5,300 cells and 890 flops, and the rest of the partition about
12,000 cells.

We chose ``LANES`` = 4. ``LANES`` = 2 comes nearest the 17,000 estimate,
at 20,641 to 22,628 cells, but its 24 entries hold a wait of only about
71 cycles at one hit per crossing. That is far short of the default
``RETIRE_WAIT`` of 139 cycles, which the drift, ToT, readout and crossing
need, so hits would be lost. ``LANES`` = 3 holds 109 cycles, still short.
``LANES`` = 4 is the smallest count that holds the default wait, and at
29,078 cells it stays within the partition's cell limit of 34,000. A
larger ``LANES`` would only allow a longer wait.

The scan chains bound ``LANES`` from above. At ``LANES`` = 4 chain 0
holds 285 ``clk_bx`` flops and each of the fifteen ``clk_core`` chains
about 419 (run ``first-synthesis``). With 890 more flops per lane, the
fifteen core chains of at most 500 flops take at most five lanes, so
sixteen chains per partition do not leave room for ``LANES`` = 8 with
this RTL.

Change after release 1.0
------------------------

Release 1.0 checked even parity on the hit word, and the TDC group sends
odd parity. Release 1.1 made the change to odd parity as a metal-only ECO
of release 1.0's routed partition, so all four partitions got it and the
top's own layout stayed as released.

The parity flag is computed once on ``clk_bx`` from the port register and
stored with each word in the eight FIFO entries. In release 1.0 synthesis
had merged the even-parity inversion into the parity tree's last gate, an
XNOR2, which drove the flag of two entries and a buffer that drove the
other six (P1). The ECO put one spare inverter of drive 2 between that gate
and its loads, routed only the three nets that the inverter joined, on
Metal1 to Metal3, and added, removed, moved or resized no cell (P2, P3).
Its patch, layout scripts and sign-off configurations are in release 1.1's
commit, with its record in the run records.

From release 1.2 on, the RTL, reference model, cases and testbench hold
odd parity, and the layouts are built from them.


Change after release 1.1: power recovery
----------------------------------------

The block's power is what the detector's cooling budget limits. Release
1.1 draws 13.26 mW a partition and 63.84 mW in all at the workload, and
release 1.2 takes a partition to at most 11.9 mW, the top's own cells and
store macros to at most 9.7 mW and the whole block to at most 57.3 mW, at
the same workload, corner and mode. Every other target of release 1.1
holds. The baseline is the folded release 1.1 RTL laid out by release
1.1's flow, which draws 13.43 mW a partition and 64.83 mW in all
(``runs/power-baseline.rst``).

Most of a partition's power is clock: the free-running tree, the clock
pins of the gates on it and the flops clocked in every cycle. The changes
therefore take registers and gates off the free-running clock, each with an
enable built from a load condition that the RTL already has, so that a
register's next state is the same whenever its new gate is closed. The
changed RTL is proved equal to the folded release 1.1 RTL register by
register, with every clock gate read as the enable of its flops (``make
equiv-rtl``).

Partition:

* The 128 ring valid bits, which were clocked in every cycle, sit behind
  eight group gates of 16 tubes each, opened by a tube's update or clear.
  The per-tube gates of the ring slots take their group's clock.
* An open cluster slot's contents take a gate on ``selected``, apart from
  its idle counter, which keeps the slot's own gate.
* In each lane, the entry, flag, partner-time, leaving and occupancy gates
  sit behind one lane gate opened by any entry's load condition, and the
  head, tail and count take a gate on an allocation or a retirement.
* The broadcast buses that the gated flops see at their data pins (the
  lanes' time, ToT, layer and deadline, and the ring slot number) are
  offered as zeros except in the cycle that loads them, because the
  deadline follows the free-running time count and toggled 432 data pins
  a lane set in every cycle.
* The order-queue gates of the retire merge sit behind a dispatch gate,
  the register-write gates behind a write gate, and the small pointers
  and counters take gates on their own push and pop.

Top:

* The filer's 64 descriptor-slot gates sit behind eight group gates opened
  by any of their slots' updates.
* The road extractor's beat register, the road port's output register
  and its packet-buffer entries skip a load that would write zeros over
  zeros, which covers the empty beats after a packet's last hit. The
  buffer entries' gates sit behind one gate opened by any of them.
* The configuration unit's flags take gates on their request and issue.
* The core clock's tree is built of ``sg13g2_buf_4`` and ``sg13g2_buf_8``
  only, with an ``sg13g2_buf_8`` at each branch root. The tree builder had
  picked ``sg13g2_buf_16`` for speed at every gated branch root, where the
  slew needs no more than drive 8. ``clk_bx`` keeps release 1.1's cells,
  because its insertion delay sets the hit inputs' hold buffers, so the two
  clocks are built one after the other.

The synchronizers and the ``clk_bx`` domain are unchanged. The partition's
tree keeps release 1.1's cells, drive 2 and up at 0.20 ns, and the top's
drive 4 and up at 0.15 ns. Nested gates add their own delay to the
insertion of the flops behind them, which the skew across the hierarchy,
the port flops and hold at the fast corner are checked against on every
layout. The figures of each change are in ``runs/power-recovery.rst``.


Change after release 1.2: crossing and reset hardening
------------------------------------------------------

Release 1.2's crossing could replay old hit FIFO words. Its BX side raised
the clear acknowledge at the same ``clk_bx`` edge at which it could still
write, so at every start with traffic, and after a core reset too short to
span two ``clk_bx`` edges, the acknowledge and the write pointer's change
left together. The constraints let the two crossing paths differ by up to
a core period, so the core side could see the acknowledge with a stale
zero pointer, open reading, and then read up to fifteen old or reset
entries once the zeroed pointer arrived. Releases 1.0 to 1.2 carry the
fault. RTL and zero-delay netlist simulation never show it, because every
synchronizer resolves at its first edge there.

Release 1.3 changes only ``cdu_hit_cdc``, with the clear handshake
described under Resets. The port timing, the reset synchronizers, the
``test_mode`` bypass and the scan chains keep their rules, and the rest of
both levels is proved equal to release 1.2's RTL with the crossing set
aside (``make equiv-crossing``). The crossing adds four flops per
partition (``clear_answer``, ``clear_zero`` and the two ``resynced``
flops).

The fix is judged by a formal check of the crossing beside the testbench
(``make check-crossing``, ``tests/crossing/README.rst``). As built for
release 1.3, at 115 MHz, its clocks run
free with at least two ``clk_core`` edges in every ``clk_bx`` period (the
block has 2.87), each crossing bit reaches its first stage anywhere from
its launch to the constraint's 8.70 ns and may resolve one edge late, and
either reset asserts at any time for any length. Below two core edges a
period the FIFO overflows by design, since it has no full flag. The check
proves, without a bound on depth:

1. Words are delivered in the order written, never twice, and never a word
   that was not written (a reset entry).
2. No word written before a reset of either domain, or while the core
   side's request stands, is delivered after it.
3. Once both resets are released and stay so, the read side is open
   within K = 120 core edges.
4. A word written from then on, with no request standing, is delivered
   within M = 7 core edges.

K covers two waits for the answer low and two handshakes of 33 core edges
each, since a request cut short by a core reset can reach the BX side late
and cost one more round, with the block's clocks (two or three core edges
a ``clk_bx`` period) and every crossing at its longest (four receiving
edges). M is the pointer's crossing, the read and two edges behind the
word before. The derivation is in the check's notes.

Two candidates failed the check before this one. With the writes stopped
before the answer alone, a BX reset during the handshake let the core side
open on an answer in flight, and a one-period answer passed between two
core edges unseen, which delivered a reset entry. With the full handshake
but without ``resynced``, the core side took its freshly reset answer
synchronizer for an answer seen low and opened on an answer left from
before the reset, which is safe but repeats the handshake, so the read
side could stay closed past K (``runs/crossing-check.rst``).

The window in which a reset drops hits grows, as derived under Resets, and
a BX reset now takes the handshake too.


Change after release 1.3.1: a 125 MHz speed grade
-------------------------------------------------

Release 1.4 runs ``clk_core`` at 8.00 ns (125 MHz) instead of 8.70 ns.
``clk_bx``, scan shift, the uncertainties, corners, modes, outlines, pins
and every port's cycle behaviour stay as in release 1.3.1, which remains
the 115 MHz grade. Crossings, asynchronous inputs and test controls keep
their bound of one core period, now 8.00 ns. The core clock's period is set
once, in the constraints' clocks file, and the design descriptions, the
bench's period and the reference model follow from it.

Counts of core cycles that stand for a time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A count of core cycles is a time only through the clock, so every such
count was derived again. One changes, and the others keep their count
because what they need still holds at 8.00 ns:

======================== ======== ================= ================= ===============================
Count                    Cycles   At 8.70 ns        At 8.00 ns        Need, and result
======================== ======== ================= ================= ===============================
``RETIRE_WAIT`` reset    127, 139 1,105 ns (127)    1,112 ns (139)    drift, ToT, crossing and two
                                                                      crossings of queue, about
                                                                      1,100 ns; 127 cycles would be
                                                                      1,016 ns, so 139
longest wait the lanes   134, 146 1.17 us           1.17 us           at least the default wait;
hold at full rate                                                     margin 7 cycles at both
cluster timer            wait + 1 as the wait       as the wait       follows ``RETIRE_WAIT``
tube idle timer          1,024    8.9 us, 357 BX    8.2 us, 328 BX    newest hit far under 2,016
                                                                      crossings old (538); kept
tube sweep round         256 max  89 BX             82 BX             as above; kept
slot sweep round         64       22 BX             21 BX             under the 64-crossing table;
                                                                      kept
filer idle timer         1,024    357 BX            328 BX            328 + 42 under 1,023, after
                                                                      every seed window; kept
hit FIFO read rate       1 per 2  57.5 MHz          62.5 MHz          above 40.08 MHz; kept
road packet spacing      8        69.6 ns           64.0 ns           port cycle behaviour; kept
road latency             6 to 8   52 to 70 ns       48 to 64 ns       port cycle behaviour; kept
======================== ======== ================= ================= ===============================

The seed window moves with the wait, one crossing for every 3.12 cycles,
and at 139 cycles it lies where it lay at release 1.3.1, about 2.2 us to
2.8 us after the collision. A lane sees one arrival per 3.12 core cycles
instead of 2.87, and the top sends one packet per eight core cycles, 15.6
million a second.

Crossing at 8.00 ns
~~~~~~~~~~~~~~~~~~~

With 3.12 core periods to a ``clk_bx`` period there are three or four core
edges between ``clk_bx`` edges. The crossing's rules are unchanged, and its
formal check runs with that band and the 8.00 ns route bound. The read
side opens within K = 141 core edges of both resets' release (the check
derives 117 at 8.70 ns with the same rounds), and a word is delivered
within M = 7 core edges. Three core periods (24.0 ns) are now shorter than
a ``clk_bx`` period, so the late answer of the reset-window cases cannot
occur in zero-delay simulation at 8.00 ns. Those cases therefore run at
8.70 ns in a run of their own, and at 8.00 ns the late answer is shown by
the held-stage check and the crossing check's cover (*Parsnip-CDU
verification*).

Timing at 8.00 ns
~~~~~~~~~~~~~~~~~

The store's read data leave 0.85 ns for wire, setup and the lateness of
the macro's clock. On the first layout at 8.00 ns the read clock arrived
0.26 ns after the data registers, which sit behind the extractor's clock
gate. On the global routes, each store's read clock pin now moves up its
branch until its late arrival comes no later than its data registers' mean
early arrival, which took both stores up two buffers. The data registers
stand at the output pins behind an inverter pair. Power recovery leaves
the store read and the seed and road port paths alone, and the ECO
repairs setup to 0.20 ns. The road port's output flops, whose gated branch
came out 0.11 ns early, get a buffer that clocks them at the mean. The
partitions' clock pins are balanced after the tree as before, and at the
ECO their last buffers take the sizes that put the four partitions'
registers closest together on the extracted wires. The classes of paths,
their causes and the figures are in ``runs/speed-grade-timing.rst``.

The port budgets are the neighbours' delays and do not scale, so the seed
ports keep 2.35 ns inside the block and the road ports 3.65 ns (see Ports
and pin sides). The budgets count from a reference register's clock
latency with the late derate and no reconvergence credit, so about 0.3 ns
of the seed inputs' budget goes to the derate.

Power rises with the clock. The block keeps its goal of 57.3 mW over the
whole workload, split as four partitions at 11.6 mW and the top's own
cells and store macros at 10.8 mW (4 x 11.6 + 10.8 = 57.2 mW).



Change after release 1.4: single-port history banks
---------------------------------------------------

Release 2.0 takes the kit's single-port macro of the same size,
``RM_IHPSG13_1P_256x16_c2_bm_bist``, for the sixteen history banks. It
takes half the area of the two-port macro, and everything seen at the
ports stays as in release 1.4 (125 MHz), except the timing of a
``BANK_DATA`` answer. Release 1.4 remains the two-port product. The
design is described in the sections above: the read phase under Hit
crossing, the even and odd cycles of the banks and the forwarding cases
under Arrival stage and after-pulse test, the read-back and its wait under
History read-back, and the macro under Memories.

Bank assertion
~~~~~~~~~~~~~~

Each bank wrapper asserts at every core edge that at most one of arrival
read, read-back read and write is asked of its port (``one_access``). The
assertion is armed by the first core reset, because the stage registers
hold any value before it (a simulation that starts from all ones or random
state runs seven edges before the testbench's reset), and it is off while
``scan_en`` is 1, when the chains shift through those registers and the
wrapper holds its port idle. A formal check on the partition proves it for
every input sequence, with read-back requests at any time and both resets
at any time (``make check-banks``, *Parsnip-CDU verification*, section
Single-port history banks).

Crossing bounds with the phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase does not enter the clear handshake, so the read side still opens
within K = 141 core edges of both resets' release at 8.00 ns. It adds one
edge to the longest delivery: a word's pointer is seen within four core
edges of its write, and the word is read at the next edge at which
``read_phase`` allows it, one or two edges later, so within six. The word
before it is read at least two edges earlier and never delays it beyond
that. The specification keeps M = 7 core edges, now with one edge of
margin where it had two. The crossing check proves both bounds, finds that
six edges are needed, and proves that at most four words are read at
consecutive read phases, which bounds the read-back's wait. The derivation
is in the check's notes.

Outlines and timing
~~~~~~~~~~~~~~~~~~~

The partition and die are sized again under Partition outline and Die and
strip: 1,154.88 x 1,413.72 um with the bank rows 438.48 um apart, and
4,720.32 x 1,882.44 um. Pins keep their edges and order. The port budgets
and the partition port shares are release 1.4's.

The project's port hold margin gives the registers behind the core
clock's input ports more hold margin in the top's repair than the ECO's
0.05 ns, by as much as the flat timing check's mean arrival lies before
the top's own at the fast corner. With the two-port partitions that was
about 0.10 ns, so the margin was 0.15 ns, and the seed inputs paid for it
with about 1.1 ns of hold buffers at the slow corner. On the single-port
top the flat mean comes 0.028 ns after the top's, so the margin is the
ECO's 0.05 ns, and the seed inputs keep +0.460 ns of setup against
release 1.4's +0.199 ns (``runs/single-port-layout.rst``).

The rest of both levels is proved equal to release 1.4's RTL with the
hit FIFO, the arrival stage and the bank wrapper set aside (``make
equiv-single-port``, ``runs/equiv-single-port.rst``). Those three rest on
the reference model, the locked testbench, the formal checks and the
mutant draws.


Change after release 2.0: FIFO entries without reset
----------------------------------------------------

Release 2.1 removes the reset of the hit FIFO's entries and changes
nothing else that a port or register shows, apart from the fate of a word
that a BX reset meets in the FIFO. Up to release 2.0 a BX reset cleared
the entries, and a core edge that read between the entries' clearing and
the assertion of the core side's copy took a cleared entry. The partition
then counted a hit in ``HITS_RECEIVED`` and a parity error that the TDC
group never sent. Every release up to 2.0 carries this fault, which no
simulation without delays shows, since both paths arrive at once there.

With the entries kept, the word read in that window is the one written
before the reset. It is delivered as if it had been read one edge
earlier, which the rules under Resets now allow. The window is the
difference between the two paths, under one core period, so at most one
word a partition is delivered this way. Property 2 of the crossing check
("no word written before a reset is delivered after it") counts a BX
reset from the fall of ``bx_running`` for that reason, and keeps the
moment of the reset at its source for a core reset.

The bank wrapper's assertion ``one_access`` is also off while
``test_mode`` is 1, since a scan capture cycle loads the stage registers
from the chains and can ask two accesses of a bank. ``cdu_hist_bank``
takes ``test_mode`` as a new input, connected in ``cdu_partition`` to the
partition's own. Assertions are not synthesized, so the netlist keeps its
ports and cells, and the partition's RTL differs from release 2.0's only
in the entries' reset and this input.

Release 2.1 was laid out as an ECO of release 2.0's routed partition,
with the top's layout unchanged. From release 2.2 on, the main tree's RTL
holds the change and both levels are laid out from it. The held-stage case that shows the fault on
release 2.0 and its absence on release 2.1, and the mutant draws, are in
*Parsnip-CDU verification*, section "FIFO entries without reset".
