Integration notes
=================

mendipite-acq is handed to chip integration as one hard block, placed in the
strip between the tracking-channel array (north) and the processor subsystem
(south). This page lists what the chip must provide and what it receives.
Port behaviour and registers are in the interface specification.

What the chip must provide
--------------------------

================================ ===========================================================
Item                             Requirement
================================ ===========================================================
``clk``                          120 MHz, driven by a cell no weaker than ``sg13g2_buf_8``
``axi_aclk``                     ``clk`` divided by two, rising with every second rising
                                 edge of ``clk``; the skew between the two pins must stay
                                 within 150 ps at each corner, because the AXI-to-core
                                 transfer has no synchronizer and the block's SDC allows
                                 exactly that much (source latency of -0.15 and +0.15 ns)
``sample_clk``                   16.384 MHz from the RF front end, asynchronous to ``clk``
Resets                           every clock running while its reset is asserted, for at
                                 least the minimum lengths of the specification (64 ``clk``,
                                 16 ``axi_aclk`` and 8 ``sample_clk`` cycles)
Chip grid                        TopMetal2 straps of 10 um per net at a 75.6 um pitch,
                                 running east-west across the whole block and fed at both
                                 ends of every strap; the block's IR-drop share (1.5% at
                                 the top, 1.5% in each tile) assumes this width, and the
                                 kit platform's 2.2 um straps would take 1.9% in TopMetal2
                                 alone
Signals over the block           none on TopMetal2, which belongs to the chip grid
================================ ===========================================================

Port budgets
------------

The block's SDC holds every port to the budgets below, counted from the mean
clock arrival at the block's registers (the sample input from the clock pin).

================ ======================= =============== ===============
Ports            Edge                    Input delay     Output delay
================ ======================= =============== ===============
``sample_data``  west                    24 ns           
``s_axi_*``      south                   8.3 ns          8.3 ns
``irq``          south                                   4.2 ns
``cand_*``       north, middle channel   3.3 ns          3.3 ns
``scan_*``       south                   40% of chain    40% of chain
================ ======================= =============== ===============

Loads are 20 fF on ``s_axi_*`` and ``irq`` and 10 fF elsewhere, and every
input is driven by ``sg13g2_buf_4`` or stronger.

Scan
----

The block has 20 chains, each on one clock, with no lockup latches.

========== ================ ================================
Chains     Clock            Where
========== ================ ================================
0 to 15    ``clk``          tile t holds chains 4t to 4t+3
16, 17     ``clk``          top level
18         ``axi_aclk``     top level
19         ``sample_clk``   top level
========== ================ ================================

``scan_mode`` is 1 in every test mode and bypasses every reset synchronizer,
so the reset pins act directly on every flop. ``scan_en`` is timed as an input
at 40% of the 40 ns shift clock.

What the chip receives
----------------------

``make`` builds every hand-off view from the repository: the GDS of the tile
and of the top, the block's abstract (LEF) and timing views (Liberty at the
slow, typical and fast corners, each written in a session with one corner
loaded), the final netlists, SPEF and SDC. The tile's port budgets and pin
assignment are in doc/plan.rst, and its timing views are written from an SDC
without a driving cell, so they count no port driver into their arcs.
