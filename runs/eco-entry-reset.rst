ECO of release 2.0's partition: FIFO entries without reset
==========================================================

Release 2.1 removes the reset of the hit FIFO's 232 entry flops in each
partition. The partition is integrated, so the change is made on release
2.0's routed partition (``partition-route-18``, rebuilt by ``make``) as a
scripted stage that keeps every cell in place (``make eco-layout``,
``eco/entry_reset/README.rst``). The ECO's layout is
``partition-eco-entries-1``, and the top's is release 2.0's ``top-route-81``
unchanged.

Edit
----

Every entry's ``RESET_B`` came from the test-mode mux after the BX reset
synchronizer through buffers alone, which the edit checks before it
changes anything. It takes the 232 pins off the tree, removes the buffers
that are then left without a load, and puts 29 tie-high cells of 8 loads
into free sites beside their entries (``edit.log``)::

    edit: the entries' resets come from _16300_, driven by _38424_
    edit: 35 reset buffers without a load removed
    edit: 29 tie-high cells for 232 entries
    edit: farthest entry 42.13 um from its tie cell (Manhattan)
    edit: 48 nets to route: 29 tie nets and 19 reset nets that lost a load

The 35 buffers are 15 of drive 1 and 20 of drive 2, from the rebuffered
branches and fanout buffers of the tree that fed only entries. None is a
hold buffer: the hold-buffer count is 982 before and after.

The first placement took the site nearest each group's centre. Routed
with every other net held, 6 of the 29 tie cells had no access to their
output pin (``DRT-0073``), since release 2.0's Metal2 wires ran over the
pin and may not move. The edit now takes the nearest free site whose pin
has no Metal1 or Metal2 wire of another net over it, and all 48 nets
routed on Metal2 to Metal5 with no violation in 3 s (``route.log``). The
splice copies only their wiring into the edited layout, and the final
antenna check finds nothing.

Sign-off
--------

Both ECO levels pass the sign-off command whole (``signoff-40``,
``signoff-41``). The partition's frozen table and goals
(``build/signoff/cdu_partition_entries``)::

    frozen  placement 0 changes (frozen.except allows the 35 removed buffers)
            clock_tree, ports, pins, pin_order, outline 0 changes
            layer/TopMetal1, layer/TopVia1 0 changes
    goals   cells_added 29 (29 to 29), cells_removed 35 (35 to 35),
            cells_moved 0, cells_resized 0, nets_rerouted 83 (at most 83)

Sign-off counts every net whose wiring differs from the start as rerouted:
the 48 nets routed again and the 35 output nets of the removed buffers,
which went with them. The goal was set at 48 first and failed at 83; the
bound is derived again in the configuration. The top's frozen table keeps
ports, netlist, logic, clock tree, placement, base layers, pins, outline
and every layer, with 0 changes, and its goals are all 0.

The ECO's netlist is proved equal to the patched RTL by the sign-off
command's ``equiv`` and ``rtl`` checks and by ``make eco-equiv``
(``EQUIVALENT``, 4 boxes compared at their pins). Release 2.0's routed
netlist against the patched RTL is not equivalent, and the checker names
the 232 entries' clear as the points that differ.

========================================== ============== ==============
Figure                                     Release 2.0    Release 2.1
========================================== ============== ==============
partition setup slack, slow corner         +1.345 ns      +1.345 ns
partition hold slack, fast corner          +0.0846 ns     +0.0851 ns
partition power, workload                  9.359 mW       9.360 mW
partition timed endpoints                  41,355         40,891
partition excepted endpoints               13,576         13,112
reset pins on the reset tree               6,701          6,469
hold buffers, partition                    982 (1.00%)    982 (1.00%)
top setup / hold slack                     +0.240 /       +0.240 /
                                           +0.066 ns      +0.066 ns
flat skew, slow / fast                     0.651 /        0.651 /
                                           0.359 ns       0.359 ns
partition clock pins, slow / typ / fast    0.065 / 0.029  0.065 / 0.029
                                           / 0.036 ns     / 0.036 ns
========================================== ============== ==============

The 464 fewer timed and excepted endpoints are the entries' 232 reset pins,
each counted once for recovery and once for removal. The clock files of the
partition's views are release 2.0's to the picosecond (``clk_core`` 1.7539,
1.1338 and 0.7717 ns at the slow, typical and fast corners), and ``make
eco-flat-skew`` gives the same arrivals as ``make flat-skew`` on release
2.0.

.. image:: ../doc/images/cdu_partition_entries_ties.png
   :width: 700
   :alt: The hit FIFO's area of the ECO partition with the 29 tie-high cells marked

The FIFO's area of the ECO partition, with the 29 tie-high cells marked
in red (``make eco-image``).

Not run or not judged: the spare cells were not needed; the ECO's hand-off
views are checked by ``make check-views ECO=entry_reset`` in the ECO's own
checks.
