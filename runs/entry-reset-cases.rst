Cases for the FIFO entries without reset
========================================

Release 2.1 takes the reset off the hit FIFO's eight entries. Up to
release 2.0 a BX reset cleared them, and a core edge that read between the
clearing and the assertion of the core side's copy of the reset took a
cleared entry, with parity bit 0, so the partition counted a parity error
and a received hit that was never sent. In simulation both arrive in one
time step and no run sees the window.

Release 2.0's cases on the patched RTL (commit ``bf97873``) pass all
twelve runs from a start of zeros, ones and random values (``tb/sim.sh``
with ``START`` 0, 1 and 2), and the four-state reset check passes. The
interface now lets a word that a BX reset meets in the FIFO be dropped or
delivered once. No case demands either fate: the ``cdc`` case with a word
in flight reads its count as a range (9 to 12), and the other BX resets
have an empty FIFO, a silent span or no read that depends on the words
before them. The model and the twelve runs' cases are unchanged, and the
generator writes them byte for byte. Two comments that gave the old rule
changed (``88be55d``).

The window needs a case of its own. The held-stage wrapper
``tb/hold/cdu_entry_reset_tb.sv`` forces each partition's
``u_hit_cdc.u_reset_sync_bx_core.held`` to 1 from the BX reset's fall for
8 ns, the constraints' bound on the copy's reset path, and the generator
places the reset (3,358.9 ns, ``clk_bx`` edge 135) so that the read-phase
edge 5.97 ns into the hold reads the last hit of a track in every
partition. ``make test-entry-reset`` with the netlists named
(``ENTRY_NETLIST`` the ECO partition netlist, SHA-256 beginning
``fafb652b``, and ``ENTRY_REF_NETLIST`` release 2.0's routed partition,
``38282196``) on commit ``1736b4e``:

.. code-block:: text

    test_entry_reset: release_2_0_rtl must fail, as it does
    test_entry_reset: release_2_0_netlist must fail, as it does
    test_entry_reset: rtl must pass, as it does
    test_entry_reset: netlist must pass, as it does
    test_entry_reset: rtl_unheld must fail, as it does

Release 2.0's RTL and routed partition give the same eight errors. Each
held edge reads a cleared entry, the roads miss the track's last hit and
``PARITY_ERRORS`` reads 1 in every partition:

.. code-block:: text

    HOLD partition 0: the core edge 5.966 ns into the hold at 3358.875 ns read a word with bad parity
    [684] cdc: ERROR seed 010b6000: header 00cc0000, expected 01100000 (mask ffffffff)
    [732] cdc: ERROR seed 80880000: header 80000001, expected 80000000 (mask ffffffff)

On release 2.1 the same edge reads the hit with good parity, and the
roads and counters are those of the model. Release 2.1's synthesized
partition netlist (SHA-256 beginning ``e609ed16``), run with
``tb/hold/entry_reset.sh --netlist`` alone, passes as well. Without the hold the word is
dropped (``HITS_RECEIVED`` reads 3 and each road carries three hits),
which the interface also allows, so the case belongs to the held-stage
check and not to the testbench's runs.

======================================= ============================ ============================
Design                                  Release 2.0                  Release 2.1
======================================= ============================ ============================
RTL, copy held 8 ns                     fail, 8 errors, parity       pass
                                        errors 1, roads of 3 hits
partition netlist, copy held 8 ns       fail, 8 errors (routed)      pass (ECO, routed)
twelve runs, release 2.0's cases        pass                         pass
partition draw                          27 of 30, 20 of 20           26 of 30, 20 of 20
top draw                                28 of 30, 18 of 20           28 of 30, 18 of 20
partition lines, branches               855 of 855, 287 of 290       852 of 852, 285 of 288
top lines, branches                     1,243 of 1,245, 440 of 445   1,240 of 1,242, 438 of 443
======================================= ============================ ============================

The draws ran with the bench and coverage checks on commit ``bf97873``
with three cores (``draws-2.1-partition`` in 502 s for the mutants, ``draws-2.1-top`` in
1,156 s). From ``draws-2.1-partition``:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 502 s
            note: survivor 8 (all): rtl/cdu_reset_sync.sv:12: u_hit_cdc.u_reset_sync_bx_core.held is never reset
            note: survivor 9 (all): rtl/cdu_sync.sv:15: u_hit_cdc.u_sync_clear_request.stage is never reset
    all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)

Every verdict is release 2.0's but that of partition mutant 8, which
release 2.0 caught in the ``cdc`` run through a cleared entry. It makes
the copy see a BX reset one core edge late, which is what the hold does,
and a copy of the RTL with that change passes the held-stage case with
nothing held. Its only effect is a word delivered in the window that the
interface allows, so it stays a survivor with that reason, and the
partition is at its bar of 26.

Not run or not met:

* The sign-off command's gate-level check was not run on release 2.1's
  netlists. The ECO netlist ran only in the held-stage case.
* The branch shares are 98.96% (partition) and 98.87% (top), 0.01 point
  under release 2.0's 98.97% and 98.88%. Two reached branches went with
  the reset and the three not reached are release 2.0's.
* The crossing check was not run again here.

The held synchronizer stage check still passes on the patched RTL
(``tests/test_cdc_hold.sh``: the fixed crossing passes in partitions 0, 1
and 2 with 20 and 5 holds, and release 1.2's crossing and the five faulty
ones fail), and ``tb/hold/run.sh --netlist`` on the ECO partition netlist
passes both of its runs with 20 and 5 holds. Its netlist rows in
``make test-cdc-hold`` read the build's own layouts, which this tree does
not have, so they were run by hand.
