Release 1.4 rebuilt from its own commit
=======================================

Release 1.4 is the two-port 125 MHz product. ``make release-1.4`` clones
its commit (``0f40a9f``) into ``build/releases/1.4/tree``, with a build
folder of its own and no lock folder beside it, and runs that commit's
``make signoff`` and ``make check-views`` there. Their record checks
compare the rebuild with the commit's own run table, as for the earlier
releases (``runs/release-1.3.1-rebuild.rst``).

It ran once before the single-port derivative changed the design, from
the main tree at 8 threads, on 2026-12-24 from 15:11 to 16:13 UTC, beside
the first single-port layouts and the function work.

========================= ====== ========= =========================================
Call in the release's     Exit   Time, s   Result
clone
========================= ====== ========= =========================================
``make signoff``          0      3,655     ``cdu_partition`` and ``cdu_top`` both
                                           ``SIGNOFF PASS``, record 18 of 18 each,
                                           own checks pass
``make check-views``      0      55        pass, largest difference 7.3 ps
========================= ====== ========= =========================================

The script ends with ``release_rebuild: PASS (0f40a9f, every call exited
0)``. Its figures are release 1.4's: partition setup +1.249 ns, hold
+0.097 ns, 9.464 mW; top setup +0.199 ns, hold +0.107 ns, 47.916 mW. The
hand-off manifest that the rebuild wrote gives the same SHA-256 for 28 of
the 30 views as the manifest committed with release 1.4. The two that
differ are the GDS files, whose headers carry the time they were written.
The ``make signoff`` call took longer than release 1.4's own release run
(1,525 s) because it shared the machine with two other jobs.
