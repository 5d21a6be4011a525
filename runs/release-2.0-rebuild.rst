Release 2.0 rebuilt from its own commit
=======================================

Release 2.0 is the single-port derivative, and release 2.1 is an ECO of
its routed partition. ``make release-2.0`` clones its commit (``3d336af``)
into ``build/releases/2.0/tree``, with a build folder of its own and no
lock folder beside it, and runs that commit's ``make signoff`` and ``make
check-views`` there. Their record checks compare the rebuild with the
commit's own run table, as for the earlier releases
(``runs/release-1.4-rebuild.rst``).

It ran once before anything of release 2.1 was built, from the main tree
at 8 threads, on 2026-12-24 from 20:53 to 22:02 UTC, beside the first ECO
layouts, the crossing check and the function work.

========================= ====== ========= =========================================
Call in the release's     Exit   Time, s   Result
clone
========================= ====== ========= =========================================
``make signoff``          0      4,035     ``cdu_partition`` and ``cdu_top`` both
                                           ``SIGNOFF PASS``, record 18 of 18 each,
                                           own checks pass
``make check-views``      0      42        pass, largest difference 7.6 ps
========================= ====== ========= =========================================

The script ends with ``release_rebuild: PASS (3d336af, every call exited
0)``. The rebuild's final DEF and netlist of both levels are byte for byte
those of the main tree's build, from which the ECO starts
(``partition-route-18`` and ``top-route-81``). The hand-off manifest that
the rebuild wrote gives the same SHA-256 for 28 of the 30 views as the
manifest committed with release 2.0. The two that differ are the GDS
files, whose headers carry the time they were written. The ``make
signoff`` call took longer than release 2.0's own release run (1,409 s)
because it shared the machine with four other jobs.
