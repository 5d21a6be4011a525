The hit FIFO crossing's formal check
====================================

Release 1.2 listed a possible replay of old hit FIFO words after a short
core reset, found by reading and never simulated. The crossing check
(``make check-crossing``, ``tests/crossing/README.rst``) models what RTL
simulation can't show: free clocks with at least two ``clk_core`` edges in
each ``clk_bx`` period, every crossing bit reaching its first stage anywhere
within its 8.70 ns bound and resolving one edge late, and resets of either
domain at any time. We ran it on release 1.2's crossing, on two candidate
fixes that failed, and on the fix of release 1.3. The runs were made in
work trees of commit ``6caead8``, one solver thread a task.

Release 1.2
-----------

The safety task fails in 3 s on property 2. After a joint reset and a short
core reset, the word written at the ``clk_bx`` edge that raises
``clearing`` (the acknowledge) is FIRST. The acknowledge reaches the core
side at step 9 while its pointer synchronizer still shows zero, so the read
side opens on a stale zero pointer and delivers FIRST, a word written while
the clear request stood. Columns are the values after each step's edges
(``C`` a core edge, ``B`` a BX edge)::

    step  core  bx  rst_core_n  rst_bx_n  hit  request  clearing  answer  ack_seen  write  wr_count  wr_gray  wr_gray_core  bx_running  read_open  rd_count  word
    0     C     B   0           0         0    1        0         0       0         0      0         0        0             0           0          0
    1     C     .   0           1         0    1        0         0       0         0      0         0        0             0           0          0
    2     C     .   1           1         0    1        0         0       0         0      0         0        0             0           0          0
    3     .     B   1           1         1    1        0         0       0         0      0         0        0             0           0          0
    4     C     .   0           1         0    1        0         0       0         1      0         0        0             0           0          0
    5     C     .   0           1         0    1        0         0       0         1      0         0        0             1           0          0
    6     C     B   1           1         1    1        0         0       0         1      0         0        0             1           0          0
    7     C     .   1           1         1    1        1         1       0         0      1         1        0             1           0          0
    8     C     .   1           1         0    1        1         1       0         0      1         1        0             1           0          0
    9     C     .   1           1         0    1        1         1       1         0      1         1        0             1           0          0
    10    C     B   1           1         0    0        1         1       1         0      1         1        1             1           1          0
    11    .     .   1           0         0    0        0         0       1         0      0         0        1             0           1          1         FIRST

A bounded search for a delivered reset entry finds the replay itself in 13
steps: after the stale opening the zeroed pointer arrives while the read
pointer is 1, and the core side reads entry 1, a reset entry, which the
arrival stage would count as a parity error (``tests/crossing/release-1.2-edges.txt``).
The fault needs no metastability, only route skew within the constraint.

First candidate: writes stopped before the acknowledge
------------------------------------------------------

The BX side stopped writing one edge before it raised the acknowledge and
zeroed its pointer two edges after it, as the architecture's plan asked.
The safety task fails in 3 s on property 1: a reset entry is delivered.
A BX reset during a handshake (steps 17 to 20) leaves an acknowledge in
flight, which the core side takes at step 21 with the old zero pointer, and
it drops its request although the BX side is still in reset. The BX side
then takes the request's old value late, gives a clear answer only one
``clk_bx`` period long, which passes between two core edges unseen (step
30 to 32), and zeroes the pointer under an open read side::

    step  core  bx  rst_core_n  rst_bx_n  hit  request  clearing  answer  ack_seen  write  wr_count  wr_gray  wr_gray_core  bx_running  read_open  rd_count  word
    13    C     B   1           1         0    1        1         1       1         0      0         0        0             1           0          0
    15    C     .   0           1         1    1        1         1       0         0      0         0        0             1           0          0
    16    C     .   0           1         1    1        1         1       0         0      0         0        0             1           0          0
    17    .     .   1           0         0    1        0         0       0         0      0         0        0             0           0          0
    19    C     .   1           0         0    1        0         0       0         0      0         0        0             0           0          0
    20    C     B   1           0         0    1        0         0       0         0      0         0        0             0           0          0
    21    C     .   1           1         0    1        0         0       1         0      0         0        0             0           0          0
    22    C     .   1           1         0    0        0         0       0         0      0         0        0             0           0          0
    23    .     B   1           1         1    0        0         0       0         0      0         0        0             0           0          0
    24    C     .   1           1         0    0        0         0       0         1      0         0        0             0           0          0
    25    C     .   1           1         0    0        0         0       0         1      0         0        0             0           0          0
    26    .     B   1           1         0    0        0         0       0         1      0         0        0             1           0          0
    27    C     .   1           1         0    0        1         0       0         0      1         1        0             1           0          0
    28    C     .   1           1         0    0        1         0       0         0      1         1        0             1           1          0
    29    .     B   1           1         0    0        1         0       0         0      1         1        0             1           1          0
    30    C     .   1           1         0    0        0         1       0         0      1         1        0             1           1          0
    31    C     .   1           1         0    0        0         1       0         0      1         1        0             1           1          0
    32    .     B   1           1         0    0        0         1       0         0      1         1        1             1           1          0
    33    C     .   1           1         0    0        0         0       0         0      1         1        1             1           1          0
    34    C     .   1           1         0    0        0         0       0         0      1         1        1             1           1          1         FIRST
    35    .     B   1           1         1    0        0         0       0         0      1         1        1             1           1          1
    36    C     .   1           1         0    0        0         0       0         1      0         0        1             1           1          1
    37    C     .   1           1         0    0        0         0       0         1      0         0        1             1           1          1
    38    C     .   1           1         0    0        0         0       0         1      0         0        0             1           1          1
    39    .     .   1           0         0    0        0         0       0         0      0         0        0             0           1          2         plain bad parity

Second candidate: a full handshake on every start
-------------------------------------------------

The core side raises its request only once it sees the answer low, opens
on the answer with the pointer at zero, and starts again from the answer
low after a BX reset or a rising answer while open. The answer stays up
until the pointer has been zeroed. Safety (properties 1 and 2) was proved
in 338 s. The response task failed at K = 33: after a core reset the
answer synchronizer restarts from zero, so the core side saw the answer
"low" at once, raised its request against an answer left from the clear
before the reset, and opened on it. The BX side's later clear for the new
request then closed reading again (a late acknowledge), twice in a row in
the trace, so the read side was closed 59 steps after the last reset.

Release 1.3
-----------

The core side now judges the answer only two edges after a core reset,
once its synchronizers hold the BX side's values again (``resynced``).
Safety is proved, unbounded, in 946 s, and all five covers are reached in
the ``reach`` task. Four mutants of the fix fail the check's safety task
within 5 s each, on a failed assertion:

========================================= ============================= ========
Mutant                                    Fails                         Step
========================================= ============================= ========
answer taken from ``clearing`` again      property 2 (stale word)       15
pointer zeroed on the answer              property 1 (reset entry)      36
answer not held until the zero            property 1 (reset entry)      34
reading left open on a late answer        property 1 (word twice)       55
========================================= ============================= ========

The bounded properties take a task each (``open`` and ``delivery``),
since together they did not finish in an hour. Property 3 is proved with
K = 120 core edges, in 1,369 s in a trial run and in 1,775 s in a run of
``make check-crossing`` on the files of commit ``840dc96``, whose safety
task took 811 s. Its reach task first missed the cover of an owed word,
which K = 120 puts beyond the depth of 60 steps, so that task now takes
K = 20 and reached every cover in 123 s. With K = 60 the open task
fails on a late acknowledge 53 steps after the last reset, which is the
second round of waiting and handshake that K allows for.

The delivery task (property 4, M = 7 core edges) ended undecided at its
limit of 3,600 s in that run, with the search at frame 128, so property 4
was not proved and stood open in the pending list. An undecided result
counts as a failure, so ``make check-crossing`` failed on release 1.3.
The release run's check ended the same way after 3,601 s, with safety,
open and reach passing again (``runs/release-1.3.rst``). The property is
proved in steps after the release, as the last section records.

The fourth mutant is the one that the top's mutant draw left alive in
release 1.3 (survivor 10). The cases of that release never showed it at a
port, but the check finds a word delivered twice. Since release 1.3.1 a
``cdc`` case with a late answer catches it in simulation too
(``runs/mutants-exact-windows.rst``).

Property 4 in steps
-------------------

The delivery task held property 4 as one assertion. Its antecedent holds
only after K = 120 core edges with both resets released, so PDR had to tie
the 7-bit edge counter to the handshake, both pointers, the synchronizer
models and the eight entries before it could rule out anything, and it was
still at frame 128 after an hour.

We tried several forms side by side on release 1.3's crossing, one solver
thread each, on a machine that a sign-off run shared (load 12 to 20 on 15
cores, so the times are long):

================================================ ======================= ==========
Form of property 4                               Result                  Time, s
================================================ ======================= ==========
one task (release run, for comparison)           undecided at frame 128  3,600
one task, with property 3 assumed                stopped at frame 113    708
read-side form (no K), one task                  proved                  988
read-side form after ``scorr``                   stopped at frame 57     1,006
read-side form, PDR with CTG handling (-n -c)    solver assertion fails  38
lemma 4a, FIRST's entry read in time             proved                  160
lemma 4b, FIRST's entry keeps FIRST              proved                  1
property 4 from 3, 4a and 4b                     proved                  3
================================================ ======================= ==========

The read-side form drops K. It owes FIRST from a write while the read side
is open until a reset or until the read side closes, and property 3 keeps
the read side open for as long as property 4 owes the word. Splitting it
further takes the data out of the hard part. Lemma 4a asks only that
FIRST's entry be read in time, before it is written again, so the entries,
the port register and the output word leave its cone (120 latches in the
solver's model instead of 364). Lemma 4b says the entry holds FIRST until
then, which is inductive. The ``delivery`` task assumes property 3 and both
lemmas, each proved in its own task on the same model, and proves the
read-side form and property 4 (``tests/crossing/README.rst``, section
"Proof of property 4").

``make check-crossing`` on commit ``9848030`` passes in 962 s, with four
tasks at a time::

    check-crossing: PASS (rtl/cdu_hit_cdc.sv in 962 s: safety PASS 738 s,
    open PASS 961 s, read PASS 180 s, entry PASS 1 s, delivery PASS 151 s,
    reach PASS 148 s)

============ ===================== ========== ==========================
Task         Engine                Solver, s  Result
============ ===================== ========== ==========================
safety       PDR                   737        proved
open         PDR                   960        proved
read         PDR                   180        proved
entry        PDR                   0.05       proved
delivery     PDR                   2.9        proved (waited 148 s for
                                              a solver slot)
reach        bounded, Yices        148        all seven covers, steps 8
                                              to 53
============ ===================== ========== ==========================

``make test-crossing`` on the same commit passes. Its run of the design
passed in 1,677 s (safety 401 s, open 1,677 s, read 159 s, the rest as
above). The ``open`` task sets the time and has taken 961 to 1,775 s in
four runs, against its limit of 3,600 s. Each new task fails on a mutant
that delays or loses a word:

====================================== ========= ====== ======= ========================
Mutant                                 Task      Step   Time, s Assertion
====================================== ========= ====== ======= ========================
read pointer never advancing           read      36     2       lemma 4a
write pointer one word behind          read      34     4       lemma 4a
entry 5 never written                  entry     40     2       lemma 4b
output word not loaded from entry 5    delivery  46     32      read-side form of 4
====================================== ========= ====== ======= ========================

The last one is read at step 40 with the output word keeping the word
before, so FIRST never reaches the port. Both lemmas still hold there,
since neither looks at the output word. Parity bits lie outside the cones
of these tasks, so the parity column of their edge tables means nothing.

Lemma 4a also holds with M = 6 (77 s) and M = 5 (62 s) and fails with
M = 4 at step 33, and the delivery task then proves property 4 with M = 5.
The word before FIRST never makes FIRST wait beyond its fifth core edge, so
the specification's M = 7 has two core edges of margin. The check keeps
M = 7.

Not decided: whether the mutant with the write pointer one word behind
also breaks properties 1 and 2. Its safety task was stopped undecided after
six minutes, and the mutant is in the test only for lemma 4a.

The 125 MHz grade
-----------------

Release 1.4 runs ``clk_core`` at 8.00 ns, so a ``clk_bx`` period holds 3.12
core periods and three or four core edges, where 8.70 ns gave 2.87 and two
or three. The crossing paths keep their bound of one core period, now
8.00 ns. The route model is counted in receiving edges, so it is unchanged,
but the bounded tasks take the new band, and K follows from it. The
derivation is in ``tests/crossing/README.rst`` (section "Bounds K and M"):
K = 24(a + 1) + 21 core edges with a the most core edges between BX edges,
117 at 8.70 ns and 141 at 8.00 ns, and M = 7 at either clock. The safety
task keeps every core clock with two or more edges a BX period, which
covers both grades. ``check_crossing.sh`` now fails when the clocks file
gives another band than the check models, or when the crossing paths are
no longer bounded to one core period, and it was seen to fail on a copy of
the tree with each of those changes.

We checked the derivation with trial runs in ``build/crossing/trial-*``,
one solver thread each, on a machine at a load of 15 to 23:

=========================================== =================== ==========
Trial                                       Result              Time, s
=========================================== =================== ==========
open, 8.70 ns clocks, K = 117               proved              1,072
open, 8.00 ns clocks, K = 76 (one round)    fails at step 102   64
read, 8.00 ns clocks, M = 5                 proved              71
read, 8.00 ns clocks, M = 4                 fails               3
reach, depth 60                             joint reset cover   179
                                            not reached
reach, depth 80                             all seven covers,   430
                                            steps 9 to 65
=========================================== =================== ==========

The trace at K = 76 shows why the second and third rows of the derivation
are needed. Two core resets cut two requests short (steps 13 and 20). The
BX side sees the two as separate requests, so after the release the core
side opens on the first one's answer (step 36) and closes on the second's
(step 41), then opens on the answer to its own first request (step 52)
and closes on the answer to its second (step 66). Its third request comes
at step 75, and one more handshake is still to run when the counter
reaches 76. The derivation had first allowed for one cut request only,
and it holds for two because the first round lies inside the wait for the
old answers. The 8.70 ns trial shows that the same derivation covers
release 1.3.1's clocks, where the check had used 120.

The late answer at 8.00 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

In zero-delay simulation the late answer needs three core periods longer
than a ``clk_bx`` period, so it can't occur at 8.00 ns. With route delay
and late resolution it can, and the ``reach`` task's cover shows it, now
only after a request cut short by a reset. A core reset at step 7 cuts the
first request short, the core side raises a second one at step 11 and
opens at step 24 on the answer to the first, with the pointer at zero. The
BX side has seen the two requests apart (``clearing`` low at steps 17 to
20), and the answer to the second rises at step 25 and is seen at step 27
while reading is open. There are three core edges between the BX edges of
this trace::

    step  core  bx  rst_core_n  rst_bx_n  hit  request  clearing  answer  ack_seen  write  wr_count  wr_gray  wr_gray_core  bx_running  read_open  rd_count  word
    0     C     B   0           0         0    0        0         0       0         0      0         0        0             0           0          0
    1     C     .   1           1         1    0        0         0       0         0      0         0        0             0           0          0
    2     C     .   1           1         0    0        0         0       0         0      0         0        0             0           0          0
    3     C     .   1           1         1    0        0         0       0         0      0         0        0             1           0          0
    4     .     B   1           1         1    1        0         0       0         0      0         0        0             1           0          0
    5     C     .   1           1         1    1        0         0       0         1      0         0        0             1           0          0
    6     C     .   1           1         1    1        0         0       0         1      0         0        0             1           0          0
    7     C     .   0           1         1    0        0         0       0         1      0         0        0             1           0          0
    8     C     B   1           1         0    0        0         0       0         1      0         0        0             1           0          0
    9     C     .   1           1         1    0        1         0       0         0      1         1        0             1           0          0
    10    C     .   1           1         1    0        1         0       0         0      1         1        0             1           0          0
    11    C     .   1           1         1    1        1         0       0         0      1         1        0             1           0          0
    12    C     B   1           1         0    1        1         0       0         0      1         1        0             1           0          0
    13    C     .   1           1         1    1        1         1       0         0      1         1        1             1           0          0
    14    C     .   1           1         0    1        1         1       0         0      1         1        1             1           0          0
    15    C     .   1           1         0    1        1         1       0         0      1         1        1             1           0          0
    16    C     B   1           1         0    1        1         1       0         0      1         1        1             1           0          0
    17    C     .   1           1         1    1        0         1       1         0      1         1        1             1           0          0
    18    C     .   1           1         0    1        0         1       1         0      1         1        1             1           0          0
    19    C     .   1           1         1    1        0         1       1         0      1         1        1             1           0          0
    20    C     B   1           1         0    1        0         1       1         0      1         1        1             1           0          0
    21    C     .   1           1         0    1        1         0       1         0      0         0        1             1           0          0
    22    C     .   1           1         1    1        1         0       1         0      0         0        1             1           0          0
    23    C     .   1           1         1    1        1         0       1         0      0         0        0             1           0          0
    24    C     B   1           1         1    0        1         0       0         0      0         0        0             1           1          0
    25    C     .   1           1         0    0        1         1       0         0      0         0        0             1           1          0
    26    C     .   1           1         0    0        1         1       0         0      0         0        0             1           1          0
    27    C     .   1           1         0    0        1         1       1         0      0         0        0             1           1          0

Two mutants harmless at 8.00 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run at the block's clocks (``safety_block``), the mutant that zeroes the
pointer on the answer and the one whose answer follows ``clearing`` alone
are proved safe, in 325 s and 100 s. With three core edges in every BX
period, the core side sees an answer at least one core edge before a zero
launched one BX edge later, and an answer one BX period long can't pass
between two core edges unseen. Both faults need two core edges in a BX
period, which a core clock slower than 8.32 ns gives (24.95 ns / 3). The
fix's second edge before the zero and its held answer are therefore margin
at 8.00 ns, and they are still needed at 8.70 ns. ``make test-crossing``
runs these two in the ``safety`` task, where they fail as before, and the
other designs that must fail in ``safety_block``, so that their traces are
ones the block's clocks can give. Release 1.2's crossing fails there at
step 13 with the fault it was built for: the word written at the edge that
raises ``clearing`` at the start (step 8) is delivered after the read side
opens on a stale zero pointer (step 12)::

    step  core  bx  rst_core_n  rst_bx_n  hit  request  clearing  answer  ack_seen  write  wr_count  wr_gray  wr_gray_core  bx_running  read_open  rd_count  word
    0     C     B   0           0         1    1        0         0       0         0      0         0        0             0           0          0
    1     C     .   1           1         0    1        0         0       0         0      0         0        0             0           0          0
    2     C     .   1           1         1    1        0         0       0         0      0         0        0             0           0          0
    3     C     .   1           1         0    1        0         0       0         0      0         0        0             0           0          0
    4     C     B   1           1         1    1        0         0       0         0      0         0        0             0           0          0
    5     C     .   1           1         0    1        0         0       0         1      0         0        0             1           0          0
    6     C     .   1           1         0    1        0         0       0         1      0         0        0             1           0          0
    7     C     .   1           1         0    1        0         0       0         1      0         0        0             1           0          0
    8     .     B   1           1         0    1        0         0       0         1      0         0        0             1           0          0
    9     C     .   1           1         0    1        1         1       0         0      1         1        0             1           0          0
    10    C     .   1           1         0    1        1         1       0         0      1         1        0             1           0          0
    11    C     .   1           1         0    1        1         1       1         0      1         1        0             1           0          0
    12    C     .   1           1         0    0        1         1       1         0      1         1        1             1           1          0
    13    .     .   1           0         0    0        0         0       1         0      0         0        1             0           1          1         FIRST

Runs at 8.00 ns
~~~~~~~~~~~~~~~

``make test-crossing`` on commit ``9fddf37`` passes, with two solver
threads at a time (``CROSSING_JOBS=2``) beside another run of the check,
on a machine at a load of 7 to 23 on 15 cores. Every design that must fail
fails within 16 s, and the design's run (``build/crossing/design``) proves
every task::

    test-crossing: design: check-crossing: PASS (rtl/cdu_hit_cdc.sv in 3303 s: safety PASS 884 s,
    open PASS 3302 s, read PASS 1017 s, entry PASS 1017 s, delivery PASS 1551 s, reach PASS 1549 s)

The times in that line count from the start of the run, so they include
the wait for a solver slot. The solver's own times:

============ ============== ========== ===============================
Task         Engine         Solver, s  Result
============ ============== ========== ===============================
safety       PDR            884        proved
open         PDR            3,302      proved, K = 141
read         PDR            133        proved, M = 7
entry        PDR            1          proved
delivery     PDR            2          proved
reach        bounded, Yices 532        all seven covers, steps 9 to 65
============ ============== ========== ===============================

=================================== ============ ====== =======
Design                              Task         Step   Time, s
=================================== ============ ====== =======
release 1.2's crossing              safety_block 13     1
answer taken from ``clearing``      safety_block 14     2
pointer zeroed on the answer        safety       46     4
answer not held until the zero      safety       41     10
reading left open on a late answer  safety_block 49     6
read pointer never advancing        read         48     2
write pointer one word behind       read         41     4
entry 5 never written               entry        62     2
output word not loaded from entry 5 delivery     66     15
=================================== ============ ====== =======

The whole check took 3,303 s against 1,154 s for release 1.3.1, and the
``open`` task ended only 298 s inside its limit of 3,600 s. Its solver
stayed at frame 141, the value of K, for most of the run. A second run of
``open`` at K = 160 and one with ABC's ``dc2`` ahead of PDR were stopped
undecided after 26 minutes, once the design's run had passed. On a loaded
machine the task can therefore end undecided, which fails the check.

A run of ``make check-crossing`` on commit ``74330e6`` started beside it
gave no result. Its script was edited while the run was in progress, and
the shell then read the changed file at a shifted position and started the
solver job again in the same folder, which removed the first job's log.
Its safety, read, entry, delivery and reach tasks had passed, and its
``open`` task was still at frame 141 after 3,300 s. The run that counts is
the design's run above, which is the same script on the same files.

Not checked: ``make check-crossing`` on its own with four solver threads at
8.00 ns, and the times on a machine without other load.

The standalone ``make check-crossing`` at 8.00 ns was run again whole
after the spoiled run above: on commit ``1ea1d39`` it proves all six tasks
in 2,225 s (safety 345 s, open 2,224 s, read 121 s, entry 121 s, delivery
125 s, reach 520 s), and in release 1.4's release run in 1,895 s (safety
387 s, open 1,894 s, read 77 s, entry 1 s, delivery 2 s, reach 648 s).
The ``open`` task sets the time in both and stays within its 3,600 s limit.


Release 2.0
-----------

Release 2.0 reads the hit FIFO only while ``read_phase`` is high, so that
arrival reads of the single-port history banks fall in even cycles and
their writes in odd ones. The read condition's ``!word_valid`` term is
gone, since the phase implies it. The phase does not enter the clear
handshake, so K = 141 stands, but a word whose pointer is seen in a cycle
with the phase low waits one edge more. The derivation is in
``tests/crossing/README.rst`` (section "Bounds K and M"). The runs were
made in this work tree's ``build/crossing/`` on a machine at a load of 9 to
19 on 15 cores.

``make check-crossing`` on the files of commit ``7dffbee``, with three
solver processes (``CROSSING_JOBS=3``), passes in 1,759 s::

    check-crossing: PASS (rtl/cdu_hit_cdc.sv in 1759 s: safety PASS 1597 s, open PASS 1757 s,
    read PASS 119 s, entry PASS 668 s, delivery PASS 668 s, reach PASS 667 s)

============ ============== ========== =====================================
Task         Engine         Solver, s  Result
============ ============== ========== =====================================
safety       PDR            1,595      proved
open         PDR            1,757      proved, K = 141, converged in frame
                                       138
read         PDR            118        proved, M = 7
entry        PDR            0          proved
delivery     PDR            1          proved (waited for a solver slot)
reach        bounded, Yices 548        all seven covers
============ ============== ========== =====================================

The task list in ``check_crossing.sh`` gained ``burst`` (below) while this
run was in progress. A shell reads its script as it goes, and an earlier
run was spoiled that way, so we read this one's results from the solver's
own files: one job, six tasks, each ``status`` file PASS, as the summary
line says.

The delivery bound with the phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial runs of the ``read`` task with a smaller M, one solver thread each:

========================== ================== ========
Trial                      Result             Time, s
========================== ================== ========
read, M = 6                proved             74
read, M = 5                fails at step 41   4
========================== ================== ========

Before the phase, lemma 4a held with M = 5. In the trace at M = 5, FIRST
is written at the ``clk_bx`` edge of step 35, and its pointer is seen on
the core side from step 40, in a cycle whose read phase is low. The read
waits for the next edge, and at step 41 the word is five core edges old
and unread. Without the phase it would have been read at the edge of step
40. The check keeps the specification's M = 7, with one edge of margin
where it had two.

Property 5 and the read-back's wait
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register read-back waits while its bank is busy, and a bank stays busy
only while hits of its layer arrive at consecutive read phases. The check
gained property 5, at most R words read at consecutive read phases, in a
task of its own (``burst``). The derivation gives R = 4.

========================== ================== ========
Trial                      Result             Time, s
========================== ================== ========
burst, R = 3               fails at step 47   12
burst, R = 4               proved             184
========================== ================== ========

The trace at R = 3 shows the run of four: ``clk_bx`` edges at steps 27, 31,
35, 39 and 43, each with three core edges between, and reads at the core
edges of steps 38, 41, 45 and 47, which are consecutive read phases. The
specification derives a read-back's longest wait from R = 4, six cycles,
and the bank check proves it with R = 4 assumed (``runs/bank-check.rst``).

We looked for a faulty design that fails property 5 and found none among
the obvious ones. The write pointer one word behind its count and a
pointer synchronizer of three stages both pass the ``burst`` task, because
neither widens the spread between a word's earliest and latest read after
its write, which sets R. So the task is seen failing only on a bound one
too small. This is listed as a weakness.

The check with property 5
~~~~~~~~~~~~~~~~~~~~~~~~~

``make test-crossing`` on commit ``2a28808``, which adds the ``burst``
task, passes with three solver processes. Release 1.2's crossing and every
mutant fail their task within 26 s, at steps close to those of release
1.4, and the design's run proves all seven tasks in 2,789 s::

    test-crossing: design: check-crossing: PASS (rtl/cdu_hit_cdc.sv in 2789 s: safety PASS 2788 s,
    open PASS 1654 s, read PASS 127 s, entry PASS 127 s, delivery PASS 128 s, burst PASS 279 s,
    reach PASS 803 s)

============ ============== ========== =====================================
Task         Engine         Solver, s  Result
============ ============== ========== =====================================
safety       PDR            2,787      proved
open         PDR            1,653      proved, K = 141
read         PDR            126        proved, M = 7
entry        PDR            1          proved
delivery     PDR            1          proved
burst        PDR            150        proved, R = 4
reach        bounded, Yices 525        all seven covers, steps 9 to 65
============ ============== ========== =====================================

=================================== ============ ====== =======
Design                              Task         Step   Time, s
=================================== ============ ====== =======
release 1.2's crossing              safety_block 14     1
answer taken from ``clearing``      safety_block 14     2
pointer zeroed on the answer        safety       36     4
answer not held until the zero      safety       42     5
reading left open on a late answer  safety_block 44     10
read pointer never advancing        read         45     2
write pointer one word behind       read         53     4
entry 5 never written               entry        56     2
output word not loaded from entry 5 delivery     62     25
=================================== ============ ====== =======

``make check-crossing`` on commit ``ae880a9`` (the same check files), with
two solver processes (``CROSSING_JOBS=2``), then passes in 2,585 s with
the seven tasks::

    check-crossing: PASS (rtl/cdu_hit_cdc.sv in 2585 s: safety PASS 2066 s, open PASS 1797 s,
    read PASS 1909 s, entry PASS 1909 s, delivery PASS 2061 s, burst PASS 2059 s, reach PASS 2585 s)

The times in that line count from the start and include the waits for a
slot. The solver's own were: safety 2,065 s, open 1,796 s, read 112 s,
entry 0 s, delivery 2 s, burst 149 s and reach 524 s. No script of the
check was edited while it ran.

In the design's run of ``make test-crossing`` the ``safety`` task set the
time, 813 s inside its limit of 3,600 s. It took 1,595 s and 2,065 s in
the two runs of ``make check-crossing``, against 345 to 884 s in release
1.4's runs. The machine was at a load of 12 to 19 throughout. The same
model took times that differ by 1,200 s, so on a loaded machine ``safety``
as well as ``open`` can end undecided, which fails the check.

In the release run of release 2.0 (clean clone of ``3d336af``, beside the
sign-off run and a CI run) ``make check-crossing`` proves all seven tasks
again::

    check-crossing: PASS (rtl/cdu_hit_cdc.sv in 2289 s: safety PASS 2289 s, open PASS 2053 s,
    read PASS 81 s, entry PASS 1 s, delivery PASS 265 s, burst PASS 262 s, reach PASS 619 s)

The safety task took 2,289 s of its 3,600 s there (``runs/release-2.0.rst``).
