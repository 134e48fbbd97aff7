Derivative builds (release 2.0)
===============================

The derivative's first full builds ran ``make signoff`` from an empty build
folder in clones of main, the tile as a-route-o and the top as t-route-e, then
t-route-f. Their tile is the one that every later build reproduces.

Tile a-route-o
--------------

The tile of commit b912dbf (designed tree, spare cells with their diode,
outline 1,490.40 x 967.68 um) passed every sign-off check but ``record``,
which compares with release 1.3's recorded figures and failed on the smaller
die and core and the lower power, as it must until a recorded build::

    FAIL  record       12 of 15 items passed, 0 s
            fail die_area_um2: 1.4422e+06, recorded as 1.5823e+06 (within 3.16e+04)
    SIGNOFF FAIL acq_tile (not signed off): 29 passed; failed: record

Setup +0.230 ns and hold +0.069 ns (fast corner), 27.99 mW, IR drop 0.107%,
DRC 0, gate simulation 22 of 22. The tile's clock tree reruns at later
commits, since its stamp holds flow/common/clock_tree.tcl, and gives the same
database each time, so a-route-o's layout is unchanged in every later build.

Top t-route-e
-------------

The first run stopped in the top's clock tree stage::

    Error: cts.tcl, 521 clock trees share 1 instances:
    clkfix_155 (axi_aclk, sample_clk)

The balance had shortened the top's delay chain from 23 to 20 stages, which
the tree's own trials never did, by destroying the chain's head buffers with
``odb::dbInst_destroy``. Odb handles held by the script afterwards pointed at
cells created later: ``delay_clock_root`` then reconnected the last root
buffer of ``axi_aclk`` and of ``sample_clk`` to its own output, and the
database written after it could not be read again (an assertion on a pin
index). A debug run printed the handles, which named one cell at creation and
another at the reconnection. Since commit c38a13d a buffer taken off the chain
is only disconnected and is removed once no more cells are created, and the
root chains keep their loads by name. On the same placement the stage then
passed (setup +0.773 ns, hold +0.051 ns) and the trees stayed apart.

The second run reached sign-off, which failed one check::

    FAIL  clocks       20 of 22 items passed, 202 s
            fail slew/func/typ_1p20V_25C: 407.84 ps (at most 150), u_pass_engine.u_replica.fraction_low[7]/CLK; 27 of 2615 pins over

Below the replica gate the tree builder had left nets of 1,154 and 1,381 um
on buf_8 drivers, because the gate's registers spread along the band. The
flow's old far-register repeaters, which caught such nets in release 1.2, are
gone with the designed tree. Since commit 509a488 the builder's nets whose
sinks lie more than 400 um from their driver get repeaters at most 400 um
apart, before the balance. The rest of that run's sign-off passed, equivalence
with the spare cells in, LVS, IR drop, gate simulation 24 of 24 and power
among them; its DRC was stopped for the next run.

The top of t-route-e, measured with ``make clock-report-mendipite_acq``
before the fix, already met the window of the port budgets (the top's
registers on tile nets within 0.1 ns of the tiles' registers at both corners)
and gave 0.572 ns of ``clk`` skew at the slow corner.

Top t-route-f
-------------

With the repeaters, 24 groups of far sinks on the builder's nets, the clock
tree stage read setup +0.751 ns and hold +0.050 ns, the ECO rounds started
from -0.884 ns (extracted, round 1), -0.084 ns and +0.035 ns, and the final
stage read +0.104 ns and +0.051 ns. Sign-off's ``clocks`` check passed, and
so did ``equiv``, ``slack``, ``electrical``, ``bench``, ``constrained``,
``exceptions``, ``macros`` and ``sdc``, but one check failed::

    FAIL  parasitics   0 of 3 items passed, 83 s
            fail slow_1p08V_125C: 1 of 20372 loaded nets have no or partial parasitics (unrouted or open?): spare_candidates_2_tielo2_net

The routed net reaches all nine of its pins with a via each, but it tied D,
SCD and SCE of two spare flops together, and sign-off's extraction left four
of those pins without parasitics. Since commit cb843ce a group's tied inputs
are dealt out to its tie cells in turn, so that no cell has two inputs on one
tie net (placement trial of the tile: 65 tie nets, none with one cell twice,
at most 7 loads each). The rest of t-route-f's sign-off was stopped for the
next build, so its DRC, LVS, gate simulation and power were not run.

Trial a-route-p and t-route-g
-----------------------------

The flow of commit cb843ce ran once more as a trial to the hand-off step, to
give the views that the release build must reproduce: final stage setup
+0.577 and +0.254 ns, hold +0.041 and +0.052 ns (tile, top). Its views were
committed (f1e6804), and its sign-off was stopped, since the recorded build
ran the same layout.

Recorded build a-route-17 and t-route-34
----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from an empty build folder in a
clean clone of commit cb843ce and was brought to f1e6804 (views only) before
its hand-off step. Both levels' final DEF are byte-identical to a-route-p's
and t-route-g's, and the views-committed step and sign-off's ``rebuilt``
check passed.

The tile ended in SIGNOFF PASS (29 checks: setup +0.290 ns, hold +0.064 ns,
27.99 mW, IR drop 0.108%). The top's ``parasitics`` check now passed, but its
``clocks`` check failed again, on fewer pins::

    FAIL  clocks       20 of 22 items passed, 394 s
            fail slew/func/typ_1p20V_25C: 333.92 ps (at most 150), u_pass_engine.u_replica.fraction_high[9]/CLK; 7 of 2615 pins over

The spare ties' new nets moved the replica gate's tree. Read from the clock
tree stage's database (5_cts.odb), the builder had put one leaf buffer,
``clkbuf_5_28__f_u_pass_engine.replica_clk``, at x = 3,579 um for four
registers at 1,955 to 2,188 um, and its own long-wire repair
(``-repair_clock_nets``) had added ``wire6697`` (buf_16) on that net, which
then drove 924 um of half-perimeter to the four registers. The flow's repeaters, which took only
the builder's ``clknet_`` nets, put two buffers between the leaf and
``wire6697`` but never saw the net behind it. t-route-f, with the same
repeaters, had passed this check. Every other top check that finished passed,
LVS, IR drop (0.50%), gate simulation (24 of 24) and mutants among them; DRC
was still running, and the own checks and ``make release`` had not started,
when the build was stopped. It is not a release.

Trials t-clock-h and t-route-h
------------------------------

The replica gate's 117 registers spread over 2,235 um of the band (x = 1,700
to 3,935 um), and the builder built its net as one tree whose sinks averaged
1.48 mm of wire. Commit a0d818e split such a gate's registers into groups
along the band, each fed by its own run of buffers from beside the gate, every
run of the same buffer count, and made the repeaters cover every net below the
builder's roots, its own long-wire buffers included. Each trial copied the
recorded build's folder and redid the top from its clock tree stage; the
tile's clock tree stage reran (its stamp holds flow/common/clock_tree.tcl)
and gave the same database, so the tile and the top's placement are the
recorded build's.

- t-clock-h (clock tree stage only) split every gate spreading over 800 um,
  the candidate list's sixteen entry gates (820 to 1,006 um) among them, in
  groups up to 400 um wide. One group of the replica gate held 74 registers,
  and the builder drove 16 leaf buffers from one, a fanout miss. The limit
  became 1,500 um, which only the replica gate exceeds, with at most 24
  registers a group.
- t-route-h ran that flow to GDS: six groups, runs of seven buffers. Sign-off's
  ``clocks``, ``slack``, ``electrical`` and ``parasitics`` checks, run alone,
  passed, with the worst clock slew 108.9 ps at the typical corner (limit
  150 ps), setup +0.338 ns and hold +0.050 ns. But ``make
  clock-report-mendipite_acq`` gave 1.319 ns of ``clk`` skew at the slow
  corner. The runs' buffers have delays that follow their wire, so the far
  groups saw the edge up to 0.51 ns after the near ones (the gate's registers
  at 3.454 to 3.968 ns, arrival at the slow corner with derates), and the gate
  shared its feed from the chain with the front-end gate beside it, whose
  registers sat 0.7 ns earlier, so the balance, which sets a feed by the middle
  of its registers' spread, could serve neither. The replica registers at
  3.742 ns and the front-end registers at 2.423 ns set the skew.

Its views were committed (05a6051), and a recorded build of that commit was
started (below) before the skew was read.

.. image:: images/t-route-h_final.png

Recorded build a-route-18 and t-route-35
----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from an empty build folder in a
clean clone of commit a0d818e, brought to 05a6051 (views only) before its
hand-off step. Its tile, a-route-18, repeats a-route-17 byte for byte (the
same final database) and ended in SIGNOFF PASS with 29 checks. Its top,
t-route-35, is trial t-route-h's layout. It ran on, at the lowest priority,
beside the next build, and passed everything::

    SIGNOFF PASS acq_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mendipite_acq: 32 passed; not applicable: frozen, record
    14 passed, 0 failed

The top: setup +0.338 ns, hold +0.050 ns, 128.4 mW for the block, IR drop
0.487%, DRC 0 (3,224 s), LVS clean, gate simulation 24 of 24, clock slew
108.9 ps at the worst pin. The own checks passed: floorplans, four-state
simulation, scan shift through all 20 chains, current density, flat timing
with every tile port budget, and the block's views within 0.1 ns of flat
timing. It is not the release, because its top's ``clk`` skew (1.319 ns)
was the reason for the next commit, which changes the flow that builds the
release.

Trial t-route-i
---------------

Commit dfddf22 gives a gate that spreads over 1,500 um an H-tree of its own:
two levels along its registers' mean height, centred on their span (arms of
559 and 279 um for the replica gate), buf_16 at most 400 um apart, each
register to the nearest of the four ends, and a buf_8 at the centre of each
group of at most 24 registers on an end, below which the builder builds. The
gate also gets a feed of its own from the delay chain. At the clock tree
stage, with wires estimated from the placement, the replica gate's registers
read 3.097 to 3.173 ns and the front-end gate's 3.029 to 3.060 ns, against a
free-register mean of 3.111 ns (slow corner, with derates).

The trial ran from the clock tree stage to GDS on the same tile and
placement. Sign-off's ``clocks``, ``slack``, ``electrical`` and
``parasitics`` checks, run alone, passed: worst clock slew 105.3 ps at the
typical corner, setup +0.059 ns, hold +0.050 ns. The clock report gave the
top's ``clk`` 0.740 ns of skew at the slow corner (mean 3.014 ns), 0.426 ns at
the typical and 0.252 ns at the fast corner. Its worst setup path,
``u_candidates.u_list.new_entry[1]`` to ``g_entry[11].shift``, has 0.043 ns
of local skew; its data path runs through weak gates on long wires
(``o21ai_1`` and ``a221oi_1`` driving 78 to 100 fF with 1.0 to 1.6 ns
edges), which the route stage's repair left. The same path had +0.631 ns in
t-route-h, so the margin moves with the route stage's repairs. Its views were
committed (4d73801).

Recorded build a-route-19 and t-route-36 (release 2.0)
------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from an empty build folder in a
clean clone of commit dfddf22, brought to 4d73801 (views only) before its
hand-off step, and ``make release`` ran after it (closure record, Release 2.0
build). Both final databases equal the trial's byte for byte (the tile
a-route-17's, the top t-route-i's), and both levels passed::

    SIGNOFF PASS acq_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mendipite_acq: 32 passed; not applicable: frozen, record
    14 passed, 0 failed

The top: setup +0.059 ns, hold +0.050 ns, 128.4 mW for the block, IR drop
0.485%, DRC 0 (3,030 s), LVS clean, gate simulation 24 of 24, coverage 99.70%
and 99.65%, mutants 28 of 30 and 18 of 20, worst clock slew 105.3 ps. Flat
timing met every tile port's budget, with 0.034 ns to spare at the tightest
(the minimum input budget of ``u_tile2/bc_pass_start``, fast corner), and
slack through the tile pins on the tiles' views came within 0.039 ns of flat
timing in every port group; the block's own views came within 0.1 ns of flat
timing at every arc in both modes (``make check-views``).

Release 2.0 is this build rather than a-route-18 and t-route-35, which passed
as well and have the wider setup margin, because the release is the commit
whose flow builds the derivative from then on, and the flow of dfddf22 is the
one that comes nearer the plan's clock aims (0.740 ns of ``clk`` skew against
1.319 ns). Its thinner setup margin is a weakness that the route stage's
repair leaves on one candidate-list path (Trial t-route-i above); a sizing
pass on the routed database is the way to widen it.

.. image:: images/t-route-36_final.png

