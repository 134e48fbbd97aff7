Lockstep stop in metal (t-metal-a to t-metal-p)
================================================

The lockstep stop (implementation plan, Lockstep stop in metal) was mapped
onto the spare cells of release 2.0's routed top, t-route-36, which the build
folder held byte for byte from the release build. Every trial starts from that
database with the same resynthesized patched RTL. The register comparison
(flow/eco/changed.py) is the same in each: 18,445 points proven equal and 45
not, 13 register pins to patch on ``core_read_data`` bits 0, 1, 3 and 4,
``irq_status[5]``, ``search_abort``, ``search_done``, ``search_start``,
``start_rejected`` and the two new registers, as the plan expects.

Layers and routing
------------------

The first plan routed the touched nets on Metal1 to Metal3 alone. In
t-metal-a nothing was held: global routing gave the layers above Metal3 no
capacity, and the detailed router finished clean, but it had moved
neighbouring nets on every layer, two of which then broke the antenna rule
(``_11726_``, 240.28 against 200 on Metal3, and
``u_sample_path.u_snapshot.data_word0[25]_1``). The next trials held the
neighbours as special wires, put back after the route, so that the router
could not move them:

========= ============================================ ===================================
Trial     Held, plan                                   Detailed route
========= ============================================ ===================================
t-metal-b every other net, Metal1 to Metal3            10 violations after 64 iterations:
                                                       shorts and spacing at pin access,
                                                       e.g. ``_06203_`` against
                                                       ``eco_tile2_valid`` on Metal2
t-metal-c the same, less 484 neighbours over the       45 violations, no progress, stopped
          cells that the touched nets reach
t-metal-d the 3,624 nets with wires or guides above    254 violations after 13 iterations,
          Metal3                                       stopped
t-metal-e the 2,373 nets above Metal4, plan Metal1     90 violations after 13 iterations,
          to Metal4                                    stopped
t-metal-f the 45 nets above Metal5, plan Metal1 to     6 violations after 30 iterations,
          Metal5                                       then ``Signal 11`` in
                                                       ``drt::io::Writer::updateDbAccessPoints``
========= ============================================ ===================================

The router needs to move neighbours to reach the spare pins, so the plan
became Metal1 to Metal5 with Via1 to Via4, nothing held, and the layers above
Metal5 given no capacity for new routes. t-metal-g and t-metal-h routed clean
in one pass this way (``Number of violations = 0``), took two and three
antenna diodes from the groups, and rewired exactly the planned layers::

    spares: layers rewired: Metal1 Metal2 Metal3 Metal4 Metal5 Via1_XY Via1_YY Via2_YX Via3_XY Via4_YX

Timing
------

Slack is the finish stage's own at the slow corner with extracted parasitics,
which for t-metal-h equals sign-off's. t-metal-g took the register value of read data bits 0 and 1 at the read
logic's own terms, next to the decodes, and placed the gates in two passes.
The nearest free XOR was 740 um away, so a nand4_1 drove 0.200 pF and the
path to ``core_read_data[1]`` missed by 4.928 ns::

     1    0.200    3.551    2.831    9.251 v _19493_/Y (sg13g2_nand4_1)
     1    0.204    2.863    3.555   12.806 ^ spare_corridor_2_xor2/X (sg13g2_xor2_1)

t-metal-h takes every read value where the start's repeaters have carried it
beside the read data logic (x = 2,750 to 2,840 um, near the register file's
groups), places the read data gates first and repeats the placement passes
until no gate changes its spare. Its worst paths at the slow corner
(sign-off, extracted):

============================================== ========= ========= =====================================
Endpoint (start)                               t-metal-g t-metal-h Cause in t-metal-h
============================================== ========= ========= =====================================
``core_read_data[1]`` (``access_address[1]``)  -4.928    -0.944    the word-0 decode drives the ID mux
``core_read_data[0]``                          -4.619    -1.503    as above
NO_STOP's flop (``access_address[3]``)         -0.905    -1.832    the word-15 decode (nor2_1) drives
                                                                   the bit-4 mux 700 um away, with a
                                                                   2.6 ns edge
``start_rejected`` (``region[1]``)             -1.567    -1.827    the D input's round trip to the
                                                                   spares beside the sequencer
``search_start`` (``region[1]``)               -0.920    -1.661    as above, by the candidate unit
``irq_status[5]`` (``readout_valid[1]``)       > -0.9    -1.359    R across three groups
``search_abort`` (``readout_valid[1]``)        -3.691    -1.140    R and the stop
``search_done`` (``readout_valid[1]``)         -3.059    -1.001    R and the stop
============================================== ========= ========= =====================================

Hold is met (+0.040 ns at the fast corner), and so are the tile ports and the
shift mode's setup. Of the 30 failing endpoints, 19 belong to registers that
the change does not touch (``lockstep_test[3:0]``, the capture and snap
registers, read data bits 2 and 8 to 12): the taps on ``request_abort``, the
``LOCKSTEP_TEST`` write enable (one of whose loads moved to the spare buffer)
and the word decodes slow the start's own paths through them
(``lockstep_test[2]`` from +2.59 to -0.96 ns, ``u_registers.snap_valid`` from
+0.56 to -1.12 ns). Sign-off's ``electrical`` fails on 14 pins at the slow
corner in both modes, with edges up to 3.25 ns against 2.51 ns, on the same
nets where the start's small gates now drive spares far away (the comparator's
NOR4 ``_25144_`` to ``spare_sample_0_nor2``, the word-15 decode ``_19066_``).

The cause is where the spares are. The register file's logic lies near
x = 2,300 um, and its two spare groups at 2,814 and 2,975 um, because the
region query found only the few register file flops that keep the
``u_registers`` prefix. The nearest group of any kind is 340 um from that
logic, so every change to its read mux or its write decode adds 700 um or more
of wire to AXI paths that had about 1.6 ns to spare. The fix that we plan
moves the gates to the registers' outputs, which start a full cycle
(``search_start``, ``search_done``, ``start_rejected`` and the abort gated at
their loads by the ``OUT_OF_STEP`` register, the abort in two places beside
the sequencer's and the candidate unit's groups), and decodes the word index
from the address registers, which lie 60 um from the candidate unit's first
group, in place of the read logic's own decodes.

Sign-off of t-metal-h
---------------------

``signoff run signoff/mendipite_acq_eco.toml`` on t-metal-h, with the tile's
and the top's release 2.0 runs beside it, gave SIGNOFF FAIL with 29 checks
passed::

    SIGNOFF FAIL mendipite_acq_eco (not signed off): 29 passed; failed: slack, electrical, rebuilt, record; not applicable: lock


========================== =====================================================
Check                      Result
========================== =====================================================
``equiv``                  pass: the final netlist equals the resynthesized
                           patched RTL
``frozen``                 pass, 11 items: base layers, placement, clock tree,
                           pins, pin order, outline and ports kept, and TopVia1,
                           TopMetal1, TopVia2, TopMetal2 unchanged
``bench``, ``gatesim``     pass: 12 runs on RTL (17 items), and the gate
                           simulation of the final netlist (24 items)
``coverage``, ``mutants``  pass
``routing``, ``antenna``,  pass
``lvs``
``power``, ``ir``          pass
``drc``                    pass (3 items, 39 minutes)
``faults``, ``goals``      pass: the three planted faults are caught; no cell
                           added, removed, moved or resized
``slack``                  fail: setup at the slow corner, worst -1.832 ns, TNS
                           -24.631 ns; hold +0.040 ns
``electrical``             fail: 14 pins over the slew limit, worst 3.25 ns
``rebuilt``                fail in that run, because views/eco was written after
                           it started; passes in a run of ``rebuilt`` alone on
                           the committed views
``record``                 fail: runs/signoff.csv still holds release 1.3's
                           functional ECO under the same name
========================== =====================================================

The own checks on t-metal-h: the floorplan check passes (2,589 flops on the
chains for 2,589 registers, the two spares counted), the scan shift check
passes on all 20 chains (chain 16 now holds 1,222 flops), and
``check-scan-lockstep-eco`` passes (valids 0001 with ``LOCKSTEP_TEST`` 0x11
loaded through the chains: ``LOCKSTEP_ERROR`` and ``OUT_OF_STEP`` set, and a
start refused with ``START_REJECTED``). The census of the spares
(census/eco.txt) counts 28 gates, 2 flops and 3 diodes used of 182, 10 of
them in the sequencer's groups and 11 in the candidate unit's.

The spare cells used and the nets routed again (blue) are marked on the
band:

.. image:: images/t-metal-h_final_eco_band.png

The other own checks on t-metal-h: flat timing of the block with the tiles
fails on the same setup miss alone (-1.832 ns at NO_STOP's flop, slow corner,
``func``), with hold +0.040 ns and every tile port within its budget (tightest
0.035 ns at the fast corner, ``u_tile2/bc_pass_start``); the ECO's views are
within 0.1 ns of flat timing in both modes; current density, and the
four-state simulation of the patched RTL, pass. The release bars were not
run.

Rework for timing (t-metal-i to t-metal-p)
------------------------------------------

Each trial below starts from the same database as t-metal-h. The slack is the
extracted slack of the routed change (slow corner for setup, fast for hold),
from a timing run of the mapped database that extracts as the finish stage
does; on release 2.0's database that run gives +0.0586 and +0.0505 ns, equal to
its sign-off. From t-metal-j on, the RTL gives the stop's abort a register of
its own, ORed with ``search_abort`` where that net ends, which the patched bench
passes unchanged (12 runs, 17 items, on RTL).

========= ================================================ ========= ======== ====== =============================================
Trial     Change from the trial before                     Setup     Hold     Nets   Worst endpoint and cause
========= ================================================ ========= ======== ====== =============================================
t-metal-i gates on their side of the register file; taps   -1.288    +0.041   137    ``u_registers.snap_valid``: the taps on the
          at the valids' comparator, the address                                     write strobe (nor2_2, now 0.166 pF) and on
          registers, the write strobe and ``SNAP_VALID``;                            ``request_abort`` (nor2_1, 0.089 pF) slow
          starts refused through ``SNAP_VALID``'s                                    the AXI write decode; ``access_address[3]``
          complement                                                                 drives 0.198 pF (``core_read_data[23]``
                                                                                     -0.615, ``cand_data_reg[8]`` -0.516)
t-metal-j the abort by its own register ORed in at its     -0.361    +0.048   149    ``core_read_data[23]``: a decode read the
          two load sites; each address bit copied once                               start's inverter of bit 1 (0.197 pF), since
          into a spare beside its register; value gates                              a gate and a tap shared a name; the script
          placed beside the pin they take over                                       now refuses that
t-metal-k the name clash fixed                             +0.026    +0.0504  150    ``core_read_data[23]`` (+0.198 at the start):
                                                                                     ``access_address[1]``'s new branch
t-metal-l bit 1 read from its hold delay copy              -0.038    +0.0467  144    ``core_read_data[23]`` from
                                                                                     ``access_address[3]`` (the buf8's input);
                                                                                     hold at ``u_pass_engine.u_replica.``
                                                                                     ``fraction_low[5]``: ``search_abort``'s new
                                                                                     route runs 82 um beside the replica gate's
                                                                                     clock trunk, +4.3 ps of capture latency
t-metal-m bit 3 on the buf2; the change's nets at twice    +0.055    +0.048   521    the start's own worst path, moved by
          the minimum spacing                                                        coupling; 413 neighbours moved, and the
                                                                                     trunk's coupling stayed (``carrier_step``
                                                                                     ``[26]`` moved beside it)
t-metal-n spacing rule dropped; the start timed, and the   stopped                   ``extract_parasitics`` in the mapping's
          worst path's stages lifted by spare buf8s                                  session left wires that ``detailed_route``
                                                                                     refused (DRT-1010, non-orthogonal wire on
                                                                                     untouched nets): the start is now timed on
                                                                                     its own parasitics, and the routed change
                                                                                     in a session of its own
t-metal-o two buf8s on the candidate list's path; hold     -0.419    +0.0526  169    ``fraction_low[14]``: its hold buf2 lay
          endpoints within 3 ps of the start's worst                                 530 um away and took 1.87 ns of its 1.46 ns
          given a spare buf2 (three)                                                 of setup; before the hold step the routed
                                                                                     change read +0.078 and +0.0486 ns
t-metal-p hold buf2s only within 400 um, with 2.5 ns of    +0.076    +0.0518  165    ``core_read_data[23]`` from
          setup to spare, and where the change took hold;                            ``access_address[3]``; one hold buf2
          each diode recorded (the release build)                                    (``fraction_low[5]``), ``fraction_low[14]``
                                                                                     left at +0.0527 ns
========= ================================================ ========= ======== ====== =============================================

"Nets" counts the nets routed again (reports/eco_nets.txt), the neighbours
that the router moved among them. Every trial routed clean and took two to
five antenna diodes from the groups; each rewired exactly Metal1 to Metal5 and
Via1 to Via4.

Sign-off of t-metal-p
---------------------

t-metal-p is the ECO level of release 2.1's recorded build. ``make signoff
SIGNOFF_ARGS=--record`` ran from an empty build folder in a clean clone of
commit 9709bf7, from 03:09 to 05:57, and ``make release`` after it on the same
folder. The clone was brought to commit 6f35f86 during the tile's stage;
6f35f86 adds a case to the bench in eco/stop.patch and changes documents,
which the tile's and the top's stages do not read, so the build is that of
6f35f86, release 2.1. The final DEFs of the tile, the top and the ECO level
equal those of the earlier build at 87b9122 (below) byte for byte, the top's
equals release 2.0's (t-route-36), and the hand-off views and the layout
pictures it wrote equal the committed ones.

====================== ===================================== ======================= =====================================
Level                  Verdict                               Release bars            Figures
====================== ===================================== ======================= =====================================
``acq_tile``           SIGNOFF PASS, 29 checks               SIGNOFF PASS, 30 checks as release 2.0's a-route-19
``mendipite_acq``      SIGNOFF PASS, 32 checks               SIGNOFF PASS, 33 checks as release 2.0's t-route-36
``mendipite_acq_eco``  SIGNOFF PASS, 33 checks               SIGNOFF PASS, 34 checks setup +0.0758 ns, hold +0.0518 ns,
                                                                                     128.46 mW, DRC 0, LVS clean,
                                                                                     ``equiv``, ``frozen`` (TopVia1 to
                                                                                     TopMetal2 unchanged), goals (no cell
                                                                                     added, removed, moved or resized,
                                                                                     165 nets routed again), the three
                                                                                     planted faults caught
====================== ===================================== ======================= =====================================

The own checks on the same build: all 15 passed (floorplan, four-state simulation,
scan shift, current density, flat timing and views at both levels, and the same
on the ECO's top with ``check-scan-lockstep-eco``), the last 15 of the
script's 24 steps::

    SIGNOFF PASS acq_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mendipite_acq_eco: 33 passed; not applicable: record
    SIGNOFF PASS mendipite_acq: 32 passed; not applicable: frozen, record
    24 passed, 0 failed

``make release`` then ran from 05:43 to 06:28, each level's ``record`` check
passing against the figures in runs/signoff.csv, which the build's
``--record`` runs left unchanged::

    SIGNOFF PASS acq_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mendipite_acq: 33 passed; not applicable: frozen
    SIGNOFF PASS mendipite_acq_eco: 34 passed

An earlier build of t-metal-p at commit 87b9122 ran in steps on one build
folder: the tile, the top and their views at ba81b6c (base inputs unchanged),
then the ECO, then ``make signoff SIGNOFF_ARGS=--record``, which rebuilt
nothing. Its three sign-off runs started together, because no level needed
building, and the top's and the ECO's ``lvs`` and ``levels`` read the tile's
own run before it had ended and failed ("nothing shows that this macro is
clean"); the ECO's ``drc`` (klayout killed) and ``faults`` (no space left on
the device) failed too. flow/signoff.sh now starts the top's and the ECO's
runs only after the tile's. Repeated on the same build, all three passed
(29, 32 and 33 checks), and so did ``make release`` (30, 33 and 34). The
clean build at 6f35f86 repeated its ECO stage's figures exactly.

The spare cells used and the nets routed again (blue) are marked on the band:

.. image:: images/t-metal-p_final_eco_band.png
