Cases for the road hold and the overdue lane entries
====================================================

Release 2.1's RTL (``786bb67``) has two faults that no run reached, and
``664624e`` mends them. Road seeds for one slot back to back held it
against a restart for as long as they lasted, since each road holds the
slot from its descriptor read to its last store read and the next road's
descriptor read follows at once. The restart word waited at the head of
the filer's queue, all filing stopped behind it, and the lanes filled and
lost hits. The mend has the filer report a restart that it holds back a
cycle later, and a road seed for that slot that starts from then on takes
no hold and is answered stale. The second fault was in the lanes' compare
of a deadline with the 9-bit cycle count, ``9'(now - head_deadline) <
256``, which reads an entry that has been due for 256 cycles or more as
not due, so the lanes stayed full for up to 256 cycles after the
back-pressure that held them had ended. The mend marks every entry by a
sweep once its deadline has passed.

The cases are written from the interface and the model (commits
``ce6686c`` and ``aea9fc0``). They stand at the end of ``filing`` and
``filter`` and not as runs of their own, because the sign-off command's
design check takes at most twelve runs. With them as two more runs it
reported, among items that failed only because that build folder had no
restricted views yet::

    FAIL  design       6 of 9 items passed, 0 s
            fail bench/runs: 14 runs (at most 12)

The road hold case sends 14 words of crossing X from partition 0, then
45 road seeds for X back to back, and from 16 cycles after the first
seed a hit at every edge in partitions 1 to 3 for 250 edges, filed under
X + 5 to X + 7, with a pair of X + 64 from partition 0 at the 10th and
11th edge. The five roads around the cycle at which the restart goes
through may carry X's 14 words or be stale, and every other road record
is exact. On ``664624e`` the answers turn at road 26 of 0 to 44. The
stale answers rest on the interface's table of requests that meet and
the specification's section on the slot lock, which now state the mend.

No legal traffic on ``664624e`` holds an entry far past its deadline. A
``road_ready`` held low for 900 cycles stops only the road port, and
words of one crossing from all four partitions at the full rate hold an
entry at most 191 cycles past it at a wait of 0. The lane case therefore
holds each partition's lanes behind hits that wait 255 cycles, with the
wait lowered to 0 for the rest, and then drains 192 words of one
crossing through the filer at one a cycle. The last entries leave 255 to
259 cycles after their deadline, so three partitions meet the wrap, and a
lone hit at every edge follows that none may lose.

Both runs, with ``tb/sim.sh`` in copies of this tree whose ``rtl/`` is
``786bb67``'s, alone or with part of the mend:

.. code-block:: text

    test=filter,period_ns=8.002                                    18.0 s  BENCH FAIL (6 errors)
    [61505] filter: ERROR seed 80a00000: header 8000002f, expected 800000c8 (mask ffffffff)
    [61517] filter: ERROR seed 80a80000: header 80000076, expected 80000000 (mask ffffffff)
    test=filing,period_ns=8.002                                     5.1 s  BENCH FAIL (25 errors)
    [17912] filing: ERROR seed 1cb7e01c: header 03b80000, expected 20000000 (mask ffffffff)
    [18936] filing: ERROR seed 88a80000: header 80000027, expected 80000000 (mask ffffffff)
    [19038] filing: ERROR seed a0880000: read 0, expected 17 to 22

The ``filter`` lines are partition 0's ``NO_PARTNER`` (47 of 200) and
``HITS_LOST`` (118). The ``filing`` lines are road 28, the first that
should be stale and carries X's 14 words, partition 1's ``HITS_LOST``
(39) and the top's ``STALE_ANSWERS`` (0).

======================================= ================================ ================================
RTL                                     ``filing``                       ``filter``
======================================= ================================ ================================
``786bb67``                             fail, 25 errors: roads 28 to 44  fail, 6 errors: ``HITS_LOST``
                                        full, ``HITS_LOST`` 39, 39, 40,  118 and ``NO_PARTNER`` 47 or 48
                                        ``SURVIVORS`` 210 and 211,       in partitions 0, 2 and 3
                                        ``STALE_ANSWERS`` 0,
                                        ``WORDS_OVERFLOW`` 584
``786bb67``, ``cdu_lane.sv`` of         fail, the same 25 errors         pass
``664624e``
``786bb67``, ``cdu_filer.sv``,          pass                             fail, the same 6 errors
``cdu_road.sv``, ``cdu_top.sv`` of
``664624e``
``664624e``                             pass                             pass
======================================= ================================ ================================

The other ten runs pass on ``786bb67`` too, and all twelve pass on
``664624e`` from starts of zeros, ones and random values (``START`` 0, 1
and 2). The earlier cases of both runs keep their records, and the model's
change writes every earlier case byte for byte.

The sign-off command's design, bench, coverage and mutant checks on
these cases and ``664624e``'s RTL, with four cores, from
``build/so-holds-partition``:

.. code-block:: text

    PASS  coverage     3 of 3 items passed, 93 s
    PASS  mutants      2 of 2 items passed, 450 s
            note: survivor 8 (all): rtl/cdu_reset_sync.sv:12: u_hit_cdc.u_reset_sync_bx_core.held is never reset
            note: survivor 9 (all): rtl/cdu_sync.sv:15: u_hit_cdc.u_sync_clear_request.stage is never reset
            note: survivor 14 (all): rtl/cdu_retire_merge.sv:193: u_retire_merge.gen_order[28].stored[0] stuck at 0 (Yosys's $aldff, pin Q, bit 0 of 2)
            note: survivor 24 (all): rtl/cdu_retire_merge.sv:193: u_retire_merge.gen_order[16].stored[0] stuck at 0 (Yosys's $aldff, pin Q, bit 0 of 2)

and ``build/so-holds-top``, whose survivors are 12, 32, 97 and 102, in
927 s. Both draws keep release 2.1's counts (26 of 30 and 20 of 20 at the
partition, 28 of 30 and 18 of 20 at the top) and survivors under new
numbers. Partition mutant 97, ``sweep_due`` held at 0 in lane 2, is
caught by the new lane case only: on the draw's mutated bench ``filter``
passes with its earlier cases and fails with the new ones (``HITS_LOST``
118 in partitions 2 and 3).

Not run or not met:

* The lane case meets the wrap by 1, 1 and 2 cycles in partitions 0, 2
  and 3 and misses it by 2 in partition 1. A design that drained a little
  faster would pass it without reaching the wrap.
* Where the road hold is not mended it holds entries far longer: in a
  scratch case with 72 roads, ``786bb67`` with ``664624e``'s lane kept
  entries 344 to 346 cycles past their deadline. That way can't be used
  on ``664624e``, whose road hold lasts at most one packet, so the case
  shows the lanes' fault with a thin margin instead.
* The testbench checks the five loose road records one by one and does
  not see answers that turn more than once.
* The gate-level check and the held-stage check were not run on these
  cases.
