# Top-level targets that the stages build to

# Area and power recovery (AREA_RECOVERY=1, the default; see the Makefile)
set area_recovery [expr {[info exists ::env(AREA_RECOVERY)] && $::env(AREA_RECOVERY) eq "1"}]

# Floorplan
# The tile row sets the length and the aspect ratio the height. Half a channel is
# kept between the outer tiles and the die edge, and the same between the row and
# the north edge, so the tile row keeps its channel spacing to an abutting block.
set aspect_ratio 4.5
set channel_width 29.76
set edge_clearance 14.88
set core_margin_x 4.80
set core_margin_y 3.78

# Band under the tiles
# The snapshot pair flanks a corridor of free rows at least 300 um wide, measured
# between the SRAM halos. The band grows if its rows would be fuller than this.
set corridor_rows 300.0
set macro_halo 10.0
set band_utilization_limit 0.60

# Pins
set pin_width 0.20
set pin_depth 1.00
set south_pin_pitch 1.44
set west_pin_pitch 1.68
set north_pin_pitch 0.48

# Power
# Chip grid on TopMetal2, as the integration notes state it
set chip_strap_width 10.0
set chip_strap_pitch 75.6

# Placement
set place_density 0.80

# With area recovery, tie cells are shared by pins within this distance, up to
# Liberty's fanout of 8.
set tie_span 100.0

# Spare cells for metal-only fixes, about 1% of the logic cells, in groups over the
# units that a fix is most likely to touch and over the corridor between the
# snapshot SRAMs, with one group on each of axi_aclk and sample_clk for a fix in
# those domains. A group holds one cell of each kind, and its antenna diode lets a
# fix that routes a long net to a spare's input meet the antenna rule.
set spare_regions {
    candidates {prefix u_candidates}                        5 clk
    registers  {prefix u_registers}                         2 clk
    sequencer  {prefix u_sequencer}                         2 clk
    corridor   {between RM_IHPSG13_1P_512x64_c2_bm_bist}    3 clk
    axi        {prefix u_axi_slave}                         1 axi_aclk
    sample     {prefix u_sample_path.u_sample_fifo}         1 sample_clk
}
set spare_kinds {
    inv1  sg13g2_inv_1
    inv2  sg13g2_inv_2
    buf2  sg13g2_buf_2
    buf8  sg13g2_buf_8
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    mux2  sg13g2_mux2_1
    xor2  sg13g2_xor2_1
    dff0  sg13g2_sdfrbpq_1
    dff1  sg13g2_sdfrbpq_1
    diode sg13g2_antennanp
}

# Clock tree
# Two H-trees from the middle of the band: one to the four tile clock pins along the
# top row of the band, one to the register taps below it. Buffers sit at most a
# repeater spacing apart.
set clock_buffer sg13g2_buf_8
set clock_trunk_buffer sg13g2_buf_16
set clock_repeater_spacing 400.0
set clock_pin_gap 4.0
set clock_register_y 280.0

# The delay chain rises from the clk pin in a column of the corridor. Its first
# length is a guess, which the balance against the tiles corrects.
set clock_chain_y 20.0
set clock_chain_step 3.78
set clock_chain_start 16

# Clock gates within this distance share a driver
set clock_gate_span 150.0

# A clock gate whose registers spread along the band over clock_gate_spread reaches
# them through an H-tree of its own of clock_gate_levels levels, whose ends drive
# groups of at most clock_gate_group registers. Only the replica gate spreads so far
# (2,235 um); the candidate list's entry gates spread 820 to 1,006 um and are left
# to the builder. With 74 registers on one net the builder drove 16 leaf buffers
# from one (trial t-clock-h).
set clock_gate_spread 1500.0
set clock_gate_levels 2
set clock_gate_group 24

# Each snapshot SRAM's clock pin leads its earliest data register by this much at the
# slow corner, because its clock-to-output sets the read margin.
set clock_sram_lead 0.35

# Registers that time together, each group kept under one tap
set clock_tap_groups {u_candidates.u_list}

# Routing
set signal_layers {Metal1 TopMetal1}

# Scan: chain number and clock (chains 0 to 15 belong to the tiles)
set scan_chains {16 clk 17 clk 18 axi_aclk 19 sample_clk}

# ECO (flow/common/eco.tcl)
# scan_en's setup is timed into clk's registers alone, as in the routing stage, and
# each reset pin's shift-mode removal paths get a hold repair of their own.
set eco_scan_en_unclocked {axi_aclk sample_clk}
set eco_shift_resets {rst_n clk axi_aresetn axi_aclk sample_rst_n sample_clk}
