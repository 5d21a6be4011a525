Release 1.1 rebuilt from its own commit
=======================================

Release 1.1 is release 1.0's layout with the odd-parity ECO on it, so its
commit (``38aaa53``) builds release 1.0 with ``make signoff`` and then the
ECO with ``make eco-signoff``. Once the main tree held odd parity, that
commit could no longer be judged against the project's locked testbench,
which is release 1.1's. ``make release-1.1`` therefore clones the commit
into ``build/releases/1.1/tree``, with a build folder of its own and no
lock folder beside it, and runs that commit's own targets there. Their
record checks compare the rebuild with the commit's own run table.

We ran it from the main tree at commit ``74a14eb``, at 8 threads, side by side with the
baseline run of release 1.2 and the power work, from 13:30 to 15:22 UTC.

================================ ====== ========= =========================================
Call in the release's clone      Exit   Time, s   Sign-off runs
================================ ====== ========= =========================================
``make signoff``                 0      3,735     ``cdu_partition`` and ``cdu_top`` both
                                                  ``SIGNOFF PASS``, record 18 of 18 each
``make eco-signoff``             0      2,928     ``cdu_partition_parity`` and
                                                  ``cdu_top_parity`` both ``SIGNOFF PASS``,
                                                  record 18 of 18 each, own checks pass
``make handoff ECO=odd_parity``  0      23        views of both levels
================================ ====== ========= =========================================

The script ends with ``release_rebuild: PASS (38aaa53, every call exited
0)``. The hand-off manifests that the rebuild wrote give the same SHA-256
for 28 of the 30 views of each hand-off as the manifests committed with
release 1.1 (commit ``38133b8``). The two that differ are the GDS files,
whose headers carry the time they were written. The layouts themselves
were not compared byte by byte this time. The times are longer than in
the release run of 1.1 (2,483 s and 2,563 s) because the machine was
shared with the other runs.
