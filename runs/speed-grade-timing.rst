125 MHz grade: baseline and timing closure by path class
========================================================

The baseline is release 1.3.1's flow, outlines and pins with only the core
clock (8.70 -> 8.00 ns, the crossing bound with it) and the lane wait's
reset value (127 -> 139 cycles) changed, both levels laid out again
through extraction: ``partition-route-17`` and ``top-route-75``. Each
level's endpoint slacks come from sign-off's timing runs (``signoff run
--only slack,electrical``, runs ``signoff-24`` and ``signoff-25``) and are
grouped into path classes by ``scripts/timing_classes.py``.

The flow repairs to the constraints it is given, so laid out again at 8.00
ns no class fails. The column "1.3.1 at 8.00" shows what the clock alone
does to release 1.3.1's routed top (``signoff-23`` less the 0.70 ns that
every setup check on ``clk_core`` loses with the period). It is an
estimate and was not timed. The final column is ``top-route-79``
(``signoff-29``).

Top, setup at the slow corner
-----------------------------

============================ ========= ========= ========== ======= =========== ===========
Class                        1.3.1     1.3.1 at  baseline   failing endpoints   final
                             (8.70 ns) 8.00 ns   8.00 ns                        8.00 ns
============================ ========= ========= ========== ======= =========== ===========
store read to extractor      +0.201    -0.499    +0.128     0       64          +0.436
filer (queue to slot counts) +0.300    -0.400    +0.199     0       2,194       +0.276
``road_ready``               +0.957    +0.257    +0.285     0       16          +0.520
seed inputs                  +1.202    +0.502    +0.330     0       33          +0.199
store enables and addresses  +1.491    +0.791    +0.443     0       54          +0.344
road port logic              +0.400    -0.300    +0.691     0       1,717       +0.603
road extractor               +1.642    +0.942    +1.034     0       370         +0.899
``seed_ready``               +2.076    +1.376    +1.165     0       1           +1.131
merge                        +1.781    +1.081    +1.200     0       727         +0.525
partition ports and bounds   +3.105    +2.405    +1.230     0       896         +1.483
resets (recovery)            +0.570    -0.130    +1.337     0       3,095       +1.122
configuration                +2.220    +1.520    +1.472     0       324         +1.396
seed port logic              +2.454    +1.754    +1.976     0       184         +1.916
road outputs                 +2.906    +2.206    +2.271     0       66          +2.334
scan ports (``func``)        +2.591    +1.891    +2.406     0       142         +2.328
============================ ========= ========= ========== ======= =========== ===========

Partition and hold
------------------

================================ ============ ============ =========================
Class                            1.3.1        baseline     cause at 8.00 ns
                                 (8.70 ns)    8.00 ns
================================ ============ ============ =========================
partition logic (arrival stage)  +1.854       +1.249       ring lookup to ``s3_passed``
partition logic (lanes)          +2.281       +1.373       delta test into the entries
history bank addresses           +2.715       +1.872       parity result to ``B_ADDR``
partition input/output ports     +3.551       +2.738       scan ports in ``func``
crossing bounds (partition)      +6.391       +6.355       bounded at 8.00 ns
hold, fast, top (worst class)    +0.090       +0.094       hit inputs to partition pins
hold, fast, partition            +0.020       +0.097       lanes and arrival stage
================================ ============ ============ =========================

The partition meets 8.00 ns with 1.25 ns to spare, as the plan expected
from its 1.854 ns at 8.70 ns, and it is left as laid out in the baseline.
Its history bank read keeps 2.42 ns of budget beside the macro's 5.32 ns.

Causes and fixes at the top
---------------------------

Store read. The read data take 6.95 ns from the macro's clock pin at the
slow corner with the derate. On the baseline the data registers are
driven by an ``sg13g2_inv_4``/``inv_8`` pair, so the wire is short, but
the macro's read clock arrived at 2.94 ns against 2.68 ns at the data
register, which sits behind the extractor's clock gate. The placement's
estimate had them equal (a first try at the tree stage, ``top-route-76``'s
predecessor, moved nothing), while the global routes saw the macro's late
arrival 0.32 ns after the registers' mean early arrival. The flow now moves
each store's read clock pin up its branch on the global routes until it
comes no later than that mean (``flow/macro_clock.tcl``). Each store moved
up two buffers::

    u_store_high.u_macro/B_CLK   arrival 3.339, 32 registers u_road.data_high* at 3.024, lateness +0.315
      onto clknet_10_3_0_clk_core: arrival 2.917, lateness -0.107
    u_store_low.u_macro/B_CLK    arrival 3.077, 32 registers u_road.data_low* at 2.800, lateness +0.277
      onto clknet_11_6_0_clk_core: arrival 2.768, lateness -0.033

The store read went from +0.128 to +0.436 ns. The stores' enables and
addresses, now captured earlier, went from +0.443 to +0.344 ns. Power
recovery at global route now leaves the store read paths and the seed and
road port paths alone (``flow/keep_paths.tcl``), so no critical net there
is sized down near the slew limit.

Filer. The slot count path decodes a queued word's crossing and fans it out
to 64 slots, 6.6 ns of logic. Power recovery leaves logic at its 0.30 ns
margin on the global routes, and extraction read it at +0.131 ns
(``top-route-76``). The ECO now repairs setup to 0.20 ns on the extracted
wires, which took the class to +0.268 ns (``top-route-77``).

Seed inputs. The budget is 2.35 ns inside the block. The port flops sit
at the west edge in their fence, clocked within 0.02 ns of the top
registers' mean on the global routes. Of the budget, about 0.3 ns goes to
the derate on the reference register's clock latency, which the budget
counts from without reconvergence credit, and 1.1 ns to the hold buffers
that the port hold margin of 0.15 ns asks for at the fast corner (the
flat timing check counts from a mean that the partitions pull earlier
there). The class ends at +0.198 ns, the top's worst path. Lowering the
port hold margin would return setup here at the cost of the flat hold
check, and was not tried.

Road port. The road output flops sit behind the road port's clock gate,
whose branch came out 0.11 ns before the mean on the global routes. A
buffer now brings each of their leaf nets to the mean
(``flow/port_clock.tcl``, ``top-route-78``); the seed port's flops were
already there::

    clknet_leaf_0__00377_             8 flops at 3.068, gap +0.111, sg13g2_buf_4 in front: 3.194, gap -0.015
    clknet_leaf_44_clk_core           7 flops at 3.202, gap -0.023, kept

``road_ready`` (+0.520 ns) and the road outputs (+2.334 ns) have room.

Partition clock pins. The pins' last balancing buffers are sized after the
tree on the placement's estimate. Read flat on ``top-route-78`` the four
partitions' registers lay 0.108 ns apart at the fast corner, against the
share of 0.10 ns, and a try at sizing them again on the global routes
found those no better a guide (0.28 ns apart there). The ECO now sizes them
on the extracted wires, for the four pins closest together at every corner
(``flow/clock_balance.tcl``), which gave ``u_part1`` a ``buf_8`` for its
``buf_4``::

    chosen: spread 0.095 ns at the worse corner, 0.079 ns from the top's mean on average at the slow corner

On sign-off's parasitics the pins then lie 0.066, 0.087 and 0.094 ns apart
at the slow, typical and fast corners (release 1.3.1: 0.062, 0.056 and
0.061 ns).

Runs
----

=============== =================================================== ============ ==========
Layout          Change                                              Setup (top)  Hold, fast
=============== =================================================== ============ ==========
top-route-75    baseline: release 1.3.1's flow at 8.00 ns           +0.128       +0.094
top-route-76    store read clocks moved on the global routes,       +0.131       +0.108
                recovery leaves port and store read paths alone
top-route-77    ECO repairs setup to 0.20 ns                        +0.192       +0.108
top-route-78    road port flops' clocks at the mean                 +0.198       +0.107
top-route-79    partition pins' last buffers sized at the ECO       +0.199       +0.107
=============== =================================================== ============ ==========

Each figure is sign-off's (``signoff-25`` to ``signoff-29``, ``--only
slack``), on ``partition-route-17``. The whole sign-off of the final
layouts, with flat timing, skew, power and the views, is in the release
record.
