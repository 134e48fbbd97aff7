Lockstep ECO on the routed top (t-eco-a to t-eco-f)
===================================================

The lockstep check (implementation plan, Functional ECO) was taken into release
1.2's routed top, t-route-32, which make rebuilds byte for byte from the
unchanged RTL and scripts. Every trial starts from that database and from the
same resynthesized patched RTL. The proof of flow/eco/changed.py is the same in
each: 18,392 points proven equal and 35 not, which gives 25 register pins to
patch, on ``core_read_data[0..3,5]``, ``irq``, ``u_registers.region[1]`` and
nine new registers (``irq_status[5]``, ``irq_enable[5]``,
``lockstep_test[3:0]`` and ``readout_valid[3:1]``, which release 1.2's
synthesis had swept because only tile 0's valid was read). The patch sweeps
106 start cells, the old cones of the read mux and ``irq`` with their buffers
and hold cells.

========= ============================================ ========== ========= ============================
Trial     Change                                       Setup (ns) Hold (ns) Outcome
========= ============================================ ========== ========= ============================
t-eco-a   cones hung on start nets, every start cell   -0.539     n/r       repair stopped (RSZ-3006)
          held in the repair                           (estimate)
t-eco-b   start cells free in the repair, sizes put    n/r        n/r       stopped in the fill
          back; fill by filler_placement                                    (DPL-0033)
t-eco-c   own fill of the gaps; loads moved to the     -1.963     -0.807    stopped after round 2
          nearest buffer of a start tree               (round 2)  (round 2)
t-eco-d   a tap buffer on every start net the patch    -0.433     +0.052    sign-off run without the
          reads; nets held in every round                                   decks and bench: 5 checks
                                                                            failed
t-eco-e   scan enable from its tree with room, the     -0.162     +0.001    finish stage's own figures
          patch's leaf buffer beside the full leaf                          (flow report)
t-eco-f   cones gathered at the registers they feed,   +0.147     +0.032    sign-off run without the
          patch nets repaired to 60% of the slew limit                      decks and bench: 4 checks
                                                                            failed
t-eco-g   a clock repeater of the patch at             +0.112     +0.035    sign-off run without the
          ``readout_valid[3]``                                              decks and bench: 23 checks
                                                                            passed
========= ============================================ ========== ========= ============================

Setup and hold are sign-off's for t-eco-d and t-eco-f and the flow's own, at
the finish stage, for the others; t-eco-a's are the first round's global-route estimate,
before any repair.

t-eco-a. The copied cones took their inputs straight from the start nets. Nine
start nets went over Liberty's fanout of 8 (``u_registers.window_upper``, 2
loads to 15; ``access_address[10]``, 1 to 12; ``core_rst_n``, 4 to 13), and the
repair, with every start cell held, could not buffer ahead of their start loads:
``[ERROR RSZ-3006] Failed to insert buffer before loads for net
access_address\[2\]_1``. The new registers' resets sat on ``core_rst_n``'s root,
an ``inv_1``, with 5.19 ns of slew at ``readout_valid[3]/RESET_B``, and
``readout_valid[3]`` was clocked from a leaf 860 um away. The reading of the
patch (design review R4-1 to R4-4) found all three.

t-eco-b. With the start cells free, the repair sized a start inverter and put
it back. filler_placement then filled over the start's fillers that had just
gone back in place, 117,866 overlaps (``[ERROR DPL-0033] detailed placement
checks failed``), so round.tcl fills the gaps itself now.

t-eco-c. The repair of round 2 met setup only by sizing start cells (a buf_1
that the patch's loads hung on, ``place5082``, to buf_8; two registers to
``sdfrbpq_2``), which the round puts back, and the read mux path stayed at
-1.963 ns before the repair.

t-eco-d. Each start net that the patch reads feeds it through a buf_2 of the
patch beside its driver (118 of them), and round 3 completed after two fixes of
the round itself (electrical repair in its first attempt only, and the reset
pins' shift-mode view once). Sign-off of its final database without the decks
and bench failed on:

- ``slack``: setup -0.43334 ns, ``access_address[2]/Q`` to
  ``core_read_data[0]/D``. The repair had read +0.134 ns: the start register
  that it sized and that the round put back had lost its nets' parasitics.
- ``electrical``: fanout 13 on ``fanout6488/X`` in shift, the scan enable taken
  from the next flop of the chain for five new registers.
- ``clocks``: 159.87 ps of clock slew at ``readout_power[68]/CLK`` (typical
  corner, limit 150), behind the patch's leaf buffer, placed at
  ``readout_valid[3]`` with an 880 um branch on its parent net.
- ``frozen``: placement 106 changes (the swept cells) and clock_tree 10 (the
  nine new sinks and the leaf buffer), before the ``except`` list was written.
- ``goals``: no bench figure in a run without the bench.

Its LVS (``lvs`` 11 of 11) and its equivalence with the resynthesized patched
RTL (``equiv`` 6 of 6) passed, as did placement, routing, antenna, grid, power,
IR drop, crossings, structure and the frozen pins, pin order and outline.
Its figures: 372 cells added, 106 removed, none moved or resized, 1,117 nets
routed again.

t-eco-e. The setup repair now holds the start cells, so it sizes and buffers
the patch. Each round still repaired ``core_read_data[0]`` to about +0.12 ns on
its input's extraction and came out near -0.4 ns on its own (round 3: -0.370
before, +0.129 after the repair), and the final database read -0.162 ns: the
read mux's last gates (an ``a221oi_1`` into 0.081 pF at a 1.63 ns edge, a
``nand4_1`` into 0.059 pF) lay along the band between the registers they read.

t-eco-f. The placement of the patch counts a cell's loads three times, so the
read mux's last gates gather at ``core_read_data``, and the patch's nets are
repaired to 60% of the slew limit and 70% of the capacitance limit. Round 3
read -0.145 ns before its repair, and sign-off of the final database read
setup +0.14682 ns and hold +0.031859 ns, with 379 cells added, 106 removed,
none moved or resized, 1,132 nets routed again and 132.83 mW for the block.
``frozen`` passed (6 of 6) with the ``except`` list, and so did electrical,
slack, placement, routing, antenna, grid, power and IR drop (0.528%). It
failed on:

- ``clocks``: 163.19 ps of clock slew at ``readout_valid[3]/CLK`` at the
  typical corner (limit 150): the patch's leaf buffer, now beside the full leaf
  that it copies, drove 860 um to the register alone.
- ``equiv`` and ``rtl``: the configuration had lost its ``[[inserted]]`` table
  when its ``[frozen]`` table was written, so ``scan_en`` was not held low and
  every register's next state read as different. The table is back.
- ``goals``: no bench figure in a run without the bench.

The ECO's hand-off views in views/eco are this trial's (``make handoff-eco``).

t-eco-g. A register that lies far from the patch's leaf buffer gets a repeater
of the same master beside it, so ``readout_valid[3]``'s clock pin sees a
local edge. Sign-off of the final database, at commit 740311e and with the
views of commit 563e615, passed every check that it ran (23): ``frozen``
(placement and clock tree with the ``except`` list, pins, pin order, outline),
``equiv`` and ``rtl``, ``slack`` (setup +0.112137 ns at the slow corner on
release 1.2's worst path, ``new_entry[4]`` to ``g_entry[7].shift``, hold
+0.0353 ns at the fast corner), ``clocks`` (worst
slew 115 ps), ``electrical``, ``rebuilt``, ``levels``, placement, routing,
antenna, grid, power (132.84 mW) and IR drop (0.528%). Its figures: 379 cells
added, 106 removed, none moved or resized, 1,113 nets routed again. The bench,
gate simulation and decks were left to the release build.

Setup and hold of the top before and after the ECO, from sign-off (t-route-32,
release 1.2, and t-eco-g):

=================== ============= ============= ============= =============
Slack (ns)          Setup, before Setup, after  Hold, before  Hold, after
=================== ============= ============= ============= =============
func, slow          +0.169        +0.112        +0.199        +0.160
func, fast          +3.276        +3.265        +0.052        +0.035
shift, slow         +11.435       +11.334       +0.199        +0.160
shift, fast         +18.456       +18.426       +0.052        +0.035
=================== ============= ============= ============= =============

The ECO costs the top 0.057 ns of setup on release 1.2's worst path, the
candidate list's insertion (``new_entry[4]`` to ``g_entry[7].shift``), from
+0.169 to +0.112 ns, although no cell of that path changed: the patch's new
sinks and leaf buffer load the clock tree, and its launch register's clock
comes later. The next endpoints are ``g_entry[3].shift`` at +0.158 ns and
``cand_data_reg[7]`` (from ``access_address[1]``, whose output now also feeds
a tap buffer of the patch) at +0.159 ns. Hold at the fast corner falls from
+0.052 to +0.035 ns on a shift path into
``u_pass_engine.u_replica.fraction_low[11]/SCD``, which the rounds' hold repair
leaves above zero but under its 0.05 ns margin.

The ECO's cells by kind, from its final database (t-eco-g, and the release
build's t-eco-1, whose layout is the same), 391 in all. Sign-off's
``cells_added`` of 379 leaves out the 12 antenna diodes.

================================================ =====
Kind                                             Cells
================================================ =====
Logic copied from the resynthesized netlist      221
Tap buffers on start nets (buf_2)                119
Hold delay cells (dlygate4sd3_1)                 15
Repair buffers                                   13
Antenna diodes                                   12
New registers (scan flops)                       9
Clock leaf buffer and repeater (buf_8)           2
================================================ =====

The patch swept 106 start cells: 96 gates of the old cones of the read mux
(``core_read_data[0..3,5]``), ``region[1]`` and ``irq``, and the 10 buffers of
the repair that drove them. No start cell moved or changed size. The router
took new paths for 1,113 nets, where the patch had rewired 601: the nets of
start cells beside the patch's, which the detailed router moved to make room.

t-eco-1, release 1.3. The ECO of the recorded clean build at e7fbbd7 is
byte-identical to t-eco-g (final DEF and netlist), and its sign-off passed every
check (33), with DRC 0 (kit deck), LVS clean, gate simulation 24 of 24, the
bench 12 of 12, coverage 99.7% and 99.65%, mutants 28 of 30 and 18 of 20, the
planted comparator fault caught, ``frozen`` 6 of 6 and its goals 7 of 7. Its
figures are t-eco-g's: setup +0.112137 ns, hold +0.0353 ns, 132.84 mW for the
block, 379 cells added, 106 removed, none moved or resized, 1,113 nets routed
again.
