The hit FIFO's entry select and the crossing check's skew task
==============================================================

Release 2.2's ``cdu_hit_cdc`` (``43ee9f9``) opens entry ``i``'s clock gate
on ``write && write_count[2:0] == i`` and loads the entry from the port
register. Both the pointer and the port register are cleared by the BX
reset, whose tree reaches them at scattered times. At a ``clk_bx`` edge in
that spread the gate can see some of them cleared and others not, so it
can open for an entry that still holds an unread word and load it with
a word that was never accepted or was partly cleared. The core side reads
on for two core edges after the fall, so that word can be delivered. The
crossing check's ``safety_skew`` task, which lets every flop and clock
gate see each cleared output before or after on its own, showed it, but
the task was not part of ``make check-crossing``.

The mend (``490276a``) keeps the pointer and the handshake as they are
and adds an entry select, ``write_slot``, that follows the pointer's low
bits and is zeroed by the clear, with no reset. The port's data register
loses its reset too. The write decision is then the one input of an entry
that the BX reset clears. A torn decision can only load, wholly, in part
or not at all, the entry that the select names, the one after the newest
word. The pointer values that the read logic compares at the two core
edges after the fall were taken before it, so they never cover that
entry, and after the clear it is written again before any pointer does.
An entry select registered one edge ahead, with the pointer published one
edge later, was the first plan. It would have moved the answer and the
zero of the clear handshake by one ``clk_bx`` edge and with them the reset
windows, and it is not needed.

The check (``7c792e5``) now runs ``safety_skew`` among its ten tasks, and
``make test-crossing`` runs release 2.2 against it and a new mutant, the
select not zeroed by the clear.

============================== ============================ ============================
Design                         Task                         Result
============================== ============================ ============================
release 2.2 (``43ee9f9``)      ``safety_skew`` alone        fails in 27 s on property 1,
                                                            a word with bad parity
release 2.2, in test-crossing  ``safety_skew``              fails in 33 s on property 1,
                                                            FIRST never written
the mend with the data         ``safety_skew`` alone        stopped unfinished after
register's reset kept                                       10 minutes, when that variant
                                                            was dropped
select not zeroed by the clear ``entry``                    fails in 4 s
design, in test-crossing       all ten                      proved in 2,525 s, three
                                                            solver processes
design, ``check-crossing``     all ten                      see below
============================== ============================ ============================

The failures of release 2.2 are traces of one fault. Run alone, the task
found entry 0 loaded with a partly cleared port word, delivered with bad
parity, and so does ``make test-crossing`` with the solver's schedule off
(below, trace in ``tests/crossing/README.rst``, section "Release 2.2's
crossing"). With the schedule on, ``make test-crossing`` found entry 0
loaded with FIRST, which a late clear request had kept the write side
from writing and which the gate took when it saw ``clearing`` cleared and
``port_valid`` not yet.

``make test-crossing`` on ``7c792e5`` with three solver processes, beside
the sign-off runs of the new layouts::

    test-crossing: release-2.2: check-crossing: FAIL (... in 34 s: safety_skew FAIL 33 s,
      failed ... at crossing_check.sv:237.7-237.30 step 50 ...)
    test-crossing: select-not-cleared: check-crossing: FAIL (... in 5 s: entry FAIL 4 s, ...)
    test-crossing: design: check-crossing: PASS (rtl/cdu_hit_cdc.sv in 2525 s: safety PASS
      2524 s, safety_skew PASS 1144 s, stop PASS 5 s, open PASS 1789 s, read PASS 198 s,
      entry PASS 605 s, delivery PASS 597 s, burst PASS 493 s, reach PASS 595 s,
      reach_resets PASS 603 s)
    test-crossing: PASS

Releases 1.2, 2.0 and 2.1 and the ten other mutants fail their tasks as
before. ``make check-crossing`` with four solver processes, started at the
same time on the same files, proved nine tasks but failed::

    check-crossing: FAIL (rtl/cdu_hit_cdc.sv in 7202 s: safety TIMEOUT 7201 s, safety_skew PASS 955 s,
      stop PASS 2 s, open PASS 2544 s, read PASS 297 s, entry PASS 13 s, delivery PASS 338 s,
      burst PASS 336 s, reach PASS 471 s, reach_resets PASS 8 s)

Solver schedule
---------------

The same ``safety`` task on the same model took 2,524 s in one run and
reached its limit of 7,200 s in the other. The solver ran with its
anytime schedule (``pdr -v -l`` as the formal tool starts it), which gives
each property a time-out and comes back to it later, so the work done
depends on the machine's load. With ``-l`` given once more in the engine
line the schedule is off:

======================== ================================ =================
Task                     Schedule on                      Schedule off
======================== ================================ =================
``safety``               2,524 s; time-out at 7,200 s     1,286 s
``safety_skew``          955 s; 1,144 s                   209 s
======================== ================================ =================

A second run of ``safety`` with the schedule off went through the same
frames with the same clause counts as the first (stopped at frame 67
once that was seen). An ORed single output (``orpos``) had not finished
after 25 minutes and was stopped. With every proof task's schedule off
(``890e335``), ``make test-crossing`` saw all fourteen faulty designs fail
their tasks again, release 2.2 now on the parity assertion, and the
design's ``safety`` took 1,241 s and ``safety_skew`` 368 s there. Its
``open`` task, though, went past frame 135, where runs with the schedule
on had ended, and took 5,109 s, so that ``make test-crossing`` passed in
5,110 s::

    test-crossing: design: check-crossing: PASS (rtl/cdu_hit_cdc.sv in 5110 s: safety PASS 1241 s,
      safety_skew PASS 368 s, stop PASS 2 s, open PASS 5109 s, read PASS 129 s, entry PASS 130 s,
      delivery PASS 131 s, burst PASS 300 s, reach PASS 128 s, reach_resets PASS 7 s)
    test-crossing: PASS

The ``open`` task has taken 1,768 s to 3,005 s with the schedule on in
every run before, so it keeps the schedule (``cc26416``,
``tests/crossing/crossing.sby``). The release run of ``cc26416`` proves
all ten tasks in 1,444 s (``open`` 1,296 s, ``safety`` 1,443 s,
``safety_skew`` 476 s, ``runs/release-2.3.rst``). The faulty designs of
``make test-crossing`` use no ``open`` task, so their runs above stand for
``cc26416``; the whole of ``make test-crossing`` was not run again there.

Reset spread scan
-----------------

The formal check covers the hit FIFO alone. ``reset_spread.py``
(``f68ad34``) looks for the same pattern in both levels: an element that
a reset does not clear, that loads from flops the reset clears, and that
logic outside the reset reads. Each level lists only the synchronizers'
first stages, the sample of the BX reset's copy, and the FIFO's entries,
entry gates and select, whose cleared inputs must be those of the write
decision alone::

    reset_spread: PASS (cdu_partition, 21 elements not cleared by a reset they load from, all in allowed classes)
    reset_spread: PASS (cdu_top, 84 elements not cleared by a reset they load from, all in allowed classes)

``tests/crossing/test_reset_spread.sh`` sees it fail on release 2.2's hit
FIFO and on the select taken from the pointer (on the entry gates, which
load from ``write_count``), on the data register with its reset again (on
the entries, which load from ``port_data``) and on a road port whose valid
flag has no reset. The crossing check passes the data register with its
reset, since the one entry that a torn write can reach is never read
before it is written again. A first layout of the mend kept that reset
(``partition-trial-entry-select``) and was not kept.

Not covered: the scan does not follow a memory's content past a reset. A
history bank word written while the core reset asserts can be damaged, and
a ``BANK_DATA`` read-back returns it as it stands until it is written
again. The arrival stage and the road extractor read such words only
behind flags that the core reset clears.
