The single-port bank check
==========================

Release 2.0 puts one single-port macro behind each history bank, and the
bank wrapper asserts that its port never gets two accesses at one edge
(``one_access``). ``make check-banks`` (``tests/banks/README.rst``) proves
the assertion on one partition with the FIFO's BX side, the register
block's outputs into the arrival stage and the banks' read data free, both
resets and ``test_mode`` free and ``scan_en`` low. The runs below were made
on the RTL of commit ``7dffbee`` in ``build/banks/``, one solver process
at a time.

A proof that proved nothing
---------------------------

The first model passed a wrapper whose arrival read and write enables were
both free inputs, which must fail at once. The wrapper's assertion sits in
``always @(posedge clk)``. The solver's preparation lowers such a check
into registers on the global clock, marks the design clock as replaced by
it, and then assumes that clock to hold its value before an edge, 0. In
the check's model, where a clock is high in the steps with an edge, that
stopped every flop, ``armed`` never rose, and the assertion held
vacuously, under PDR and under bounded search alike. The script now lowers
the assertions itself before it maps the flops, maps the new registers too,
and fails if any wire is still marked. The same wrapper then fails at step
2. The tasks also fail unless exactly four ``one_access`` assertions reach
the solver.

Results
-------

``make check-banks``, one task at a time, passes in 38 s::

    check-banks: PASS (in 38 s: access PASS 4 s, ports PASS 6 s, wait PASS 4 s, reach PASS 22 s)

============ ============================================ ==========
Task         Result                                       Time, s
============ ============================================ ==========
access       ``one_access`` at all four banks, proved     4
ports        own address and read-back word, proved       6
wait         read-back wait of at most six cycles,        4
             proved
reach        8 of 8 covers, steps 3 to 19                 22
============ ============================================ ==========

The times include building the model. ``make test-banks`` passes in
90 s, each design that must fail doing so in its task within 7 s::

    test-banks: no-phase: check-banks: FAIL (in 7 s: access FAIL 6 s, failed banks_check.\u_partition.u_bank_1.one_access ... step 10
    test-banks: release-1.4-read: check-banks: FAIL (in 7 s: access FAIL 6 s, failed banks_check.\u_partition.u_bank_0.one_access ... step 12
    test-banks: busy-without-write: check-banks: FAIL (in 7 s: access FAIL 6 s, failed banks_check.\u_partition.u_bank_2.one_access ... step 11
    test-banks: busy-without-arrival: check-banks: FAIL (in 7 s: access FAIL 6 s, failed banks_check.\u_partition.u_bank_2.one_access ... step 12
    test-banks: shared-read-address: check-banks: FAIL (in 6 s: ports FAIL 5 s, failed banks_check._witness_.assert_14944 at banks_check.sv:102.11-102.55 step 1
    test-banks: answer-from-port: check-banks: FAIL (in 6 s: ports FAIL 6 s, failed banks_check._witness_.assert_14981 at banks_check.sv:123.7-123.46 step 3
    test-banks: bank-one-crossed: check-banks: FAIL (in 6 s: access FAIL 5 s, failed banks_check.\u_partition.u_bank_1.one_access ... step 8
    test-banks: design: check-banks: PASS (in 44 s: access PASS 4 s, ports PASS 6 s, wait PASS 4 s, reach PASS 27 s)
    test-banks: PASS

With release 1.4's read condition the FIFO reads a word in any cycle two
or more after the one before. In the trace the core reset releases before
step 1 (cycle 0). A word is read in cycle 6 and enters the arrival stage in
the odd cycle 7 on layer 0, and the next, read in cycle 9, enters in cycle
10, also on layer 0. The first hit's stage-3 write falls in cycle 10,
beside the second hit's read of bank 0:

==== ===== ==== ========== ========== ========= ======== ==============
Step Cycle Read Word valid Word layer Stage 3   Bank 0   Bank 0 write
                                      valid     read
==== ===== ==== ========== ========== ========= ======== ==============
7    6     1    0          0          0         0        0
8    7     0    1          0          0         1        0
10   9     1    0          0          0         0        0
11   10    0    1          0          1         1        1
==== ===== ==== ========== ========== ========= ======== ==============

The read-back's wait
--------------------

The ``wait`` task assumes the crossing check's property 5 (at most four
words read at consecutive read phases) and a read-back address that stays
put while the request stands, and proves that a read-back waits at most six
cycles. Trial runs with other bounds, in ``build/banks/trial-*``:

================================ ================== ========
Trial                            Result             Time, s
================================ ================== ========
wait of six, runs of four        proved             4
wait of five, runs of four       fails at step 14   8
wait of six, runs of five        fails at step 21   10
wait of six, runs of four, the   fails at step 14   8
address free in every cycle
================================ ================== ========

The trace with a bound of five is the specification's example: four hits
of layer 0 enter at steps 7, 9, 11 and 13 and write bank 0 at steps 10, 12,
14 and 16, and a read-back of bank 0 that stands from step 8, behind the
answer of the one before, waits from step 9 to step 14. Without the
assumption on the address the solver moved a waiting read-back to
whichever bank was busy (addresses 768, 0, 256, 768, 512 and 256 in turn),
which the register block can't do.

With the read-back ignoring writes, a hit of layer 2 enters in cycle 6
(step 7) and writes bank 2 in cycle 9, and a read-back request for
address 512 (layer 2, word 0) in that cycle is granted beside the write.

Not covered
-----------

* The check says nothing about data. The forwarding, the after-pulse
  test and the ring state rest on the testbench and the mutant draws.
* A read-back's longest wait needs the block's clocks, which the check
  leaves free. The ``wait`` task takes them in through the crossing check's
  property 5 (``runs/crossing-check.rst``, section "Release 2.0"), so it
  holds only at the block's clocks.
* ``scan_en`` is held low, as the assertion is off in ``shift``. The
  wrapper's idle port in ``shift`` rests on the scan shift simulation.
* A bank's reset or ``scan_en`` taken from the wrong net in the partition
  changes nothing that the assertion depends on, and rests on the
  testbench.
* The formal front end lacks ``$onehot0``, so the check runs on a copy of
  the wrapper with the assertion spelled out, checked to differ in that
  one line.
