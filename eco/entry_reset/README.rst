Hit FIFO entries without reset (release 2.1)
============================================

A BX reset reaches the hit FIFO's entries (``gen_entry[*].stored``, 8 x 29
flops) and the core side's copy of the reset (``u_reset_sync_bx_core``)
over two branches of one net that nothing orders. In release 2.0 a core
edge that reads between the two arrivals takes a cleared entry, which is
counted as a parity error and as a received hit that was never sent.
Release 2.1 removes the entries' reset. A word read in that window is then
the one written before the reset, delivered as if it had been read one
edge earlier. The write pointer, the port register and every other
register keep their resets.

The partition is integrated, so the change is an ECO of release 2.0's
routed partition (``partition-route-18``) that keeps every cell where it
is, the clock network, the scan chains, the pins and the outline. The
top's layout (``top-route-81``) is signed off again unchanged. Release 2.0
stays buildable as it is: ``make signoff`` rebuilds and signs off release
2.0, and the ECO's targets build on its databases.

Files
-----

=============================== ================================================================
File                            Contents
=============================== ================================================================
``entry_reset.patch``           the RTL, testbench, model, cases, design files, specification,
                                interface and verification notes of release 2.1, applied to a
                                copy by ``make eco-source``
``edit.tcl``                    the netlist and placement edit on the released partition
``route.tcl``                   routing of the changed nets with every other net held
``finish.tcl``                  the final database, netlist, parasitics and antenna check
``timing.tcl``                  timing of one mode at one corner on the extracted wires
``top.tcl``                     release 2.0's top layout written again as the top's database
``eco.mk``                      the make targets, included by the Makefile
=============================== ================================================================

The sign-off configurations are ``signoff/cdu_partition_entries.toml`` and
``signoff/cdu_top_entries.toml``.

The RTL change
--------------

The patch changes three RTL files and nothing else:

- ``cdu_hit_cdc``: the entries' ``always_ff`` loses its asynchronous reset.
- ``cdu_hist_bank``: a new input ``test_mode``, and the assertion
  ``one_access`` is checked only while ``test_mode`` is 0, so that scan
  capture cycles can't fire it. The input is read only by the assertion,
  and synthesis removes it.
- ``cdu_partition``: ``test_mode`` connected to the four bank wrappers.

The netlist edit
----------------

The kit has no flip-flop without a reset pin, so in the netlist the change
is the 232 entry flops' ``RESET_B`` pins moving from the BX reset tree to
tie-high cells. ``edit.tcl`` first checks that every entry's reset comes
through buffers alone from one net, the test-mode mux after the BX reset
synchronizer. It then:

1. takes the 232 ``RESET_B`` pins off their nets;
2. removes every buffer left without a load, repeating until none is left
   (35 buffers of release 2.0's reset tree, listed in ``edit.removed``);
3. splits the entries into 29 groups of 8 that lie together, by halving
   the set along its longer side with a multiple of 8 on one side;
4. puts one ``sg13g2_tiehi`` for each group (8 loads, the kit's fanout
   limit) into the free site nearest the group's centre whose output pin
   has no Metal1 or Metal2 wire of another net over it, since those wires
   stay where they are (``edit.ties`` gives each cell's place and its
   farthest load, 42.1 um at most);
5. puts fill back into the freed and the left-over sites, and stops if any
   cell of release 2.0 has moved, turned or changed size;
6. removes the wiring of the 48 nets whose pins changed: the 29 tie nets
   and the 19 reset nets that lost a load (``edit.nets``).

The 35 output nets of the removed buffers go with them. The sign-off
command counts a net as rerouted when its wiring differs from the start,
so its figure is 83: the 48 nets routed again and the 35 nets removed.

Routing
-------

The router would move neighbouring wires and clock trunks if it were run
on the whole database. ``route.tcl`` therefore reads the edited layout as
DEF in a scratch session, makes every other net special with its wires as
special shapes, and routes the 48 nets on Metal2 to Metal5. Their wiring
alone is then spliced into the edited DEF (``scripts/def_splice.py``), so
every other net keeps every shape and TopMetal1 is not touched.

Targets
-------

====================================== ==================================================
Target                                 What it does
====================================== ==================================================
``make eco-source``                    the patched copy in ``build/eco/entry_reset/src``
``make eco-layout``                    edit, routing, final database, timing at every
                                       corner and mode, the partition's views, both GDS,
                                       synthesis of the copy
``make eco-equiv``                     the ECO's partition netlist against the patched
                                       RTL with the flow's equivalence checker
``make eco-signoff``                   both ECO sign-offs, partition first, then the
                                       own checks
``make eco-own-checks``                the project's own checks on the ECO
``make eco-image``                     pictures of the ECO's partition, tie cells marked
``make handoff ECO=entry_reset``       the ECO's hand-off views and manifest
``make check-views ECO=entry_reset``   the ECO's views against its layouts
====================================== ==================================================
