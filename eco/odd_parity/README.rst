Odd parity on the hit port
==========================

The TDC group sends odd parity: a hit word is good when the XOR of its 32
bits is 1. Release 1.0 checks even parity, so it drops every good word as
a parity error and passes every word with one bit flipped. This change
makes a word whose XOR is 0 count in ``PARITY_ERRORS`` and be dropped, as
a bad word is in release 1.0, and changes nothing else at the ports, in the
registers or at the top. It is a metal-only ECO of release 1.0's routed
partition (``partition-route-14``), so all four partitions get it, and the
top's layout (``top-route-68``) is signed off again unchanged.

Release 1.0 stays buildable as it is: ``make signoff`` rebuilds and signs
off release 1.0, and the ECO's targets build on top of its databases.

Files
-----

=============================== ================================================================
File                            Contents
=============================== ================================================================
``odd_parity.patch``            the RTL, reference model, case generator, cases and testbench
                                of the change, applied to a copy by ``make eco-source``
``edit.tcl``                    the netlist edit on the released partition database
``route.tcl``                   routing of the changed nets with every other net held
``finish.tcl``                  the final database, netlist, parasitics and antenna check
``timing.tcl``                  timing of one mode at one corner on the extracted wires
``eco.mk``                      the make targets, included by the Makefile
=============================== ================================================================

The sign-off configurations are ``signoff/cdu_partition_parity.toml`` and
``signoff/cdu_top_parity.toml``.

The edit
--------

Synthesis merged the even-parity inversion into the parity tree's last
gate, an XNOR2, whose output drives the parity flag of two FIFO entries
and a buffer that drives the other six. The edit takes the nearest unused
spare inverter of drive 2 (``spare_4_1``, 70 um from the XNOR2), moves its
input from the cluster's tie-low net onto the XNOR2's output and makes it
drive that net's former loads, the buffer included, on a new net
``eco_parity_odd``. The buffer's own net keeps its wires. The edit checks
this structure first and stops if the released netlist differs from it.

Three nets change: the XNOR2's output, ``eco_parity_odd`` and the tie-low
net ``spare_4_low``, which loses one pin. No cell is added, removed,
moved, resized or turned, fill and decaps included, and the clock network
and the scan chains are not touched. The spare's ``dont_touch`` is cleared
for good, the tie net's only while it loses the pin.

The router would move neighbouring wires and clock trunks if it were run
on the whole database. ``route.tcl`` therefore reads the edited layout as
DEF in a scratch session, makes every other net special with its wires as
special shapes, and routes the three nets on Metal1 to Metal3 with Via1
and Via2 only. Their wiring alone is then spliced into the edited DEF
(``scripts/def_splice.py``), so Metal4, Metal5, TopMetal1 and their vias
keep every shape, and so does every other net on the lower layers.

Targets
-------

==================================== ==================================================
Target                               What it does
==================================== ==================================================
``make eco-source``                  the patched copy in ``build/eco/odd_parity/src``
``make eco-layout``                  edit, routing, final database, timing at every
                                     corner and mode, the partition's views, both GDS,
                                     synthesis of the copy
``make eco-signoff``                 both ECO sign-offs, partition first, then the
                                     own checks
``make eco-own-checks``              the project's own checks on the ECO
``make eco-parity-case``             the parity case on release 1.0's and the ECO's
                                     routed partition netlists
``make handoff ECO=odd_parity``      the ECO's hand-off views and manifest
``make check-views ECO=odd_parity``  the ECO's views against its layouts
==================================== ==================================================
