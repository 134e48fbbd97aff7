Partition to GDS and its sign-off runs (a-route-1 to a-route-4)
===============================================================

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


Wider tile and the readout nets (a-route-3, a-route-4)
------------------------------------------------------

a-route-3 is the tile at its new core width of 1,540.80 um (1,550.40 x
1,020.60 um, plan, Outline), built from the same RTL through the same
scripts. It met setup and hold at sign-off, but parasitics again read five
readout nets as partly extracted, now bits 7, 12, 13, 18 and 19, and the power
run gave the cause::

    error run: the parasitics do not fit the layout (pin rd_power[19]:10 not found)

Yosys names a register after the wire it drives, so the flop behind output
port ``rd_power[19]`` was itself called ``rd_power[19]``. In the SPEF the
port's net and the flop then share a name, and the node ``rd_power[19]:10``
inside the net reads as pin 10 of the flop. Only nets routed with an inner
node are hit, which is why the bits change from run to run. Synthesis now
gives every register that drives an output port the suffix ``_reg``
(a-route-4), which also changes the mapping slightly (25,738 cells against
25,858).

==================================== ============ ============
Figure (sign-off, extracted)         a-route-3    a-route-4
==================================== ============ ============
Setup slack, worst mode and corner   +0.278 ns    +0.244 ns
Hold slack, worst mode and corner    +0.045 ns    +0.082 ns
Nets partly extracted                5            0
Power, typical corner, workload      no figure    35.8 mW
Static IR drop, worst net            no figure    0.451% (VSS)
Lines and branches covered           100%, 100%   100%, 100%
Mutants caught, all and control      87%, 90%     87%, 90%
Router and KLayout DRC markers       0            0
LVS                                  clean        clean
Standard-cell area                   443,650 um2  446,199 um2
Wire length                          1.316 m      1.335 m
==================================== ============ ============

From a-route-4's run::

    PASS  slack        42 of 42 items passed
    PASS  lvs          11 of 11 items passed
    OPEN  gatesim      0 of 20 items passed
    SIGNOFF FAIL acq_tile (not signed off): 24 passed; failed: power, ir, parasitics; open: gatesim

power, ir and parasitics failed only on their pending rows, which nothing
failed under any more; the rows are removed. The own checks on a-route-4 pass:
current density (Metal1 at 45% of its DC limit, every other layer under 7%)
and the scan shift through all four chains of 684 flops. What was left was
gate simulation, where a top RTL assertion fired before reset. DRC ran without
the density rules.

The same layout was run again at commit 190b32f, on the frozen RTL, whose
assertions wait for reset to have acted. Gate simulation then passed all 20
items, and with its pending row removed the run ended::

    SIGNOFF PASS acq_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. image:: images/tile_final.png
