diff --git a/doc/interface.rst b/doc/interface.rst
index a8dc92a..bf7b897 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -48,17 +48,27 @@ Core reset alone
   the first edge at which ``seed_ready`` is high.
 
 BX reset alone
-  The hit port register and the FIFO's write side are cleared. A hit
+  The hit port register and the FIFO's write pointer are cleared. The
+  FIFO's entries have no reset and keep the words written into them. A hit
   presented at a ``clk_bx`` edge while the partition's BX domain is in
   reset, which includes the two edges after ``rst_bx_n`` rises, is ignored.
   The core side sees the BX reset through its own reset synchronizer,
-  which stops reading at once, before the write pointer change can
-  arrive, and empties its read pointer. After the release it takes the
-  same handshake as after a core reset, so the hits presented until it
-  ends are dropped without being counted, and a BX reset never replays an
-  old FIFO word. Hits already read from the FIFO (in the arrival stage,
-  the lanes or the cluster builder) finish normally, and seeds and roads
-  are not disturbed.
+  within one core period (8.00 ns) of the BX side. It then stops reading,
+  before the cleared write pointer can reach it, and empties its read
+  pointer. After the release it takes the same handshake as after a core
+  reset, so the hits presented until it ends are dropped without being
+  counted, and a BX reset never replays an old FIFO word. Hits already
+  read from the FIFO (in the arrival stage, the lanes or the cluster
+  builder) finish normally, and seeds and roads are not disturbed.
+
+  A word still in the FIFO when the BX reset starts is either dropped
+  without being counted, or delivered once, when the core side reads it
+  before it sees the reset. Reads are two core cycles apart, so at most
+  one word per partition is delivered this way, the oldest one not yet
+  read. A delivered word is the word as sent, counted in
+  ``HITS_RECEIVED``, and in ``PARITY_ERRORS`` only if it was sent with bad
+  parity. A word that was never sent is never delivered, and a word sent
+  with good parity is never counted as a parity error.
 
 Joint reset
   The handshake runs once both resets are released, so the window counts
@@ -114,9 +124,10 @@ with the word through the FIFO. A word with bad parity, whose 32 bits XOR
 to 0, is counted as read (``HITS_RECEIVED``), then dropped and counted
 (``PARITY_ERRORS``); it never reaches the arrival test or a bank. The
 all-zero and all-one words (0x00000000 and 0xFFFFFFFF) are both bad, as is
-any good word with one bit flipped. Release 1.0 checked even parity
-instead: it took a word whose bits XOR to 0 and dropped one whose bits XOR
-to 1. The history bank keeps the 11-bit time (leading time modulo 2048) and the 5-bit
+any good word with one bit flipped. Only words sent with bad parity are
+counted in ``PARITY_ERRORS``, also at a BX reset. Release 1.0 checked even
+parity instead: it took a word whose bits XOR to 0 and dropped one whose
+bits XOR to 1. The history bank keeps the 11-bit time (leading time modulo 2048) and the 5-bit
 ToT code, ``tot[7:3]``.
 
 Filtering
diff --git a/doc/specification.rst b/doc/specification.rst
index a402a4d..80c3567 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -100,6 +100,18 @@ parity result in place of the parity bit and the ToT cut to its 5-bit
 code. A word with bad parity therefore crosses like any other, and the
 arrival stage drops and counts it.
 
+The entries (``gen_entry[*].stored``, 8 x 29 flops) have no reset from
+release 2.1 on. An entry is written before the pointer that covers it
+moves and is read only behind the synchronized pointer, so its reset value
+was never needed. It did harm at a BX reset, which reaches the entries and
+the core side's copy of the reset over two paths, each bounded but not
+ordered: a core edge between the two arrivals read a cleared entry, whose
+parity bit is 0, and counted a hit that was never sent as a parity error.
+Kept, the entry gives the word written into it (see Resets). The kit has
+no flop without a reset pin, so in the netlist these flops take their
+``RESET_B`` from tie-high cells. The write pointer, the port register and
+every other register keep their resets.
+
 The read side takes a word only while ``read_phase`` is high. This flop
 is cleared by the core reset and toggles at every core edge. We count core
 cycles from the release of the level's synchronized core reset, so that
@@ -655,15 +667,22 @@ only place where the two domains meet. The rules are:
   again only after a clear handshake with the BX side, described below.
   Hits that arrive during the core reset and the handshake are dropped
   without being counted.
-* **BX reset alone.** The hit port register and the FIFO's write side are
-  cleared. The BX reset reaches the core side through a reset synchronizer
-  of its own, which asserts at once and releases on ``clk_core``. While it
-  is asserted the core side holds its request and its read window closed,
+* **BX reset alone.** The hit port register and the FIFO's write side
+  are cleared, apart from the entries. The BX reset reaches the core side
+  through a reset synchronizer of its own (``u_reset_sync_bx_core``),
+  which asserts at once and releases on ``clk_core``. While it is
+  asserted the core side holds its request and its read window closed,
   so reading stops before the cleared pointer can reach it, and after the
   release reading starts again only after a whole clear handshake. The
   words that the BX side writes between its release and the clear are
   dropped with it. Hits already read from the FIFO finish normally, and
-  seeds and roads are not disturbed.
+  seeds and roads are not disturbed. The constraints let the copy assert
+  up to one core period (8.00 ns) after the BX side, so a word still in
+  the FIFO when the reset starts is dropped, or delivered once if the
+  core side reads it in that time. Reads are two core cycles apart, so
+  this can happen to one word at most. For a BX reset a word becomes
+  stale when the copy asserts (``bx_running`` falls), not when the reset
+  falls at its source.
 * **Joint reset.** Each side waits for its own release, so the handshake
   runs once both resets are released. This is what happens at every start.
 
@@ -1520,3 +1539,38 @@ hit FIFO, the arrival stage and the bank wrapper set aside (``make
 equiv-single-port``, ``runs/equiv-single-port.rst``). Those three rest on
 the reference model, the locked testbench, the formal checks and the
 mutant draws.
+
+
+Change after release 2.0: FIFO entries without reset
+----------------------------------------------------
+
+Release 2.1 removes the reset of the hit FIFO's entries and changes
+nothing else that a port or register shows, apart from the fate of a word
+that a BX reset meets in the FIFO. Up to release 2.0 a BX reset cleared
+the entries, and a core edge that read between the entries' clearing and
+the assertion of the core side's copy took a cleared entry. The partition
+then counted a hit in ``HITS_RECEIVED`` and a parity error that the TDC
+group never sent. Every release up to 2.0 carries this fault, which no
+simulation without delays shows, since both paths arrive at once there.
+
+With the entries kept, the word read in that window is the one written
+before the reset. It is delivered as if it had been read one edge
+earlier, which the rules under Resets now allow. The window is the
+difference between the two paths, under one core period, so at most one
+word a partition is delivered this way. Property 2 of the crossing check
+("no word written before a reset is delivered after it") counts a BX
+reset from the copy's assertion for that reason, and keeps the moment of
+the reset at its source for a core reset.
+
+The bank wrapper's assertion ``one_access`` is also off while
+``test_mode`` is 1, since a scan capture cycle loads the stage registers
+from the chains and can ask two accesses of a bank. ``cdu_hist_bank``
+takes ``test_mode`` as a new input, connected in ``cdu_partition`` to the
+partition's own. Assertions are not synthesized, so the netlist keeps its
+ports and cells, and the partition's RTL differs from release 2.0's only
+in the entries' reset and this input.
+
+Release 2.1 is laid out as an ECO of release 2.0's routed partition. The
+top's layout is unchanged. The held-stage case that shows the fault on
+release 2.0 and its absence on release 2.1, and the mutant draws, are in
+*Parsnip-CDU verification*, section "FIFO entries without reset".
diff --git a/doc/verification.rst b/doc/verification.rst
index 44992ed..945c790 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -674,13 +674,14 @@ Limits of RTL simulation
   simulation without delays (11 edges at most) but inside the window that
   the interface leaves open (up to 17 edges). A simulation with delays
   would need later first hits.
-* A BX reset clears the FIFO entries and the core side's copy of the BX
-  reset at once in simulation. In the layout the two are reached by one
-  reset net over different paths, and the constraints bound each path but
-  do not order them. If a core edge that reads a word falls between the
-  two arrivals, the word is read as a reset entry, counted in
-  ``HITS_RECEIVED`` and ``PARITY_ERRORS``. Release 1.2 has the same
-  structure. No run shows this.
+* A BX reset reaches the FIFO's write side and the core side's copy of
+  the BX reset at once in simulation. In the layout the two are reached by
+  one reset net over different paths, and the constraints bound each path
+  but do not order them. Up to release 2.0 a core edge that read between
+  the two arrivals took a cleared entry, counted in ``HITS_RECEIVED`` and
+  ``PARITY_ERRORS``. No run of the testbench shows this window. The
+  held-stage case of "FIFO entries without reset" below opens it by
+  forcing the copy, and fails on release 2.0.
 * The lane capacity is taken at ``LANES`` = 4 and ``DEPTH`` = 12, the RTL's
   defaults, which the testbench does not override.
 * At 8.00 ns no run shows a late clear answer. The two cases that need one
@@ -1470,3 +1471,179 @@ Weaknesses
   seed that reads the slot within the sweep's round.
 * The held-stage check's netlist runs (``make test-cdc-hold``) ran on the
   single-port layouts ``partition-route-18`` and ``top-route-81``.
+
+FIFO entries without reset
+--------------------------
+
+Release 2.1 takes the reset off the hit FIFO's entries and turns the bank
+wrapper's assertion off in test mode (*Parsnip-CDU specification*,
+section "Change after release 2.0"). In RTL and zero-delay netlist
+simulation a BX reset reaches the entries and the core side's copy of the
+reset in the same time step, so no run of the testbench reads between the
+two, and every port behaves as in release 2.0. The testbench is not
+changed.
+
+Cases and model
+~~~~~~~~~~~~~~~
+
+All twelve runs pass on the patched RTL with release 2.0's cases, from a
+start of zeros, of ones and of random values (``tb/sim.sh`` with
+``START`` 0, 1 and 2), and so does the four-state reset check
+(``tests/test_xcheck.sh``), in which the entries now start unknown. The
+interface now leaves open the fate of a word that a BX reset meets in the
+FIFO, which may be dropped or delivered once, where it was dropped before.
+We went through every BX reset of the cases for an expectation that rests
+on that fate and found none:
+
+======================== ============================ ===================================
+Run and case             Words in the FIFO at the     What the case demands
+                         reset
+======================== ============================ ===================================
+``cdc``, C6 BX reset at  none, the last hit is 34     exact counts after the handshake
+pointer 5                crossings earlier
+``cdc``, BX reset with a the last words of a hit at   ``HITS_RECEIVED`` 9 to 12 and
+word in flight           every edge                   ``PARITY_ERRORS`` 0, already a range
+``resets``, BX reset     the last lone hits and       no counter is read after it, and
+                         track hits                   the tracks that meet it have no
+                                                      road seed
+``parity``, BX reset     none, silent from four       exact counts
+                         crossings before
+exact windows, BX reset  none, the walk leaves every  exact counts
+with a hit at every edge edge silent whose word is
+                         written within nine core
+                         cycles of the reset
+======================== ============================ ===================================
+
+So the model and the cases of the twelve runs stay as they are, and the
+generator writes them byte for byte. Two comments of the generator that
+gave the old rule now give the new one. The only new case is that of the
+held-stage check below, which no run of the testbench takes.
+
+Held-stage case
+~~~~~~~~~~~~~~~
+
+``tb/hold/cdu_entry_reset_tb.sv`` wraps the testbench, as the held
+synchronizer stage does, and opens the window that simulation closes. At
+each BX reset that falls while the core domain runs, it forces the output
+of every partition's copy (``u_hit_cdc.u_reset_sync_bx_core.held``, in a
+netlist the output net of that flop) to 1 from the reset's fall for
+8.00 ns, the constraints' bound on the copy's reset path, and then to 0,
+its own value while the reset is still asserted. The copy's reset input
+is never forced, because it is the entries' reset net in release 2.0, and
+forced it would keep the entries from being cleared. The wrapper fails the
+run if that input is not low 10 ps into the hold or if the BX reset is
+released inside it. A hold of two core periods would let the zeroed write
+pointer reach the read side, which the layout can't do, and 8 ns is one.
+
+The case (``tests/cases/entry_reset/cdc``, from the generator) clears the
+counters and then sends, in every partition, a four-layer track with one
+hit every four crossings. The last hit is taken at ``clk_bx`` edge 133 and
+written at edge 134, half a ``clk_bx`` period before the BX reset falls at
+3,358.9 ns. The generator places the reset so that the read-phase edge
+that reads this word lies 1 to 7 ns into the hold. It lies 5.97 ns in. The
+word is then read before the core side sees the reset, so the interface
+leaves one outcome, delivery, and the case demands the word itself: every
+road carries its four hits, and every partition reads 4 in
+``HITS_RECEIVED`` and 0 in ``PARITY_ERRORS``. Without the hold the word
+is dropped, which the interface allows too, and the case fails, so it runs
+only here.
+
+``make test-entry-reset`` (``tests/test_entry_reset.sh``, which calls
+``tb/hold/entry_reset.sh``) runs it on release 2.0's RTL from ``3d336af``
+and its routed partition, which must fail, and on the RTL and partition
+netlist that ``ENTRY_RTL`` and ``ENTRY_NETLIST`` name, which must pass.
+For each design it also demands that the core edge inside each
+partition's hold reads a word, with bad parity on release 2.0 and good
+parity on release 2.1, so that each outcome comes from the window and not
+from a case that missed it. From a tree that keeps release 2.0's files,
+``ENTRY_RTL`` and ``ENTRY_CASES`` name the patched copy's folders.
+
+=============================== ====== ==========================================
+Design                          Result Detail
+=============================== ====== ==========================================
+release 2.0, RTL                fail   every held edge reads a cleared entry;
+                                       every road carries three hits and every
+                                       partition reads 1 in ``PARITY_ERRORS``
+                                       (8 errors)
+release 2.0, routed partition   fail   the same 8 errors
+release 2.1, RTL                pass   every held edge reads the track's last
+                                       hit with good parity
+release 2.1, ECO partition      pass   the same
+release 2.1, synthesized        pass   the same (``tb/hold/entry_reset.sh``
+partition                              alone)
+release 2.1, RTL, no hold       fail   the word is dropped: every road carries
+                                       three hits and every partition reads 3 in
+                                       ``HITS_RECEIVED`` (8 errors)
+=============================== ====== ==========================================
+
+Release 2.0 reads 4 in ``HITS_RECEIVED`` as well, since the cleared entry
+is counted as a received word, so it fails on the roads and on
+``PARITY_ERRORS``. The held synchronizer stage check passes on the
+patched RTL as in release 2.0 (``tests/test_cdc_hold.sh``), and on the ECO
+partition netlist with 20 and 5 holds. The results are those of ``make test-entry-reset`` on
+commit ``1736b4e`` (``runs/entry-reset-cases.rst``).
+
+Draws and coverage
+~~~~~~~~~~~~~~~~~~
+
+The sign-off command's bench, coverage and mutant checks ran on the
+patched RTL with the default seed and three cores (``draws-2.1-partition`` and
+``draws-2.1-top``, commit ``bf97873``, whose cases are those above):
+
+================= =========== =========== ============================ ===============================
+Level             All modules Control     Survivors                    Release 2.0
+================= =========== =========== ============================ ===============================
+``cdu_partition`` 26 of 30    20 of 20    8, 9, 13, 23                 27 of 30, 20 of 20 (9, 13, 23)
+``cdu_top``       28 of 30    18 of 20    12, 32 (all), 97, 101        28 of 30, 18 of 20, the same
+                                          (control)
+================= =========== =========== ============================ ===============================
+
+Both draws are release 2.0's mutant for mutant. The bank wrapper's new
+input moved none of them. The only new survivor is partition mutant 8,
+which takes the asynchronous reset off the second flop of the core side's
+copy (``u_hit_cdc.u_reset_sync_bx_core.held``). It was mutant 7 in release
+1.3's draw, and release 2.0 caught it in the ``cdc`` run's case "BX reset
+with a word in flight", where the read edge after the reset took a
+cleared entry. With the entries kept, that edge reads the word written
+before the reset. The copy then sees the reset at the next core edge, up
+to one core period late, which is the window that the interface allows,
+and the word is delivered once with good parity, inside the range that
+the case demands. A copy of the RTL with that change, run on the held-stage
+case without a hold, passes, because the mutant delivers the word exactly
+as the hold does. No case can catch it without demanding a drop that the
+interface leaves open, so it stays a survivor, and the partition's draw
+meets the bar of 26 with no mutant to spare.
+
+================= =============== ============== ===========================
+Level             Lines           Branches       Release 2.0
+================= =============== ============== ===========================
+``cdu_top``       1,240 of 1,242  438 of 443     1,243 of 1,245, 440 of 445
+``cdu_partition`` 852 of 852      285 of 288     855 of 855, 287 of 290
+================= =============== ============== ===========================
+
+The entries lost three lines and two branches, all reached before, and
+the branches not reached are release 2.0's. Their shares fall to 98.96% at
+the partition and 98.87% at the top, against release 2.0's 98.97% and
+98.88%, with the lines at 100.00% and 99.84% as before. The runs' simulation
+took 27.7 s at the partition and 26.1 s at the top, on a machine with a
+load of about 30 on its 15 cores.
+
+Weaknesses
+~~~~~~~~~~
+
+* The partition's draw catches 26 of 30, the bar. Any other mutant that
+  survives a later change fails it.
+* The branch shares are 0.01 point under release 2.0's at both levels,
+  from the arithmetic of the removed branches, and the three branches
+  that were never reached are still not reached.
+* The model keeps every word sent before a BX reset's first edge, where
+  the RTL drops the ones still in flight at that moment. That was so in
+  release 2.0 too. No expectation of the cases rests on those words, as
+  the table above shows, but the generator does not check this itself.
+* The held-stage case holds the copy for the whole bound of 8 ns at one
+  placement, with the read edge 5.97 ns in, at 8.002 ns. It does not sweep
+  the hold's length or the edge's place, and it does not model the
+  entries' reset arriving later than the copy's, which release 2.1 makes
+  moot.
+* The ECO netlist was checked only by this case. The sign-off command's
+  gate-level check of release 2.1 is not part of this work.
diff --git a/rtl/cdu_hist_bank.sv b/rtl/cdu_hist_bank.sv
index 5aea934..4017f34 100644
--- a/rtl/cdu_hist_bank.sv
+++ b/rtl/cdu_hist_bank.sv
@@ -5,6 +5,7 @@ module cdu_hist_bank (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
   input  logic        arrival_read,
   input  logic [7:0]  arrival_addr,
   input  logic        write_enable,
@@ -53,7 +54,8 @@ module cdu_hist_bank (
   );
 
   // One access per edge. The check is armed at the first core reset, since
-  // the stage registers hold any value before it, and is off in shift.
+  // the stage registers hold any value before it, and is off in shift and
+  // in test mode, whose capture cycles load the stage from the chains.
   bit armed = 1'b0;
 
   always @(posedge clk) begin
@@ -63,7 +65,7 @@ module cdu_hist_bank (
   end
 
   always @(posedge clk) begin
-    if (armed && rst_n && !scan_en) begin
+    if (armed && rst_n && !scan_en && !test_mode) begin
       one_access: assert ($onehot0({arrival_read, readback_read, write_enable}));
     end
   end
diff --git a/rtl/cdu_hit_cdc.sv b/rtl/cdu_hit_cdc.sv
index e85f7a6..fd3377a 100644
--- a/rtl/cdu_hit_cdc.sv
+++ b/rtl/cdu_hit_cdc.sv
@@ -127,12 +127,12 @@ module cdu_hit_cdc
 
     logic [WORD_BITS-1:0] stored;
 
-    always_ff @(posedge clk_entry or negedge rst_bx_n) begin
-      if (!rst_bx_n) begin
-        stored <= '0;
-      end else begin
-        stored <= write_word;
-      end
+    // The entries have no reset. A BX reset reaches them and the core
+    // side's copy of it at different times, and a cleared entry read in
+    // between would be delivered as a hit that was never sent. Kept, a word
+    // read in that window is one written before the reset.
+    always_ff @(posedge clk_entry) begin
+      stored <= write_word;
     end
 
     assign entry[i] = stored;
diff --git a/rtl/cdu_partition.sv b/rtl/cdu_partition.sv
index 6666d89..575d867 100644
--- a/rtl/cdu_partition.sv
+++ b/rtl/cdu_partition.sv
@@ -204,6 +204,7 @@ module cdu_partition #(
     .clk           (clk_core),
     .rst_n         (rst_core_sync_n),
     .scan_en       (scan_en),
+    .test_mode     (test_mode),
     .arrival_read  (bank_arrival_read[0]),
     .arrival_addr  (bank_arrival_addr),
     .write_enable  (bank_write_enable[0]),
@@ -218,6 +219,7 @@ module cdu_partition #(
     .clk           (clk_core),
     .rst_n         (rst_core_sync_n),
     .scan_en       (scan_en),
+    .test_mode     (test_mode),
     .arrival_read  (bank_arrival_read[1]),
     .arrival_addr  (bank_arrival_addr),
     .write_enable  (bank_write_enable[1]),
@@ -232,6 +234,7 @@ module cdu_partition #(
     .clk           (clk_core),
     .rst_n         (rst_core_sync_n),
     .scan_en       (scan_en),
+    .test_mode     (test_mode),
     .arrival_read  (bank_arrival_read[2]),
     .arrival_addr  (bank_arrival_addr),
     .write_enable  (bank_write_enable[2]),
@@ -246,6 +249,7 @@ module cdu_partition #(
     .clk           (clk_core),
     .rst_n         (rst_core_sync_n),
     .scan_en       (scan_en),
+    .test_mode     (test_mode),
     .arrival_read  (bank_arrival_read[3]),
     .arrival_addr  (bank_arrival_addr),
     .write_enable  (bank_write_enable[3]),
diff --git a/tests/cases/entry_reset/cdc/ctrl.hex b/tests/cases/entry_reset/cdc/ctrl.hex
new file mode 100644
index 0000000..ba63d75
--- /dev/null
+++ b/tests/cases/entry_reset/cdc/ctrl.hex
@@ -0,0 +1,2 @@
+// generated by python3 tests/gen_cases.py; do not edit (tests/cases/entry_reset/cdc/ctrl.hex)
+0003cb0400000000
diff --git a/tests/cases/entry_reset/cdc/expect.hex b/tests/cases/entry_reset/cdc/expect.hex
new file mode 100644
index 0000000..242e2d4
--- /dev/null
+++ b/tests/cases/entry_reset/cdc/expect.hex
@@ -0,0 +1,98 @@
+// generated by python3 tests/gen_cases.py; do not edit (tests/cases/entry_reset/cdc/expect.hex)
+a500000000000000
+0000000040000000
+00000000ffffffff
+00000000ffffffff
+a500000000000000
+0000000040000000
+00000000ffffffff
+00000000ffffffff
+a500000000000000
+0000000040000000
+00000000ffffffff
+00000000ffffffff
+a500000000000000
+0000000040000000
+00000000ffffffff
+00000000ffffffff
+a500000000000000
+0000000040000000
+00000000ffffffff
+00000000ffffffff
+a500000000000000
+0000000040000000
+00000000ffffffff
+00000000ffffffff
+a500000000000000
+0000000040000000
+00000000ffffffff
+00000000ffffffff
+a500000000000000
+0000000040000000
+00000000ffffffff
+00000000ffffffff
+a500000400000000
+0000000001100000
+00000000ffffffff
+00000000ffffffff
+0000000000619078
+0000000001624479
+000000000261c27a
+000000000362127b
+a500000400000000
+0000000001100000
+00000000ffffffff
+00000000ffffffff
+0000000040619078
+0000000041624479
+000000004261c27a
+000000004362127b
+a500000400000000
+0000000001100000
+00000000ffffffff
+00000000ffffffff
+0000000080619078
+0000000081624479
+000000008261c27a
+000000008362127b
+a500000400000000
+0000000001100000
+00000000ffffffff
+00000000ffffffff
+00000000c0619078
+00000000c1624479
+00000000c261c27a
+00000000c362127b
+a500000000000000
+0000000080000004
+00000000ffffffff
+00000000ffffffff
+a500000000000000
+0000000080000000
+00000000ffffffff
+00000000ffffffff
+a500000000000000
+0000000080000004
+00000000ffffffff
+00000000ffffffff
+a500000000000000
+0000000080000000
+00000000ffffffff
+00000000ffffffff
+a500000000000000
+0000000080000004
+00000000ffffffff
+00000000ffffffff
+a500000000000000
+0000000080000000
+00000000ffffffff
+00000000ffffffff
+a500000000000000
+0000000080000004
+00000000ffffffff
+00000000ffffffff
+a500000000000000
+0000000080000000
+00000000ffffffff
+00000000ffffffff
+ffffffffffffffff
diff --git a/tests/cases/entry_reset/cdc/hits.hex b/tests/cases/entry_reset/cdc/hits.hex
new file mode 100644
index 0000000..80c6eef
--- /dev/null
+++ b/tests/cases/entry_reset/cdc/hits.hex
@@ -0,0 +1,19 @@
+// generated by python3 tests/gen_cases.py; do not edit (tests/cases/entry_reset/cdc/hits.hex)
+000079008c0cf078
+000079010c0cd078
+000079020c0cb078
+000079038c0c9078
+00007d002c0da478
+00007d01ac0d8478
+00007d022c0d6478
+00007d03ac0d4478
+00008100cc0d2278
+000081014c0d0278
+000081024c0ce278
+00008103cc0cc278
+000085006c0d7278
+00008501ec0d5278
+00008502ec0d3278
+000085036c0d1278
+0000871000000002
+ffffffffffffffff
diff --git a/tests/cases/entry_reset/cdc/seeds.hex b/tests/cases/entry_reset/cdc/seeds.hex
new file mode 100644
index 0000000..f9c6ca2
--- /dev/null
+++ b/tests/cases/entry_reset/cdc/seeds.hex
@@ -0,0 +1,22 @@
+// generated by python3 tests/gen_cases.py; do not edit (tests/cases/entry_reset/cdc/seeds.hex)
+0000320040800000
+0000320040880000
+0000320048800000
+0000320048880000
+0000320050800000
+0000320050880000
+0000320058800000
+0000320058880000
+00029f00010b6000
+00029f00020b4001
+00029f00030b2002
+00029f00040b0003
+00029f0080800000
+00029f0080880000
+00029f0088800000
+00029f0088880000
+00029f0090800000
+00029f0090880000
+00029f0098800000
+00029f0098880000
+ffffffffffffffff
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 247c84b..964bd42 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1529,10 +1529,10 @@ def cdc(rng):
 
     # A BX reset while a word is on its way to the core side. The reset is
     # asserted half a clk_bx period after the word is written, and the
-    # first clk_core edge after that is the one that would read it, which
-    # the core side must not do once the BX reset has cleared the entry.
-    # Whether the last words before the reset are read is open, but none
-    # may come out as a parity error.
+    # first clk_core edge after that is the one that would read it. A word
+    # still in the FIFO at a BX reset may be dropped or delivered once, so
+    # the count of the last words is a range, but none may come out as a
+    # parity error.
     run.case = "BX reset with a word in flight"
     c = run.quiet()
     for part in range(4):
@@ -1681,6 +1681,45 @@ def exact_windows(rng):
     return run
 
 
+def entry_reset(rng):
+    """The held-stage check's case of a BX reset that meets a word in the
+    FIFO. The check holds each partition's core-side copy of the BX reset
+    at 1 for ENTRY_HOLD_NS from the reset's fall, as late as the
+    constraints let the copy assert after the entries, and a read-phase
+    edge inside the hold reads the last hit of a track. That word is read
+    before the core side sees the reset, so it must be delivered as sent:
+    the road carries all four hits, HITS_RECEIVED counts four and
+    PARITY_ERRORS none. Without the hold the word is dropped, which the
+    interface allows too, so the case runs only in that check."""
+    run = Run("cdc", "entry_reset")
+    run.case = "BX reset with the core side's copy held"
+    c = run.quiet()
+    for part in range(4):
+        run.write(c, part, 0x10, 0)
+        run.write(c, part, 0x11, 0)
+    phases = m.phase_edges(run.stim)
+
+    # The last hit is taken at edge bxr - 2 and written at bxr - 1, half a
+    # clk_bx period before the reset falls. Its read edge must lie inside
+    # the hold, at least 1 ns from either end.
+    def lead(bxr):
+        read = m.arrival_cycle(bxr - 2, phases, m.EARLY) + 2
+        return read * m.CORE_NS + m.CORE_PHASE_NS - (edge_ns(bxr) - m.BX_NS / 2)
+
+    bxr = search(m.bx_at_cycle(run.quiet()) + 20, lambda bx: 1.0 <= lead(bx) <= ENTRY_HOLD_NS - 1.0,
+                 f"{run.name}: a read-phase edge 1 to {ENTRY_HOLD_NS - 1.0:.0f} ns after a BX reset", 100)
+    send = bxr - 14
+    for part in range(4):
+        run.track(part, send, send - 30 - part, 12, [400, 580, 450, 530], [120] * 4, gap=4)
+    run.stim.bx_resets.append((bxr, 2))
+    c = cycle_of(bxr + 80)
+    for part in range(4):
+        run.road(c, send - 30 - part, 1 + part, part)
+    counter_reads(run, c, (0x10, 0x11))
+    run.stim.end_cycle = c + 300
+    return run
+
+
 def core_reset_time(at_ns):
     """Control cycle, offset and actual start of a core reset asserted as
     near at_ns as the testbench's 0.1 ns offsets allow."""
@@ -1977,12 +2016,12 @@ def parity(rng):
     counter_reads(run, cycle_of(stop + 60), range(0x10, 0x17))
 
     # BX reset alone in mid-traffic. The partitions send nothing from four
-    # crossings before it, since words still in the FIFO are lost, until two
-    # edges past the latest end of the clear handshake that follows it. Bad
-    # words come at the first and the second clk_bx edge after rst_bx_n
-    # rises and must not be counted. The second meets the port register as
-    # the reset synchronizer releases it, and either way the clear
-    # handshake drops it.
+    # crossings before it, since a word still in the FIFO may be dropped or
+    # delivered, until two edges past the latest end of the clear handshake
+    # that follows it. Bad words come at the first and the second clk_bx
+    # edge after rst_bx_n rises and must not be counted. The second meets
+    # the port register as the reset synchronizer releases it, and either
+    # way the clear handshake drops it.
     run.case = "BX reset"
     first = m.bx_at_cycle(run.quiet()) + 10
     reset_at = first + 60
@@ -2080,6 +2119,12 @@ def counter_reads(run, cycle, addrs):
 RUNS = [("workload", "", workload), ("resets", "", resets), ("config", "", config), ("errors", "", errors),
         ("filter", "", filters), ("clusters", "", clusters), ("filing", "", filing), ("latency", "", latency),
         ("cdc", "", cdc), ("spread", "", spread), ("parity", "", parity), ("cdc", "exact_windows", exact_windows)]
+# Cases of the held-stage check, which runs them at the period of the
+# testbench run of the same name
+HELD_RUNS = [("cdc", "entry_reset", entry_reset)]
+# The held-stage check's hold of the core side's copy of the BX reset, the
+# constraints' bound on its reset path (tb/hold/cdu_entry_reset_tb.sv)
+ENTRY_HOLD_NS = 8.0
 DESIGNS = [os.path.join(OUT, "..", "..", "designs", name) for name in ("cdu_top.json", "cdu_partition.json")]
 
 
@@ -2129,6 +2174,9 @@ def main():
         for test, folder, maker in RUNS:
             m.set_core_period(run_period(test, folder))
             make(maker, args.seed, problems, ranges)
+        for test, folder, maker in HELD_RUNS:
+            m.set_core_period(run_period(test, ""))
+            make(maker, args.seed, problems, ranges)
     except Missed as missed:
         problems.append(str(missed))
     for line in ranges:
