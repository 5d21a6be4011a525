Parsnip-CDU interface
=====================

This document specifies what is seen at the ports and in the registers of
``cdu_top`` and ``cdu_partition``, fully enough to write a testbench from. The
architecture and its sizing are in the specification (the design plan); here
we give the word formats, the handshakes, the register maps, the resets and
the outcome wherever two requests meet on one address or resource.

Times are in bins of 0.78125 ns (32 bins to a bunch crossing) unless a unit
is given. "BX" is a bunch crossing, 24.95 ns. A core cycle is one period of
``clk_core``, 8.00 ns. Arithmetic on leading times is modulo 2^16 and on
bunch-crossing numbers modulo 2^11.

Clocks, modes and resets
------------------------

=============== =========== =====================================================
Port            Domain      Function
=============== =========== =====================================================
``clk_core``    --          core clock, 8.00 ns (125 MHz)
``clk_bx``      --          bunch-crossing clock, 24.95 ns, asynchronous to core
``rst_core_n``  async, low  reset of the core domain at every level
``rst_bx_n``    async, low  reset of the BX domain (the hit ports)
``test_mode``   static      1 in scan test; bypasses the reset synchronizers
``scan_en``     static      1 while scan chains shift
=============== =========== =====================================================

Each reset is asserted asynchronously and released through a two-flop
synchronizer in each level and domain. The functional mode has
``test_mode`` = 0 and ``scan_en`` = 0; the shift mode has both at 1.

Core reset alone
  Every core-domain register at both levels returns to its reset value:
  lanes, ring state, cluster builder, descriptor table, queues, counters and
  configuration (back to the defaults below). While the core domain of the
  top is in reset, ``seed_ready`` and ``road_valid`` are low. Each hit FIFO
  closes and empties its read side. After the release the core side asks
  the BX side to clear its write pointer, by a request and answer
  handshake, and reads again only once it sees the answer with the write
  pointer at zero. Hits that arrive during the core reset and the
  handshake are dropped without being counted (the counters are in
  reset). The window is given below. An answer that rises while reading is
  open stops reading and repeats the handshake, and the words then in the
  FIFO are dropped without being counted. ``seed_ready`` rises at the
  fourth ``clk_core`` edge after ``rst_core_n`` rises, or later, and a
  seed held valid from the first cycle after the release is accepted at
  the first edge at which ``seed_ready`` is high. Words accepted and not
  yet answered are dropped, and a packet under way ends.

BX reset alone
  The hit port's valid flag and the FIFO's write pointer are cleared. The
  port's data register and the FIFO's entries and entry select have no
  reset, so the entries keep the words written into them. A hit
  presented at a ``clk_bx`` edge while the partition's BX domain is in
  reset, which includes the two edges after ``rst_bx_n`` rises, is ignored.
  The core side sees the BX reset through a flop of its own, which a
  second core flop samples before the read logic uses it. A word
  can still be read at the first or the second core edge after the
  partition's synchronized BX reset asserts, and reading stops from the
  third, before the cleared write pointer can reach the read logic. The
  core side then empties its read pointer. After the release it takes the same handshake as after a core
  reset, so the hits presented until it ends are dropped without being
  counted, and a BX reset never replays an old FIFO word. Hits already
  read from the FIFO (in the arrival stage, the lanes or the cluster
  builder) finish normally, and seeds and roads are not disturbed.

  A word still in the FIFO when the BX reset starts is either dropped
  without being counted, or delivered once, when the core side reads it
  at one of those two edges. Only one of them is a read phase, so at most
  one word per partition is delivered this way, the oldest one not yet
  read. A delivered word is the word as sent, counted in
  ``HITS_RECEIVED``, and in ``PARITY_ERRORS`` only if it was sent with bad
  parity. A word that was never sent is never delivered, and a word sent
  with good parity is never counted as a parity error.

Joint reset
  The handshake runs once both resets are released, so the window counts
  from the later release.

Which hits a reset drops is open near the end of its window, since that
depends on when each synchronizer resolves. Counted in ``clk_bx`` edges
after the release, where the first edge after ``rst_core_n`` or
``rst_bx_n`` rises is edge 1, the hit presented at each edge up to the
first column is always dropped and each hit from the second column on is
always kept. A core reset also drops the hit presented at the last
``clk_bx`` edge before it starts. These windows hold for a reset that
starts while no handshake is under way. A reset that starts during the
handshake of an earlier one may end its window sooner, when the core
side opens on the answer to the earlier request, or later, when that
answer rises again while reading is open and the handshake is repeated.
Hits presented while a reset is asserted are dropped in every case.

===================================== =============== ===============
Reset                                 Always dropped  Always kept
                                      up to edge      from edge
===================================== =============== ===============
core reset alone (``rst_core_n``)     6               17
BX reset alone (``rst_bx_n``)         8               18
joint reset (the later release)       7               18
===================================== =============== ===============

Test mode
  With ``test_mode`` = 1 the reset synchronizers are bypassed, so the reset
  ports drive the flops directly.

Hit port (south, one per partition)
-----------------------------------

``hit_valid`` and ``hit_data[31:0]`` are sampled at the rising edge of
``clk_bx``. There is no ready: the TDC group cannot be stalled and sends at
most one word per crossing. At the top, partition ``p`` takes
``hit_valid[p]`` and ``hit_data[32p+31:32p]``.

======= ======== ===========================================================
Bits    Field    Meaning
======= ======== ===========================================================
31      parity   odd parity: the XOR of all 32 bits is 1
30:29   layer    layer 0 to 3 of the partition
28:24   tube     tube 0 to 31 in its layer
23:8    time     leading time: bits 23:13 are the BX number, 12:8 the fine
                 time in bins
7:0     tot      time over threshold in bins (up to 199 ns)
======= ======== ===========================================================

Parity is checked at the BX-side port register, and the result travels
with the word through the FIFO. A word with bad parity, whose 32 bits XOR
to 0, is counted as read (``HITS_RECEIVED``), then dropped and counted
(``PARITY_ERRORS``); it never reaches the arrival test or a bank. The
all-zero and all-one words (0x00000000 and 0xFFFFFFFF) are both bad, as is
any good word with one bit flipped. Only words sent with bad parity are
counted in ``PARITY_ERRORS``, also at a BX reset. Release 1.0 checked even
parity instead: it took a word whose bits XOR to 0 and dropped one whose
bits XOR to 1. The history bank keeps the 11-bit time (leading time modulo 2048) and the 5-bit
ToT code, ``tot[7:3]``.

Filtering
---------

Hits are taken in arrival order (the order in which their words reach the
core side). Each hit passes three tests. The parameters are the partition
registers ``DEAD_TIME``, ``MAX_DRIFT`` (T_max), ``DELTA_WINDOW``,
``RETIRE_WAIT`` and the threshold table ``THRESHOLD[tube]``.

After-pulse
  A hit is an after-pulse when its tube has a newest hit and
  ``(t - t_newest) mod 2^16 < DEAD_TIME``. The newest hit is the last hit on
  that tube that passed this test (after-pulses do not become newest). A
  tube has no newest hit after a core reset, once a sweep finds its newest
  hit's leading-time bits [15:11] between two and fifteen (modulo 32)
  behind those of the latest arrival in the partition (at least 65
  crossings behind),
  and after 1,024 core cycles with no arrival at all in the partition, which
  clears every tube and repeats every 1,024 idle cycles. An arrival here is
  any word with good parity, after-pulses included. The sweep visits one
  tube in each cycle without an arrival, so a full pass takes at most 256
  cycles. A newest hit in the same or a later 64-crossing period than the
  latest arrival is never cleared, since hit words can arrive out of time
  order by up to the longest ToT. After-pulses are dropped and counted (``AFTERPULSES``)
  and never reach a lane. A hit that arrives out of time order (an earlier
  leading time than its tube's newest hit) has a large modular difference
  and passes. The stage takes at most one hit every second core cycle.

Lanes
  A hit that passes goes to the next lane in turn that has a free entry. If
  every entry of every lane is taken, the hit is lost and counted
  (``HITS_LOST``). The lane is chosen a cycle ahead, so an entry freed in
  that cycle is seen one cycle later. An entry retires ``RETIRE_WAIT`` + 2
  core cycles after it entered its lane (the wait in force at entry), never
  before its own flags are set, and never before an older hit: after
  ``RETIRE_WAIT`` is lowered, a due hit still waits for older ones. They
  then retire in arrival order at a rate that is free. A due
  entry stays due however long retirement is stopped. A hit
  retiring in the same cycle as a new arrival's compare still receives
  that match. A new hit is compared with every hit pending in any lane at its
  arrival, which is every hit that arrived at most ``RETIRE_WAIT`` + 1, and
  never fewer than 4, core cycles before it (about 44 crossings at the
  default), and under back-pressure also older hits that have not yet
  retired. Lost hits and after-pulses are compared with nothing.

Partner
  Two hits are partners when their layers differ by exactly one, their tube
  numbers by at most one, and their leading times by at most T_max. Each hit
  keeps the leading time of its first partner: the first later arrival that
  partners it or, if it partners pending hits at its own arrival, one of
  those. Which one is free when a new hit partners several pending hits in
  the same cycle (the implementation takes the lowest lane and entry).

Delta ray
  A hit is a delta ray when a hit in the same layer, on a tube numbered one
  above or below, with leading times at most ``DELTA_WINDOW`` apart, has
  ``tot[7:3] >= THRESHOLD`` of its own tube while this hit has
  ``tot[7:3] < THRESHOLD`` of its own tube.

Judgement at retirement
  A delta ray is rejected (``DELTA_RAYS``). Otherwise a hit with no partner
  is rejected (``NO_PARTNER``). Otherwise it survives (``SURVIVORS``).
  Survivors leave the lanes in arrival order. Back-pressure on the
  cluster stream stops retirement once the survivor and output queues (four
  words each) are full; the lanes then fill and further hits count as
  ``HITS_LOST``. No word is dropped silently.

History bank
  Only hits that pass the after-pulse test are written, into the slot after
  the tube's newest, and that slot becomes the newest. The slot pointer
  keeps moving after the newest-valid bit has been cleared. A core reset
  sets every tube's newest slot to 0, so its first hit goes into slot 1.

Clusters
--------

The cluster builder keeps four open clusters. A survivor joins the first
open cluster (in order of opening) whose tube range, widened by two on each
side, contains its tube (layers are not compared), and whose first hit's
leading time is within T_max of its own. Otherwise it opens a new cluster; if four are open, the
oldest is closed first. A cluster closes after its eighth hit, or when no
survivor has joined it for ``RETIRE_WAIT`` + 1 core cycles: a timer is
loaded with ``RETIRE_WAIT`` on opening and on each join and counts down,
so a survivor that reaches the builder at most ``RETIRE_WAIT`` + 1 cycles
after the cluster's last join still joins it, and one that comes a cycle
later opens a new cluster.

A cluster is filed under the collision's bunch crossing, from the mean-timer
on its opening hit ``a`` and that hit's first partner ``b``::

    t0 = t_a + (signed16(t_b - t_a) - T_max) / 2      (mod 2^16, division floors)
    clu_bx = t0[15:5]

``signed16`` takes the 16-bit difference as a two's-complement number, so a
pair that straddles the wrap of the leading time gets the right crossing.

Each survivor is sent as one cluster word as soon as it joins or opens its
cluster, with ``clu_last`` = 1, under its cluster's ``clu_bx``. Sending at
once, rather than when the cluster closes, keeps the spread between a
crossing and its last filed word at about 42 crossings (the longest drift,
the longest ToT, the lane wait and the cluster path), which is inside the
top's 64-crossing window.

Cluster stream (partition north edge)
-------------------------------------

``clu_valid``, ``clu_ready``, ``clu_data[31:0]``, ``clu_bx[10:0]`` and
``clu_last`` form a valid/ready stream on ``clk_core``: a word moves at an
edge where ``clu_valid`` and ``clu_ready`` are both high, and ``clu_valid``
and the data hold until then. ``clu_last`` is 1 on every word, and the
top does not read it. The lanes and the cluster builder compare leading
times modulo 2^16 (2,048 crossings), so ``clu_ready`` must not stay low
for 51.2 us or more, or hits that far apart can be taken as partners. The
top takes words at one a cycle or more and holds ``clu_ready`` low only
for short bursts.

======= ======== ===========================================================
Bits    Field    Meaning
======= ======== ===========================================================
31:30   part     partition index; 0 from the partition, set by the top
29:26   number   cluster number in its partition, counting opened clusters
                 modulo 16, from 0 after a core reset
25:24   layer    layer of the hit
23:19   tube     tube of the hit
18:8    drift    ``(t - 32 * clu_bx) mod 2048``: the leading time counted
                 from the start of the filing crossing
7:3     tot      ToT code ``tot[7:3]``
2:0     index    position of the hit in its cluster, 0 to 7
======= ======== ===========================================================

Register bus (partition north edge)
-----------------------------------

The top starts an access with a one-cycle pulse of ``cfg_valid`` with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. The partition answers with a
one-cycle pulse of ``cfg_ack`` and, for a read, ``cfg_rdata`` in the same
cycle; for a write ``cfg_rdata`` is 0, and between acknowledges it holds
the last answer. Only one access is outstanding. An access is acknowledged
at the second ``clk_core`` edge after the one that sampled ``cfg_valid``.
A BANK_DATA read is acknowledged three to nine edges later than that, at
the 5th to the 11th edge: it takes three edges more to read the bank, and
it waits up to six cycles for a cycle in which its bank is neither read
nor written by the arrival stage. Every access is acknowledged within 16
cycles.

Release 2.0 changes the BANK_DATA timing. Release 1.4 waited only for a
cycle without an arrival read on any bank, and without a write to the word
being read, at most three cycles, so its answer came at the 5th to the 8th
edge. A BANK_DATA read of an idle bank is answered at the 5th edge in
both.

Partition registers
~~~~~~~~~~~~~~~~~~~

=========== =============== ====== ======= =================================
Address     Name            Access Reset   Meaning
=========== =============== ====== ======= =================================
0x01        DEAD_TIME       RW     512     after-pulse dead time, bins [10:0]
0x02        MAX_DRIFT       RW     960     T_max, bins [10:0]
0x03        DELTA_WINDOW    RW     64      delta-ray window, bins [10:0]
0x04        RETIRE_WAIT     RW     139     lane wait, core cycles [7:0]
0x05        BANK_ADDR       RW     0       [9:8] layer, [7:0] {tube, slot}
0x06        BANK_DATA       R      --      history word at BANK_ADDR
0x10        HITS_RECEIVED   RC     0       words read from the FIFO
0x11        PARITY_ERRORS   RC     0       words dropped for parity
0x12        AFTERPULSES     RC     0       hits rejected as after-pulses
0x13        DELTA_RAYS      RC     0       hits rejected as delta rays
0x14        NO_PARTNER      RC     0       hits rejected with no partner
0x15        HITS_LOST       RC     0       hits lost with every lane full
0x16        SURVIVORS       RC     0       cluster words sent
0x20-0x3F   THRESHOLD[n]    RW     8       ToT code threshold of tube n, [4:0]
=========== =============== ====== ======= =================================

All four partitions must hold the same ``RETIRE_WAIT``, since the top's
filing window leaves no room for a difference in their lane waits. A
partition whose wait is a few tens of cycles longer than another's has
words dropped as too old (``WORDS_OLD``). The ``RETIRE_WAIT`` reset value
of 139 is for 8.00 ns. At 115 MHz (8.70
ns) write 127 as the first access after every core reset; above 134 the
lanes lose hits at full rate there.

RW fields read back as written, with unused bits 0. RC counters are 16 bits,
saturate at 0xFFFF, and a write of any value clears them; a clearing write
in the same cycle as an event leaves the counter at 1. ``SURVIVORS`` counts
words accepted on the cluster stream. Other addresses
read 0 and ignore writes. A write to ``DEAD_TIME`` applies to hits that
reach the arrival stage after the write's ``cfg_ack``, and a hit already
pending keeps the threshold it took when it entered its lane. A compare of
two hits uses ``MAX_DRIFT`` and ``DELTA_WINDOW`` as they stand at the later
hit's arrival, and the cluster builder uses ``MAX_DRIFT`` and
``RETIRE_WAIT`` as they stand when a survivor reaches it. The history word is
``{time[10:0], tot_code[4:0]}`` of slot ``slot`` of tube ``tube``. The banks
have no reset: a slot not written since power-up reads as the macro holds
it, and one written while a core reset asserted may read damaged until it
is written again.

Seed port (top, west)
---------------------

``seed_valid``, ``seed_data[31:0]`` and ``seed_ready`` form a valid/ready
stream on ``clk_core``; a seed is accepted at an edge where both are high.
``seed_ready`` is a registered credit (see Road latency and rate).
``seed_valid`` may fall before its seed is accepted.

======= ======== ===========================================================
Bits    Field    Meaning
======= ======== ===========================================================
31:30   kind     0 road seed, 1 register write, 2 register read, 3 reserved
======= ======== ===========================================================

Road seed (kind 0): ``[29:24]`` seed tag, ``[23:13]`` bunch crossing,
``[12:0]`` road number. Register access (kinds 1 and 2): ``[29:27]``
target (0 to 3: partition; 4: top; 5 to 7: invalid), ``[26:19]`` address,
``[18:16]`` unused, ``[15:0]`` write data. Every accepted word is answered
by exactly one road packet, in the order of acceptance.

Road port (top, east)
---------------------

``road_valid``, ``road_first``, ``road_data[63:0]`` and ``road_ready`` form a
valid/ready stream of 64-bit beats on ``clk_core``. A packet is exactly eight
beats; ``road_first`` is 1 on the first. Beats and flags hold while
``road_ready`` is low.

Header (beat 0):

======= ========== =========================================================
Bits    Field      Meaning
======= ========== =========================================================
63:32   seed       the accepted seed word, unchanged
31:30   answer     0 road, 1 write done, 2 read data, 3 error
29      stale      road: the slot is invalid or holds another crossing
28      truncated  road: the slot holds more than 14 words
27      overflow   road: words beyond 16 were dropped from the slot
26:22   count      road: words in the slot, 0 to 16 (0 when stale)
21:18   carried    road: words in this packet, ``min(count, 14)``
17:16   --         0
15:0    rdata      read data for answer 2, else 0
======= ========== =========================================================

Bits 29:18 are 0 in a configuration answer. A stale road has count,
carried, truncated and overflow 0.

Beats 1 to 7: beat ``b`` carries store entries ``2(b-1)`` in bits 31:0 and
``2(b-1)+1`` in bits 63:32. Entries at or beyond ``carried`` are 0, and so
are all seven beats of a stale road or a configuration answer.

Kind 3, and a register access with target 5 to 7, get answer 3 (error) and
count in ``CONFIG_ERRORS``. A register write is answered after it has taken
effect; a register read carries the register's value.

Road latency and rate
~~~~~~~~~~~~~~~~~~~~~

For a road seed accepted at ``clk_core`` edge 0, the first beat is on the
port (``road_valid`` and ``road_first`` high) at edge 8 or earlier, provided
``road_ready`` has been high from edge 0 on. With nothing ahead of the seed
it is there at edge 6. Back-pressure after acceptance delays the packet
cycle for cycle. With seeds offered every cycle and ``road_ready`` high, one
seed is accepted and one packet leaves every eight cycles.

``seed_ready`` follows a countdown of the edges until the last beat of the
accepted packets has been taken, assuming ``road_ready`` stays high, which
stands still for each edge at which the port was seen holding a beat
(``road_ready`` low with ``road_valid`` high). It is high only when that
countdown is seven or less, and never in two consecutive cycles. While
that countdown is seven or less and no configuration word waits for its
answer, ``seed_ready`` is high in every second cycle. Holds at
the two edges before an acceptance are not yet seen, so such a seed can
take exactly eight cycles to its first beat. ``seed_ready`` is low from the
acceptance of a configuration word (kinds 1 to 3) until its answer starts,
and first rises at the fourth ``clk_core`` edge after ``rst_core_n`` rises.
Configuration answers are exempt from the eight-cycle limit; a partition
access is answered within 24 cycles while ``road_ready`` is high.

Filing at the top
-----------------

The merge takes cluster words from the four partitions (round-robin, up to
two words a cycle, as many as the filer's four-word queue has room for),
writes the partition index into bits 31:30 and passes them to the filer,
which takes them in that order. The descriptor table has 64 slots, slot ``s`` =
``clu_bx[5:0]``, tagged with ``clu_bx[10:6]``; each holds a valid bit, a
count (0 to 16) and an overflow flag. The newest crossing is the largest
``clu_bx`` seen: a word is newer when ``(X - N) mod 2048`` is 1 to 1023.
After a core reset or an idle expiry the first word's crossing becomes the
newest. Of two words taken in one cycle, the second is judged against the
first when the first is newer than ``N``.

=============================================== ===========================
Word for crossing X, with newest crossing N     Outcome
=============================================== ===========================
``(N - X) mod 2048`` in 64..1023 (too old)      dropped, ``WORDS_OLD``
slot valid, tag equal, count < 16                entry ``count`` written
slot valid, tag equal, count = 16                dropped, overflow set
slot invalid, or its crossing older than X       slot restarts with this word
slot crossing newer than X                       dropped, ``WORDS_OLD``
=============================================== ===========================

A word 1,024 crossings from N leaves N unchanged and is judged by the slot
rows, in which a slot crossing 1,024 from X counts as newer than X.

Entry ``e`` of slot ``s`` is stored in store half ``e[0]`` at address
``{s, e[3:1]}``. A sweep visits one slot per core cycle and clears the valid
bit of a slot whose crossing is 64 or more behind the newest. After 1,024
core cycles in which no word is written to the store, every slot is cleared
(idle expiry), so that a crossing number seen after a long gap is never
misread as old. No word is taken in the cycle of the expiry.

A seed for crossing X reads its slot; the seed window is therefore from the
time all words of X are filed (about 42 crossings after X) until the newest
crossing passes X + 63. At the default ``RETIRE_WAIT`` of 139 cycles
(1,112 ns) that is from about 2.2 us to 2.8 us after the collision, and the
window moves one crossing later for every 3.12 cycles added to the wait.
The wait is a time: at 115 MHz (release 1.3.1) the same 1,105 ns was 127
cycles.

Where requests meet
~~~~~~~~~~~~~~~~~~~

======================================= ====================================
Requests                                Outcome
======================================= ====================================
filer restart of slot s while a road    the filer waits until the road's
holds slot s (from its descriptor read  last store read, then restarts;
to its last store read)                 the road sees the old crossing;
                                        every word behind the waiting one
                                        waits too
a road seed for slot s while a restart  the seed is answered stale and
of slot s waits                         takes no hold, and the restart
                                        goes ahead in that cycle, so a
                                        restart waits at most eight cycles
filer append to slot s while a road     the road carries the count read at
holds slot s                            its descriptor read; later words
                                        are not in the packet
sweep or idle expiry on a held slot     the road completes with its data
sweep clear and a word's update of      the update wins; the slot stays
one slot in one cycle                   valid
two words for one slot, or for one      the second is taken a cycle later,
store half, in one cycle                in merge order
store write and read on one address     cannot happen: a held slot is never
                                        restarted, and appends go to entries
                                        beyond the count that was read
order of words from different           free; words of one partition keep
partitions within a slot                their order
configuration access and roads          answered in seed order; seed_ready
                                        stays low from the configuration
                                        word's acceptance until its answer
                                        starts
arrival read or write and BANK_DATA      the arrival stage first; the
read of one history bank                register read waits for a cycle in
                                        which its bank is idle, up to six
                                        cycles
arrival read and arrival write of one   cannot happen: reads fall in even
history bank                            cycles and writes in odd cycles
                                        after the core reset
BANK_DATA read and a write of the       the read returns the word before
same word in the cycle after its grant  the write
======================================= ====================================

Top registers (target 4)
~~~~~~~~~~~~~~~~~~~~~~~~

========= ================= ====== ===== ==================================
Address   Name              Access Reset Meaning
========= ================= ====== ===== ==================================
0x10      SEEDS_ACCEPTED    RC     0     road seeds accepted
0x11      STALE_ANSWERS     RC     0     roads answered stale
0x12      WORDS_FILED       RC     0     cluster words written to the store
0x13      WORDS_OLD         RC     0     words dropped as too old or
                                         older than their slot
0x14      WORDS_OVERFLOW    RC     0     words dropped from full slots
0x15      CONFIG_ERRORS     RC     0     error answers
========= ================= ====== ===== ==================================

Counters are 16 bits, saturate, and are cleared by a write. A top access
takes effect when its answer starts, after every earlier seed has been
counted. The answer starts four edges before its header is taken at the
port while ``road_ready`` is high. A read carries the value held just
before that edge, and a write clears the counter at the edge after it. An
event counted at the clearing edge is lost, because the clear wins (unlike
the partition counters).
``SEEDS_ACCEPTED`` counts a road seed at its descriptor read, not at its
acceptance, and ``CONFIG_ERRORS`` counts when the error answer starts.
Other addresses read 0 and ignore writes.

Scan
----

``scan_in[71:0]`` and ``scan_out[71:0]``: chain ``16p + c`` is chain ``c``
of partition ``p``, chains 64 to 71 are the top's. Each chain holds at most
500 flops of one clock domain; chain 0 of each partition holds its
``clk_bx`` flops. In the RTL the scan outputs are 0; the chains are stitched
in the layout flow.
