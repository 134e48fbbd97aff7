Closure on the frozen RTL (a-route-5, t-route-5 and later)
==========================================================

These runs rebuild both levels from the frozen RTL and close the classes that
t-route-4 left open: the AXI inputs' setup, the tile's scan and shift budgets,
the gap between flat timing and the top's sign-off on the tile's views, and
the gate simulation.

Changes ahead of the first rebuild
----------------------------------

The tile's scan ports kept 40% of clk, the same as the block pins that feed
them, so the top's wire from a block pin to a tile had no time at all. Flat
timing of t-route-4 read ``scan_in[7]`` at ``u_tile1/scan_in[3]`` 5.095 ns
after the mean clock, against the tile's 3.333 ns. In shift, ``rst_n`` and
``scan_en`` reached tile 3 at 22.7 and 21.3 ns against 16 ns. The scan ports
now take the 70/30 split of every other tile port in func (5.833 ns outside),
and every tile port takes 70% in shift (28 ns outside). The derivation is in
the plan (Tile port budgets).

The AXI inputs lost 0.3 ns of setup to the 150 ps skew between the ``clk``
and ``axi_aclk`` pins, which the SDC gave as early and late source latency on
``axi_aclk``. OpenSTA takes no common path credit on a path that starts at an
input delay, so each AXI input was launched at the early latency and
captured at the late one, and hold repair put three ``dlygate4sd3_1`` (2.5 ns
at the slow corner) on ``s_axi_awvalid``::

    8.30   12.90 ^ input external delay
    0.76   13.67 ^ hold7742/X (sg13g2_dlygate4sd3_1)
    0.81   14.83 ^ hold7743/X (sg13g2_dlygate4sd3_1)
    0.92   16.00 v hold7744/X (sg13g2_dlygate4sd3_1)
    1.65   18.89 ^ _17118_/Y (sg13g2_nor2_1)
                 -0.27   slack (VIOLATED)

The skew is now inter-clock uncertainty between ``clk`` and ``axi_aclk`` in
both directions (0.15 ns on top of each clock's own), which leaves the AXI
port paths alone. Timed on t-route-4's own layout the path went from -0.268
to +0.03 ns with the delay cells still in place.

Flat timing read hold at ``readout_power[1]`` as -0.494 ns where the top's
sign-off read +0.14 ns. The flat check read the tile's SPEF before the top's,
and OpenSTA then kept neither side's wire on the 197 nets that cross a tile
pin: the tile's output buffer ``output5147`` saw 0.006 pF instead of the
0.082 pF of the top's wire. With the top's parasitics read first and each
tile's added at its pins, every crossing net is whole, and the check fails on
one that is not. The path then reads +0.104 ns (slow) and +0.055 ns (fast).

The tile's views were written from placement-estimated parasitics. They now
come from the routed tile's extraction, with sign-off's 12% spread of wire
capacitance at the slow and fast corners.

First rebuild (a-route-5, t-route-5)
------------------------------------

The tile reached GDS and a whole sign-off run with one failure::

    FAIL  electrical   slew/func/slow_1p08V_125C: 1 pins over; worst u_accumulator.g_bank[1].u_sram.u_macro/A_DIN[10] 0.7431 ns (at most 0.5952)

The pin is driven by ``hold6170``, a ``dlygate4sd3_1`` 113 um away that hold
repair put in after the last slew repair. The routing stage now repairs slew
again after hold.

The top stopped in its ECO stage::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout6145/X' and net 'net6132' at grid (3063600, 183600): found route to 1 pins, expected 4

The antenna rounds of the routing stage add diodes after its last global
route, so some nets' guides no longer reach all their pins, and the ECO's
incremental global route starts from those guides. The ECO now routes the
whole design globally first. Before the repair it read -0.832 ns on 408
endpoints, all of them ``scan_en`` into scan-enable pins: the flow timed
``scan_en`` at 40% of clk, a budget that no mode has (func holds it low, shift
gives it 16 ns of 40). The flow now times it over one clk period, which still
has repair buffer its tree.

Second rebuild (a-route-6, t-route-6)
-------------------------------------

The tile's routing stage repaired slew again after hold, and the electrical
check still failed on the same pin at 0.743 ns: the second ``repair_design``
reported the violation and changed nothing. The delay cell in front of it came
from the clock tree stage's hold repair. An SRAM input that a delay cell
drives now gets a ``sg13g2_buf_4`` just outside the SRAM's pin edge, in the
tile's routing stage (29 pins) and in the top's ECO.

The top's ECO stopped again on RSZ-0074, on a net whose driver and three loads
sit within 20 um of each other::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout6143/X' and net 'net6130' at grid (3063600, 226800): found route to 1 pins, expected 3

A whole global route before the repair did not change it, nor did setup
repair without buffering. Starting the repair with no global route loaded
crashed in the router's callback (``addDirtyNet``, signal 11) at the first
pin swap. With buffering, cloning, buffer removal and the last-gasp moves
skipped, the repair only sizes and swaps pins and runs through; a net that
still stops it is left alone with its cells. On t-route-6 that repair sized
five cells and left 13 endpoints of the candidate list short, so the routing
stage now repairs setup with 0.4 ns in hand instead of 0.2. The endpoints'
worst path runs from ``u_candidates.u_list.new_entry[3]`` through weak
gates driving 0.05 to 0.11 pF, which the global route read 0.34 ns faster
than the extraction did::

    0.113   1.714   1.734   11.950 ^ _20121_/Y (sg13g2_o21ai_1)
                           -0.203   slack (VIOLATED)

Third rebuild, with the FFT change (a-route-7)
----------------------------------------------

The tile with the FFT's clock gate open during reset (plan, RTL freeze) passed
every check but slack::

    FAIL  slack   setup/func/slow_1p08V_125C: -0.19578 ns (at least 0), u_fft.u_twiddle_16.cosine[12]/Q to u_fft.u_twiddle_16.im_cosine_high[17]/D; 2 of 5728 endpoints miss

The flow's own extraction read +0.062 ns on the same layout. Sign-off reads the
slow corner with 1.12 times the extracted wire capacitance, so the tile's route
stage now repairs setup with 0.3 ns in hand where it kept 0.03. The run also
showed that the tile's height still followed the synthesized area: the new
netlist gave a die 1,016.82 um high, one row under the frozen 1,020.60 um. The
floorplan now takes the frozen outline and only reports the height that the
utilization would give. The top of this rebuild was stopped in routing.

Fourth rebuild, from a clean checkout (a-route-8, t-route-8, t-route-9)
-----------------------------------------------------------------------

Both levels were built from an empty build folder with ``make signoff``. The
tile (a-route-8) is signed off and passes the release bars::

    SIGNOFF PASS acq_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS acq_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults        (--release)

============================ ============ ============ ============
Tile figure                  a-route-4    a-route-7    a-route-8
============================ ============ ============ ============
Setup slack, slow (ns)       +0.244       -0.196       +0.149
Hold slack, fast (ns)        +0.082       +0.046       +0.043
Die (um)                     1,550.40 x   1,550.40 x   1,550.40 x
                             1,020.60     1,016.82     1,020.60
Cell area (um2)              446,199      447,020      444,918
Static IR drop               0.451%       n/r          0.465%
Power, workload (mW)         35.8         36.1         36.2
============================ ============ ============ ============

The top's ECO ran into two more faults of the tools. Its incremental global
route of the 4,395 nets that the repair and legalization had touched did not
end in 18 minutes (t-route-8), like the routing stage's before it. The ECO now
sets the router up and closes it before the repair, and routes the whole
design globally after it, which took about a minute; detailed routing then
redid only the nets without wires. The 68 buffers that t-route-8 put in front
of the snapshot SRAMs' inputs were taken out again (t-route-9), since the
top's SRAM inputs had passed the slew check without them.

t-route-9 ends, on the flow's own extraction, at -0.588 ns of setup and
-0.109 ns of hold. The setup path is again the AXI write valid, now through a
``nor2_1`` that drives 0.36 pF of wire to a repeater::

    8.300   13.069 ^ input external delay
    0.616   13.689 ^ hold8078/X (sg13g2_dlygate4sd3_1)
    0.740   14.661 v hold8079/X (sg13g2_dlygate4sd3_1)
    3.407   19.191 ^ _17221_/Y (sg13g2_nor2_1)     0.361 pF, slew 4.586 ns
    1.383   20.574 ^ wire6677/X (sg13g2_buf_4)
                   -0.588   slack (VIOLATED)

Two delay cells are still on ``s_axi_awvalid`` after the skew became
inter-clock uncertainty, because the input's hold requirement keeps the 5%
derate of the 2.5 ns balance chain, which OpenSTA does not credit on a path
from an input delay. The long net behind the ``nor2_1`` is the larger loss; the
routing stage's wire repair (800 um) left a 0.36 pF stub on a weak driver, and
the ECO's repair, which only sizes, did not reach it. The hold misses are the
tiles' scan outputs to the block's ``scan_out`` pins, whose minimum output delay
counts from the top's mean clock, about 0.3 ns after the tiles' own registers
at the slow corner. Hold repair reported RSZ-0064 on them in both the routing
stage and the ECO and put in no delay cell.

Sign-off of t-route-9 and the own checks
----------------------------------------

::

    FAIL  electrical   slew/func/slow_1p08V_125C: 28 pins over; worst wire6677/A 5.151 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C: 10 pins over; worst place4887/X 515.2 fF (at most 300)
    FAIL  slack        setup/func/slow_1p08V_125C: -1.1084 ns, s_axi_awvalid to access_write_strobe[0]/D; 5 of 5548 endpoints miss
    SIGNOFF FAIL mendipite_acq (not signed off): 29 passed; failed: slack, electrical

Hold passes at +0.038 ns, so the scan-output misses of the flow's extraction
are not there at sign-off. DRC, LVS, IR drop (0.544%), power (163.6 mW),
gate simulation (22 of 22) and levels pass. The electrical misses are long nets
of cells that the ECO's legalization moved and its whole global route routed
again; t-route-4, whose ECO routed the changed nets incrementally, had none.

Own checks on t-route-9: floorplan, four-state, scan shift (20 chains) and
current density pass. Flat timing fails on the AXI path (-1.222 ns) and by
0.018 ns of hold inside tile 1 at the fast corner, and every tile port is
within its budget, the tightest being ``bc_sample[4]`` of tile 1 (0.029 ns
over its minimum) and ``scan_in[0]`` of tile 2 (0.710 ns under its 5.833 ns at
the slow corner). The tile views agree with flat timing within 0.10 ns at the
fast corner and within 0.20 ns at the slow one; ``make check-views`` lists 42
block arcs over 0.1 ns.

t-route-10 split wires at 400 um and added scan-output delay cells in the ECO.
It read -1.208 ns after the routing stage's repair against -0.764 ns on
t-route-9 and was stopped before its ECO; both changes were taken back.

ECO routing of the changed nets alone (t-route-11 to t-route-13)
----------------------------------------------------------------

These runs restart from t-route-9's routed database (its ``6_route.odb``, built
from a clean checkout at 84c52e9; the stages up to routing are unchanged
since), so only the ECO and the stages after it ran again.

Cause of t-route-9's misses. The extracted capacitance of each net before the
ECO (``6_route.spef``) and after it (``7_final.spef``) shows 25 nets grown by
more than 0.05 pF, among them s_axi_awvalid's ``nor2_1`` output (``_10065_``,
0.061 to 0.357 pF) and ``net4887`` (0.073 to 0.457 pF). The ``nor2_1`` had
moved by 3.4 um in legalization; the other end of the net had not moved. After
the repair the ECO routed the whole design globally again, and the detailed
router, which kept the wires of untouched nets, took the 3,473 re-routed nets
round them. The earlier reading in this record (long nets of cells that
legalization had moved far) was wrong in that part: legalization moved no
cell of these nets far.

t-route-11: the ECO now keeps the global router open from before the repair
(``global_route -start_incremental``), locks every cell that the repair did not
add or resize while ``detailed_placement`` runs, removes the wires of the nets
whose pins changed or moved, and routes those alone
(``global_route -end_incremental``). 459 nets were routed again, and no net
grew by more than 0.025 pF. Sign-off (run without ``--record``, stopped in DRC
once slack and electrical had been read)::

    setup func slow   -0.838 ns  u_candidates.u_list.link_state[0]/Q to u_registers.list_word[4]/D
    hold              +0.042 ns  (readout_power[44], fast)
    slew              place5102/A 3.273 ns (at most 2.507), 8 pins
    capacitance       place5106/X 508.9 fF (at most 300), 1 driver

The ECO's hold repair had put 202 delay cells in; with every other cell locked,
three on list_word[4]'s input cone landed up to 110 um from their loads, whose
wires rose from 0.004-0.009 pF to 0.015-0.030 pF and each ``dlygate4sd3_1``
from 0.65-0.72 ns to 0.75-0.98 ns at the slow corner (t-route-9 read +0.417 ns
on this endpoint). The electrical misses are on ``net5106`` (0.44 pF) and
``net3996`` (0.37 pF), which were that long already in the routing stage's
extraction: its wire repair judges global routes.

t-route-12: in legalization the cells within 12 um of each added cell are free
too (3,839 cells), so that a delay cell finds room beside its load. 2,323 nets
were routed again, incrementally, with no overflow and no DRC marker left. The
flow's own extraction reads setup -0.167 ns (list_word[6]) and hold -0.158 ns
(the candidate list's shift entries at the fast corner).

Sign-off of t-route-12 (commit a73b457, recorded)::

    FAIL  slack        setup/func/slow_1p08V_125C: -0.39493 ns, u_candidates.u_list.link_state[0]/Q to u_registers.list_word[6]/D; 6 of 5548 endpoints miss
                       hold/func/fast_1p32V_m40C: -0.11303 ns, u_candidates.u_list.entry[171]/Q to u_candidates.u_list.entry[219]/SCD; 8 of 5538 endpoints miss
    OPEN  electrical   slew/func/slow_1p08V_125C: 7 pins over; worst place5102/A 2.782 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C: 1 pins over; worst place5106/X 432.3 fF (at most 300)

Setup is 0.71 ns better than t-route-9 and the electrical misses fall from 38
to 8, all on the two nets that the routing stage left long. Hold now misses:
the ECO repairs hold before legalization, and legalization then moves the
freed neighbours of each delay cell and their nets are routed again. The
setup miss is list_word's input cone again, whose three delay cells drive
loads that legalization moved by up to 48 um (``_18421_``, 0.026 pF). Both
call for a second ECO round, repairing on the extraction of the first one,
which the session's time did not allow.

t-route-13 tried a ``repair_design`` pass in the ECO before the timing repair,
on the extracted parasitics (53 buffers in 57 nets, 51 of them long wires).
Its detailed route of the 2,445 changed nets stayed at 14 violations and was
stopped by its one-hour limit; the change was not taken into the flow.

Two ECO rounds, sign-off's corner capacitance and tile clock pin buffers (t-route-14 and later)
------------------------------------------------------------------------------------------------

Reading t-route-12 again (its ``6_eco.odb`` with the flow's extraction
``7_final.spef``) corrected two parts of the record above:

- The hold miss was not made by the ECO's legalization. The capture clock of
  ``entry[219]`` passes ``clknet_0_u_candidates.u_list.g_entry[11].u_gate.gated_clk``
  (0.362 pF in ``6_route.spef``, 0.346 pF after the ECO): the clock tree's own
  skew between two gated branches, present before the ECO. The ECO's first hold
  repair stopped at -0.069 ns on the flow's reading (RSZ-0064, unable to
  repair all hold checks within margin) and left those endpoints; a second
  ``repair_timing -hold`` on the ECO's own result mended all nine at once.
- The ECO read the extraction unscaled at both corners, while sign-off reads
  1.12 times the wire capacitance at the slow corner and 0.88 at the fast one.
  With the same scaling, the flow's timing of t-route-12 reads the same seven
  slew pins and the 0.433 pF of ``place5106/X`` that sign-off read, which the
  ECO had never seen.

On the setup miss, the three ``dlygate4sd3_1`` on ``list_word[6]``'s input cone
(``hold9190`` to ``hold9192``) add 2.3 ns at the slow corner while the hold slack
through them is 0.73 to 0.76 ns at the fast one: they were not needed any more.

Changes of the ECO (commit c52843e):

- The ECO runs twice, round 2 on round 1's database and extraction.
- Each round reads its input's extraction per corner with sign-off's scaling,
  and estimates the nets that it changes from placement (without an estimate
  they had no wire at all, EST-0027).
- Hold delay cells on paths within 0.2 ns of setup whose hold slack exceeds
  their own fast delay by 0.1 ns become ``buf_1`` in place.
  (``remove_buffers`` broke the incremental global route with GRT-0703, and a
  loop over timing path objects crashed after the first change.)
- ``repair_design`` without margins mends the pins over their limits.
- Setup repair runs with ``scan_en`` held low as in sign-off's functional mode
  (left free, the tiles' ``scan_en`` pins stayed the worst endpoint), keeps
  0.25 ns in hand, and may buffer: the long band nets have drivers such as
  ``o21ai_1`` that the kit has in no larger size.
- Registers, clock gates and clock buffers stay locked in legalization, so no
  clock net is routed again.

A ``buf_8`` beside each tile's ``clk`` pin was tried in the clock tree stage
(commit c52843e, taken out at a7ea32e). The tree reaches the pins over up to
1.1 mm of wire, and tile 1's edge arrives with a 0.45 ns slew at the slow corner
(0.22, 0.10 and 0.16 ns at tiles 0, 2 and 3), where the tile's view gives its
insertion delay for a sharp edge; that is the likely part of the 0.2 ns by which
flat timing and the views differ at the slow corner. The clock tree stage
itself looked better (tiles' registers 0.13 to 0.20 ns ahead of the top's mean
at the slow corner against 0.25 to 0.35, setup +0.182 ns against +0.066), but
the routing stage on its global routes read tile 1's buffer at 4.31 ns at the
fast corner, fed by the 1.15 mm wire from ``max_length6510``, and setup
-4.743 ns and hold -3.819 ns (``cfg_shift[0]`` into ``u_tile1``) after its
repair. t-route-14 was stopped there. The cause was not found in the time;
the tile clock pins stay as they were, and the difference is listed.

Trials of round 2 on t-route-12's ECO database (flow extraction, sign-off's
scaling, slow setup and fast hold, worst over the design):

============================= ========= ======== ==================================
Trial                         Setup ns  Hold ns  Electrical
============================= ========= ======== ==================================
t-route-12 as it stands       -0.521    -0.133   6 slew pins, 1 capacitance, 2 fanout
round 2, sizing only          -0.358    +0.051   none but an SRAM pin (0.013 ns)
round 2, ``scan_en`` held     -0.395    +0.051   none but an SRAM pin (0.014 ns)
============================= ========= ======== ==================================

The second trial put ``list_word[6]`` at +0.500 ns; its worst endpoint was
``u_candidates.u_list.g_entry[11].shift/D`` at -0.395 ns, a path whose
``o21ai_1`` and ``a22oi_1`` drive 0.10 to 0.12 pF each across the band
(1.17 and 1.73 ns). The repair read it at +0.187 ns before routing; the nets of
resized and neighbouring cells came back about 10% longer from the detailed
router (``_20107_``, 0.096 to 0.107 pF). Setup repair with buffering allowed
and the placement estimate read +0.328 ns on this path without routing, which
led to the last two changes of the list above. Each trial's ECO took about
seven minutes and routed 100 to 111 nets again with no violation left.

t-route-15: the two-round ECO from t-route-9's routed database (commit b2566bb
for round 1, 66f1b8f for round 2). Its first two starts stopped in round 1's
``repair_design`` with EST-0104 (inconsistent parasitics state): the hold cells
that the timer had swapped left the parasitic estimator behind. Round 1 then
turned six hold cells into buffers, mended 3 slew, 2 fanout and 1 capacitance
pins, resized 15 cells and inserted 3 buffers for setup and 112 hold buffers,
and routed 2,252 nets again with no violation left. Round 2 stopped on
``net3892`` (RSZ-0074, its global route reached 6 of 7 pins after round 1's
changes) until ``repair_design`` got the same way round such nets as the timing
repair; it then changed 20 cells and routed 174 nets. Sign-off's slack,
electrical and clock checks alone (``--only``, not a sign-off run)::

    FAIL  slack        setup/func/slow_1p08V_125C: -0.16417 ns, u_candidates.u_list.new_entry[4]/Q to u_candidates.u_list.g_entry[8].shift/D; 1 of 5548 endpoints miss
                       pending/hold/*: nothing fails under the pending row mendipite_acq:slack:hold/*: remove the row
    OPEN  electrical   slew/func/slow_1p08V_125C: 1 pins over; worst u_sample_path.u_snapshot.u_sram1.u_macro/A_DIN[31] 0.6029 ns (at most 0.5952)
    PASS  clocks       22 of 22 items passed
    figures: setup_slack_ns=-0.16417 hold_slack_ns=0.072441

Hold passes (+0.072 ns), the seven slew pins and the 0.43 pF driver of
t-route-12 are gone, and one setup endpoint is left: the candidate list's
``g_entry[8].shift``, whose path crosses the band through an ``o21ai_1``
(0.105 pF, 0.84 ns), an ``a221oi_1`` (0.061 pF, 1.47 ns) and another
``o21ai_1`` (0.068 pF, 0.95 ns). The SRAM data pin is behind a ``buf_2``
(``place4823``) whose net also runs 350 um the other way; ``repair_design``
leaves it.

t-route-16: a third round (commit 3efa64d) on t-route-15's round 2, which also
sizes up buffers that drive pins over their slew limit (``place4823`` became a
``buf_4``). Its setup repair read ``g_entry[8].shift`` within its 0.25 ns margin
and changed nothing on the path; the flow's final timing read it at -0.252 ns
and hold at -0.068 ns. The repair reported no endpoint under its margin while
the extraction, read just before it, put this path at -0.281 ns and the path
came out unchanged: the repair's timing cannot have been the extraction's, and
the global-route estimate that the ECO loaded is the likely cause (not proven).
The sign-off run was stopped, and the ECO runs without an estimate again
(commit fe5feaf).

Clean build of ``make signoff`` (a-route-9 and t-route-15)
----------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from an empty build folder from 18:58
to 21:12. It was started at commit b2566bb; while the tile and the top's stages
up to routing ran, the checkout was moved to 66f1b8f, which changes only the ECO
script (and records) and so none of the stages that had run; the ECO stages ran
at 66f1b8f. The stages are the same as those of the t-route-15 ECO run above,
and so is the outcome: the top's committed views, written from that run, equal
the clean build's (the ``views-committed`` step passed), and sign-off reads the
same slacks to the picosecond. The tile came out equal to a-route-8.

::

    SIGNOFF PASS acq_tile: 29 passed (setup +0.149 ns, hold +0.043 ns)
    SIGNOFF FAIL mendipite_acq (not signed off): 28 passed; failed: slack; open: electrical
        setup -0.16417 ns (g_entry[8].shift, 1 endpoint), hold +0.072 ns; the pending hold row now matches nothing
        slew: u_sram1 A_DIN[31] 0.6029 ns against 0.5952
        DRC 0 (2992 s), LVS clean, IR drop and power (163.5 mW) pass, gate simulation 22 of 22
    own checks: floorplan (both levels), four-state, scan shift (tile; top, 20 chains), current density pass
    check-flat FAIL: setup -0.281 ns at g_entry[8].shift/D (slow), hold -0.014 ns inside tile 1 at
        u_accumulator.g_bank[1].u_sram A_DIN[21] (fast), and the view-against-flat differences below
    check-views FAIL: 37 block arcs over 0.1 ns (AXI ready outputs early, scan ports, cand_data[0])
    11 passed, 3 failed: signoff-mendipite_acq, flat, views

The tile views differ from flat timing by up to 0.18 ns at the slow corner
(tile 1's readout and scan ports; the top's tree reaches tile 1's clock pin over
1.1 mm of wire with a 0.45 ns slew, which the view does not model), and in shift
by 5.2 ns on ``rst_n`` into tile 3, whose reset bypass the functional view has no
arc for. Every tile port is within its budget; the tightest is
``u_tile1/bc_sample[4]``, 0.017 ns over its minimum at the fast corner.

t-route-17: round 3 again, on the extraction alone (commit fe5feaf), from
t-route-15's round 2. It sized up ``place4823`` (``buf_2`` to ``buf_4``) for the
SRAM pin, resized 5 cells and swapped pins on 10 for setup, mended 2 hold
endpoints, and routed 24 nets again. The flow's own final timing read
``g_entry[8].shift`` at -0.042 ns and ``scan_out[13]`` hold at -0.069 ns; its
first sign-off run (not recorded, stopped in DRC) read slack and electrical
clean, with only the three pending rows left matching nothing, so they were
removed and the run was repeated with ``--record``::

    setup func slow   +0.0687 ns  u_candidates.u_list.g_entry[8].shift (then g_entry[11].shift +0.160)
    hold              +0.0718 ns  fast corner, both modes
    electrical        no pin over its limit

Own checks on t-route-17 (run from its sign-off folders): scan shift of the
top (20 chains) and current density pass; ``make check-views`` lists 37 block
arcs over 0.1 ns, as on t-route-15; flat timing fails inside tile 1::

    func slow: setup -0.089 ns at u_tile1/u_fft.u_twiddle_16.im_sine_high[15]/D
    func fast: hold  -0.014 ns at u_tile1/u_accumulator.g_bank[1].u_sram.u_macro/A_DIN[21]
    shift fast: hold -0.001 ns at u_tile1/u_accumulator.a_magnitude_re[11]/D

The tile alone signs off at +0.149 and +0.043 ns, so flat timing costs tile 1's
own paths 0.24 ns of setup and 0.06 ns of hold. Tile 1 is the one whose clock
pin the top's tree reaches over 1.1 mm of wire (0.45 ns slew at the slow
corner); the buffer tried at the pin in t-route-14 did not route, and the cause
inside the tile (which of its paths the slower edge shifts) was not traced in
the time. The view differences of the tile ports (up to 0.18 ns at the slow
corner) and the shift-mode reset arc are the same as on t-route-15.

Recorded sign-off of t-route-17 (commit 77d7dfd, ``signoff run --record``,
signoff/pending empty)::

    SIGNOFF PASS mendipite_acq: 30 passed; not applicable: lock, frozen, faults, record
    figures: setup_slack_ns=0.068686 hold_slack_ns=0.071815 power_mw=163.51 cell_area_um2=3.7393e+05
    drc: 862 KLayout rules, 0 markers (3068 s); lvs clean; ir 0.542% (6.50 mV); gatesim 22 of 22

The sign-off release bars were not run at the top. The layout came from
t-route-15's first two ECO rounds and a third round at fe5feaf, not from one
clean ``make signoff``. A clean build at fe5feaf would run all three rounds with
the final script, and its first two rounds could differ from t-route-15's.

Sign-off's cell Liberty, the tile's ECO and the tiles' clock pins (a-route-10, t-route-18)
------------------------------------------------------------------------------------------

Reading tile 1's flat setup miss again showed that it has nothing to do with the
top. The tile alone, timed on a-route-8's sign-off netlist and extraction,
reads the same path at the same figure once it uses the kit's own cell
Liberty::

    sign-off's cell Liberty     u_fft.u_twiddle_16.sine[1] -> im_sine_high[15]   +0.187 ns (tile worst +0.149)
    kit's cell Liberty          same path                                        -0.089 ns (4 endpoints)
    flat timing of t-route-17   u_tile1/..., same path                           -0.089 ns

Without a ``[[corner]]`` entry, sign-off reads the cell Liberty in the flow's
platform folder (revision 0.1.3), while the kit's ``libs.ref`` holds revision
0.1.4, whose delay tables are characterized anew (1,820 table lines differ) and
whose pins carry capacitance ranges. Synthesis, every flow stage, the tile's
views and the project's own flat and view checks read the kit's revision, so
the tile had been closed by sign-off against tables that nothing else used.
Tile 1 only came first in the flat report; all four copies carry the path.
The explanation in the previous section (tile 1's slow clock edge) was wrong
for this miss.

Sign-off at both levels now names the kit's Liberty for each corner in
signoff/*.toml (commit c80b56e). Timed that way, the recorded layouts read::

    acq_tile  (a-route-8)   setup -0.0886 ns  im_sine_high[15], 4 of 5728 endpoints; hold passes
    top       (t-route-17)  setup -0.0416 ns  g_entry[8].shift, 1 endpoint; hold and electrical pass

The tile's last repair ran on global-route estimates with 0.3 ns in hand, and
its finish stage read its own extraction unscaled (+0.280 ns). It now gets one
ECO round on its extraction at sign-off's corner capacitance, with the top's ECO
script (now flow/common/eco.tcl, the level's differences in its settings). On
a-route-8's routed database (trial a-route-10, 8 minutes)::

    before   setup -0.089 ns  hold +0.013 ns (flow's reading, sign-off's scaling)
    repair   3 cells sized up: setup +0.354 ns; 9 hold buffers: hold +0.050 ns
    route    42 nets again, 0 DRC violations, 0 antenna violations

The tiles' clock pins were the other part of the flat differences. The tree
builder hangs each pin on a net with other sinks, and three of the four drivers
stood far from their pins on t-route-17::

    u_tile0/clk  1,120 um from clkbuf_leaf_6_clk
    u_tile1/clk  1,162 um from max_length6510   (0.45 ns slew at the slow corner)
    u_tile2/clk     89 um
    u_tile3/clk    755 um from wire6509

The tile's views give its clock-to-output and check arcs for a sharp edge at
the pin (the tables follow the output load only), so a slow edge moves the
tile's registers where the top's sign-off cannot see it. The clock tree stage
now feeds a pin more than 150 um from its driver with ``buf_8`` repeaters at most
400 um apart, the last just below the pin (commit 4700db9). t-route-18 is
that stage on t-route-17's placement and tile views, taken to routing::

    tile clocks (slow, late)   registers inside against the top's mean: -0.136, -0.053, -0.250, -0.072 ns
                               t-route-17: -0.349, -0.286, -0.253, -0.272 ns
    clock tree stage           setup +0.085 ns, hold +0.037 ns (t-route-17: +0.066, +0.037)
    routing stage, global      setup -0.361 ns before repair, +0.039 ns after; hold -0.280 ns
                               t-route-17: -0.236 before, -0.764 after; hold -0.576 ns

The buffer tried at the pin in t-route-14 had been fed over the whole 1.15 mm
of wire and read 4.31 ns at the routing stage; with repeaters the routing stage
shows no such delay.

The shift-mode reset arc stays open. In shift the tile's ``rst_n`` reaches every
register through the scan bypass, while the views are written in functional
mode, where it reaches only the reset synchronizer. A single Liberty arc can
carry one or the other: with ``scan_mode`` left free the view would charge the
functional path into ``rst_n`` with about 5 ns of reset tree, and sign-off takes
one view for both modes. Flat timing covers the shift-mode path and meets it
(+9.1 ns on t-route-17 at the slow corner), and ``check-flat`` keeps reporting the
difference.

Clean build on the kit's Liberty (a-route-11, t-route-19)
---------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from an empty build folder at commit
da35aca, from 23:46 to 01:32. The tile (a-route-11) and the top (t-route-19)
are the first builds with the kit's cell Liberty at sign-off, the tile's ECO
round and the top's clock pin repeaters::

    SIGNOFF PASS acq_tile: 29 passed (setup +0.313 ns, hold +0.050 ns, 36.7 mW)
    SIGNOFF FAIL mendipite_acq (not signed off): 29 passed; failed: electrical, rebuilt
        setup +0.130 ns (g_entry[8].shift), hold +0.051 ns; DRC 0 (2973 s), LVS clean,
        IR drop 0.543%, 165.6 mW, gate simulation 22 of 22
        capacitance: place4983/X 374.9 fF, place4509/X 352.7 fF (sg13g2_buf_1, at most 300)
        rebuilt: views/mendipite_acq_*.lib, 3 committed and 6 built
    handoff FAIL: the shift SDC's port report differs from the committed SDC's
    own checks: floorplan (both levels), four-state, scan shift (both levels) and current pass;
        check-flat and check-views fail (below)
    10 passed, 4 failed: handoff, signoff-mendipite_acq, flat, views

The top's ECO rounds read ``g_entry[5].shift`` at -2.166 ns before round 1: the
detailed router had taken ``_03567_``, between two cells 285 um apart, round a
detour of 0.352 pF, where the global route had +0.134 ns in hand. The three
rounds brought it to +0.130 ns.

Each of the failures has its own cause:

- Capacitance. Both buffers drive a long net to a wire buffer, and the three ECO
  rounds listed both before each repair, yet repair_design left them. The ECO
  now sizes up a buffer whose own pin is over its capacitance limit, as it
  already did for one over a slew limit (commit c9352da).
- Hand-off SDC. Paths of equal slack at four decimals came out of the timer in
  the order of their unrounded slacks, and the resolved SDC's rounded numbers
  swapped three pairs; no value differed. The reports are now sorted before
  they are compared (commit bfc1b10), and the views-committed step now also
  fails on a view that is not tracked, such as the three early views that the
  earlier commit added to the hand-off.
- Rebuilt. The committed views were t-route-17's, and the early views were not
  committed at all. Every layout change needs its views committed before a
  clean build can pass, since the build checks that the committed views are
  the ones it makes.

Flat timing of t-route-19 met setup and hold in both modes at both corners
(func slow +0.130 ns, func fast hold +0.050 ns, shift slow hold +0.076 ns), with
every tile port inside its budget (tightest ``u_tile1/bc_readout_en``, 0.106 ns
over its minimum at the fast corner). The tile clock pin repeaters closed the
flat misses of t-route-17. What ``check-flat`` still fails on is the views:

    func slow   scan setup       u_tile0/scan_in[0]     flat 1.470 ns, view 1.593 ns (0.123 optimistic)
    func slow   scan hold        u_tile0/scan_in[1]     flat 2.105 ns, view 1.989 ns (0.116 pessimistic)
    func slow   configuration    u_tile1/cfg_shift[3]   flat 4.985 ns, view 5.094 ns (0.109 optimistic)
    shift slow  reset setup      u_tile3/rst_n          flat 10.444 ns, view 15.641 ns (scan bypass)
    shift fast  reset setup      u_tile3/rst_n          flat 18.012 ns, view 20.026 ns (scan bypass)

and ``check-views`` lists 12 block arcs over 0.1 ns, all scan inputs' setup at
the slow corner, the view optimistic by 0.102 to 0.130 ns. The paths show one
cause for the scan and configuration groups: the top drove ``u_tile0/scan_in[0]``
from a ``buf_1`` over 49 fF, a 0.318 ns edge at the pin, into the tile's hold
delay cell (0.734 ns on that edge), and ``u_tile1/cfg_shift[3]`` with a 0.281 ns
edge. The tile's views give each input's check arcs as one number, for a sharp
edge at the pin, and the delay cell slows by about 0.4 ns for each ns of input
transition. 70 of the 108 tile input pins had edges over 0.12 ns. The block
view's scan inputs carry the same error, since the block is timed on the tile's
views when its own are written.

ECO with capacitance sizing (t-route-20)
----------------------------------------

The ECO of commit c9352da on t-route-19's routed database: the tile's ECO round
came out the same, so its views and the top's stages up to routing stood, and
the top ran its three rounds again (17 minutes). Round 1 sized up ``place4983``
and ``place4509`` to ``buf_2``; rounds 2 and 3 found no driver over a limit::

    round 1  before -2.166 ns / hold -0.244 ns   after routing, the two buffers sized up
    round 2  before -0.432 ns / hold +0.047 ns
    round 3  before -0.174 ns / hold +0.050 ns
    finish   setup +0.119 ns, hold +0.050 ns (flow's own extraction)
    sign-off, electrical and slack only: PASS, setup +0.1194 ns, hold +0.0501 ns

Its hand-off views were committed (18aa952), and the clean build below starts
from that commit.

A transition budget on the tile's inputs (trials t-route-21 and t-route-22)
---------------------------------------------------------------------------

The tile's views were given ``max_transition`` 0.15 ns on their input pins
(flow/common/view_slew.py), and the top was built again from placement on the
same tile (each about 45 minutes, not signed off in full). The Makefile change
that came with it makes the block views inputs of the top's placement, routing
and ECO stages too; before, only the floorplan and clock tree stamps held them,
so a changed view left the placement as it was.

t-route-21, with the limit on every input pin, the clock included::

    clock tree   tile clocks against the top's mean (slow): -0.288, -0.333, -0.265, -0.419 ns
    ECO rounds   before: -0.618 / -0.185, -0.355 / -0.100, -0.355 / -0.104 ns (setup / hold)
    hold         readout_power[49] -0.104 ns, left by every round (RSZ-0064)

That hold path runs from tile 2, whose clock pin was reached through slew
repair's ``wire6711`` and ``load_slew6710``; its registers were clocked 0.76 ns
before ``readout_power[49]``. The clock pin was taken out of the limit, since its
edge is the clock tree's.

t-route-22, with the limit on the data input pins only::

    clock tree   setup +0.059 ns, hold +0.048 ns; tile clocks -0.127, -0.290, -0.290, -0.123 ns
    ECO rounds   before: -0.780 / -0.226, -0.829 / +0.039, -0.829 / +0.051 ns; four scan_mode
                 drivers sized up for the tile pins' limit
    finish       setup +0.212 ns, hold +0.051 ns (flow's own extraction)
    sign-off, parasitics, electrical and slack only:
                 setup +0.2115 ns
                 hold shift fast -0.0075 ns, scan_en to u_candidates.u_list.entry[286]/SCE, 3 endpoints
                 capacitance u_sample_path.u_snapshot.data_word1[24]/Q 304.6 fF (at most 300)
    check-views  PASS: every arc of the block's views within 0.1 ns (scan inputs 0.030 ns)
    check-flat   every tile port group within 0.052 ns of the views in func mode; fails on
                 the shift hold above and the shift-mode reset arc (5.19 ns)

The budget does what it was for: the scan and configuration groups, 0.109 to
0.130 ns apart on t-route-19, came within 0.03 ns, and the block's views pass
``check-views``. It is not in the flow yet (``acq_tile_VIEW_MAX_SLEW_NS`` is
empty), because its top missed sign-off on two items that the ECO does not
repair: a flop's output over its capacitance limit (the ECO sizes up only
buffers) and three shift-mode hold endpoints on ``scan_en``. The shift constraints give
``scan_en`` an input delay against each of the three clocks (it is shared by
the chains of every clock), so its hold into ``clk``'s registers is also timed
from ``axi_aclk``'s reference register, with the 0.20 ns inter-clock hold
uncertainty: ``entry[286]/SCE`` missed by 0.0075 ns that way. The ECO repairs
hold with ``scan_en`` free under the functional constraints, where it counts
from ``clk`` alone, and so does not see it. t-route-23 meets the same checks
(hold +0.050 ns in shift) by its placement, not by a repair that covers them. No
full clean build with the budget could have been made and recorded in the time
left, and the committed views must match the build, so the recorded run below
is without it.

Recorded clean build (a-route-12, t-route-23)
---------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` (with ``SIGNOFF_JOBS=4``) ran from an empty
build folder at commit 18aa952, from 02:04 to 03:54. The tile came out equal to
a-route-11 and the top equal to t-route-20, so the committed views were the
ones the build made, and the views-committed step and sign-off's ``rebuilt``
check passed::

    SIGNOFF PASS acq_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
        setup +0.3131 ns (scan_in[1] to rd_power_reg[8]/SCD), hold +0.0503 ns (fast),
        DRC 0 markers of 862 rules, LVS clean, IR drop 0.470%, 36.7 mW,
        coverage 100% and 100%, mutants 27 of 30 and 18 of 20, gate simulation 22 of 22
    SIGNOFF PASS mendipite_acq: 31 passed; not applicable: frozen, faults, record
        setup +0.1194 ns (new_entry[5] to g_entry[8].shift), hold +0.0501 ns (fast, both modes),
        no pin over a slew, capacitance or fanout limit,
        DRC 0 markers of 862 rules (2998 s), LVS clean (139,846 instances), IR drop 0.543%,
        165.6 mW, coverage 99.7% and 99.6%, mutants 27 of 30 and 18 of 20, gate simulation 22 of 22
    own checks: floorplan (both levels), four-state, scan shift (tile, 4 chains; top, 20 chains),
        current density pass; check-flat and check-views fail
    12 passed, 2 failed: flat, views

Both levels are signed off by one clean build. The figures are in
runs/signoff.csv. Flat timing of the assembled block meets setup and hold in
both modes at both corners (func slow setup +0.119 ns, hold +0.050 ns at the
fast corner), and every tile port lies inside its budget (tightest
``u_tile1/bc_readout_en``, 0.106 ns over its minimum at the fast corner). The two
own checks fail on the difference between the tile's views and flat timing:

    func slow    scan setup        u_tile0/scan_in[0]     flat 1.456 ns, view 1.603 ns
    func slow    configuration     u_tile1/cfg_shift[3]   flat 4.984 ns, view 5.093 ns
    shift slow   scan, configuration: the same pins, 0.147 and 0.109 ns
    shift        reset setup       u_tile3/rst_n          5.220 ns (slow), 2.002 ns (fast)
    check-views  12 block arcs over 0.1 ns, scan inputs' setup at the slow corner (0.101 to 0.130 ns)

Every other group is within 0.065 ns (worst: broadcast setup at
``u_tile3/bc_sample[7]``, slow). The scan and configuration differences are the
input edge that the views do not model (trial t-route-22 shows the fix and
what it still needs), and the shift reset arc is the reset bypass that a
functional view cannot carry (the previous section of this record). So both
levels are signed off and flat timing meets every check, but the views that the
chip would time the block by are not yet within 0.1 ns on the scan inputs.

Sign-off's release bars ran afterwards on the same build folder, each level in
a run of its own (``signoff run --release``, as ``make release`` runs them)::

    SIGNOFF PASS acq_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mendipite_acq: 32 passed; not applicable: frozen, faults

.. image:: images/t-route-23_final.png

The top's layout as the finish stage draws it, tiles as their abstracts; the
tile's is images/a-route-12_final.png.
