The crossing check with the BX reset's routes (release 2.1)
===========================================================

Release 2.1 removes the reset of the hit FIFO's eight entries. The BX
reset net ``rst_bx_sync_n`` reaches the entries and the core side's copy
(``u_reset_sync_bx_core``) over different routes, and in release 2.0 a core
edge between the two arrivals could read a cleared entry, a hit with parity
0 that was never sent. The crossing check applied the BX reset at once to
every flop, so it could not show that fault, and it counted a word stale
from the reset's fall at its source, which forbids the delivery that
release 2.1 allows (a word read before the copy sees the reset).

We changed the model as the architecture plan's section "Change after
release 2.0: FIFO entries without reset, as a functional ECO of the
partition (release 2.1)" asks (``tests/crossing/README.rst``, "BX reset
routes"):

* The write side, the entries and the copy each see the BX reset over a
  route of their own, in any order. The write side and the entries get it
  before the second ``clk_bx`` edge after the fall (their recovery check),
  the copy before the second core edge (the constraints' 8.00 ns bound from
  ``clk_bx`` to its reset pins).
* The BX reset stays low over at least two ``clk_bx`` edges, so the copy
  can't skip a pulse.
* For a BX reset a word is stale once ``bx_running`` falls.

K = 141 and M = 7 are kept. Neither derivation counts from the fall: K
counts from the release, which reaches the write side at once and the copy
as before, and every request that stood before the release still falls by
the first core edge after it, because the copy asserts before the second
core edge after the fall and the reset lasts longer than that. M counts
from the write, and property 4 stops owing a word when a reset falls at its
source.

The runs were made in the work tree, on a machine shared with other jobs
at a load of 1 to 12.

Release 2.0 fails on a cleared entry
------------------------------------

Release 2.0's crossing (``3d336af``) fails the ``safety_block`` task in 9 s
on property 1, the parity assertion. The word written into entry 0 at
step 41 is shown by the core side's pointer from step 44. The BX reset
falls at step 44 and reaches the entries at once, but not the write side
or the copy. The read-phase core edge at step 45 reads the cleared entry,
which is delivered at step 46. The edge table of ``make test-crossing``'s
run (``build/crossing/release-2.0/safety_block-edges.txt``)::

    step  core  bx  rst_core_n  rst_bx_n  write_rst  entry_rst  copy_rst  hit  request  clearing  answer  ack_seen  write  wr_count  wr_gray  wr_gray_core  bx_running  read_open  rd_count  word
    37    .     B   1           1         1          1          1         1    1        0         0       1         0      0         0        0             1           0          0
    38    C     .   1           1         1          1          1         0    1        0         0       1         1      0         0        0             1           0          0
    39    C     .   1           1         1          1          1         0    0        0         0       0         1      0         0        0             1           1          0
    40    C     .   1           1         1          1          1         0    0        0         0       0         1      0         0        0             1           1          0
    41    C     B   1           1         1          1          1         0    0        0         0       0         1      0         0        0             1           1          0
    42    C     .   1           1         1          1          1         0    0        1         0       0         0      1         1        0             1           1          0
    43    C     .   1           1         1          1          1         0    0        1         0       0         0      1         1        0             1           1          0
    44    .     .   1           0         1          0          1         0    0        1         0       0         0      1         1        1             1           1          0
    45    C     .   1           0         1          0          1         0    0        1         0       0         0      1         1        1             1           1          0
    46    .     .   1           0         1          0          1         0    0        1         0       0         0      1         1        1             1           1          1         plain bad parity

Before the route model the same crossing passed every task (release 2.0's
run, ``runs/release-2.0.rst``).

Release 2.1
-----------

The first run of ``make check-crossing`` on release 2.1 (commit
``7889551``, three solver processes) proved six tasks and lost the
``reach`` task to its time limit. The two reset covers (a BX reset during a
handshake, and a joint reset, each followed by a delivery) now need a BX
reset over two ``clk_bx`` edges and lie near steps 52 and 72, where release
2.0 reached them by step 65. The bounded search spent nine minutes on step
50 and had not finished step 51 after twenty::

    SBY 21:43:43 [crossing_reach] engine_0: ##   0:34:06  Checking cover reachability in step 51..
    SBY 22:03:15 [crossing_reach] summary: Elapsed clock time [H:MM:SS (secs)]: 1:00:01 (3601)

The run printed no verdict line, because its script was edited while it
ran and the shell read the changed file from the old offset. The solver's
log gave the task results below. Its folder (``build/crossing/check``) was
later reused by the last run.

============ ================ ==========
Task         Result           Time, s
============ ================ ==========
safety       proved           3,391
open         proved           1,768
read         proved           105
entry        proved           106
delivery     proved           382
burst        proved           381
reach        time-out (FAIL)  3,601
============ ================ ==========

The times count from the start of the run, waits for a slot included.

We moved the two reset covers to a task of their own, ``reach_resets``,
which searches them with the clocks in a fixed pattern (a ``clk_bx`` edge,
then three core edges) and every route without delay, both choices that the
model allows. It reaches them at steps 52 and 72 in 5 s. The other covers
stay in ``reach``, which reaches them by step 40 in 58 s. A trial with only
the routes fixed was still at step 64 after eight minutes.

The design run of ``make test-crossing`` on commit ``b6d8249``, four solver
processes, proves release 2.1's crossing in every task::

    test-crossing: design: check-crossing: PASS (rtl/cdu_hit_cdc.sv in 2544 s: safety PASS 2544 s,
    open PASS 2434 s, read PASS 166 s, entry PASS 54 s, delivery PASS 166 s, burst PASS 230 s,
    reach PASS 54 s, reach_resets PASS 6 s)

============ ================ ============== ==============
Task         Result           Release 2.0, s Release 2.1, s
============ ================ ============== ==============
safety       proved           2,289          2,544
open         proved, K = 141  2,053          2,434
read         proved, M = 7    81             166
entry        proved           1              54
delivery     proved           265            166
burst        proved, R = 4    262            230
reach        7 covers         619            54
reach_resets 2 covers         --             6
============ ================ ============== ==============

Release 2.0's column is its release run (the two reset covers then in
``reach``). Times count from the start of the run. The ``safety`` task
took 2,544 s here and 3,391 s in the first run, 209 s inside its limit of
3,600 s, against 813 to 2,289 s in release 2.0's runs. On a loaded machine
it can end undecided, which fails the check.

A run of ``make check-crossing`` on the same commit, four solver processes
at a load of about 2, then fails. The ``safety`` task reaches its limit
undecided, which the check counts as a failure::

    check-crossing: FAIL (rtl/cdu_hit_cdc.sv in 3602 s: safety TIMEOUT 3601 s, open PASS 2789 s,
    read PASS 159 s, entry PASS 1 s, delivery PASS 160 s, burst PASS 209 s, reach PASS 59 s,
    reach_resets PASS 6 s)

So the same model and the same RTL took 2,544 s, 3,391 s and more than
3,600 s for ``safety`` in three runs, and the check is not reliably inside
its limit. Release 2.1's crossing is proved unbounded by the design run
above, but ``make check-crossing`` with a limit of 3,600 s failed.
``open`` also grew, from 1,768 s to 2,789 s.

The limit of 3,600 s was set for release 1.3's model, whose slowest task
took about half of it. The route model adds three free reset arrivals to
every BX reset, and the same proof now takes 2,544 s to over 3,600 s on a
shared machine, so the limit of every task is raised to 7,200 s
(``tests/crossing/crossing.sby``). The limit is a budget on run time, not a
bound of the proof: PDR either proves a task unbounded or finds a
counterexample, and a task that reaches the limit still fails the check.
The release run repeats ``make check-crossing`` with the new limit from a
clean clone (``runs/release-2.1.rst``). The faster ``safety`` task is not
made.

Designs that must fail
----------------------

``make test-crossing`` (commit ``b6d8249``) passes in about 48 minutes. It fails
every design that must fail, each on the task named, and proves the design
(above).

==================================== ============ ==== ======= ==================
Design                               Task         Step Time, s Assertion
==================================== ============ ==== ======= ==================
release 1.2's crossing               safety_block 18   3       property 2, stale
release 2.0's crossing               safety_block 46   9       property 1, parity
answer taken from ``clearing``       safety_block 20   3       property 2, stale
pointer zeroed on the answer         safety       36   4       property 1
answer not held until the zero       safety       55   8       property 1
reading left open on a late answer   safety_block 50   7       property 1
read pointer never advancing         read         59   3       lemma 4a
write pointer one word behind        read         55   7       lemma 4a
entry 5 never written                entry        69   4       lemma 4b
output word not loaded from entry 5  delivery     78   273     property 4
==================================== ============ ==== ======= ==================

The last one took 25 s at step 62 in release 2.0's check. Release 1.2 now
fails on a stale word rather than on a reset entry, because a reset entry
read there is one that the entries' own route cleared, and the solver finds
the stale opening first.

Bank check and scope of the change
----------------------------------

``make check-banks`` takes the RTL folder as ``BANKS_RTL``. On release
2.1's RTL it passes in 45 s (access 4 s, ports 6 s, wait 5 s, reach 27 s),
and on release 2.0's RTL unpacked from ``3d336af`` under ``build/`` in 42 s.
``make test-banks`` fails all seven faulty designs made from release 2.1's
RTL and passes the design, in 95 s. ``test_mode`` stays free in the check,
which includes the ``func`` mode's 0, and release 2.1's ``one_access`` is
judged at the edges where it is 0.

``make equiv-entries`` passes in 48 s:

======================================== ======================================= ========= =======
Check                                    Compared                                Paired    Time, s
======================================== ======================================= ========= =======
text                                     every RTL file against ``3d336af``      8 changes --
``cdu_partition``                        crossing and bank wrapper boxed         6,372     8
``cdu_top``                              the same boxes in each partition        28,578    39
``cdu_hit_cdc``                          entries' reset tied inactive in 2.0's   329       0
``cdu_hist_bank``                        ``test_mode`` added unused to 2.0's     0         1
======================================== ======================================= ========= =======

The text check allows exactly the named changes: the entries' reset with
its comment, the assertion's condition and comment, the wrapper's
``test_mode`` port and one connection in each of the four bank instances.
``make test-equiv-entries`` fails it on three copies with one change too
many. The pointer zeroed on the answer fails the text and the crossing's
proof (``clear_zero`` differs). Event counters counting down fail the
text and both levels (the partition not equivalent, the top without an
answer). A changed comment fails the text alone. Release 2.0's crossing
with its entries' reset left in place ends without an answer, with the
entries unpaired, which is why the proof ties that reset inactive.

What was not checked
--------------------

* The wrapper's proof pairs no register, so it shows only that the
  wrapper's outputs and macro pins are the same functions of its inputs.
  ``one_access`` is in neither netlist, so its condition is held by the
  text check alone.
* The route model's bound for the write side and the entries is the
  recovery check's ``clk_bx`` period, which the model takes as "before the
  second ``clk_bx`` edge after the fall". A route longer than that is
  outside the model, and only the sign-off slack check holds it.
* The reset covers are reached under one clock pattern without route delay,
  not with every route free.
* ``make check-crossing`` failed a run on the ``safety`` time limit of
  3,600 s (above), and its limit is now 7,200 s. The ``safety`` task was
  not made faster.
