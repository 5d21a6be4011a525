Correlation of the flow's timing with sign-off's
================================================

The top passed ``signoff-3`` at +0.101 ns setup and +0.034 ns hold after an
ECO that repaired to 0.20 ns setup and 0.08 ns hold margins. Those margins
came from one run's difference on two endpoints. We now compare the flow's
slack with sign-off's on the same endpoints with
``scripts/correlate_slack.py``, which times ``final.odb`` the way the ECO
does (one corner per session, the flow's SPEF scaled by 1.12 and 0.88) and
reads the slack of every endpoint from sign-off's own tables. The difference
is flow minus sign-off, so a positive difference is what a margin must cover.

Before: the layouts of ``signoff-4`` and ``signoff-5``
------------------------------------------------------

The 20 worst endpoints of the flow at each corner, in ns:

============= ============ ========= ============= ================ ===================
Level         Check        Flow      Sign-off      Largest diff.    At sign-off's worst
============= ============ ========= ============= ================ ===================
``cdu_top``   slow setup   +0.211    +0.101        +0.140           +0.126
``cdu_top``   slow hold    +0.379    +0.379        +0.009           +0.000
``cdu_top``   fast setup   +2.112    +1.935        +0.199           +0.177
``cdu_top``   fast hold    +0.123    +0.034        +0.062           +0.151
partition     slow setup   +2.341    +2.420        -0.068           -0.080
partition     fast hold    +0.017    +0.017        +0.001           -0.000
============= ============ ========= ============= ================ ===================

Sign-off's worst hold endpoint at the top, ``u_filer.write_address_high[0]``
(SCD, shift mode), read +0.185 ns in the flow and +0.034 ns at sign-off. The
0.08 ns margin did not cover it, and it passed only because the flow had
slack to spare there.

Causes
------

Three causes were found, each checked on the same layout.

1. Via resistance. The platform's estimates set Via1 to Via4 at 2 ohm,
   TopVia1 at 0.4 ohm and TopVia2 at 0.22 ohm, and the extractor takes its
   via values from the same technology. The kit's LEF and sign-off use 20,
   4 and 2.2 ohm. Our nets' resistance was about 5 times lower than
   sign-off's (median). On the clock branch to the worst hold endpoint above,
   one buffer-to-buffer net took 0.192 ns in the flow and 0.319 ns at
   sign-off.
2. Port budgets. The flow read its constraints before the wires, so the
   reference register of each port budget was chosen from arrivals without
   wires. Sign-off reads the wires first. Port paths moved by about 0.15 ns
   at the slow corner and 0.07 ns at the fast one.
3. The router's extractor gives about 4% more capacitance than sign-off's on
   the same DEF, which leaves the flow slightly pessimistic. No change.

Fix
---

``extract_wires`` in the flow's common script sets the LEF's cut
resistances only while extracting, and the ECO reads its constraints again
once the wires are in. On the same layout, the largest differences at the
top fell to +0.008 ns in slow setup and +0.011 ns in fast hold on the 20
worst endpoints (+0.031 ns within 0.3 ns of the worst). On the partition the
fast hold difference stayed within +0.004 ns.

The ECO margins of both levels are now 0.05 ns for setup and 0.05 ns for
hold. That covers the largest difference measured after the fix with 20 ps
to spare. The hold margin costs far fewer buffers than the 0.08 ns before,
most of which went on scan paths (658 of the top's 4,128 hold buffers, up
from 48 before the ECO).

After: the final layouts
------------------------

``make correlate`` on the final layouts against ``signoff-6`` (partition)
and ``signoff-9`` (top), the 20 worst endpoints of the flow at each corner,
in ns. Endpoints at scan-enable pins, which every sign-off mode holds by
case analysis, are left out.

============= ============ ========= ============= ================ ===================
Level         Check        Flow      Sign-off      Largest diff.    At sign-off's worst
============= ============ ========= ============= ================ ===================
``cdu_top``   slow setup   +0.287    +0.312        +0.012           -0.024
``cdu_top``   slow hold    +0.187    +0.334        +0.005           +0.004
``cdu_top``   fast setup   +2.170    +2.251        -0.081           -0.081
``cdu_top``   fast hold    +0.040    +0.086        +0.005           +0.004
partition     slow setup   +2.227    +2.292        -0.058           -0.064
partition     slow hold    +0.312    +0.309        +0.006           +0.004
partition     fast setup   +4.640    +4.682        +0.017           -0.014
partition     fast hold    +0.099    +0.098        +0.002           +0.001
============= ============ ========= ============= ================ ===================

No difference exceeds 0.017 ns, so the ECO margins of 0.05 ns cover the
correlation with more than 30 ps to spare at both levels and corners.

On the stores-apart layout
--------------------------

``make correlate`` on ``top-route-68`` against ``signoff-11``, as above:

============= ============ ========= ============= ================ ===================
Level         Check        Flow      Sign-off      Largest diff.    At sign-off's worst
============= ============ ========= ============= ================ ===================
``cdu_top``   slow setup   +0.628    +0.730        -0.009           -0.084
``cdu_top``   slow hold    +0.173    +0.333        -0.324           +0.005
``cdu_top``   fast setup   +2.098    +2.074        +0.027           +0.025
``cdu_top``   fast hold    +0.103    +0.104        +0.001           -0.000
============= ============ ========= ============= ================ ===================

The flow's 20 worst slow-corner hold endpoints are now the road outputs,
which the flow reads 0.328 ns worse than sign-off at every one of them, and
its worst slow setup endpoint a road port register behind ``road_ready``,
0.183 ns worse. Both count from the mean clock arrival, and the flow, with
both corners loaded, takes the register nearest the mean at both corners
as its reference, where sign-off takes it at one corner; the difference is
on the flow's side, so the flow repairs these ports more than sign-off
asks. At the endpoints that bind at sign-off the two agree within 0.027 ns,
inside the ECO margins of 0.05 ns.
