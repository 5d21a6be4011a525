Odd parity as a metal-only ECO
==============================

Release 1.0 checks even parity on the hit word, and the TDC group sends odd
parity. We made the change as a metal-only ECO of the released partition
``partition-route-14`` (layout ``eco-odd-parity``) and signed off both
levels under their ECO configurations: the partition in ``signoff-12`` and
release 1.0's top layout ``top-route-68``, unchanged, in ``signoff-13``.
Both are ``SIGNOFF PASS``. The runs were made on the working build of
commit ``197a8d8``, with release 1.0 rebuilt by ``make signoff`` beside it
(both levels ``SIGNOFF PASS`` again, record check 18 of 18 at both).

The edit
--------

The edit found release 1.0's structure as the design review expected it
(case P1) and took the nearest unused spare inverter. From the stage's
log::

    edit: parity tree ends in _37569_ (sg13g2_xnor2_1), net _15667_ drives 2 entries and buffer rebuffer4249, which drives 6
    edit: spare spare_4_1 (sg13g2_inv_2) at 70.32 um from the tree gate, input on spare_4_low
    edit: changed nets _15667_ eco_parity_odd spare_4_low

Three nets change. ``_15667_`` now runs from the XNOR2 to the inverter's
input, the new net ``eco_parity_odd`` from the inverter to the two entry
flops and the buffer ``rebuffer4249``, and the cluster's tie-low net
``spare_4_low`` loses the inverter's input. The buffer's own net, which
feeds the other six entries, keeps its wires.

Routing
-------

In the scratch session every other net, 37,064 of them, was held as
special wiring, and the three nets were routed on Metal1 to Metal3. The
router found nothing to mend, and its own check was empty::

    route: 37064 nets held as 657905 special shapes, 3 nets to route: _15667_ eco_parity_odd spare_4_low
    [INFO GRT-0018] Total wirelength: 258 um
    [INFO GRT-0014] Routed nets: 3
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 193 um.
    Total number of vias = 24.
    def_splice: wiring of 3 nets copied into build/eco/odd_parity/cdu_partition/eco.def: _15667_ eco_parity_odd spare_4_low

.. image:: images/eco-odd-parity-before.png
   :width: 300
   :alt: Release 1.0: the parity tree's output net and the spare cluster's tie-low net

.. image:: images/eco-odd-parity-after.png
   :width: 300
   :alt: The ECO: the tree's output to the spare inverter, the inverter to the entries and buffer, and the tie-low net

The pictures show the cells of the 80 x 65 um around the change with only
the changed nets' wiring, release 1.0 on the left and the ECO on the right
(``scripts/flow_image.py --window 255 195 335 260 --nets ...`` on each final
DEF). The spare cluster sits on the left, the parity tree's XNOR2 on the
right, and the entry flops above it.

The wiring uses Metal2 (53 um) and Metal3 (140 um), with one short Metal1
jog at the XNOR2's pin, 14 Via1 and 10 Via2. The final DEF differs from
release 1.0's only in the three nets' entries and in how the via
definitions are written, and the antenna check on the final wires found
no violation.

A first version of the scratch session grew the router's small patches
that are odd in both directions by one grid step, since DEF writes special
wiring as paths. The grown shapes gave the router four spacing markers of
its own on held nets, and obstructions in their place gave 10,108 markers
(shorts with the nets' own wires). Holding the patches as they are and
removing the held wiring before the DEF is written gave none.

Timing
------

The ECO's layout was timed at every corner and in both modes on the
flow's extraction, each in a session of its own (``make eco-timing``). The
worst slacks are those of release 1.0 in every mode and corner; the
parity path has about 21 ns to spare::

    func  slow_1p08V_125C  setup worst 2.228 tns 0.000  hold worst 0.312 tns 0.000  electrical misses 0
    func  typ_1p20V_25C    setup worst 4.142 tns 0.000  hold worst 0.176 tns 0.000  electrical misses 0
    func  fast_1p32V_m40C  setup worst 4.640 tns 0.000  hold worst 0.099 tns 0.000  electrical misses 0
    shift slow_1p08V_125C  setup worst 3.030 tns 0.000  hold worst 0.313 tns 0.000  electrical misses 0
    shift typ_1p20V_25C    setup worst 5.204 tns 0.000  hold worst 0.176 tns 0.000  electrical misses 0
    shift fast_1p32V_m40C  setup worst 6.454 tns 0.000  hold worst 0.099 tns 0.000  electrical misses 0

======================================= =============== ===============
Parity flag at the eight entries        Release 1.0     ECO
======================================= =============== ===============
setup slack, slow corner, ``func``      21.48 ns        21.33 ns
hold slack, fast corner, ``func``       0.43 ns         0.48 ns
======================================= =============== ===============

Sign-off
--------

The ``[frozen]`` check of the partition compared the ECO's layout with
release 1.0's final DEF, and the top's compared release 1.0's top layout,
read into a new database and written again, with the original. Excerpts::

    signoff-12, cdu_partition_parity
    PASS  frozen       13 of 13 items passed
      placement, base_layers, clock_tree, ports, pins, pin_order, outline,
      layer/Metal4, Metal5, TopMetal1, Via3, Via4, TopVia1: 0 changes
    PASS  goals        7 of 7 items passed
      cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
      nets_rerouted 3 (at most 3)
    SIGNOFF PASS cdu_partition_parity: 30 passed; not applicable: rebuilt, levels, faults, record

    signoff-13, cdu_top_parity
    PASS  frozen       22 of 22 items passed
      ports, netlist, logic, clock_tree, placement, base_layers, pins,
      pin_order, outline and all seven metal and six via layers: 0 changes
    PASS  levels       1 of 1 items passed
      cdu_partition: build/signoff/cdu_partition_parity/report.json says PASS
    PASS  goals        9 of 9 items passed
      every change figure 0 (at most 0)
    SIGNOFF PASS cdu_top_parity: 31 passed; not applicable: rebuilt, faults, record

Both runs used ``--record``, so their figures are new rows of
``runs/signoff.csv`` and the record check did not compare them. The
sign-off command refuses a ``[frozen]`` start that is the final layout's
own file, and a plain copy of the top's DEF was refused the same way. The
top's ECO database is therefore release 1.0's top DEF read into a new
database and written again, as the partition's is; the two DEFs differ
only in how the via definitions are written.

On the patched copy the testbench reaches 830 of 832 lines and 275 of 277
branches of the partition, and catches 26 of 30 and 20 of 20 mutants at
the partition and 27 of 30 and 18 of 20 at the top. The survivors are
release 1.0's (*Parsnip-CDU verification*). The eleven bench runs take
23.5 s together.

The parity case
---------------

``make eco-parity-case`` runs the patched testbench's ``parity`` run on the
routed partition netlists, all four partitions from the named netlist, with
the kit's cell models and no delays. It fails on release 1.0's and passes
on the ECO's::

    parity_case: PASS (build/flow/cdu_partition/final.v: BENCH FAIL (136 errors) in 2 s, ..., as expected)
    parity_case: PASS (build/eco/odd_parity/cdu_partition/final.v: BENCH PASS in 1 s, ..., as expected)

On release 1.0's netlist the first error is the first road packet after
the bit flips (``header 20000000, expected 01100000``): every good word is
dropped as a parity error there, so no cluster reaches the store. The
script itself fails when the verdict is not the expected one (``--expect
pass`` on release 1.0's netlist exits 1) and when the run can't be judged.

Own checks
----------

``make eco-own-checks`` passed on the ECO's layouts: flat timing at the
slow corner +0.728 ns setup and +0.233 ns hold, at the fast corner +2.169
and +0.098 ns, with a core-clock skew of 0.351 and 0.363 ns; hold buffers
0.66% and 7.23% of cell area; IR split 0.832% on VDD and 0.568% on VSS of
3%; scan shift through 16 and 72 chains; the four-state run on the
patched RTL and on the routed netlists; no excluded cell; the spare check
with one spare used (``spare_4_1``, cluster 4, A on ``_15667_``, Y on
``eco_parity_odd``); the parity case as above; and ``make check-views
ECO=odd_parity``, whose largest difference is 4.0 ps (``u_part0/scan_in[0]``,
slow corner) against its 10 ps tolerance.

Not checked
-----------

* The parity case runs without delays at gate level, and it leaves out a
  bad word at the second ``clk_bx`` edge after ``rst_bx_n`` rises, which
  would race the reset release there.
