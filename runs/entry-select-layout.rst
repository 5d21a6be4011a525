Layouts of the entry select
===========================

Both levels were laid out again from ``490276a``'s RTL, with release 2.2's
settings, outlines and halos, and with the top's 383 pins where releases
2.1 and 2.2 have them (``flow/cdu_top_pins.tcl``). The RTL adds three
flops (the entry select) to each partition and takes the reset off 32
(the port's data register), which then take their ``RESET_B`` from tie
cells. The partition's own pins are placed by the flow again and move
inside the top, where the top is laid out again around them.

A first partition kept the data register's reset
(``partition-trial-entry-select``, sign-off ``--only slack,electrical``:
setup +0.522 ns, hold +0.083 ns). The reset spread scan showed that
nothing would keep that register without reset (``runs/crossing-entry-select.rst``),
so the reset came off and the layouts below were made from the final RTL.
No setting changed.

Global routing of the partition ended without overflow (the extra
iterations cleared 319 tracks over at first, the tightest cell at 102%),
and the top's with none either (the tightest cell at 115% of what
detailed routing can fill, 0.2% of the die above 100%). Detailed routing
left no marker at either level.

============================= ================= ============= ============= ============= =============
Figure                        Limit             Partition 2.2 Partition     Top 2.2       Top
                                                              (signoff-55)                (signoff-56)
============================= ================= ============= ============= ============= =============
setup slack, slow, OCV        0 ns or more      +0.839 ns     +0.866 ns     +0.237 ns     +0.212 ns
hold slack, all corners       0 ns or more      +0.031 ns     +0.084 ns     +0.072 ns     +0.104 ns
flat setup, slow / fast       0 ns or more      (in the top)  (in the top)  +0.237 /      +0.257 /
                                                                            +1.377 ns     +1.388 ns
flat hold, slow / fast        0 ns or more      (in the top)  (in the top)  +0.187 /      +0.280 /
                                                                            +0.031 ns     +0.069 ns
core-clock skew, flat (slow)  0.7 ns at most    (in the top)  (in the top)  0.616 ns      0.567 ns
partition clock pins          0.10 ns at most   (in the top)  (in the top)  0.094 ns      0.063 ns
seed inputs / ``road_ready``  0 ns or more      (none)        (none)        +0.549 /      +0.756 /
                                                                            +0.469 ns     +0.212 ns
power, workload               11.6 / 57.3 mW    9.319 mW      9.468 mW      47.068 mW     47.355 mW
top's own cells and macros    10.8 mW           (none)        (none)        9.793 mW      9.484 mW
power, hit-carrying window    (reported)        10.99 mW      11.17 mW      55.30 mW      55.65 mW
static IR drop, own grid      1.5% at most      0.070%        0.069%        0.600%        0.385%
static IR drop, both levels   3% per rail       (in the top)  (in the top)  0.670%        0.451%
hold buffers, share of area   under 10%         0.17%         0.94%         8.40%         7.44%
utilization at final          52% +/- 2%        52.4%         52.6%         (none)        (none)
cells after synthesis         51,000 / 39,000   30,063        30,091        15,031        15,569
line / branch coverage        90% at least      100.00 /      100.00 /      99.84 /       99.84 /
                                                99.66%        99.66%        99.33%        99.33%
mutants, all / control        26 of 30, 14 of   27 / 20       27 / 20       28 / 18       28 / 18
                              20 at least
views against flat timing     10 ps at most     (views)       (views)       5.3 ps        6.4 ps
============================= ================= ============= ============= ============= =============

Release 2.2's figures are those of ``signoff-50`` and ``signoff-52``. The
new ones come from ``signoff-55`` and ``signoff-56`` (``make signoff
SIGNOFF_FLAGS=--record`` on ``f68ad34`` with the check's changes not yet
committed, which the build does not read), the own checks of that call,
``make check-views``, ``make power-window`` and the clock table of ``make
docs-tables``. Both levels pass every sign-off check, and ``record``
wrote the new figures into ``runs/signoff.csv``.

The partition's worst setup path is still the copy of the BX reset to its
sample (+0.866 ns against the 2.0 ns bound). The top's is now
``road_ready`` into the road port's ``fill`` (+0.212 ns, against +0.469 ns
in release 2.2). The partition's hold buffers rose from 0.17% to 0.94% of
its cell area, and its worst hold path at the fast corner is in the
cluster builder (+0.084 ns), with the hit port's inputs into the data
register next (+0.087 ns). Which paths the added buffers sit on was not
traced. The partition draws 0.15 mW more at the workload, and the top's
own cells 0.31 mW less.

Not run on these layouts: the held-stage netlist runs (``make
test-cdc-hold``) and the held-stage case on the routed partition, as for
release 2.2.
