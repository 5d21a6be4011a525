Parsnip-CDU design review
=========================

Before design work the architecture plan was reviewed against the block
requirements by working concrete cases through it step by step: area and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Only
faults that could be shown with a failing case were kept. The first review
found R1 to R10. The plan was fixed, and a second review of the fixed plan
found C1 to C6. The change after release 1.0, odd parity on the hit port,
was reviewed the same way and gave P1 to P3, which are minor: each would
have stopped the change's build or check rather than corrupt data. The
power recovery after release 1.1 was first planned at -20% a partition and
-18.5% for the block; its review found W1 to W8, five serious and three
minor, and the plan was cut to about 10% with the fixes below. The
crossing and reset hardening after release 1.2 was reviewed against
release 1.2 as built; its review traced the listed replay edge by edge and
found X1 to X7, five serious and two minor. The 125 MHz speed grade
after release 1.3.1 was reviewed against release 1.3.1 as built and found
S1 to S5, three serious and two minor, all from constants set for 2.87
core cycles per crossing where the new clock gives 3.12. The single-port
derivative after release 1.4 was reviewed against release 1.4 as built
and the kit's single-port macro, and found D1 to D6, three serious and
three minor. The FIFO entry ECO after release 2.0 was reviewed against
release 2.0 as built and found E1 to E5, two serious and three minor, all
in how the fix is shown rather than in the fix. Release 2.1 as built was
found to have three faults (M1 to M3), and their mends were reviewed the
same way, together with every compare of an age or a deadline in a
wrapping count, which found M4 to M7, four minor. Release 2.2 as built
was found to write a torn word into an unread hit FIFO entry at a BX
reset (B1), and the mend's review found B2 and B3, both minor. Every
fix is now in the *Parsnip-CDU specification*, and
where it changes what is seen at the ports, in the *Parsnip-CDU
interface*. No requirement was eased.

A case is high when it corrupts data or misses a requirement in normal
running, and medium when it needs an unusual input or only breaks a budget.
For the power recovery, a case is serious when the plan could not reach its
targets or keep a release 1.1 target as written, and for the crossing
change when the plan as written would leave a replay or let a check pass
that should fail.
The column "Covered by" names the testbench run or flow run that shows
the fix, and the last column the section of the *Parsnip-CDU
specification* that carries it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 26 16 13

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Fixed in the specification, section
   * - R1
     - A 4-entry seed queue breaks the road latency. Seeds accepted at edges
       0 and 1 put the second header on the port at edge 14, 13 cycles after
       its acceptance, and four queued seeds reach 27. A partition register
       read ahead of a seed adds more.
     - high
     - ``seed_ready`` became a registered credit that stays low during a
       configuration access, and the queue was cut to two entries.
       Refined by C5.
     - bench run ``workload`` (seeds every cycle with register reads mixed
       in, every accepted seed at most 8 cycles to its first beat)
     - Road extractor and latency
   * - R2
     - The after-pulse test aliases on the 11-bit time. With a 400 ns dead
       time, a hit at BX 100 followed 1.63 us later by one at BX 165, fine
       time 10, looks 42 bins old and is rejected. About a quarter of the
       hits after long gaps are lost.
     - high
     - The ring state keeps leading-time bits [15:11], the test uses
       16-bit times, a sweep ends a tube's newest hit after 64 crossings,
       and the dead time is limited to 800 ns.
     - bench run ``filter`` (one tube hit 1.6 to 1.8 us apart, and more
       than 51 us apart)
     - Arrival stage and after-pulse test
   * - R3
     - Counting dead time from a stored primary leaks hits. A tube ringing
       every crossing wraps its ring onto the primary at the ninth hit. The
       train 0, 390, 410 ns with a 400 ns dead time accepts the third hit,
       20 ns after the second.
     - medium
     - Each hit is compared with its tube's newest slot, read on port B,
       and a passing hit is written into the next slot on port A.
     - bench run ``filter`` (the 0/390/410 ns train and a tube ringing every
       crossing)
     - Arrival stage and after-pulse test
   * - R4
     - Per-layer lanes of 16 fill in 46 cycles at one arrival per 2.9, so a
       burst in one layer with 750 ns drift loses half its hits, and spread
       traffic overflows a lane about 0.2% of the time.
     - high
     - Hits are dealt to the lanes in turn. Four lanes of 12 hold a wait of
       up to 137 cycles at the full rate.
     - bench run ``workload`` (no hit lost at one hit per crossing in every
       partition) and ``filter`` (one-layer burst)
     - Filter lanes
   * - R5
     - The retire wait ignores readout. A partner with drift T_max - 30 ns
       and ToT 150 ns arrives T_max + 60 ns after its early partner, which
       has already retired alone.
     - high
     - The wait covers drift, ToT, readout queue and crossing, 127 cycles
       by default, and an entry keeps its first partner's time.
     - bench run ``filter`` (the late-trailing pair in layers 0 and 1)
     - Filter lanes
   * - R6
     - One open cluster splits tracks. Track A on four layers and a pair B
       15 tubes away, retiring as A0 B0 A1 B1 A2 A3, give five clusters
       instead of two.
     - medium
     - Four open clusters, each closing on its own timer or at eight hits.
     - bench run ``clusters``
     - Cluster builder
   * - R7
     - Filing by the earliest leading edge misses the seed. A muon from
       BX 1000 with drifts of 95 to 650 ns is filed under BX 1003, and the
       seed for BX 1000 gets a stale road.
     - high
     - Clusters are filed under the mean-timer estimate from their first
       adjacent-layer pair.
     - bench run ``clusters`` (drift spread over 20 crossings or more)
     - Cluster builder
   * - R8
     - Descriptor tags alias after 2,048 crossings. A slot filed at BX 10
       answers the seed for BX 2058 with 51 us old words and no stale flag,
       and a late word with an older tag wipes a newer slot.
     - medium
     - A valid bit per slot, cleared by a sweep 64 crossings behind the
       newest. A slot restarts only for a newer crossing, and older words
       are dropped and counted.
     - bench run ``filing``
     - Filing window
   * - R9
     - Twelve scan chains per partition hold 5,500 core flops, which
       ``LANES`` of 7 or more exceeds.
     - medium
     - Sixteen chains per partition and 72 scan ports at the top.
     - placed-level target check (chain lengths and domains) and the scan
       shift simulation through every chain
     - Scan and clock gating
   * - R10
     - The arrival stage does not fit a 140 um bank pin channel. It needs
       about 97,000 um2 of the channel's 117,600 um2 (82%).
     - medium
     - The channel is widened to about 250 um.
     - first placement of the partition (channel density and congestion in
       its run record)
     - Partition outline
   * - C1
     - The mean-timer is wrong across the wrap of the 16-bit time. With
       t_a = 65,500, t_b = 100 and T_max = 1,024 the collision is at
       65,056 (crossing 2,033), but the plain formula gives crossing 1,009.
       The filer takes it for 1,017 crossings newer, and the sweep clears
       the table for about 25 us.
     - high
     - t0 = t_a + (signed16(t_b - t_a) - T_max) / 2.
     - bench run ``clusters`` (a pair across the wrap)
     - Cluster builder
   * - C2
     - Clusters filed when they close spread their words over more than 64
       crossings, so the late words are dropped as older.
     - high
     - Each survivor leaves as one word when it joins its cluster, under the
       cluster's crossing, which keeps the spread near 42 crossings. The
       seed window is stated.
     - bench run ``spread``
     - Cluster builder, Filing window, Seed window
   * - C3
     - After a quiet period both sweeps misjudge age. A crossing 1,200
       later is read as older by the filer, and a tube hit 2,050 crossings
       after the last one is read as an after-pulse.
     - medium
     - An idle timer of 1,024 core cycles at each level clears every valid
       bit, and the first crossing after expiry or reset becomes the
       newest.
     - bench run ``filing`` (1,200 quiet crossings, then the tube hit)
     - Arrival stage and after-pulse test, Filing window
   * - C4
     - During a road stall the filer can restart the slot of a descriptor
       already read ahead, and the road then carries another crossing's
       words.
     - high
     - A packet buffer before the road port (12 beats, so that one packet
       still leaves every eight cycles). A descriptor is read only when the
       buffer can take the whole packet, and its slot is locked from that
       read to the last store read the packet needs.
     - bench run ``filing`` (a restart for crossing N + 64 while
       ``road_ready`` is low)
     - Slot lock and packet buffer
   * - C5
     - The first seed accepted after a ``road_ready`` stall reaches its
       first beat after 10 cycles.
     - high
     - ``seed_ready`` is a countdown credit of the cycles until the last
       accepted beat leaves, offered only at seven or less.
     - bench run ``latency`` (a long stall, then stalls of 1 to 12 cycles)
     - Road extractor and latency
   * - C6
     - A reset of one domain alone can replay old hits from the FIFO. The
       pointer and the reset flag of a BX reset resolve a cycle apart, and
       the BX side misses a 10 ns core reset.
     - medium
     - The core side sees a BX reset before any pointer change and reads
       again only once the synchronized write pointer is back at zero. A
       request and acknowledge handshake holds the core side's FIFO in
       reset until the write side has cleared its pointer.
     - bench runs ``cdc`` (BX reset at pointer 5, a 10 ns core reset) and
       ``resets`` (each reset alone in mid-traffic)
     - Resets

   * - P1
     - The parity flag does not reach the eight entries on one net.
       Synthesis merged the even-parity inversion into the tree's last gate,
       an XNOR2, whose output drives two entries and a buffer that drives
       the other six, so an edit that looks for one net of eight entry
       loads finds none.
     - minor
     - The spare inverter takes the XNOR2's output and drives all of that
       net's loads, the buffer included. The buffer's own net keeps its
       wires. The ECO's edit checks this structure before it changes
       anything.
     - ECO stage ``eco-edit`` (the structure it reports) and bench run
       ``parity`` on the ECO's routed netlist (every entry stores the odd
       flag)
     - Change after release 1.0
   * - P2
     - Rebuilding the patched copy with the flow reruns the partition's
       views and then every top stage, so the top is laid out afresh and
       its ``[frozen]`` check fails.
     - minor
     - The top's ECO sign-off takes the released top database and GDS as
       its files and runs no top flow. The ECO's partition views enter only
       as its macro, and the top's GDS is merged again with the ECO's
       partition GDS.
     - ECO sign-off of the top (``[frozen]`` on every cell, connection and
       layer of the released top)
     - Change after release 1.0
   * - P3
     - The top's ``levels`` check needs the partition's pass on the same
       RTL, and the top's testbench must drive odd-parity words into the
       patched partitions.
     - minor
     - The top's ECO run uses the patched copy's RTL, design file and
       cases, and names the partition ECO run's report.
     - ECO sign-off of the top (``levels`` against the partition's ECO run,
       bench runs on the patched copy)
     - Change after release 1.0

   * - W1
     - Most of the register-clocking saving is spent: release 1.1 already
       gates the ring slots per tube, each lane entry, cluster slot and
       filer descriptor, and the lanes have no retire timers. About 330
       flops a partition hold under an every-cycle clock, about 1 mW,
       against the 2.66 mW that -20% needed.
     - serious
     - Targets of about 10% (partition 11.9 mW, top's own cells 9.7 mW,
       block 57.3 mW). The baseline's candidates were added up group by
       group before any RTL work (1.80 mW a partition against 1.53 mW
       needed from the baseline).
     - ``runs/power-baseline.rst``; the partition at 9.28 mW on the final
       layout (``runs/power-recovery.rst``)
     - Change after release 1.1
   * - W2
     - The partition tree is already drive 2 and up at 0.20 ns, so it has
       no room, and the top's drive-2 stages once took the flat spread to
       0.847 ns. A slower partition tree would also make the partitions
       late, which the balance buffers can only answer with more delay.
     - serious
     - Both trees keep their rules. The partition's tree keeps release
       1.1's cells; the top's core clock takes drive 4 and 8 only, within
       its rule. The clock savings come from gating and where gates sit.
     - flat core-clock spread and clock slew in the final sign-off runs
       and own checks (``runs/power-recovery.rst``)
     - Change after release 1.1
   * - W3
     - The top's goal was not split: 52.0 - 4 x 10.6 left 9.6 mW for the
       top's own cells, which draw 10.80 mW with the extractor and road
       port running in every cycle, and a shortfall per partition counts
       four times.
     - serious
     - The top's own cells and store macros have their own budget of
       9.7 mW with their own measured candidates, held by an own check.
     - ``scripts/check_power_share.py`` in the own checks;
       ``runs/power-baseline.rst`` (top candidates 0.55 mW by the
       table, short of the goal, said there)
     - Change after release 1.1
   * - W4
     - The partition catches 26 of 30 mutants, exactly the bar. New
       enables add mutants that only move power, the proof that sets them
       aside may not finish, and the locked testbench can't gain a test.
     - serious
     - Each enable is built from an existing load condition, mutants run
       on each change before it lands, and a survivor that the locked
       testbench can't catch is listed with a test beside the testbench.
     - mutants of both levels on the changed RTL; ``tests/power``
       (*Parsnip-CDU verification*, section "The power-recovery change")
     - Change after release 1.1
   * - W5
     - Release 1.1's commit holds release 1.0's testbench, so its rebuild
       fails against a lock that holds release 1.1's, and after the fold
       the ECO's targets and CI step patch files that already hold the
       change.
     - serious
     - A release is rebuilt in a clone of its own commit with no lock
       beside it, against its own run table (``make release-1.1``). The
       fold took the ECO's targets, configurations and CI step out of the
       main tree.
     - ``runs/release-1.1-rebuild.rst``
     - Change after release 1.1
   * - W6
     - About a fifth of the workload carries no hits, where gating gains
       most, so the workload figure flatters the full-rate power that
       cooling must take.
     - minor
     - The power over the hit-carrying window is reported beside the
       goal's figure (``make power-window``).
     - ``runs/power-baseline.rst`` and ``runs/power-recovery.rst``
     - Change after release 1.1
   * - W7
     - Sign-off's equivalence compares the new RTL only with its own
       netlist.
     - minor
     - The folded release 1.1 RTL and the changed RTL are proved equal at
       both levels, with clock gates taken as enables (``make
       equiv-rtl``), and the check is seen failing on an enable that
       drops a load condition (``make test-equiv-rtl``).
     - ``make equiv-rtl`` at both levels (``runs/power-recovery.rst``)
     - Change after release 1.1
   * - W8
     - Synchronizers hold their value most often but can't be gated from
       their own domain, and a slower ``clk_bx`` tree would need more
       hit-input hold buffers.
     - minor
     - The synchronizers and the ``clk_bx`` domain are left as they are.
       The top's two clocks are built one after the other, so that
       ``clk_bx`` keeps release 1.1's cells.
     - hit-input hold buffers and ``clk_bx`` insertion in
       ``runs/power-recovery.rst``
     - Change after release 1.1
   * - X1
     - The replay is not only after a short core reset. At every joint
       reset with traffic the first word is written at the edge that
       raises ``clearing``, so the acknowledge and the pointer's 0-to-1
       change leave at one edge, and route skew within the 8.70 ns bound
       splits them: the read side opens on a stale zero and reads reset
       entries and entry 0 twice.
     - serious
     - Every start of reading takes a full handshake. The BX side stops
       writing an edge before its answer and zeroes the pointer two edges
       after it, and the core side requests only once it sees the answer
       low.
     - ``make check-crossing`` (release 1.2 fails property 2 at step 11,
       ``runs/crossing-check.rst``), the ``cdc`` joint reset with traffic,
       ``make test-cdc-hold``
     - Change after release 1.2
   * - X2
     - With the clocks free at any ratio every version of this FIFO fails
       (at 60 ns the writer laps the entries), so the required failure of
       release 1.2 could be an overflow trace that says nothing about
       resets.
     - serious
     - The check keeps at least two core edges in every ``clk_bx`` period,
       and two or three for its bounded properties.
     - release 1.2's trace in ``runs/crossing-check.rst`` is a reset trace
       with one word in the FIFO
     - Change after release 1.2
   * - X3
     - A synchronizer model of two or three edges is tighter than the
       constraints. An acknowledge with an 8.70 ns route and the pointer's
       zero one ``clk_bx`` period later with a short one are seen at one
       core edge, and the late-acknowledge rule delivers an old entry.
     - serious
     - Each crossing bit in the check reaches its first stage anywhere up
       to its bound and may resolve one edge late. The zero follows the
       answer by two ``clk_bx`` edges, and the answer is held until the
       zero.
     - ``make test-crossing`` (the zero on the answer and an answer not
       held both fail)
     - Change after release 1.2
   * - X4
     - "The read side opens again after every reset" is a liveness property
       that is false under endless resets, no property asked that words
       arrive, and a depth-bounded pass could cancel a needed fix.
     - serious
     - Safety and bounded-response properties only (open within K = 120
       core edges, each word delivered within M = 7), covers for the four
       reset cases, mutants that must fail, and no bounded pass counted.
     - ``make check-crossing`` and ``make test-crossing``
       (``tests/crossing/README.rst``)
     - Change after release 1.2
   * - X5
     - Both levels catch exactly 26 of 30 mutants, and no run shows the
       fix, since every synchronizer resolves at its first edge in
       simulation. One surviving mutant of the fix fails a level.
     - serious
     - A held-stage check runs the ``cdc`` run with one synchronizer's
       first stage held for one edge, in the RTL and the netlists. It runs
       beside the testbench, because the sign-off bench may not reach
       inside the design. Mutants were run on the fixed RTL at both
       levels.
     - ``make test-cdc-hold``, the mutant draws (*Parsnip-CDU
       verification*, section "Held synchronizer stage")
     - Change after release 1.2
   * - X6
     - The model's late handshake latency (6 ``clk_bx`` edges) and the
       cases' quiet time around resets leave no margin for a longer
       handshake.
     - minor
     - Both derived again from the stages: 6 to 14 edges after a core
       reset, 5 to 14 after a BX reset.
     - the eleven runs at both levels
     - Resets
   * - X7
     - The views' 8.8 ps derivation uses release 1.1's terms, and the
       IR-drop item had no figure to accept it by.
     - minor
     - The terms are measured on each layout. The drop's cause was the
       top's grid, which left the rows beside the partitions' north and
       south edges fed only from the channels, and straps at the die's
       edges fix it.
     - ``runs/top-grid-edges.rst``, ``make check-views``
     - Change after release 1.2
   * - S1
     - ``RETIRE_WAIT`` resets to 127 cycles, 1,105 ns at 8.70 ns but
       1,016 ns at 8.00 ns, so a partner pair at the limits arrives after
       its early hit has retired with no partner. The model and new cases
       at 127 cycles would pass, and the fault would ship.
     - serious
     - The reset value is derived again in time: 139 cycles (1,112 ns),
       with the lanes holding 146 at full rate. Every other count of core
       cycles that stands for a time is listed with its time at both
       clocks and kept.
     - the ``config`` run (reset value 139), the ``filter`` run's partner
       and retirement cases at waits around 139, the mutant draws
     - Filter lanes; Change after release 1.3.1
   * - S2
     - The two exact reset window ``cdc`` cases need three core periods
       longer than a ``clk_bx`` period. At 8.00 ns the late answer cannot
       occur in zero-delay simulation, and the top's mutants 10 and 13
       survive (25 of 30).
     - serious
     - The two cases keep 8.70 ns in a twelfth run with a case folder of
       its own, since the bench takes the first ``+period_ns``. At 8.00 ns
       the late answer is shown by the held-stage check and the crossing
       check's cover.
     - the run ``test=cdc,cases=exact_windows,period_ns=8.70``, ``make
       test-cdc-hold``, ``make check-crossing`` (cover at step 27), the
       top's draw at 27 of 30
     - Resets; Change after release 1.3.1
   * - S3
     - The case generator's filter and cluster cases set their spacings for
       2.87 cycles per crossing; at 3.12 they miss their aims, and a missed
       aim only printed a warning.
     - serious
     - Every spacing is derived from the period and the default wait,
       every search is bounded, and a missed aim fails the generator.
     - ``tests/gen_cases.py``, shown failing on a missed aim
       (``runs/cases-125mhz.rst``)
     - Change after release 1.3.1
   * - S4
     - The plan's port slacks were release 1.0's. Since then the tree was
       rebuilt twice and power recovery spent slack above 0.30 ns, so a
       port path could end short at 8.00 ns.
     - minor
     - The baseline takes the port slacks from ``signoff-23`` and times
       each class at 8.00 ns. Power recovery leaves the port paths alone,
       and the road output flops are clocked at the mean.
     - ``runs/speed-grade-timing.rst``
     - Change after release 1.3.1
   * - S5
     - Release 1.3.1's hit-carrying window, scaled by the clock, reaches
       about 59.6 mW for the block, above 57.3 mW, and the whole-workload
       figure hides it; a regenerated workload could change its hit-free
       share.
     - minor
     - The workload keeps its length in time (49.99 us) and its hit-free
       share (20.3%). The window is reported against 57.3 mW with its
       clock and hit parts.
     - ``make power-window`` on the release run (release notes 1.4)
     - Change after release 1.3.1
   * - D1
     - Two rows of two single-port banks face each other over 2 x 236.8 =
       473.6 um instead of 840 um, so the old 250 um arrival channel offers
       118,400 um2 for about 100,000 um2 of arrival-stage cells, about 84%
       full, worse than the 82% channel that case R10 rejected.
     - serious
     - The bank rows stand 438.48 um apart, which keeps 207,700 um2 facing
       the banks' pins. The southern part is derived again and the lanes
       take the northern 723 um.
     - layout ``partition-route-18`` (no edge short of tracks after repair
       on the global routes, arrival stage +1.583 ns), ``runs/single-port-layout.rst``
     - Partition outline
   * - D2
     - With arrivals on one phase, lane entries, survivors and retirements
       are an even number of cycles apart. The cluster timer case (143 and
       144 cycles at a wait of 142) and the entry-and-retirement case (the
       wait plus one) need odd spacings, and aimed at one parity they let
       the off-by-one mutants at those boundaries survive.
     - serious
     - The specification states the parity. The cluster timer is aimed at
       a wait of 141 with 142 cycles (joins) and 142 with 144 (opens),
       entry and retirement at the odd wait 183 with 184 cycles. The
       generator searches the crossings for even spacings and fails on a
       missed aim.
     - the ``clusters`` and ``filter`` runs, the timer loaded with the
       wait's bit 0 inverted failing ``clusters`` at both waits, the
       generator failing on a 143-cycle aim (``runs/cases-single-port.rst``),
       draws 27/30 20/20 and 28/30 18/20
     - Retirement and judgement
   * - D3
     - The bank read address was one bus for all four banks. A per-bank
       read-back granted to bank 2 while a hit reads bank 0 would read bank
       2 at the arrival's address, and the register bus would return the
       wrong word.
     - serious
     - Each bank wrapper chooses its own address (write, else arrival read,
       else read-back). Read-back takes its bank in a cycle in which that
       bank has neither an arrival read nor a write.
     - ``make check-banks`` (one access per edge, each with its own
       address, and the answer read-back gives), ``make test-banks``
       (fails on read-back at the arrival's address and on read-back that
       ignores writes)
     - History read-back
   * - D4
     - The plan expected a shorter tree to return the seed inputs' margin.
       The port delays count from the mean clock arrival, and the margin
       went to the hold buffers that the project's 0.15 ns port hold margin
       asks for, so the floorplan would not return it.
     - minor
     - The port hold margin is derived again from the flat check that it
       covers: on the new top the flat mean comes 0.028 ns after the top's
       own at the fast corner, so the input ports keep the ECO's 0.05 ns.
       The seed inputs gain 0.24 ns (+0.460 ns against release 1.4's
       +0.199 ns).
     - ``make flat-skew`` on ``top-route-80``, the flat timing check on
       ``top-route-81`` (hold +0.080 ns at fast), ``runs/single-port-layout.rst``
     - Change after release 1.4
   * - D5
     - A bank assertion proved only under reset with ``scan_en`` low fires
       in the scan shift and in the seven unreset edges before the
       testbench's reset when a run starts from all ones or random state.
     - minor
     - The assertion is armed at the first core reset and is off while
       ``scan_en`` is 1.
     - the twelve runs from zeros, ones and random starts (``tb/sim.sh``
       with ``START`` 0, 1 and 2), ``make check-banks``
     - Change after release 1.4
   * - D6
     - ``make release-1.4`` did not exist, and the sign-off configurations
       named the two-port macro.
     - minor
     - The target is added and was run before anything changed. The
       configurations, design descriptions, document tables and simulator
       file lists name ``RM_IHPSG13_1P_256x16_c2_bm_bist``.
     - ``runs/release-1.4-rebuild.rst``, the sign-off runs of release 2.0
     - Change after release 1.4
   * - E1
     - The crossing check marked a word stale as soon as the reset fell at
       its source, so with the reset's routes modelled the delivery that
       the fix allows failed release 2.1. A core-side copy modelled by the
       existing route wires could also skip a whole BX reset and replay old
       entries, which the layout can't do.
     - serious
     - For a BX reset a word is stale once the core side's copy asserts.
       The reset reaches the write side, the entries and the copy over
       routes of their own, each within its constraint and in either order,
       and the copy's route is a bounded delay that can't lose a pulse.
     - ``make check-crossing`` on the patched copy (release 2.1 proved),
       ``make test-crossing`` (release 2.0's crossing fails through a
       delivered cleared entry, release 1.2's and the mutants fail),
       ``runs/crossing-entry-reset.rst``
     - Change after release 2.0
   * - E2
     - A simulation case that forces the copy's reset input can't fail on
       release 2.0, since that input is the entries' reset net in the RTL
       and in the netlist.
     - serious
     - The case holds the copy's output ``held`` at 1 for 8 ns from the
       reset's fall, with a read-phase edge inside the hold and a word in
       the FIFO, and demands the delivered word, ``HITS_RECEIVED`` and
       ``PARITY_ERRORS``.
     - ``make test-entry-reset`` (fails release 2.0's RTL and routed
       partition, passes the patched RTL and the ECO's netlist),
       ``runs/entry-reset-cases.rst``
     - Change after release 2.0
   * - E3
     - Partition mutant 7 of the plan (the copy without its asynchronous
       reset) is caught in release 2.0 only through a cleared entry read
       as a parity error, and in release 2.1 only delivers an in-flight
       word one edge late, which the interface allows.
     - minor
     - The survivor is explained as allowed behaviour. It is mutant 8 of
       the draw, the only new survivor, and the partition's draw stands at
       26 of 30, the bar.
     - ``draws-2.1-partition``, the ECO's partition sign-off run
     - Change after release 2.0
   * - E4
     - "Never a parity error" is false for a word sent with bad parity
       that a BX reset meets in the FIFO.
     - minor
     - The interface says never a parity error for a word sent with good
       parity; a word sent with bad parity is counted as before.
     - *Parsnip-CDU interface* of release 2.1, the held-stage case's
       ``PARITY_ERRORS``
     - Change after release 2.0
   * - E5
     - The bank wrapper has no ``test_mode`` input, so disarming its
       assertion in scan capture adds a port and its connections.
     - minor
     - The patch names the wrapper's ``test_mode`` input and its four
       connections in the partition; synthesis removes the input, and the
       netlist does not change.
     - ``make equiv-entries`` (the patched RTL differs from release 2.0's
       only in the named lines, the wrapper proved equal to release 2.0's),
       ``make eco-equiv``
     - Change after release 2.0
   * - M1
     - Road seeds for one slot back to back hold it in every cycle, so a
       word of crossing X + 64 that restarts the slot waits at the head of
       the filer's queue for as long as the seeds last, filing stops and
       the lanes lose hits (45 roads: 39 and 40 hits lost in partitions 1
       to 3).
     - serious
     - The filer reports a restart that it holds back, a cycle later, and
       a road seed for that slot takes no hold and is answered stale. A
       restart waits at most eight cycles.
     - ``filing`` (the slot-hold case), ``make test-fault-cases``, the
       top's sign-off ``faults`` check (``road_hold``)
     - Slot lock and packet buffer
   * - M2
     - A lane head due for 256 cycles or more reads as not due in the 9-bit
       cycle count, so after long back-pressure the lanes stay full and
       lose hits while the filer is idle.
     - serious
     - A sweep marks each entry once its deadline has passed, and a marked
       head is due.
     - ``filter`` (the overdue-entry case), ``make test-fault-cases``, the
       partition's sign-off ``faults`` check (``lane_wrap``)
     - Retirement and judgement
   * - M3
     - The core side's copy of the BX reset asserts at any time in the core
       cycle and was used as data by the FIFO's read logic, so the word
       gate, ``word_valid`` and the read pointer could see one assertion at
       different edges: a word presented twice, or a word mixed from two
       entries.
     - serious
     - The copy reaches the read logic only through one core flop outside
       the BX reset, bounded to take the assertion at the second core edge
       after the fall. The crossing check resolves an assertion at each
       flop and gate on its own.
     - ``make check-crossing``, ``make test-crossing`` (release 2.1's
       crossing fails), ``tests/crossing/reset_loads.py``
     - Hit crossing
   * - M4
     - The sample flop behind a two-flop copy delayed the release by a core
       edge, so the clear request rose at the fourth core edge after the
       release and the hit at the window's 18th edge could be dropped.
     - minor
     - The copy is one flop and the sample is its second stage, so the
       release takes two core edges as before.
     - ``cdc`` and the exact-window run, ``make check-crossing``
     - Hit crossing
   * - M5
     - An idle expiry in the last held cycle of a restart suppressed the
       report, so a seed starting right after held the slot again and the
       restart waited ten cycles.
     - minor
     - The filer reports a restart held back by an expiry as well.
     - no run reaches an expiry in that cycle; the case was worked by hand
     - Slot lock and packet buffer
   * - M6
     - The lanes and the cluster builder compare leading times modulo
       2^16, so a partition whose cluster stream is held for 2,048
       crossings pairs hits 51.2 us apart.
     - minor
     - No change: the top takes words at one a cycle or more. The
       interface bounds how long ``clu_ready`` may stay low.
     - a trial run beside the testbench; no run of the testbench
     - Retirement and judgement
   * - M7
     - The filing window assumes the same ``RETIRE_WAIT`` in every
       partition, and a partition with a longer wait has words dropped as
       too old.
     - minor
     - No change: the interface says that every partition must hold the
       same wait.
     - a trial run beside the testbench; no run of the testbench
     - Filing window
   * - B1
     - A BX reset that reaches ``write_count[0]`` before ``port_valid`` at
       a ``clk_bx`` edge opens entry 0's clock gate while entry 0 holds an
       unread word, and the entry loads the partly cleared port register.
       The read at the second core edge after the fall delivers a word
       that was never sent (release 2.2, the crossing check's
       ``safety_skew`` task).
     - serious
     - The entries are written at an entry select without reset, from a
       data register without reset, so a reset at scattered times can only
       turn on or off the write of the entry after the newest word.
     - ``safety_skew`` in ``make check-crossing``, ``make test-crossing``
       (release 2.2), ``reset_spread.py`` on both levels
     - Hit crossing
   * - B2
     - A select that the clear does not zero stays out of step with the
       write pointer after a BX reset, which zeroes the pointer alone, and
       words go to entries that the read side does not take.
     - minor
     - The clear zeroes the select with the pointer, and nothing is read
       between the BX reset and the clear.
     - ``make test-crossing`` (the ``select-not-cleared`` mutant fails the
       entry lemma)
     - Hit crossing
   * - B3
     - A data register with its reset passes the crossing check, since the
       one entry that a torn write can reach is never read before it is
       written again, so nothing would keep the register without reset.
     - minor
     - ``reset_spread.py`` allows the entries to load only from the write
       decision among the flops that the BX reset clears.
     - ``tests/crossing/test_reset_spread.sh`` (the ``port-data-reset``
       design fails)
     - Hit crossing

The first review found no fault in the SRAM read paths at the slow corner,
the seed and road port budgets, the hold-buffer share, the IR-drop split
or the edge pin counts. It found none in the resets at the hit FIFO
either, which C6 later showed wrong. The derivations of those budgets are
in the *Parsnip-CDU specification*.

Whether each run passes is recorded with the runs, not here.
