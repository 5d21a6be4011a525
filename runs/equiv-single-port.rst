The single-port derivative against release 1.4's RTL
====================================================

Release 2.0 changes three units of the partition: the hit FIFO's read side
(``cdu_hit_cdc``, the read phase), the arrival stage (``cdu_arrival``,
per-bank access and the three-ahead forwarding removed) and the bank
wrapper (``cdu_hist_bank``, the single-port macro). The partition
(``cdu_partition``) changes only in the wiring between the arrival stage
and the banks. ``make equiv-single-port`` proves everything else at both
levels equal to release 1.4's RTL (commit ``0f40a9f``), register by
register, with clock gates read as enables, ``scan_en`` and ``test_mode``
low, and the three units as black boxes compared at their pins.

Why the partition comes from the work tree
------------------------------------------

The first run took release 1.4's RTL as it stands and stopped at once
with no answer, since the checker found no partner for the boxed
``u_arrival``, whose pins changed::

    equiv-rtl cdu_partition: FAIL, checker exit 2 after 4 s

The boxed arrival stage and banks have new pins (each bank gets its own
arrival, write and read-back ports, a reset and ``scan_en``), so the
checker can't pair the boxes, and the partition's wiring between them has
no counterpart in release 1.4. The reference therefore takes
``cdu_partition.sv``, and the boxed units' port lists, from the work tree
(``EQUIV_REF_FROM_TREE``). This hides any change in the partition itself,
so ``scripts/check_bank_wiring.py`` first compares the partition with
release 1.4's text with the four bank instances and every line carrying a
``bank_`` signal taken out, and fails on any other difference::

    bank-wiring: PASS, rtl/cdu_partition.sv equals 0f40a9f's but for 68 lines of bank wiring

Results
-------

On the RTL of commit ``7dffbee``, with one checker thread, in
``build/equiv-single-port/``:

============== ==================== ======== ===================== ========
Level          Result               Boxes    Registers paired      Time, s
============== ==================== ======== ===================== ========
cdu_partition  equivalent (exit 0)  6        4,901                 6
cdu_top, flat  equivalent (exit 0)  26       22,694                29
============== ==================== ======== ===================== ========

The target's lines::

    equiv-rtl cdu_partition: PASS against 0f40a9f in 6 s
    equiv-rtl cdu_top: PASS against 0f40a9f in 29 s
    equiv-single-port: PASS

Seen failing
------------

* The wiring check fails on a copy of the partition with the cluster
  builder's ``clu_ready`` tied to 1 (``line 397 differs from 0f40a9f's
  line 377 outside the bank wiring``).
* The partition level fails on a copy of the RTL whose event counters stop
  one short of saturation (``16'hfffe`` for ``16'hffff`` in
  ``cdu_part_regs``): no answer (exit 2) with the next state differing at
  112 counter registers, among them ``u_part_regs.gen_counter_reg[0].count[0]``.

What rests elsewhere
--------------------

The three boxed units and the partition's bank wiring are not proved equal
to anything, because they are meant to differ. They rest on the reference
model, on the locked testbench of release 1.4, on the formal checks of the
banks (``make check-banks``, which takes the partition's own wiring) and of
the crossing (``make check-crossing``), and on the mutant draws at both
levels. The wiring check looks only at text outside the bank wiring, so a
fault inside that wiring (a bank's reset taken from the BX domain, say)
passes it. The bank check catches a crossed bank enable, but a wrong reset
or ``scan_en`` on a bank, which the assertion does not depend on, rests on
the testbench and the scan shift simulation.
