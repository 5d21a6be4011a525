Views: buffers at the partitions' long-wire scan pins
=====================================================

On ``top-route-73`` (the top's clock tree and power recovery,
``runs/top-clock-power.rst``) the release run's ``make check-views``
failed by 0.1 ps. The top on the views read 10.1 ps off flat timing, the
tolerance being 10 ps::

    check views cdu_top timing: func typ_1p20V_25C hold: 724 endpoints, largest difference 10.1 ps at u_part3/scan_in[0] (clk_bx)
    check views cdu_top timing: func typ_1p20V_25C hold at u_part3/scan_in[0] (clk_bx): 0.457 ns on the views, 0.447 ns flat
    check views cdu_top timing: FAIL (2 differences)

Cause
-----

One partition model serves all four instances, and each pin is moved by
the middle of the four instances' figures in the context report that
``make handoff`` writes (*Parsnip-CDU integration notes*, section on the
timing views). At ``scan_in[0]``, which has 1.1 mm of wire behind it inside
the partition, that figure depends on the cell in front of the pin. On
``top-route-70`` all four were ``sg13g2_buf_2`` hold buffers and the
farthest instance lay 0.6 ps from the middle at the typical corner. The
power recovery at global route and the ECO's hold repair of
``top-route-73`` left a different cell at each:

============ =================================== ========================
Instance     Cell in front of ``scan_in[0]``     Typical-corner context
============ =================================== ========================
``u_part0``  ``sg13g2_buf_1`` (hold buffer)      farthest instance 8.5 ps
``u_part1``  ``sg13g2_buf_1`` (repair buffer)    from the middle
``u_part2``  ``sg13g2_buf_2`` (hold buffer)
``u_part3``  ``sg13g2_buf_1`` (hold buffer)
============ =================================== ========================

With the clock-pin part of ``clk_bx`` (1.2 ps) and the tables' part, that
gave 10.1 ps at ``u_part3/scan_in[0]``.

Fix
---

The top's ECO (``flow/eco.tcl``) now puts one ``sg13g2_buf_4`` in front of
each partition's ``scan_in[0]``, ``scan_in[1]`` and ``scan_in[3]``, the
pins whose context figures reached more than 1 ps, 6 um outside the
partition's edge at the pin, and marks the buffer and its wire so that
later repairs leave them alone (``PIN_BUFFER_PINS`` in
``flow/cdu_top.mk``). It runs on the routed database of ``top-route-73``
with the ECO's usual incremental routing, as ``top-route-74``. The
partition is unchanged.

==================================== ============== ==============
Figure                               top-route-73   top-route-74
==================================== ============== ==============
context at ``scan_in[0]``, typ       8.5 ps         0.2 ps
context at ``scan_in[3]``, typ       3.6 ps         0.1 ps
context at ``scan_in[0]``, fast      8.0 ps         0.1 ps
views against flat, largest          10.1 ps (FAIL) 8.4 ps (PASS)
top's worst setup, flow's extraction +0.214 ns      +0.214 ns
top's worst hold, fast, flow's       +0.057 ns      +0.057 ns
hold buffers, share of cell area     8.65%          8.65%
standard-cell area                   413,348 um2    413,509 um2
==================================== ============== ==============

The largest difference is now 8.4 ps at ``u_part1/cfg_rdata[15]`` (fast
corner, setup), where no data-pin part is left. Most of it is the
clock-pin part of ``clk_core``, 5.8 to 6.9 ps against 0.9 to 2.4 ps on
``top-route-70``. The partition clock pins' last balancing buffers differ
in size since ``top-route-72`` (``buf_4`` to ``buf_16``), which keeps the
pins within their 0.10 ns share but makes each instance's wire behind
``clk_core`` look different to the one model. This leaves 1.6 ps of the
tolerance, and it is listed as a limit of the views.

The sign-off figures of ``top-route-74`` are those of the release run
(``runs/release-1.3.1.rst``).
