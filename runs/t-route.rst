Top level after placement: clock tree and global routing (t-cts-1 to t-route-2)
================================================================================

The top went on from a placement like t-place-4 (t-place-5, WNS +0.013 ns on
the RTL of this commit) through the clock tree with the tile views rewritten
from the routed tile, and stopped in global routing. No detailed route, GDS or
sign-off run of the top exists yet.

====== ========================================== ========== ========= ========= ===========
Run    Stage and change                           WNS (ns)   TNS (ns)  Hold (ns) Overflow
====== ========================================== ========== ========= ========= ===========
c2     clock tree, buf_4 and buf_8                -26.896    -6,716    -0.284
c3     buf_8 root, rows over the SRAMs blocked    -21.931    -6,508    +0.028
c5     c3 with a hold margin of 0.05 ns           -15.214    -2,657    +0.015
r1     global route on c5, the tile's layer                                      not converged,
       adjustments                                                               stopped
r2     global route, Metal2 0.4, Metal3 0.3                                      not converged,
                                                                                 stopped
probe  3 iterations, congestion allowed                                          283,105
====== ========================================== ========== ========= ========= ===========

The probe's overflow is on Metal3 158,562, Metal5 62,090, Metal2 42,458,
Metal4 16,816 and TopMetal1 3,179.

The cause is the floorplan, not the tree or the router. The band under the
tiles is 227 um of rows, less than the 250 um of the plan, and only two rows
(7.56 um) lie above each snapshot SRAM, all taken by its 64 data registers.
After the tree the corridor between the SRAMs is at 97 to 103% of its rows and
its neighbours at 82 to 96%, so every cell that the tree or repair adds is
legalized up to 1.3 mm away, past an SRAM. Average displacement reached 36 to
137 um and wire length grew 44 to 69%, and the stretched nets, with slews of
up to 7 ns, give the -15 to -27 ns of WNS. In routing, 70% of the overflow
lies over the tiles, whose routing is blocked, and the rest in the band
between x = 2,000 and 4,000 um over the SRAMs, where only a 32 um strip and
Metal5 carry east-west wires.

The next floorplan must give the band more height (the die grows with it at
the fixed 4.5 aspect) or move logic out of the corridor, and must leave the
tree and repair their usual 15 to 20% of area; the outline is not frozen yet.
