The crossing check's capture windows and the sampled BX reset copy
==================================================================

Release 2.1's ``cdu_hit_cdc`` (``786bb67``) feeds ``bx_running``, the
``held`` flop of ``u_reset_sync_bx_core``, straight into the read logic.
That flop is cleared by the BX reset at any moment of the core cycle, and
its output reaches the D inputs of ``word_valid``, ``read_count``,
``request`` and ``read_open`` and the enable of the word register's clock
gate ``u_gate_word``. A fall inside the capture window of a read-phase
core edge can leave the gate closed while ``word_valid`` sets, so the
register's last word is presented and counted again. The crossing check
loaded one value into every flop in a step, so all of them saw such a fall
alike, and it proved release 2.1 in its release run (2,309 s). The mend
(``664624e``) lets the copy reach logic only through one core flop,
``u_sample_bx_reset``.

We changed the check (``ca6cfea``, ``tests/crossing/README.rst``):

* Every change that a reset makes in the step of an edge is resolved at
  each flop bit that samples it, through its D input or through the latch
  of its clock gate, before or after on its own. ``tick_map.v`` marks each
  flop's load and each output that a reset clears, and
  ``capture_windows.py`` copies the logic between them into the solver's
  netlist and adds one free choice per flop bit.
* The sample flop takes the copy as a flop of its own clock. The copy's
  route and the path to the sample must together stay inside one core
  period less the sample's setup time, so the copy's assertion arrives
  before the step of the second core edge after the fall, no longer in it.
* Property 6 (task ``stop``) states the bound of a BX reset alone: from the
  third core edge after the fall the read logic sees ``bx_running`` low,
  and at most one word is read after the fall.
* A word read at the core edge in whose step ``bx_running`` falls counts
  as read before the fall (property 2), since the read logic may see it
  either way there.
* ``reach_resets`` searches 100 steps, because the sample moves its two
  covers from steps 52 and 72 to 60 and 80. The first run below still had
  80 and failed on the joint reset cover.

K = 141, M = 7 and R = 4 stand. The sample delays ``bx_running``'s rise by
one core edge, far inside the first row of K's derivation.

=============================== ========================== ==========================
Crossing                        Before (route model)       After (capture windows)
=============================== ========================== ==========================
release 2.1 (``786bb67``)       proved, 8 tasks, 2,309 s   fails ``safety_block`` in
                                                           7 s, property 1
mended (``664624e``)            not run                    proved, 9 tasks, 2,942 s
release 2.0, release 1.2, eight fail as required           fail as required
mutants
sample of two stages            --                         fails ``stop`` in 1 s
=============================== ========================== ==========================

Release 2.1 fails
-----------------

``make test-crossing`` fails release 2.1's crossing in the
``safety_block`` task in 7 s on property 1's parity assertion. The copy
asserts in the step of a read-phase core edge (step 68). ``word_valid``
takes the read from before the assertion and the word register's gate
from after, so the register's reset content, parity 0, is delivered at
step 69 (``tests/crossing/README.rst`` has the table).

With the parity assertion made an assumption (a copy of the check, run by
hand), the same task finds the double delivery in 15 s. FIRST is read at
step 49 and delivered at 50. The copy asserts at step 53, in the step of
the next read-phase edge. ``word_valid`` takes the decision from before
the assertion, which reads the next entry, and sets, while the gate takes
it from after and stays closed, so FIRST is presented again at step 54::

    step  core  bx  rst_core_n  rst_bx_n  write_rst  entry_rst  copy_rst  copy  hit  request  clearing  answer  ack_seen  write  wr_count  wr_gray  wr_gray_core  bx_running  read_open  rd_count  read  valid  word
    45    C     B   1           1         1          1          1         1     1    0        0         0       0         1      0         0        0             1           1          0         0     0
    46    C     .   1           1         1          1          1         1     0    0        0         0       0         1      1         1        0             1           1          0         0     0
    48    C     .   1           1         1          1          1         1     0    0        0         0       0         1      1         1        0             1           1          0         0     0
    49    C     .   1           1         1          1          1         1     1    0        0         0       0         1      1         1        1             1           1          0         1     0
    50    C     B   1           1         1          1          1         1     1    0        0         0       0         1      1         1        1             1           1          1         0     1      FIRST
    51    C     .   1           1         1          1          1         1     0    0        0         0       0         1      2         3        1             1           1          1         0     0
    52    C     .   1           1         1          1          1         1     0    0        0         0       0         1      2         3        1             1           1          1         0     0
    53    C     .   1           0         1          1          0         0     0    0        0         0       0         1      2         3        3             0           1          1         0     0
    54    .     .   1           0         0          1          0         0     0    0        0         0       0         0      0         0        3             0           0          1         0     1      FIRST

The mended crossing
-------------------

============ ================ ================ ================ ================
Task         Release 2.1,     Mended, first    Mended,          Mended,
             release run, s   run, s           test-crossing, s check-crossing,
                                                                s
============ ================ ================ ================ ================
safety       2,308            2,554            3,109            2,915
stop         --               3                2                3
open         1,938            1,960            2,743            2,384
read         proved           138              153              2,533
entry        proved           138              153              2,788
delivery     proved           586              569              2,922
burst        proved           585              434              2,788
reach        proved           275              569              2,941
reach_resets proved           FAIL, 143        8                2,921
============ ================ ================ ================ ================

All entries other than the FAIL are proofs, or every cover reached. The
runs, all on the mended crossing's ``rtl/cdu_hit_cdc.sv``:

* first run: ``tests/crossing/check_crossing.sh rtl/cdu_hit_cdc.sv
  mended1`` with ``CROSSING_JOBS=3``, on the check's files before
  ``ca6cfea`` (the same model, ``reach_resets`` at depth 80), 2,555 s;
* ``make test-crossing`` on ``ca6cfea`` with ``CROSSING_JOBS=3``, design
  run 3,110 s, PASS;
* ``make check-crossing`` on ``ca6cfea`` with ``CROSSING_JOBS=2``, 2,942 s,
  PASS.

The times count from the start of each run, waits for a solver slot
included, which is why the short tasks of the run with two processes end
after ``open``. Release 2.1's column is its release run, with the model of
that release (``runs/release-2.1.rst``). With the capture windows
``safety`` took 2,554 s to 3,109 s against 2,308 s to 3,391 s with the
route model alone, so the windows cost little, and the limit of 7,200 s
leaves about 4,000 s.

The machine was shared with other jobs at a load of 8 to 18 throughout.

Reading after a BX reset
------------------------

The sample takes the copy's assertion at the second core edge after the
fall at the latest, so words can be read at the first two core edges, of
which one is a read phase, and the cleared write pointer reaches the read
logic at the third at the earliest, where ``bx_running`` is low. The
``stop`` task proves this in 3 s. A sample of two stages fails it at once,
and fails ``safety_block`` in 9 s, where the zeroed pointer and a high
``bx_running`` meet at the third core edge and an entry of the previous
lap is read.

Reset synchronizer outputs
--------------------------

``tests/crossing/reset_loads.py`` elaborates each level and follows every
reset synchronizer's output::

    reset_loads: cdu_partition u_hit_cdc.u_reset_sync_bx_core: reset pins of 0 flops, other loads:
    reset_loads:   u_hit_cdc.u_sample_bx_reset.stage[0] ($aldff D, sample)
    reset_loads: cdu_partition u_reset_sync_bx: reset pins of 47 flops, other loads:
    reset_loads:   u_hit_cdc.u_reset_sync_bx_core (test-mode bypass, reset)
    reset_loads: cdu_partition u_reset_sync_core: reset pins of 6467 flops, no other load
    reset_loads: PASS (cdu_partition, 3 reset synchronizers)

``cdu_top`` gives the same for each partition and 3,100 flops for its own
core reset synchronizer, with no other load. On release 2.1's crossing
the copy's other loads are ``read_count``, ``read_open``, ``request`` and
``word_valid`` (D) and ``u_gate_word`` (clock gate enable), and the script
fails.

Listed miss
-----------

The check lets an endpoint see all the flops that one reset clears either
before or after. The ``safety_skew`` task lets it see each of them on its
own, as skew in the reset tree and unequal paths can, and the mended
crossing fails it in 29 s. Entry 0 holds an unread word when the write
side sees the BX reset in the step of a ``clk_bx`` edge. Its clock gate
decodes ``write && write_count == 0`` with ``port_valid`` still set and
``write_count[0]`` cleared, loads the port register with some bits
cleared, and the read at the second core edge after the fall delivers
the word with bad parity. The task is not part of the check and has not
been seen to pass on any design. We did not show that the layout's reset
tree and decode can make such a glitch. The entries' gate enables come
from flops that the BX reset clears at any time, so the hazard came with
release 2.1's entries without reset and is still in the mended crossing.

Not checked
-----------

* The bound that the mended crossing's proof rests on, the copy's route
  and the path to the sample within one core period, is in the
  constraints (the copy's reset pin 6.0 ns from ``clk_bx``, the copy to
  the sample 2.0 ns), and ``check_crossing.sh`` fails if the two no longer
  add to one core period (seen failing with the sample's bound at 2.5 ns).
  The proof does not read the constraints' figures themselves.
* A flop that resolves late is taken to settle before its own loads sample
  it. A metastable ``word_valid`` seen differently by the partition's
  counters and the arrival stage, or a sample flop that has not settled by
  the next edge, is outside the model.
* The test-mode bypass of the copy passes the BX reset straight to the
  sample's D in scan mode, where ``test_mode`` is 1, which the check does
  not cover (it holds ``test_mode`` at 0).

The copy as one flop
--------------------

A review of the mend found that the sample behind a two-flop copy added a
core edge to the release as well, so that the clear request rose at the
fourth core edge after a BX release instead of the third, and that an idle
expiry in the last held cycle of a restart suppressed the filer's report.
``85b7daa`` makes the copy a reset synchronizer of one stage, with the
sample as its second stage, and lets the filer report a restart that an
expiry holds back. The check's model of the reset synchronizer takes the
stage count, and the two-stage-sample mutant now edits only the sample's
instance. ``make test-crossing`` on the work tree of ``da6bf30`` with four
solver processes, beside two sign-off runs and CI on a loaded machine:

========================= ======================================================
Design                    Result
========================= ======================================================
release 1.2               FAIL, ``safety_block`` in 4 s
release 2.0               FAIL, ``safety_block`` in 10 s (cleared entry)
release 2.1               FAIL, ``safety_block`` in 11 s, step 99 (property 1)
nine mutants              each FAIL in its task (sample of two stages: ``stop``
                          in 2 s)
``rtl/cdu_hit_cdc.sv``    PASS in 5,162 s: safety 5,161 s, open 1,857 s, burst
                          309 s, stop 3 s, the rest under 200 s
========================= ======================================================

The safety task took 5,161 s of its 7,200 s limit under that load, against
2,915 s on a quieter machine before. The release run repeats ``make
check-crossing`` (``runs/release-2.2.rst``).
