Single-port derivative: floorplans and timing by path class
===========================================================

Release 2.0 replaces the sixteen two-port history banks with the kit's
single-port ``RM_IHPSG13_1P_256x16_c2_bm_bist`` and shrinks both outlines.
The partition is 1,154.88 x 1,413.72 um with the bank rows 438.48 um apart
(``flow/cdu_partition.mk``), and the top 4,720.32 x 1,882.44 um with the
TopMetal1 straps moved to the new partition pitch (``flow/cdu_top.mk``).
Everything else is release 1.4's flow. The layouts were started from the
RTL of commit ``2a3bb75`` while the model, the cases, the formal checks and
the mutant draws were still being made, not after them as planned. None of
that work changed the RTL or the constraints, so the layouts were kept. The slacks below come from
sign-off's timing runs on each layout, grouped into path classes by
``scripts/timing_classes.py``, against release 1.4's final layouts
(``partition-route-17``, ``top-route-79``) as rebuilt by ``make
release-1.4``.

Partition
---------

The first floorplan was kept. At placement the worst setup slack was
+2.09 ns (release 1.4: +1.80 ns) at 50%, and on the global routes +1.508 ns
(+1.062 ns) with no edge short of tracks after repair. It routed without a
DRC fault at 53% (``partition-route-18``).

======================================= ============ ============ ==========================================
Class, setup at slow                    release 1.4  release 2.0  cause of the change
======================================= ============ ============ ==========================================
arrival stage                           +1.249       +1.583       the read word's compare lost the stage-4
                                                                  choice; worst is now the sweep's clear
lanes                                   +1.373       +1.345       delta window into the entries, unchanged
bank read (``*_DOUT`` to ``read_word``) +1.788       +1.921       shorter wires from the narrower banks
bank address and enables                +1.872       +1.415       the wrapper's address choice adds a mux
                                                                  before ``A_ADDR``
cluster builder                         +2.090       +2.087       unchanged
partition ports (``func``)              +2.738       +2.474       scan ports, shorter edges
hold, fast (worst class)                +0.097       +0.085       hit port input, ``hit_valid``
======================================= ============ ============ ==========================================

Sign-off run ``signoff-34`` on ``partition-route-18`` reads setup +1.345 ns
and hold +0.085 ns. Hold buffers take 1.00% of the cell area (0.97%).

Top
---

``top-route-80`` is release 1.4's top flow on the new floorplan. It routed
without overflow or DRC faults. Its classes (``signoff-35``) were all
positive, with the seed inputs worst at +0.217 ns against release 1.4's
+0.199 ns. The seed inputs' margin comes from the hold buffers that the
port hold margin asks for, so a shorter tree does not return it.

The port hold margin covers the difference between the flat timing check
and the top's own timing at the fast corner. Read flat, the port budgets
count from the mean arrival over every register, the top's alone from its
own registers. With the two-port partitions the flat mean came about 0.10
ns before the top's, so the input ports took 0.15 ns. On ``top-route-80``
``make flat-skew`` gives:

========================= ================ ================
Mean arrival, fast        top registers    every register
========================= ================ ================
``top-route-80``          1.265 ns         1.293 ns
``top-route-81``          1.263 ns         1.289 ns
========================= ================ ================

The flat mean now comes after the top's, so the flat check sees more hold
at the ports than the top does, and the margin falls to the ECO's 0.05 ns.
``top-route-81`` is ``top-route-80`` with that margin. The seed inputs
gained 0.24 ns and the flat check still passes with +0.080 ns of hold at
the fast corner.

======================================= ============ ============ ============ ====================================
Class, setup at slow                    release 1.4  top-route-80 top-route-81 cause of the change
======================================= ============ ============ ============ ====================================
seed inputs                             +0.199       +0.217       +0.460       port hold margin 0.15 -> 0.05 ns,
                                                                               fewer hold buffers on the inputs
filer                                   +0.276       +0.253       +0.240       the ECO's 0.20 ns repair margin
store read to extractor                 +0.436       +0.342       +0.380       each read clock's lateness after
                                                                               its moves (``grt.macro_clock.rpt``)
``road_ready``                          +0.520       +0.699       +0.583
road port logic                         +0.603       +0.700       +0.879
road extractor                          +0.899       +0.736       +0.872
store enables and addresses             +0.344       +1.047       +0.783
``seed_ready``                          +1.131       +1.123       +1.232
merge                                   +0.525       +1.284       +1.264
resets (recovery)                       +1.122       +1.037       +0.594
partition ports                         +1.483       +2.123       +1.951
road outputs                            +2.334       +2.211       +2.109
hold at fast, worst class               +0.107       +0.112       +0.066       seed inputs, now at the ECO's margin
======================================= ============ ============ ============ ====================================

Across the hierarchy
--------------------

On ``top-route-81`` with both partitions' parasitics (the project's flat
timing check and ``make check-views``):

=========================================== ============ ============
Figure                                      release 1.4  release 2.0
=========================================== ============ ============
flat setup, slow / fast                     +0.227 /     +0.240 /
                                            +1.304 ns    +1.414 ns
flat hold, slow / fast                      +0.310 /     +0.270 /
                                            +0.097 ns    +0.080 ns
core-clock skew, flat, slow / fast          0.608 /      0.651 /
                                            0.365 ns     0.359 ns
partition clock pins, slow / typ / fast     0.066 /      0.065 /
                                            0.087 /      0.029 /
                                            0.094 ns     0.036 ns
views against flat timing                   7.3 ps       7.6 ps
hold buffers, partition / top               0.97% /      1.00% /
                                            7.84%        7.99%
=========================================== ============ ============

The skew's earliest sinks are still the stores' read clocks, which the
flow moves up their branches on the global routes until they arrive no
later than their data registers' mean. A branch level is about 0.19 ns, and
on the narrower strip ``u_store_low`` needed two levels to get from +0.325
ns late to -0.052 ns, so it stands 0.13 ns before its data registers and
sets the spread with the extractor's answer registers at the far end. The
skew keeps 0.049 ns of the 0.7 ns limit, against 0.092 ns in release 1.4.
The partition clock pins moved the other way: their last buffers now land
within 0.036 ns of each other at the fast corner, where release 1.4 left
6 ps of the 0.10 ns share.

The classes given without a cause were not traced, and none of them is
within 0.2 ns of zero. Nothing was repaired by hand. No
target failed on the first layouts, so the release goes on from
``partition-route-18`` and ``top-route-81``.
