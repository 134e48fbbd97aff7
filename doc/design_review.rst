Design review
=============

The plan was reviewed before design work by reading alone, against the
requirements, by reviewers who had no part in it. Each finding below was
worked through as a concrete case, and the plan was fixed as stated. A second
reading of the plan added the cases R2-1 to R2-6, and a reading of the changed
plan after the first routed top (the wider tile and its band, the balance
chains of ``axi_aclk`` and ``sample_clk``, the tile scan pins under their
tiles and the ECO stage) added R3-1 to R3-4. Flat timing of the clean builds t-route-19 and t-route-23
added R3-5, and flat timing of trials t-route-22 and t-route-24 added R3-6 and
R3-7. The lockstep check, taken into release 1.2 as a functional ECO, had its
plan read before it was built (ER-1 to ER-5), and its RTL and netlist patch
read after the first trial by a reviewer who had no part in them (R4-1 to
R4-4). The derivative of release 2.0 had its plan read twice before its
first full layout: the cases DV-1 to DV-4 from a reading of the derivative's
outline, and DV-5 onwards from a reading of the whole plan (outline, pins,
budgets, clock trees and spare cells) by a reviewer who had no part in it. The
lockstep stop, made in release 2.0's metal, had its plan read before any
netlist work (MO-1 to MO-5), and its specification change and mapping onto the
spares read after the first routed trial by a reviewer who had no part in them
(MR-1 to MR-5), and the reworked mapping read again in the same way (MR-6 to
MR-8). The last column names the test or run that covers each row, and says
plainly where that is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The first pass after reset reads out 4 x 1,024 accumulator words that
       were never written; they enter the first PRN's floor and peak, and a
       later search reads what the previous one left.
     - high
     - The first pass of a search broadcasts ``bc_readout_en`` = 0, so its
       readout is never used.
     - Bench run ``test=dr1``: a search right after reset and two searches back
       to back, the list checked bit-exactly against the model (the ratio
       depends on the floor's cell count). The four-state Icarus run of the
       RTL (signoff/checks/fourstate.py) finds no unknown control output.
   * - DR-2
     - The readout runs one pass behind the sequencer, so a PRN closed on the
       sequencer's count credits its last block to the next PRN.
     - high
     - Each pass's tag is queued and taken when its readout starts; a PRN
       closes when its last block's readout has arrived; a search ends with a
       1 ms readout-only pass.
     - Bench run ``test=dr2_dr3``: a satellite in block 31 followed by another
       PRN.
   * - DR-3
     - At a pass start, lane d correlates its first d samples against the
       previous pass's replica left in the delay lines.
     - medium
     - The generator starts P samples ahead and runs every delay line for a
       32-cycle lead-in, so lane d meets code phase (P x block - d).
     - Bench run ``test=dr2_dr3``: 1 ms snapshots with the satellite at lane 63
       and at slots 0 and 1.
   * - DR-4
     - Swapping corner-turn banks at the lanes' millisecond either collides
       the serializer's last writes with FFT reads or sends slot 63 to the
       wrong bank.
     - medium
     - The millisecond is counted at the serializer: banks swap on its
       1,024th write and the read starts on the next cycle.
     - SVA assertion in the tile that no bank is read and written in one
       cycle, live in every bench run; seen to fire on a planted fault.
   * - DR-5
     - A core reset one cycle after an AXI transfer was accepted either hangs
       the master or answers OKAY for an access that never happened.
     - high
     - AXI channel state resets with ``axi_aresetn`` alone; a core reset is
       carried into ``axi_aclk`` as a level, readies stay low and accepted
       transfers complete with SLVERR.
     - Bench run ``test=reset_min``: a minimum-length ``rst_n`` at every cycle
       offset of a read and of a write, one response per accepted address.
   * - DR-6
     - Shifting a 0 through the last flop of the tiles' reset pipeline resets
       every tile flop and destroys the tile chains.
     - high
     - The scan-mode bypass multiplexer sits after the last register of every
       reset pipeline.
     - Scan shift simulation (signoff/checks/scan.py) through the tile's four
       chains of its final netlist, with every reset pin inactive: passes.
       The top's 20 chains wait for the routed top.
   * - DR-7
     - With ``scan_en`` held by case analysis in both modes, its tree to
       every scan flop and clock gate is never timed.
     - medium
     - In ``shift`` only ``scan_mode`` is held; ``scan_en`` is an input timed
       at 40% of the 40 ns shift clock.
     - ``signoff run`` timing of the tile in mode ``shift`` at both corners
       (passed, worst hold +0.061 ns at the fast corner). The top is not
       routed yet.
   * - DR-8
     - Corner-turn SRAMs rotated by 90 degrees turn their Metal4 supply bars
       parallel to the Metal5 straps, which then miss them.
     - high
     - No SRAM is rotated by 90 degrees; the corner-turn pair sits unrotated
       south of the accumulator logic, pins facing south.
     - CI floorplan check (macro orientation) and the flow's unconnected
       supply check.
   * - DR-9
     - The snapshot pair in the middle of the band leaves 58 um of rows above
       it, yet the AXI pins, clock, resets and candidate unit were planned
       there.
     - high
     - The snapshot SRAMs sit either side of a central corridor of at least
       300 um that holds those pins and units.
     - Top floorplan and placement run, with its layout picture; CI floorplan
       check of pin sides.
   * - DR-10
     - TopMetal2 at the kit platform's 2.2 um straps drops about 1.9% over
       6.1 mm, more than the top's 1.5% share, which feeding every strap
       along its length would hide.
     - medium
     - The block assumes chip-grid straps of 10 um per net at a 75.6 um
       pitch fed at both ends, stated in the integration notes.
     - ``signoff run`` ir at the top with the strap ends as sources: not
       reached yet (placement only).
   * - DR-11
     - The two-port SRAM's B_DOUT leaves 0.55 to 0.74 ns after clock-to-output,
       derate, uncertainty and setup, not the planned 1.2 ns.
     - medium
     - Every SRAM read path is budgeted on that figure, with the capturing
       flop at the pin edge and the SRAM clock early and sharp.
     - Routed and extracted timing of the tile at both corners (passed); every
       SRAM clock pin at least 0.10 ns early at the slow corner.
   * - R2-1
     - ``clk`` and ``axi_aclk`` are separate pins constrained with zero skew;
       300 ps of skew from the chip's divider breaks hold between them.
     - medium
     - The chip must keep the skew between the two pins within 150 ps at each
       corner, stated in the integration notes and applied in both modes'
       SDC as inter-clock uncertainty between ``clk`` and ``axi_aclk`` (case
       R3-3 gives why not as source latency).
     - Sign-off timing at both corners in both modes, and flat timing.
   * - R2-2
     - An asynchronously asserted reset of one domain clears the flops of the
       unsynchronized AXI-to-core transfer at an untimed moment.
     - high
     - Every reset synchronizer also synchronizes assertion, so each domain
       enters reset on its own clock edge, which STA times against the other
       synchronous domain. The minimum lengths include the synchronizers.
     - Bench runs ``test=reset_min`` and ``test=reset_traffic`` (minimum
       lengths, every offset, alone and together). The untimed assertion
       itself is not visible to a zero-delay simulation; STA times the
       synchronized edges.
   * - R2-3
     - A search on a snapshot shorter than 8 ms either replays stale
       milliseconds or, at 1 ms, pairs readouts with the wrong pass.
     - high
     - ``SNAP.LENGTH`` holds the snapshot length, set by a capture or by
       software; each pass replays that length, and a tag is taken when its
       readout starts.
     - Bench run ``test=snapshots``: a 2 ms and a 1 ms snapshot after an 8 ms
       capture.
   * - R2-4
     - A core reset between a write address and its data leaves the data to
       be paired with the next address.
     - high
     - A write is accepted only when address and data are valid together.
     - Bench run ``test=axi``: data after the address and before it.
   * - R2-5
     - A new search can overwrite candidates that the link has not sent.
     - medium
     - The search stays busy until its last candidate is accepted, and a
       start while busy is rejected.
     - Bench run ``test=link``: ``cand_ready`` held low, then a start rejected.
   * - R2-6
     - A sample-domain reset during a capture leaves a gap in a snapshot that
       is reported as good.
     - medium
     - The sample reset stops a capture, clears ``SNAP.VALID`` and sets
       ``CAPTURE_LOST``.
     - Bench run ``test=capture``: a sample reset in a capture, then a search
       start rejected.
   * - R3-1
     - The tile's scan ports in both modes, and ``rst_n`` and ``scan_en`` in
       shift, carry 40% of the period, the same as the block pins that feed
       them, so the top's wire of up to 2.7 mm must take no time. Flat timing
       read 1.76 ns over in func and 6.66 ns over in shift.
     - high
     - Every tile port takes the 70/30 split: 5.833 ns outside in func and
       28 ns outside in shift (plan, Tile port budgets).
     - Flat timing, each tile port against its budget in all four
       placements (``make check-flat``); the closure record gives the figures.
   * - R3-2
     - Readout hold has no skew term, and the top is timed on a tile view that
       is not the routed tile: flat timing read -0.494 ns at
       ``readout_power[1]`` where the top's sign-off read +0.14 ns.
     - high
     - The flat check lost the wire on both sides of every net that crosses
       a tile pin, which made the readout look fast; it now joins them and
       fails on a net that is not whole. The tile's views come from its
       extracted parasitics at sign-off's RC corners, and their setup and
       hold arcs carry the tile's own 5% on-chip variation, which
       write_timing_model leaves out. Flat timing compares each tile
       interface group with the views.
     - ``make check-flat``: slack of every path through a tile pin, flat
       against the views, at both corners (closure record).
   * - R3-3
     - The 150 ps pin skew, given as source latency, is charged in full to
       every AXI input and output, whose launch and capture share the
       ``axi_aclk`` pin. Hold repair put 2.5 ns of delay cells on
       ``s_axi_awvalid`` and setup missed by 0.268 ns.
     - high
     - The skew is inter-clock uncertainty between ``clk`` and ``axi_aclk``.
       The 5% derate on the 2.5 ns balance chain, which OpenSTA does not
       credit on a path from an input delay, stays in the AXI margins.
     - Sign-off timing at both corners; the closure record shows the path
       before and after.
   * - R3-4
     - The plan gave the route from the band to the far tile as 2.3 mm; it
       is up to 2.37 mm along the band and 0.37 mm up, about 2.74 mm.
     - low
     - The plan's figure is corrected, and the measured worst of the four
       placements stands beside it.
     - Flat timing's tile budgets (plan, Tile port budgets).
   * - R3-5
     - The tile's views give each input's setup and hold as one number, for a
       sharp edge at the pin, while the top drives some tile pins with edges up
       to 0.32 ns; the first cell inside slows by about 0.4 ns per ns of edge.
       Flat timing read the scan inputs' setup up to 0.147 ns worse than the
       views (t-route-23), over the 0.1 ns allowed, and the block's own views
       inherit it.
     - medium
     - A transition budget of 0.15 ns on the tile's data input pins, written
       into its views as ``max_transition`` so that the top repairs to it and
       sign-off holds it (plan, Tile port budgets). It is on since commit
       7e93108; the two sign-off misses of its first trial (t-route-22: a
       register output over its capacitance limit, a 0.0075 ns shift hold on
       ``scan_en``) are repaired by the ECO, which sizes registers up and times
       ``scan_en`` from every clock's reference in its hold repair. Fixed.
     - ``make check-flat`` and ``make check-views`` on t-route-23 fail on it,
       and on t-route-29 and the recorded clean build t-route-30 both pass:
       every tile group within 0.052 ns, every block arc within 0.1 ns
       (closure record).
   * - R3-6
     - In shift, the tile's ``rst_n`` reaches every register through the reset
       bypass, and in functional use only the reset synchronizer, but the
       tile's views were written in functional mode alone, so the top's
       shift-mode sign-off timed the pin without the bypass: flat timing read
       its recovery 5.19 ns worse than the view at tile 3 (t-route-22).
     - medium
     - Each corner's tile view comes from two sessions, and ``rst_n``'s arcs
       from both stand under the conditions ``!scan_mode`` and ``scan_mode``,
       which the top's case analysis selects (flow/common/view_modes.py; plan,
       Tile port budgets). Fixed.
     - ``make check-flat``: shift-mode reset group within 0.034 ns on
       t-route-24 and t-route-29, and within 0.039 ns on t-route-30.
   * - R3-7
     - In shift, ``scan_en`` was also timed from ``sample_clk``'s reference,
       which reached ``clk``'s registers, tiles included, across the sample
       FIFO's crossing bound, which counts no clock latency. A view's check
       arc subtracts the tile's own clock insertion, so the path read 1.32 ns
       more slack on the view than flat at tile 2 (t-route-22).
     - low
     - ``scan_en`` is timed from ``clk``'s and ``axi_aclk``'s references,
       which reach every domain with clock latency counted; no path into a
       tile is timed without clock latency (plan, Tile port budgets). Fixed.
     - ``make check-flat`` on t-route-24, t-route-29 and t-route-30;
       sign-off's exceptions and constrained checks on t-route-29 and
       t-route-30.
   * - ER-1
     - The tiles can only be made to disagree from inside the design (forcing
       one tile's ``rd_valid``), which the sign-off bench may not do, so the
       new bit, its W1C collision and its enable could not be tested and every
       mutant of the new logic would survive.
     - high
     - ``LOCKSTEP_TEST`` (0x003C, bits 3:0) inverts tile t's registered valid
       at the comparator's input while bit t is 1; a held bit gives an event
       in every cycle, so a W1C meets an event, and all four give none.
     - Bench run ``lockstep`` on the patched copy: every mix of test bits
       while idle and in mid-search, the first access after ``rst_n``, W1C
       during and after an event, the enable and ``irq``, ``axi_aresetn``,
       ``sample_rst_n`` and ``ABORT`` with the bit set. It fails on the
       planted comparator fault (sign-off's ``faults``) and on
       release 1.2's RTL; ``bench``, ``coverage``, ``mutants`` and ``faults``
       in the ECO's sign-off run t-eco-1.
   * - ER-2
     - A real upset of tile 0 shifts the sequencer's readout count, which only
       ``rst_n`` clears, so a search after a real mismatch hangs or reports
       indices off by one; "the search goes on" would be wrong.
     - high
     - The inversion acts at the comparator only and never reaches the
       sequencer. The interface specification says that after a real mismatch
       the search's results are invalid and only ``rst_n`` recovers, not
       ``ABORT``.
     - Interface specification, Lockstep check; run ``lockstep`` checks that a
       search with test bits toggled gives the model's list and link (t-eco-1).
   * - ER-3
     - The layout's timing ECO frees start cells around each added cell and
       resizes with a move, and the router moves neighbours and trunks, so
       "no start cell moves" and "only the patch's nets are routed again"
       fail ``[frozen]`` placement as written.
     - high
     - The patch's cells are legalized with every start cell locked, a start
       cell that the repair resizes is put back and held, and the cells moved
       and nets routed again are the ECO's own goals, measured.
     - ``[frozen]`` placement and the goals ``cells_moved`` (0),
       ``cells_resized`` (0) and ``nets_rerouted`` (1,113, at most 1,200) in
       the ECO's sign-off run t-eco-1 (ECO record, runs/).
   * - ER-4
     - ``[frozen]`` fails on an ``except`` name that matches no change, and
       placement counts every removed start cell (the swept cones of the read
       mux and ``irq``).
     - medium
     - The clock tree is kept as well, and the swept cells, the new clock
       sinks and leaf buffer and the fill under the patch are listed under
       ``except`` by name, with the reason.
     - ``[frozen]`` in the ECO's sign-off run t-eco-1.
   * - ER-5
     - The base configuration's ``rebuilt`` pair, views-committed step and
       scan check read the base's final database.
     - low
     - The ECO has its own hand-off (``make handoff-eco``), views in
       views/eco with their own ``rebuilt`` pairs, its own chain report, and
       every own check pointed at its database (``make checks-eco
       check-views-eco``).
     - ``rebuilt`` in the ECO's sign-off run t-eco-1; ``make signoff``'s
       views-committed step covers views/eco; ``make checks-eco
       check-views-eco`` in the release build.
   * - R4-1
     - The copied logic hung straight on start register outputs took them from
       2 loads to 15 (``u_registers.window_upper``) against Liberty's fanout
       of 8, and the repair, with every start cell held, stopped on RSZ-3006
       (trial t-eco-a).
     - high
     - A start net that already has loads feeds the patch through one buffer
       of the patch beside its driver; start cells are no longer held during
       the repair, only put back if resized.
     - Sign-off's electrical check on the ECO (fanout, slew, capacitance),
       t-eco-1.
   * - R4-2
     - The new registers' reset pins were put on ``core_rst_n``'s root net,
       driven by an ``inv_1``, across the band: 5.19 ns of slew at
       ``readout_valid[3]/RESET_B`` and -0.296 ns of recovery slack.
     - high
     - The reset reaches them through the patch's buffer on that net, which
       the repair then buffers along the band.
     - Sign-off's slack (recovery) and electrical checks on the ECO, t-eco-1.
   * - R4-3
     - The clock leaf was chosen with no distance limit: ``readout_valid[3]``
       went on a leaf whose driver is 860 um away, 245 ps of clock slew at the
       typical corner.
     - medium
     - A new register joins the leaf of its nearest registers within 100 um,
       or a leaf buffer of the patch that copies the nearest full leaf from the
       same net.
     - Sign-off's clocks check (worst clock slew 115 ps), electrical check and
       flat timing on the ECO, t-eco-1. The first fix, a leaf buffer beside
       the full leaf, drove 860 um alone and read 163 ps (t-eco-f), so a
       repeater of the patch now stands at the register.
   * - R4-4
     - The ECO's configuration kept placement and the clock tree with an empty
       ``except`` and no goals of its own.
     - medium
     - The ``except`` list and the goals were filled from the ECO's measured
       changes.
     - ``[frozen]`` and ``goals`` in the ECO's sign-off run t-eco-1.
   * - DV-1
     - The band figures left out the north edge clearance (14.88 um) and the
       row rounding of the top's floorplan script: a tile as narrow as its
       accumulator pair gives a band of about 261 um, not 277, with 12 rows
       above each snapshot SRAM. A fixed goal of 8.0 mm2 would also rule out
       the only band known to route (370.7 um, with a 1,490 um tile and a die
       of 8.24 mm2).
     - high
     - The plan's Outline derives the band with the clearance and the
       rounding; trials at 1,490, 1,460 and 1,421 um chose the outline; the
       die goal is 8,241,000 um2.
     - Trials o-1490, o-1460, o-1460-b and o-1421 (Derivative outline trials): the
       narrower bands failed global route (3,160 overflow) or missed setup by
       3.59 ns; sign-off's ``goals`` (``die_area_um2``) in the release
       build.
   * - DV-2
     - The release asked for GDS, netlists and SPEF to be committed with the
       views, which the requirements forbid, and a committed GDS could never
       match a rebuild (header dates).
     - medium
     - ``make handoff`` builds them; only the abstract, the Liberty views,
       the pin tables and the budgets are committed.
     - Sign-off's ``rebuilt`` and the views-committed step of ``make
       signoff`` in the release build.
   * - DV-3
     - The lockstep ECO level still ran in ``make signoff``, ``make release``
       and the own checks. On a base that already holds the check, its
       ``[frozen]`` exceptions (release 1.2's cell names) match no change and
       fail, so release 2.0 could not pass as one command.
     - high
     - The ECO level left the default build at the merge (its
       configuration, make steps, own checks, CI step and views); flow/eco/
       stays; release 1.3 stays buildable from its commit.
     - ``make signoff`` and ``make release`` of the release build; CI's
       function steps on the merged bench.
   * - DV-4
     - The clock aims blamed derate on about 5 ns of unshared latency. The
       top's worst path shares 4.21 ns of tree (the derate comes back as
       reconvergence credit) and pays 0.54 ns of local skew behind a 1.0 mm
       leaf net and two far-register repeaters; a global skew aim of 0.6 ns
       would leave it as it is.
     - medium
     - An aim of at most 0.15 ns local skew between registers that time
       together on the top's worst paths, with no far-register repeater ahead
       of one side only; the delay-chain change is aimed at the tile-port
       paths.
     - The clock report's worst setup paths with their launch and capture
       arrivals (flow/common/clock_report.tcl) on the release build; plan,
       Clock trees, Aims, which gives the figure met or missed.
   * - DV-5
     - The top's tree balanced its registers on tile nets against each tile's
       pin plus the midpoint of the view's earliest and latest clock tree
       path. The earliest is an SRAM clock pin, which the designed tile holds
       0.37 to 0.52 ns ahead for the read margin, so the midpoint (1.448 ns at
       the slow corner in the tile tree's trial) lay 0.19 ns before the
       registers' mean (about 1.635 ns), and the top would be balanced 0.19 ns
       early (0.07 ns at the fast corner).
     - medium
     - The tile's views stage writes the mean register insertion of each
       corner beside the views (``acq_tile_<corner>.insertion``), and the
       top's tree balances against it.
     - The top's clock tree report of each tile against the top's registers,
       and ``make check-flat`` port margins, on the derivative's builds.
   * - DV-6
     - Every spare flop of the top was on ``clk``, none on ``axi_aclk`` (101
       registers) or ``sample_clk`` (47). A fix that needs a state bit there
       would put a ``clk`` flop on a two-cycle AXI signal or an unsynchronized
       crossing from the sample domain.
     - medium
     - Each spare region names its clock; the top has one group on
       ``axi_aclk`` by the AXI slave and one on ``sample_clk`` by the sample
       FIFO.
     - The spare report (``reports/spares.txt``, each group's clock) and the
       census's spare table on the derivative's builds.
   * - DV-7
     - The plan measured the longest tile route from the corridor's centre
       (2.65 mm), but on o-1490 ``u_tile3/rst_n`` is driven by one gate at
       x = 1,887 um that feeds all four tiles, 3,501 um away (4,117 um along
       its 16 buffers), longer than in release 1.3 (3,421 um). The distances
       of the broadcast and readout paths were not stated.
     - medium
     - The plan states the longest route of each port group, measured by
       query on the derivative's routed top, and takes the margins from flat
       timing.
     - Plan, Outline (Distances), and ``make check-flat`` on the derivative's
       release build.
   * - DV-8
     - The register H-tree's outer taps have almost no registers: of 2,632
       registers, 15 and 7 hang on the taps at x = 1,145 and 4,946 um and
       none at 385 and 5,705 um, so about 3,000 um of buf_16 trunk and pads
       serve 22 registers.
     - low
     - Not changed in release 2.0: the outer taps keep the tree symmetric
       with the tile H-tree, which is what balances the four tiles by
       construction. Trimming them is listed as open in the plan (Clock
       trees, Aims) with the clock group's power.
     - Open; the top's clock report lists registers per tap. In release 2.0
       the tap at 4,946 um holds the top's earliest register
       (``readout_power[71]``, 2.679 ns at the slow corner), one end of its
       0.740 ns of ``clk`` skew (t-route-36).
   * - DV-9
     - flow/eco/patch.py sweeps every start cell that drives nothing, so a
       functional ECO on the derivative would delete all spare gates and then
       their ties.
     - low
     - The sweep skips ``spare_*`` and ``dont_touch`` cells.
     - Reading of flow/eco/patch.py (commit b912dbf); no ECO has run on the
       derivative.
   * - DV-10
     - A metal-only fix cannot add a diode, and a spare inv_1's input allows
       about 242 um of 0.2 um wire under the antenna ratio, while the farthest
       top register lies 412 um from its nearest group.
     - low
     - Every spare group holds an ``sg13g2_antennanp``, tied low until a fix
       needs it; the plan's metal-only round runs ``check_antennas``.
     - The census's spare table on the derivative's builds; no metal-only fix
       has been run.
   * - DV-11
     - ``ID`` is a constant of the register file's read mux, so no cell holds
       its bits and a metal-only fix cannot change it; releases 1.3, 2.0 and a
       fixed 2.0 all read 0x4D410101.
     - low
     - Kept: ``ID`` names the register map, which a metal-only fix of the
       layout does not change, and the RTL is not changed for it. The
       integration notes say that the chip tells the block's layouts apart by
       its own revision records, not by ``ID``.
     - Integration notes, Release 2.0. Since then the lockstep stop has
       changed ``ID`` in metal after all, through an XOR on each of read data
       bits 0 and 1 (Lockstep stop in metal), so a fixed layout can read a
       new ``ID``.
   * - DV-12
     - Stale text: the plan's RTL freeze still said the lockstep change was
       not in ``rtl/`` and came in through eco/lockstep.patch; the spare
       groups' tied inputs were miscounted at the top; the committed tile pin
       table still held release 1.3's positions.
     - low
     - The RTL freeze and spare cells sections rewritten; the pin tables are
       rebuilt by ``make handoff update-views`` and committed with the views.
     - The views-committed step and sign-off's ``rebuilt`` in the release
       build.
   * - MO-1
     - The stop cannot reuse ``search_abort`` as it is. Held as a level, it
       keeps the sequencer in DRAIN, whose exit waits for the abort to fall,
       so ``SEARCH_BUSY`` stays 1 until ``rst_n``, ``CAPTURE_START`` is
       refused and window writes get SLVERR. As a one-cycle pulse, a start
       decided in the mismatch cycle reaches an idle sequencer that ignores
       abort, and the candidate unit lets start win over abort, so that search
       runs to its end and sends candidates.
     - high
     - The stop is a level into ``search_abort``'s D input that is dropped
       while the sequencer is in DRAIN (the sequencer exports ``not
       state[2]``), so it acts on every running state, the candidate unit, the
       divider, the list and the link and never holds DRAIN's exit. Starts are
       rejected while ``OUT_OF_STEP`` is 1, and the specification's Collisions
       table gives the outcome of a start in the mismatch cycle (accepted,
       then stopped from the next cycle).
     - Bench run ``stop`` of the patched copy (12 of 12 runs pass): a stop
       while idle, in a pass, in the last readout, with a candidate waiting,
       each followed by the search going idle, a capture and window accesses.
       The mismatch-cycle start itself is not reachable from the ports in RTL
       (Lockstep stop in metal, Bench). ``equiv`` of the ECO's netlist: see
       the ECO's sign-off run (runs/t-metal).
   * - MO-2
     - With the stop taken only from the check after the test inversion and
       masked by ``NO_STOP``, a real upset during a software test
       (``LOCKSTEP_TEST`` = 0x11) sets nothing new, and every later search
       runs on a readout count that is off by one.
     - high
     - ``OUT_OF_STEP`` is also set by R, the valids before the inversion,
       whatever ``NO_STOP`` holds, and R also sets ``LOCKSTEP_ERROR``.
     - ``check-scan-lockstep-eco`` on the ECO's final netlist: valids 0001
       and ``LOCKSTEP_TEST`` 0x11 loaded through the chains, scan mode left
       without ``rst_n``; ``LOCKSTEP_ERROR`` and ``OUT_OF_STEP`` read 1 and a
       start is refused (runs/t-metal). The same test fails on release 2.0's
       netlist, as it should. RTL simulation cannot reach R.
   * - MO-3
     - Splicing the two spare flops into a scan chain makes the floorplan
       check fail, since it leaves every ``spare_*`` out of the register count
       but counts every flop on the chains.
     - medium
     - The mapping writes the spares it used (reports/eco_spares.txt), and the
       floorplan check and the scan check count those as registers; a listed
       spare that is missing, of another master or off the chains fails.
     - ``check-floorplan-mendipite_acq_eco`` and
       ``check-scan-mendipite_acq_eco`` on the ECO's trial, and the planted
       cases of both checks (a list naming spares off the chains, a missing
       spare, a missing list, unlisted spliced spares), which fail.
   * - MO-4
     - "As few layers as the fix allows" cannot be chosen after the fact:
       every touched net is destroyed and rerouted whole, and a reset,
       ``scan_en`` or abort net with many loads comes back on whatever layers
       the router picks.
     - medium
     - Each candidate net's layers are printed and checked against the plan
       before the mapping, taps prefer leaf nets of few loads, and global
       routing gives the layers above the plan no capacity. The first plan,
       Metal1 to Metal3 (five masks), did not route with the neighbours held
       (trials t-metal-b to t-metal-f), so the plan is Metal1 to Metal5 (nine
       masks) with TopMetal1 kept.
     - Sign-off's ``[frozen]`` with ``layers`` keeping TopVia1, TopMetal1,
       TopVia2 and TopMetal2, and the mapping's own list of layers rewired
       (t-metal-h: Metal1 to Metal5, Via1 to Via4).
   * - MO-5
     - The link keeps a candidate that was raised before or in the cycle
       after the mismatch until it is accepted, so the tracking channels can
       still take one candidate of an invalid search, and ``[frozen]`` ports
       rules out a new signal to them.
     - medium
     - The specification (Candidate link) and the integration notes say that
       at most one candidate, raised no later than the cycle after the
       mismatch, can still be accepted, and that the chip discards a candidate
       taken in the cycle that set ``LOCKSTEP_ERROR`` or later.
     - Bench run ``stop``: three sweeps of a link transfer and of the last
       candidate across the mismatch, cycle by cycle, with the raise bound
       checked and the same sweep with ``ABORT`` one cycle earlier.
   * - MR-1
     - t-metal-h fails setup on 30 endpoints, 19 of them registers that the
       change does not touch (``lockstep_test[2]`` from +2.59 to -0.96 ns,
       ``u_registers.snap_valid`` from +0.56 to -1.12 ns), and the records
       named only the changed ones: ``request_abort`` (nor2_1) also drives a
       spare 392 um away, the ``LOCKSTEP_TEST`` write enable lost one of its
       own loads to a spare buffer 350 um away, and the word decodes drive
       muxes up to 842 um away.
     - high
     - The mapping was reworked (implementation plan, Lockstep stop in
       metal, Timing; trials t-metal-i to t-metal-p): no tap on the
       ``ABORT`` request or the register file's decodes, the word index from
       copies of the address bits beside their registers, ``NO_STOP``'s write
       beside the strobe's driver, gates placed beside the pins they take
       over, and the mapping stage times the routed change and fails below
       sign-off's goals.
     - Sign-off ``slack`` and ``goals`` (setup and hold at release 2.0's) on
       the ECO's recorded run.
   * - MR-2
     - The planned output gating has three hazards: gated at its loads,
       ``search_start`` refuses a start in the mismatch cycle that the
       specification accepts, which no bench run can reach; every one of the
       four registers also feeds a scan SCD pin, which a gate with the
       ``OUT_OF_STEP`` chain flop would corrupt in shift; and ``search_abort``
       has three load groups, the divider's 8 at x = 4,009 to 4,091 um among
       them, not two.
     - medium
     - The abort is gated by a register of its own, ``stop_abort``, ORed in
       where ``search_abort``'s net ends: beside the sequencer and ahead of
       the candidate unit's repeater, which also feeds the divider's group, so
       every non-scan load is covered and ``capture_abort``'s SCD pin stays on
       the ungated net. The behaviour is unchanged cycle for cycle. Starts stay
       refused at the D inputs' logic, through ``SNAP_VALID``'s complement, so
       the mismatch-cycle start is still accepted as specified.
     - ``equiv``, bench run ``stop`` and ``check-scan-mendipite_acq_eco`` on
       the ECO's recorded run.
   * - MR-3
     - The discard rule keyed to ``LOCKSTEP_ERROR`` and ``irq`` drops good
       candidates during a ``NO_STOP`` test, misses an ``irq`` edge that a
       pending ``SEARCH_DONE`` hides (``IRQ_ENABLE`` = 0x22), and keeps the
       stopped search's candidates taken before the mismatch.
     - medium
     - The integration notes key the rule to the stop: software drops every
       candidate of a search that set ``OUT_OF_STEP``, and a chip filtering in
       hardware enables only ``LOCKSTEP_ERROR`` during a search, does not
       filter during a ``NO_STOP`` test and holds each candidate two cycles.
     - Reading of the notes, and the bench's ``stop`` run, whose case
       ``hidden_edge`` sets ``IRQ_ENABLE`` to 0x22 with ``SEARCH_DONE``
       pending: ``irq`` stays high through the mismatch, and
       ``LOCKSTEP_ERROR`` shows only in ``IRQ_STATUS``. Sign-off's bench check
       on a copy whose ``irq`` falls for one cycle at each new enabled event
       failed that case alone, 16 of 17 items passing.
   * - MR-4
     - The top's register file region holds only 48 of the register file's 157
       flops (those that keep the ``u_registers`` prefix), so its groups lie
       387 um or more from the read mux and the comparator.
     - medium
     - Cannot change in release 2.0's metal. A later base finds regions by
       source module and checks each region's groups against its module's
       median register (implementation plan, Spare cells).
     - Open: no such check exists yet.
   * - MR-5
     - Text against the design: the ``[frozen]`` comment still gave Metal1 to
       Metal3 and layers from Via3 up; the plan miscounted the gate kinds and
       named two buffered taps where there is one.
     - low
     - Corrected from census/eco.txt and the code.
     - Reading.
   * - MR-6
     - In a trial where one net broke the antenna rule in two rounds
       (``eco_index_bit3_copy``), both diodes stayed on it but the record of
       the second replaced the first's, so the list of spares used left one
       out and ``make census-eco`` would stop on it. The first diode did not
       clear the violation, because a diode is placed at the mean of the net's
       pins rather than beside the gate it protects.
     - medium
     - Each diode keeps a record of its own. The placement is unchanged: a
       second round adds another diode.
     - ``make census-eco`` on the ECO's recorded build, which fails on any
       spare connected differently from the start and not listed.
   * - MR-7
     - The hold step buffered every endpoint within 3 ps of the start's worst
       hold, also one that the change had improved
       (``u_candidates.u_list.entry[763]``, +0.0514 to +0.0518 ns).
     - low
     - The start's hold is read by endpoint, and only an endpoint that lost
       hold against it takes a buffer.
     - The mapping log, which prints each buffer with its slack.
   * - MR-8
     - The mapping stage passed with its own final timing at -0.419 ns (a hold
       buffer 530 um away on ``fraction_low[14]``), though the plan said it
       fails on such an endpoint; and the plan put every copy of an address
       bit in one group, while bit 0's lies in the register file's first group
       113 um away.
     - low
     - The stage now fails below sign-off's goals (setup +0.058, hold
       +0.050 ns), hold buffers must lie within 400 um with 2.5 ns of setup
       to spare, and the text was corrected.
     - The mapping log of the ECO's recorded build.
