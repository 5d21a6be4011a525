Release 1.2 rebuilt from its own commit
=======================================

``make release-1.2`` clones release 1.2's commit (``2b6e27b``) into
``build/releases/1.2/tree``, with a build folder of its own and no lock
folder beside it, and runs that commit's ``make signoff`` and ``make
check-views`` there. Their record checks compare the rebuild with the
commit's own run table, as for the earlier releases
(``runs/release-1.1-rebuild.rst``).

We ran it from the main tree at commit ``5b3162f``, at 8 threads, on
2026-12-23 from 18:38 to 19:29 UTC, side by side with the work on the
hit FIFO crossing.

========================= ====== ========= =========================================
Call in the release's     Exit   Time, s   Result
clone
========================= ====== ========= =========================================
``make signoff``          0      3,063     ``cdu_partition`` and ``cdu_top`` both
                                           ``SIGNOFF PASS``, record 18 of 18 each,
                                           own checks pass
``make check-views``      0      34        pass
========================= ====== ========= =========================================

The script ends with ``release_rebuild: PASS (2b6e27b, every call exited
0)``. The final DEF, netlist and SPEF of both levels are byte-identical to
those of release 1.2's working build (layouts ``partition-route-15`` and
``top-route-69``). The hand-off manifest that the rebuild wrote gives the
same SHA-256 for 28 of the 30 views as the manifest committed with release
1.2. The two that differ are the GDS files, whose headers carry the time
they were written.
