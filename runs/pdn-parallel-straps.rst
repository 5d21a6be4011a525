Power grid: Metal5 straps beside the rails
==========================================

Stage: power grid of the partition, on the floorplan with the four history
banks placed. Netlist: the first synthesis of the partition.

What failed
-----------

The first grid put the Metal1 rails, the horizontal Metal5 straps and the
vertical TopMetal1 straps into one grid and joined Metal1 to Metal5. The grid
builder stopped before building anything::

    [WARNING PDN-0178] Remaining channel (7.6800, 532.7600) - (1092.4800, 1391.2600) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Metal1 and Metal5 both run horizontally, so no via can join them. Joining the
rails to TopMetal1 instead still failed for one net whenever Metal5 straps
were in the same grid, whatever their width, pitch or offset, including
offsets that put the straps between the rails.

Fix
---

The grid is built in two passes (``flow/pdn.tcl``). The first builds the
rails and the TopMetal1 straps and joins them directly. The second takes that
grid as it stands, adds the Metal5 straps joined to TopMetal1, and joins the
banks' Metal4 supply stripes (``VDD!``, ``VDDARRAY!``, ``VSS!``) to Metal5 in a
macro grid. The top adds its TopMetal2 straps in the second pass as well. The
second pass joins only to pin shapes of the first, so the first pass always
makes its TopMetal1 straps pins, at the top too.

============================== ============== =================
Check                          one grid       two passes
============================== ============== =================
grid built                     no (PDN-0179)  yes
``check_power_grid`` VDD, VSS  not run        all shapes joined
bank supply pins joined        no             yes
============================== ============== =================

Not checked
-----------

Static IR drop is not judged at this stage. The strap widths and pitches
(Metal5 2.0 um at 30.24 um, TopMetal1 4.0 um at 75.6 um) are a first choice
and wait for sign-off's drop analysis against the 1.5% share of each level.
