Top level through placement (t-place-1 to t-place-4)
=====================================================

The top was placed on the tile's abstract and timing views from a-place-2,
with the top's RTL synthesized to 16,145 cells (14,019 without buffers and
ties). The outline came out at 6,089.76 x 1,353.24 um, an aspect of 4.50, with
channels of 29.76 um between the tiles and a band of 242 um under them.

t-place-1 stopped in the first detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  wire7173
    [INFO DPL-0035]  wire7188
    [ERROR DPL-0036] Detailed placement failed.

repair_design had split the long wires of the candidate link, which leave
through the middle channel to the north edge, and put the buffers in the
channel, where no rows exist. We let the legalizer carry such buffers down to
the band (a maximum displacement of 1,500 by 1,300 um).

t-place-2 completed at WNS -0.002 ns, a recovery path from the core reset's
last delay stage across the band, but the slew report showed the scan_mode
net unbuffered::

    _20587_/A                               2.51    5.47   -2.96 (VIOLATED)
    _25160_/A                               2.51    5.45   -2.94 (VIOLATED)

scan_mode is held by case analysis in both sign-off modes, and repair leaves
a held input alone, yet it reaches every reset bypass multiplexer along the
6 mm band. t-place-3 freed it for the whole placement, which built its tree
but also timed its paths through the bypass multiplexers to every reset pin
(WNS -0.993 ns, TNS -44.7 ns, none of them paths in either sign-off mode).
t-place-4 frees it for repair_design only and holds it again for timing
repair.

============================ ========== ========== ========== ==========
Figure                       t-place-2  t-place-3  t-place-4  target
============================ ========== ========== ========== ==========
WNS (ns)                     -0.002     -0.993     +0.008
TNS (ns)                     -0.002     -44.728    0
Worst hold, unrepaired (ns)  -0.369     -0.471     -0.471
Worst slew over limit (ns)   2.96       0.06       0.06       0
Standard-cell area (um2)     303,468    326,535    325,883
============================ ========== ========== ========== ==========

What is left in t-place-4 is three bit-mask pins of one snapshot SRAM at
0.66 ns against the macro's 0.60 ns slew limit, which the next repair round
with a slew margin on those pins should close. The top's four chains hold
1,215, 1,215, 101 and 47 flops (clk, clk, axi_aclk, sample_clk). Not run:
clock tree, routing, hold repair, and any sign-off check but the early one.

.. image:: images/top_place.png

Shared tie cells at the top (t-place-a, t-place-b)
==================================================

t-route-30 places 1,620 tie cells at the top, one for each constant pin. 1,333
of them hold RESET_B high on registers that have no reset in the RTL, because
every scan flop of the kit has a reset pin. The other 287 hold the snapshot
SRAMs' BIST pins low, their A_DLY pins high and one register input high. The tile's trial a-place-g shares tie
cells after global placement, at most 8 pins to a tie within a span of the
group's first pin, and t-place-a does the same at the top with a span of
50 um. t-place-b widens the span to 100 um::

    ties: sg13g2_tiehi, 1336 pins on 198 cells, 1138 removed
    ties: sg13g2_tielo, 284 pins on 36 cells, 248 removed

Both trials ran the top's placement script alone on t-route-30's power-grid
database, with the tile views of a-route-13 that t-route-30 used. Placement
again without the change gave t-route-30's figures exactly, which are the
first column.

================================== ========== ========== ==========
Figure                             t-route-30 t-place-a  t-place-b
================================== ========== ========== ==========
Commit                             3ac4e2c    7dde9b4    d6c5fa6
Tie cells                          1,620      344        234
Standard cells, placed             18,766     17,490     17,380
Repair buffers, placement          3,046      3,046      3,046
Standard-cell area, placed (um2)   304,213    294,952    294,154
Placed wire (um)                   1,261,095  1,262,291  1,262,844
WNS, placement (ns)                -1.661     -1.666     -1.661
TNS, placement (ns)                -5.972     -5.991     -5.972
Worst hold, unrepaired (ns)        -0.628     -0.628     -0.628
================================== ========== ========== ==========

The negative slack at placement is ``scan_en`` into ``u_tile3``, which this
stage times at 40% of clk with ideal clocks, in t-route-30's placement as
well. The ties cost 0.14% more placed wire, since a shared tie reaches pins up
to 100 um apart. t-place-b places 1,386 fewer cells than t-route-30, and we
would keep it.

Not run: the clock tree, routing and sign-off of the top with shared ties,
so the cells that the later stages add are not known. Sign-off's early run on
t-place-a's placement passed (lock, sdc, constrained, exceptions).
