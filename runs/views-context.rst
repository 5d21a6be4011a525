Partition views in the top's context
====================================

On the release 1.0 layouts, ``make check-views`` timed the top on the
partition's hand-off views within 24.2 ps of flat timing, against a
tolerance of 25 ps (setup at ``u_part2/cfg_rdata[4]``, shift mode, slow
corner). The tolerance had already been raised from 20 ps, so we looked for
the cause instead of raising it again.

Cause
-----

The path reports of that endpoint differ at one stage, the top's balancing
buffer in front of the partition's ``clk_core`` pin (slow corner, late)::

    views  0.1165  0.1975  0.2712  1.2109 ^ u_part2_clock_balance8491/X (sg13g2_buf_4)
    flat   0.1165  0.1986  0.2530  1.1926 ^ u_part2_clock_balance8491/X (sg13g2_buf_4)

The buffer drives 115 fF either way, but 98 fF of it is the partition's own
wire from its pin to the root of its tree, 556 ohm long. The Liberty pin
lumps that wire into one capacitance, which the top's timer puts on the
buffer, where flat timing sees the wire distributed behind it. The model
then adds the wire's own delay from the pin. By the output of the first
clock buffer (``clkbuf_0_clk_core/X``) the views are 21.2 ps late, and
every path that a partition register launches or captures carries it. The
rest of the 24.2 ps is the model's output table (about 3 ps).

============== ========== ========== ============= =======================
Corner         Buffer,    At the     Endpoint,     Largest difference,
               late       first      setup / hold  setup / hold (shift)
                          clock
                          buffer
============== ========== ========== ============= =======================
slow           +18.3 ps   +21.2 ps   -24.2 / +17.8 24.2 / 21.2 ps
typ            +18.6 ps   +20.4 ps   -19.0 / +16.5 20.5 / 19.9 ps
fast           +17.2 ps   +16.3 ps   -15.3 / +13.0 16.2 / 16.0 ps
============== ========== ========== ============= =======================

The functional mode reads the same to within 1 ps. Four partition pins
have such wires: ``clk_core`` (556 ohm, 98 fF at the slow corner),
``clk_bx`` (444 ohm, 75 fF), ``scan_in[0]`` (605 ohm, 109 fF) and
``scan_in[1]`` (535 ohm, 110 fF). Every other port net is under 20 fF.
The top drives ``clk_bx`` from ``sg13g2_buf_16`` cells over 23 fF of its
own wire, so there the excess is only 4 to 7 ps. At the two scan inputs the
top's driver comes out 12 to 17 ps slow, and a second error pulls the other
way: the model counts the wire behind a data pin at its delay for a step at
the pin, while the partition's own timing and flat timing count it at the
pin's slew. At the table's own points the ``scan_in[0]`` setup of the model
lies 9.9 ps below the partition's own figure (0.52094 ns against
0.53086 ns at 96.6 ps of clock slew and 329.4 ps of data slew), exactly the
growth of that wire's delay from a step to that slew.

Fix
---

``make handoff`` now writes the partition's Liberty as before and then
moves it to the top's context at each corner. The top is timed on that
first model and flat, and the partition alone with each input driven at
the slew that the top gives it (``flow/handoff_context.tcl``). For every
input, the excess of the views over flat timing is taken at the output of
the first cell behind the pin, with the wire counted as the model counts
it, and ``scripts/model_context.py`` takes it off the arcs that a clock pin
starts or checks and off the checks of each data pin. The move is the
middle of the four instances' figures.

======================= ======== ======== ========
Late move, rising edge  slow     typ      fast
======================= ======== ======== ========
``clk_core``            21.2 ps  20.4 ps  16.4 ps
``clk_bx``               5.6 ps   3.0 ps   1.0 ps
``scan_in[0]``          12.7 ps  10.5 ps   8.8 ps
``scan_in[1]``          12.3 ps   9.5 ps   7.8 ps
======================= ======== ======== ========

No other pin moves by more than 0.1 ps. The largest distance of one
instance from the move is 4.0 ps (``scan_in[0]``, fast corner), and 1.5 ps
at a clock pin.

Result
------

==================== ================ ===============
Mode and corner      Before           After
==================== ================ ===============
func slow            24.0 / 21.2 ps   3.9 / 3.9 ps
func typ             20.5 / 19.9 ps   3.8 / 3.4 ps
func fast            16.2 / 16.0 ps   2.2 / 3.6 ps
shift slow           24.2 / 21.2 ps   3.9 / 3.9 ps
shift typ            20.5 / 19.9 ps   3.8 / 3.4 ps
shift fast           16.2 / 16.0 ps   2.2 / 3.6 ps
==================== ================ ===============

The figures are the largest setup and hold differences over every block
pin and the top's 200 worst endpoints. At ``u_part2/cfg_rdata[4]`` the
difference is now -3.0 ps for setup and -0.6 ps for hold (shift, slow), and
every clock's worst slack agrees within 3.8 ps. What is left is the one
model for four instances and the tables read between their points (up to
3.3 ps at pins with short wires), 8.8 ps together, so the check's tolerance
is now 10 ps. The release 1.0 views as built before the move fail it at
more than 400 endpoints in every mode and corner.

``tests/test_views.sh`` adds a small block with a long wire behind ``d[0]``:
its plain model fails the check (13.5 ps at ``d[1]``, which shares the
top's driver), and the moved one passes (5.9 ps).

Not run
-------

``make handoff`` was not run while the release was being rebuilt. The
views recipe was run through make's own expansion of it, with the views
written to a folder of their own, on the views of that rebuild, and
``make check-views`` was run on those. The top's hand-off Liberty was
written again on the moved partition models and passes the port check, but
nothing compares it with flat timing. The ECO's views were not built.
Sign-off is not affected, since the top's own runs use the partition views
of ``flow/abstract.tcl``, which did not change.
