Release 1.3.1 rebuilt from its own commit
=========================================

Release 1.3.1 is the 115 MHz product. ``make release-1.3.1`` clones its
commit (``769956d``) into ``build/releases/1.3.1/tree``, with a build
folder of its own and no lock folder beside it, and runs that commit's
``make signoff`` and ``make check-views`` there. Their record checks
compare the rebuild with the commit's own run table, as for the earlier
releases (``runs/release-1.2-rebuild.rst``).

It ran once before the 125 MHz grade changed anything, from the main tree
at 8 threads, on 2026-12-24 from 07:59 to 08:54 UTC, beside the first
layouts at 8.00 ns.

========================= ====== ========= =========================================
Call in the release's     Exit   Time, s   Result
clone
========================= ====== ========= =========================================
``make signoff``          0      3,211     ``cdu_partition`` and ``cdu_top`` both
                                           ``SIGNOFF PASS``, record 18 of 18 each,
                                           own checks pass
``make check-views``      0      61        pass
========================= ====== ========= =========================================

The script ends with ``release_rebuild: PASS (769956d, every call exited
0)``. Its figures are release 1.3.1's: partition setup +1.854 ns, hold
+0.020 ns, 9.263 mW; top setup +0.201 ns, hold +0.090 ns, 46.533 mW. The
hand-off manifest that the rebuild wrote gives the same SHA-256 for 28 of
the 30 views as the manifest committed with release 1.3.1. The two that
differ are the GDS files, whose headers carry the time they were written.
