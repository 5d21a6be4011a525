Parsnip-CDU documents
=====================

Parsnip-CDU is the drift-tube cluster deconvolution core of the
second-stage muon trigger, built on IHP SG13G2 with the restricted cell
list at 125 MHz (release 1.4; release 1.3.1 is the 115 MHz grade). It is built from the partition ``cdu_partition``,
hardened once and placed four times, and the top ``cdu_top``. A new reader should start with the specification and keep
the interface at hand.

================================ ===========================================
Document                         Contents
================================ ===========================================
*Parsnip-CDU specification*      the design unit by unit, with its clocks,
                                 resets, memories, ports, scan, floorplan,
                                 power grid and clock tree, and the derivation
                                 of its main sizes and margins
*Parsnip-CDU interface*          ports, word formats, registers, resets and
                                 the outcome wherever requests meet, enough to
                                 write a testbench from
*Parsnip-CDU design review*      the failing cases found in the plan, their
                                 fixes and the runs that cover them
*Parsnip-CDU verification*       the test plan: testbench runs, reference
                                 model, coverage and the sign-off checks
*Parsnip-CDU integration notes*  what an integrator needs at each boundary:
                                 pin sides, views, power, port budgets and
                                 timing exceptions
*Parsnip-CDU release notes*      what a release contains, its figures against
                                 the targets, deviations and open items
================================ ===========================================
