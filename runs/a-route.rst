Partition to GDS and its first sign-off runs (a-route-1, a-route-2)
===================================================================

The placed tile of a-place-2 went through the clock tree (clusters of 8,
buffers every 100 um), repair at the slow and fast corners with the SDC read
again after the tree, global routing on Metal2 to Metal5 (Metal1 left to
pins and rails), antenna repair, detailed routing, plain fill and the GDS
stream, and then through a whole `signoff run`.

a-route-1 routed clean, but sign-off found three things that the flow's own
reports did not show::

    fail slew/func/typ_1p20V_25C: 197.97 ps (at most 150), u_fft.u_twiddle_16.im_sine_high[8]/CLK; 1 of 2736 pins over

and SRAM input slews of 0.63 ns against the macros' 0.595 ns, with a hold of
-0.231 ns at an SRAM B_ADDR pin in our own extraction. The tree builder had
left one register on a trunk net and had balanced the SRAM clock pins with
chains of delay buffers, which made them 30 to 120 ps late against their data
registers (design review DR-11). a-route-2 moves stray registers to the
nearest leaf net, lifts each SRAM clock pin up its chain and removes the
buffers left driving nothing, raises the hold margin to 0.1 ns, and repairs
SRAM pins with a 40% slew margin.

==================================== ============ ============
Figure (sign-off, extracted)         a-route-1    a-route-2
==================================== ============ ============
Setup slack, worst mode and corner   +0.264 ns    +0.144 ns
Hold slack, worst mode and corner    +0.038 ns    +0.026 ns
Clock slew at typical, worst         198 ps       48 ps
Global-route overflow                0            0
Router and KLayout DRC markers       0            0
LVS                                  clean        clean
Standard-cell area                   442,250 um2  442,450 um2
Wire length                          1.248 m      1.248 m
==================================== ============ ============

From a-route-2's run::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  parasitics   0 of 3 items passed
    SIGNOFF FAIL acq_tile (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, parasitics, record

The function checks failed because the top's bench, which tests the tile
where it stands, had a workload case whose two searches began at different
blocks, and a top assertion that fired before reset in gate simulation; both
are fixed since, and the bench passes, but the whole tile run has not been
repeated, so power, IR drop, gate simulation, coverage and mutants of the tile
are still unjudged. parasitics reads 5 of 29,187 nets (rd_power bits 0, 1,
7, 10 and 16) as partly extracted; four of them end in a router patch on
Metal2, and the cause is not found yet. DRC ran without the density rules.

.. image:: images/tile_final.png
