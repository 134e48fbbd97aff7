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
