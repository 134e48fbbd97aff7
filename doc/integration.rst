Integration notes
=================

mendipite-acq is handed to chip integration as one hard block of 6,089.76 x
1,353.24 um from release 2.0 (6,327.84 x 1,406.16 um up to release 1.3), placed
in the strip between the tracking-channel array (north)
and the processor subsystem (south). Inside it, four copies of the hardened
partition ``acq_tile`` sit in a row along the north edge, and the top's own
logic and the two snapshot SRAMs fill a band along the south edge. Port
behaviour and registers are in the interface specification.

Pins
----

Every signal pin sits on the edge that faces its neighbour. The pin table
(doc/mendipite_acq_pins.csv) gives each pin's edge, its order along the edge
counted from the west end (south and north edges) or the south end (west
edge), its layer, its centre in um and its clock domain. ``make pins`` writes
it from the routed database and fails when a pin leaves the edge or layer
below.

=============================================== ======= ========== ==============================
Pins                                            Edge    Layer      Where
=============================================== ======= ========== ==============================
``sample_clk``, ``sample_rst_n``,               west    Metal3     in the band, about 180 um
``sample_data[1:0]``                                               from the south corner
``clk``, ``rst_n``, ``axi_aclk``,               south   Metal2     middle of the edge, under the
``axi_aresetn``, ``irq``, ``s_axi_*``,                             band's central corridor
``scan_mode``, ``scan_en``, chains 16 to 19
chains 4t to 4t+3                               south   Metal2     under tile t, clear of the
                                                                   snapshot SRAMs
``cand_valid``, ``cand_ready``,                 north   Metal2     inside the channel between
``cand_data[47:0]``                                                tiles 1 and 2
``VDD``, ``VSS``                                all     TopMetal2  the chip-grid straps below
=============================================== ======= ========== ==============================

Clocks
------

================ =========== ==================================================================
Clock            Frequency   Requirement at the block's pins
================ =========== ==================================================================
``clk``          120 MHz     driven by a cell no weaker than ``sg13g2_buf_8``
``axi_aclk``     60 MHz      ``clk`` divided by two, rising with every second rising edge of
                             ``clk``, and within 150 ps of ``clk`` at each corner
``sample_clk``   16.384 MHz  from the RF front end, asynchronous to ``clk``
================ =========== ==================================================================

The AXI-to-core transfer has no synchronizer, so the 150 ps limit between the
``clk`` and ``axi_aclk`` pins is what the block's timing was closed against.
Inside the block the two trees are balanced to each other, so the chip only
needs to match the two pins. The insertion delay of each tree is in the timing
views as the minimum and maximum clock tree path of each clock pin.

Resets
------

Each reset is active low and may be asserted and released at any time. The
block releases each domain through its own reset synchronizer, so the chip
needs no synchronizer of its own. Every clock must run while its reset is
asserted, and each reset must stay low for at least the length below, which
clears every pipeline and handshake behind it, including the synchronizers that
carry it into the other domains. The interface specification gives the full
behaviour in its Resets section.

================== ============================ ===============================================
Reset              Minimum length               What a reset of this domain alone does
================== ============================ ===============================================
``rst_n``          64 ``clk`` cycles (533 ns)   resets the core, the four tiles, the search,
                                                the capture, the candidate list and the link.
                                                The AXI slave stays up, holds its readies at 0
                                                and answers every transfer it had accepted with
                                                SLVERR. ``cand_valid`` and ``irq`` are 0
``axi_aresetn``    16 ``axi_aclk`` cycles       resets the AXI channel state only. A transfer
                   (267 ns)                     in progress is dropped without a response, so
                                                the interconnect must be reset with it. Core
                                                registers keep their values
``sample_rst_n``   8 ``sample_clk`` cycles      resets the sample interface and both sides of
                   (488 ns)                     the sample FIFO. A capture in progress stops
                                                with ``CAPTURE_LOST``, and a search goes on
================== ============================ ===============================================

No port accepts a transfer while the logic behind it is in reset.

Drive, load and budgets
-----------------------

The block was closed with every input driven by ``sg13g2_buf_4`` or stronger
(clocks by ``sg13g2_buf_8``) and with the output loads below. The port budgets
are the chip's share of each path. They count from the mean clock arrival at
the block's registers, except the sample input, which the front end times
against the ``sample_clk`` pin.

================ ======= ============ ============ ============ ==========================
Ports            Clock   Input delay  Output delay Output load  Neighbour
================ ======= ============ ============ ============ ==========================
``sample_data``  sample  24 ns                                  front end, abutting
``s_axi_*``      axi     8.3 ns       8.3 ns       20 fF        interconnect, across the
                                                                processor subsystem
``irq``          clk                  4.2 ns       20 fF
``cand_*``       clk     3.3 ns       3.3 ns       10 fF        tracking channels, abutting
``scan_*``       chain's 40% of       40% of       10 fF        tester
                 clock   the period   the period
================ ======= ============ ============ ============ ==========================

The reset pins carry no budget. Each is bounded inside the block to one
``clk`` period from the pin to its synchronizer.

Scan
----

Full scan uses the kit's scan flops and clock gates with a test enable. The
block has 20 chains, each on one clock, with no lockup latches. In test,
``scan_mode`` is 1 throughout, which bypasses every reset synchronizer, so the
reset pins act directly on every flop and must be held high while shifting.
Shift runs every clock at 25 MHz (40 ns). ``scan_en`` is shared by all chains
and is timed at 40% of the shift period, like every other port in shift,
against ``clk`` and against ``axi_aclk``; the paths from ``axi_aclk``'s
reference reach the ``sample_clk`` registers too, with clock latency counted, so
that the tester's ``scan_en`` edge must lie within 40% of the shift period after
the ``clk`` and ``axi_aclk`` edges at the pins.

=========== ============== =========== =================================================
Chains      Clock          Flops       Pins
=========== ============== =========== =================================================
0 to 15     ``clk``        684 each    ``scan_in`` and ``scan_out`` [4t to 4t+3], south
                                       edge under tile t, which holds these chains
16          ``clk``        1,220       south edge, middle
17          ``clk``        1,219       south edge, middle
18          ``axi_aclk``   101         south edge, middle
19          ``sample_clk`` 47          south edge, middle
=========== ============== =========== =================================================

The flop counts are those of release 2.0's routed netlists (a-route-19 and
t-route-36), as the scan shift check of that build counted them. Releases 1.1
and 1.2 had 1,215 flops on each of chains 16 and 17.

Chip grid
---------

The block has no supply ring. Its supply pins are horizontal TopMetal2 straps
of 10 um per net at a pitch of 75.6 um, which run across the whole block from
the west edge to the east edge. The chip grid lands on them: the chip's own
TopMetal2 straps must continue each of them at the same height and width and
feed every strap from both ends. Measured from the block's south edge, the
straps are centred at

- ``VSS``: 22.68 um + k x 75.6 um, k = 0 to 17 (18 straps; 19 up to
  release 1.3),
- ``VDD``: 60.48 um + k x 75.6 um, k = 0 to 16 (17 straps; 18 up to
  release 1.3).

Inside the block they join the TopMetal1 straps of the band and of every tile.
The 3% static IR-drop limit is shared as 1.5% at the top and 1.5% in each
tile, and the top's share assumes exactly this width fed at both ends. With
the kit platform's 2.2 um straps, TopMetal2 alone would drop about 1.9%.

Routing over the block
----------------------

The chip routes no signal over the block. The abstract blocks Metal1 to
TopMetal1 over the whole outline, because the block uses them for its own
signals and grid. TopMetal2 belongs to the chip grid. The abstract leaves it
open between the block's straps, so the chip may run further supply straps
there, but no signal may use it.

Every signal pin of the abstract carries its antenna figures in the
technology LEF's default model (``ANTENNAMODEL OXIDE1``), written from the
routed database by ``make handoff``:

============ =================== ==============================================
Pin          Figure              Area inside the block
============ =================== ==============================================
input        ``ANTENNAGATEAREA`` the gates of every cell pin on the pin's net
input        ``ANTENNADIFFAREA`` the diode on the pin's net, where there is one
output       ``ANTENNADIFFAREA`` the driving cell's output, and any diode on
                                 the pin's net
output       ``ANTENNAGATEAREA`` gates on the pin's net, where there are any
============ =================== ==============================================

The chip must check every net that reaches a block pin with these figures
under the technology LEF's antenna rules, and repair it as it repairs its own
nets, because the block places no diode for the chip's wiring. For example,
``clk`` gives 1.4508 um2 of gate (two ``sg13g2_buf_8``), each ``cand_data``
output 2.8272 um2 of diffusion, and ``sample_data[0]`` and ``sample_data[1]``,
whose nets carry a diode, give both (t-route-32, release 1.2; in release 1.1
only ``sample_data[0]`` had one). The four address inputs that the block leaves
unread (``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``) reach no cell and
carry no figure.

The figures stop at the cells. The abstract has no partial metal or cut areas
(``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``) for the block's own
wiring behind a pin, because the flow's antenna checker (OpenROAD's) does not
read them, so nothing in the flow could check them. That wiring is checked
with its gates inside the block.

Release 1.3: the lockstep check
-------------------------------

Release 1.3 is release 1.2 with the lockstep check of the four tiles taken into
the routed top as a functional ECO (interface specification, Lockstep check).
The chip sees these changes:

================================= ==================================================
Where                             Release 1.3 against release 1.2
================================= ==================================================
``ID``                            reads 0x4D410101 (0x4D410100)
``IRQ_STATUS`` bit 5              ``LOCKSTEP_ERROR``, W1C (read 0)
``IRQ_ENABLE`` bit 5              enables ``LOCKSTEP_ERROR`` into ``irq`` (read 0)
0x003C                            ``LOCKSTEP_TEST``, RW bits 3:0 (DECERR)
Pins, outline, layers, grid       unchanged; the pin table is the same file
Tiles                             unchanged, byte for byte
Scan                              the same 20 chains; chains 16 and 17 of ``clk``
                                  carry the nine new registers
================================= ==================================================

Software that finds ``ID`` = 0x4D410101 may enable bit 5. A set
``LOCKSTEP_ERROR`` that no test bit explains means that a tile has fallen out
of step: the search's results are invalid, and only ``rst_n`` recovers the
block.

At release 1.3's commit (e7fbbd7), the ECO's hand-off is written by ``make
handoff-eco`` into build/handoff/mendipite_acq_eco with the same file names as
the base's, and its abstract and timing views are committed in views/eco. The abstract is the
same file as release 1.2's, antenna figures included, and so is the pin table.
The timing views keep every arc of release 1.2's, and their values move
because the patch adds loads to start nets and sinks to four leaves of the
clock tree, and the router took new paths for about 1,100 nets. Compared arc by
arc with flow/handoff/compare_views.py (views/eco, from the ECO's trial t-eco-g
and equal to the release build's, against views/ of release 1.2), 622 of the
slow view's 868 tables move by more than 1 ps and 603 of the fast view's. The
largest moves at the slow corner are 0.167 ns on ``cand_data[39]``'s
clock-to-output arc and 0.096 ns on ``s_axi_awaddr[2]``'s setup arc, and at the
fast corner 0.055 ns on ``cand_data[39]``. The chip's timing against the block
must therefore be run again with the views of release 1.3.

Release 2.0: the derivative
---------------------------

Release 2.0 is a new base layout of both levels in a smaller outline, derived
from the netlist of release 1.3's function (implementation plan, Outline).
Its function, ports, modes, clocks, constraints at the block's ports and
register map are release 1.3's, and ``ID`` still reads 0x4D410101, because
``ID`` names the register map and not the layout. The chip tells the block's
layouts apart by its own records of the hard macro it placed. The chip sees
these changes:

================================= ==================================================
Where                             Release 2.0 against release 1.3
================================= ==================================================
Outline                           6,089.76 x 1,353.24 um (6,327.84 x 1,406.16 um),
                                  8.24 mm2 against 8.90 mm2
Pins                              the same names, edges, layers and order, placed
                                  again along the shorter edges (pin table)
Chip grid                         the same straps, 17 ``VDD`` and 18 ``VSS`` in the
                                  lower height
Abstract and timing views         new, from the derivative's layout
Clock insertion (views)           about 2.0 ns shorter: ``clk``'s registers see
                                  the edge 3.01 ns after the pin at the slow
                                  corner (5.00 ns)
Port budgets                      the same constraints at every port
================================= ==================================================

The block's timing must be run again with release 2.0's views, and its
placement and the chip grid's landing with the new outline and pin table.
Release 1.3's views (views/eco) are no longer in the repository; they are
rebuilt from its commit.

Metal revision of release 2.0: the lockstep stop
------------------------------------------------

The metal revision is release 2.0's layout with one functional change, made in
the top's metal layers alone through its spare cells (implementation plan,
Spare cells). A lockstep mismatch now stops the search in progress and bars
every later search until ``rst_n`` (interface specification, Lockstep check).
The tiles and every base layer are release 2.0's. The chip sees these
changes:

================================= ==================================================
Where                             Metal revision against release 2.0
================================= ==================================================
``ID``                            reads 0x4D410102 (0x4D410101)
``STATUS`` bit 3                  ``OUT_OF_STEP``, RO (read 0)
``LOCKSTEP_TEST`` bit 4           ``NO_STOP``, RW, reset 0 (read 0)
``IRQ_STATUS`` bit 5              ``LOCKSTEP_ERROR`` is also set by a real mismatch
                                  that the test inversion hides (set only after
                                  the inversion)
Search after a mismatch           ends as after ``ABORT``, without
                                  ``SEARCH_DONE``, and later starts are rejected
                                  until ``rst_n`` (runs to its end, sends its
                                  candidates, later starts accepted)
Candidate link after a mismatch   at most one candidate, raised no later than the
                                  cycle after the mismatch (every candidate of
                                  the search)
Ports, pins, outline, layers,     unchanged
grid
Abstract and timing views         the same pins and arcs, written from the
                                  revision's layout
Scan                              the same 20 chains; chain 16 carries the three
                                  new registers and holds 1,223 flops
                                  (t-metal-p)
================================= ==================================================

The change rewires Metal1 to Metal5 and Via1 to Via4, nine masks, and keeps
TopVia1, TopMetal1 and the chip grid's layers. Its recorded build, t-metal-p,
uses 49 of the top's 182 spare cells: the change's 41 gates (three of them
flops), two buffers that speed up the candidate list's slowest path, one hold
buffer and five antenna diodes. The block's worst setup rises from +0.059 to
+0.076 ns, and its worst hold from +0.050 to +0.052 ns.

Software can tell the two layouts apart by ``ID``. A set ``LOCKSTEP_ERROR``
or ``OUT_OF_STEP`` that no test explains means that a tile has fallen out of
step. The search's results are invalid and the block has stopped, and only
``rst_n`` recovers it. The link may still have delivered at most one candidate
of that search after the mismatch, and the tracking channels can act on it
before software has answered the interrupt. Every candidate of a stopped
search is invalid, those taken before the mismatch too, and the block has no
port that marks them, so the chip's software drops the whole search's
candidates when it finds ``OUT_OF_STEP`` set. A chip that also filters the
link in hardware must enable only ``LOCKSTEP_ERROR`` on ``irq`` while a search
runs (``irq`` is a register of the OR of every enabled bit, so a pending
``SEARCH_DONE`` would hide the edge), must not filter during a test with ``NO_STOP`` set, and
holds each candidate for two cycles before acting on it, since ``irq`` rises
two cycles after the mismatch cycle; it then discards the candidates taken
from two cycles before ``irq`` rises.
The bench's ``stop`` run holds the first point: with ``IRQ_ENABLE`` at 0x22
and ``SEARCH_DONE`` pending, ``irq`` stays high through a mismatch, and only
``IRQ_STATUS`` shows ``LOCKSTEP_ERROR``.

A test of the check during a search must set ``NO_STOP`` in the same write as
the test bits (0x11 for tile 0) and end with one write of 0. With ``NO_STOP``
at 0 a test stops the block until ``rst_n``. Neither ``axi_aresetn`` nor
``sample_rst_n`` clears the stop.

The chip's timing against the block must be run again with the revision's
timing views, since the nets that the change routes again can move their
values.

What the chip receives
----------------------

``make handoff`` writes every file into build/handoff from the routed
databases of both levels, with a README that gives each file's source and
sha256. ``make update-views`` copies the abstract, the timing views and both
pin tables into the repository, and sign-off checks that the committed copies
equal the ones just built. The committed abstract, timing views and pin tables
in views/ and doc/ belong to release 2.0 (commit 4d73801, from the trial
t-route-i on the tile of a-route-17), and the release build a-route-19 and
t-route-36 reproduces them. GDS, netlists and SPEF are never committed: ``make handoff``
builds them.

The files of the block are in build/handoff/mendipite_acq, and the same set
for the tile in build/handoff/acq_tile.

================================= ==================================================
File                              Content
================================= ==================================================
``mendipite_acq.gds``             the block's layout, tiles and SRAMs included
``mendipite_acq.lef``             outline, pins with antenna figures, obstructions
``mendipite_acq_slow.lib``        timing view at 1.08 V and 125 C
``mendipite_acq_typ.lib``         timing view at 1.20 V and 25 C
``mendipite_acq_fast.lib``        timing view at 1.32 V and -40 C
``mendipite_acq_*_early.lib``     early timing view at each corner, for min analysis
``mendipite_acq.func.sdc``        the block's constraints in functional mode
``mendipite_acq.shift.sdc``       the block's constraints in scan shift
``mendipite_acq.v``               the final netlist, with the tiles as instances
``spef/mendipite_acq_*.spef``     the top's parasitics at each corner
``mendipite_acq_pins.csv``        the pin table
================================= ==================================================

Each timing view holds both modes. Its corner is timed twice, once with the
functional constraints (``scan_mode`` and ``scan_en`` held low) and once with
the shift constraints (``scan_mode`` held high, ``scan_en`` free, every clock
at 40 ns), and the two models are merged into one view. An arc that the two
give within 1 ps of each other is written once, without a condition. On
t-route-30 these are every clock-to-output arc, the clock pins' insertion
delays and the arcs of every data and scan input, which agree within 0.2 ps.
The arcs that differ are written twice, under ``when : "!scan_mode"`` for
functional use and ``when : "scan_mode"`` for shift:

- the setup and hold arcs of ``rst_n``, ``axi_aresetn`` and ``sample_rst_n``,
  which in shift reach the registers through the synchronizers' bypass (at the
  slow corner, ``rst_n``'s setup to ``clk`` is -2.39 ns in functional use and
  8.14 ns in shift),
- the setup and hold arcs of ``scan_en`` to each clock, which exist in shift
  alone.

The chip must hold ``scan_mode`` by case analysis in each of its modes, as the
block's own constraints do, so that its timer takes the arcs of that mode. With
the pin free, both sets are timed. OpenSTA disables every arc whose condition
the case analysis makes false, and ``report_disabled_edges`` lists them. (The
tile's views, inside the block, are written the same way, and there only
``rst_n``'s arcs differ; the implementation plan, Tile port budgets, says why.)

Each timing view is written with its corner alone loaded, from the routed top
with the tiles' own timing views, with parasitics extracted from the layout
and with no driving cell on the ports, which would otherwise be counted into
every arc. The ``clk`` to ``axi_aclk`` skew is left out of the views, because
the chip meets it at the pins. The extraction rules are nominal, so the slow
view is timed with 1.12 times the extracted wire capacitance and the fast view
with 0.88 times, as sign-off does. write_timing_model leaves out derates, and
the chip derates a view's delay arcs but not its setup and hold arcs, so these
arcs get the block's own 5% on-chip variation: for each input and each clock
that captures it, the worst requirement is found with the derates and without,
in each mode, and the difference is added to the arc. The SPEF is sign-off's
extraction at each corner when the sign-off run read the same database, and
otherwise the flow's own extraction at every corner. The README says which.

A clock-to-output arc from write_timing_model holds only the latest arrival
at its port. The AXI ready outputs have a long path from
``u_axi_slave.core_in_reset``, which holds them low during a core reset, and
a short one from their own flop (``u_axi_slave.write_ready`` and two gates
for ``s_axi_awready``), so their earliest arrival is 0.64 to 0.76 ns (t-route-17) before
the latest at the slow corner. Each corner therefore has an early
view, the same view with every clock-to-output arc moved to the earliest
arrival, measured on the same database in the session of the arc's own mode.
It is merged from both modes as the plain view is. The chip must
read it for min analysis (in OpenSTA, ``read_liberty -min``) and the plain
view for max analysis, or its hold checks on those outputs are optimistic
by that much.

``make check-views`` holds the slow and fast views to flat timing of both
levels' final netlists and parasitics, and fails when an arc is more than
0.1 ns away. Each input's setup and hold arcs are compared with the flat
requirement from a zero input delay at the port, and each output's
clock-to-output arc, derated by 5%, with the flat latest arrival at the load
that the constraints give the port, and the early view's arc with the
earliest. This is done in each mode. Functional timing, with the functional
constraints, is held to the arcs without a condition and those under
``!scan_mode``. Shift timing, with the shift constraints and the same handling
of drivers and port delays, is held to the arcs without a condition and those
under ``scan_mode``. A flat requirement or arrival without its arc, and an arc
without flat timing, also fails the check. The early view's setup and hold
arcs must equal the plain view's. The worst difference of every port group,
corner and mode, and the number of arcs compared, are in
build/handoff/views_flat.result.

On the hand-off of t-route-30 (commit 3ac4e2c), with the views written in both
modes, 820 arcs a corner are compared in functional mode and 848 in shift, and
every one is within 0.1 ns. Release 1.1's build (t-route-31) gives the same
result file. The functional figures are unchanged from
t-route-29, given below. The worst shift-mode difference of each port group is:

================== ============ ============ ==========================================
Port group         Slow         Fast         Worst arc (slow)
================== ============ ============ ==========================================
AXI inputs         0.043 ns     0.014 ns     ``s_axi_wstrb[2]`` hold
AXI outputs        0.001 ns     0.001 ns     ``s_axi_rdata[4]`` late
sample inputs      0.001 ns     0.001 ns     ``sample_data[1]`` setup
candidate link     0.019 ns     0.008 ns     ``cand_ready`` setup
interrupt          0.001 ns     0.000 ns     ``irq`` late
scan in            0.026 ns     0.007 ns     ``scan_in[5]`` hold
scan out           0.051 ns     0.037 ns     ``scan_out[9]`` late
resets             0.071 ns     0.028 ns     ``sample_rst_n`` setup to ``sample_clk``
``scan_en``        0.039 ns     0.024 ns     setup to ``clk``
================== ============ ============ ==========================================

The largest, at ``sample_rst_n``, has the view 0.071 ns pessimistic. On
t-route-29, and again on the recorded clean build t-route-30, every one of
the 820 functional arcs a corner is within 0.1 ns; the largest differences are
0.051 ns (``scan_out[9]``, slow, late) and 0.043 ns (``s_axi_wstrb[2]`` hold,
slow). On t-route-23 it had
failed on 12 arcs, every one a scan input's setup at the slow corner (0.101 to
0.130 ns optimistic): the path enters a tile, whose own view timed the pin for
a sharp edge while the block drove it with up to 0.32 ns. The tiles' input
transition budget of 0.15 ns (implementation plan, Tile port budgets) closed it.

On release 1.2's hand-off (t-route-32, commit 73f2423), with the tile's view
derates measured for a rising and a falling input apart, the same 820 and 848
arcs a corner are compared and every one is within 0.057 ns; the largest is
``scan_out[5]``'s late arrival (functional, slow, the view 0.057 ns early).
In shift the resets group comes within 0.014 ns at the slow corner and
0.008 ns at the fast one, and ``scan_en`` within 0.009 ns. Before the
per-edge derates, an area-mapped trial's view (t-route-b) had ``rst_n``'s
falling setup arc 0.236 ns pessimistic: one derate for both edges had carried
the rising edge's, from the far recovery checks, to the falling edge, which
reaches the FFT clock gate's enable.

The committed SDC sources the sign-off tool's own Tcl (/opt/signoff/sdc.tcl)
to find, on the layout, the register nearest each clock's mean arrival, and
counts every port budget from that register's clock pin. The chip does not
have that file and must not source it. The hand-off SDC is the committed one
with that register written in by name (``set_input_delay -reference_pin``)
and with the clocks propagated, and ``make handoff`` fails unless the two
time every port path of the routed block alike at both corners. Read it with
the block's netlist and SPEF as the top design, for example to time the block
alone in the chip's tools. For the chip's own timing, the Liberty views stand
for the block and the budgets above are what the chip's side must meet.

Measured figures
----------------

Every figure comes from the release build named in its column, whose
databases the hand-off files of that release are written from, as sign-off
reports it: release 1.1 at commit 50d96cf (tile a-route-14, top t-route-31),
release 1.2 at commit 73f2423 (tile a-route-15, top t-route-32) and release
2.0 at commit 4d73801 (tile a-route-19, top t-route-36). The top's figures
rest on the tiles' timing views, and the block's power is the top's own cells
and four times the tile's.

============================================= ================== ================== ==================
Figure                                        Release 1.1        Release 1.2        Release 2.0
============================================= ================== ================== ==================
Static IR drop, top (limit 1.5%)              0.541% (6.49 mV)   0.523% (6.28 mV)   0.485% (5.82 mV)
Static IR drop, tile (limit 1.5%)             0.470% (5.63 mV)   0.259% (3.10 mV)   0.108% (1.30 mV)
Power of the block, workload, typical corner  165.0 mW           132.7 mW           128.4 mW
Power of one tile, workload, typical corner   36.7 mW            28.8 mW            28.0 mW
Setup slack, func, slow, top / tile           +0.287 / +0.313 ns +0.169 / +0.342 ns +0.059 / +0.290 ns
Hold slack, func, fast, top / tile            +0.051 / +0.050 ns +0.052 / +0.052 ns +0.050 / +0.064 ns
Hold slack, worst over modes and corners, top +0.051 ns          +0.052 ns          +0.050 ns
Clock latency at the slow corner, top / tile  4.72 / 2.32 ns     5.09 / 2.59 ns     3.13 / 1.72 ns
============================================= ================== ================== ==================

The clock latency is the latest of the clocks' mean arrival at their
registers (``axi_aclk`` at the top, ``clk`` in the tile).
