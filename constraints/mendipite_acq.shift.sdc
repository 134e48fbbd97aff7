# mendipite_acq, scan shift

# Clocks, 25 MHz from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_aclk -period 40.0 [get_ports axi_aclk]
create_clock -name sample_clk -period 40.0 [get_ports sample_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk axi_aclk sample_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_aclk sample_clk}]

# Skew between the clk and axi_aclk pins
# The chip keeps axi_aclk within 150 ps of clk in test too. It is added to the
# uncertainty of paths between the two clocks only, as in functional mode.
set_clock_uncertainty -setup 1.35 -from [get_clocks clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -setup 1.35 -from [get_clocks axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.20 -from [get_clocks clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -hold 0.20 -from [get_clocks axi_aclk] -to [get_clocks clk]

# Scan on
# scan_mode is held high for the whole test, which also bypasses every reset
# synchronizer. scan_en stays an input, so its tree to every scan flop and clock gate
# is timed.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk axi_aclk sample_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n axi_aresetn sample_rst_n sample_data* cand_ready scan_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_load 0.020 [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set_load 0.010 [get_ports {cand_valid cand_data* scan_out*}]

# Electrical limits
# The kit's Liberty allows a fanout of 8, and the clock tree is held to it too.
set_max_fanout 8 [current_design]

# On-chip variation, 5%
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_aclk]
set sample [at_mean_arrival sample_clk]

# Every port at 40% of the shift clock, on the clock of the logic behind it
set core_inputs [get_ports {rst_n cand_ready scan_en}]
set core_outputs [get_ports {irq cand_valid cand_data*}]
set axi_inputs [get_ports {axi_aresetn s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready {scan_in[18]}}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid {scan_out[18]}}]
set sample_inputs [get_ports {sample_rst_n sample_data* {scan_in[19]}}]
set sample_outputs [get_ports {scan_out[19]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 16.0 [concat $core_inputs [get_ports $core_scan_in]]
set_input_delay {*}$core -min 0.0 [concat $core_inputs [get_ports $core_scan_in]]
set_output_delay {*}$core -max 16.0 [concat $core_outputs [get_ports $core_scan_out]]
set_output_delay {*}$core -min 0.0 [concat $core_outputs [get_ports $core_scan_out]]
set_input_delay {*}$axi -max 16.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 16.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs
set_input_delay {*}$sample -max 16.0 $sample_inputs
set_input_delay {*}$sample -min 0.0 $sample_inputs
set_output_delay {*}$sample -max 16.0 $sample_outputs
set_output_delay {*}$sample -min 0.0 $sample_outputs

# scan_en is shared by the chains of every clock. It is timed from clk's reference
# and from axi_aclk's, whose paths into every domain are timed with clock latency,
# sample_clk's registers included. A reference of sample_clk's would also reach clk's
# registers, and so the tiles, across the crossing's bound below, which counts no
# clock latency: a tile's view, whose check arcs subtract the tile's own clock
# insertion, then reads such a path differently from flat timing (at tile 2 of
# t-route-22, 1.32 ns more slack on the view).
set_input_delay {*}$axi -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$axi -min 0.0 -add_delay [get_ports scan_en]

# Sample FIFO between sample_clk and clk
# The three clocks are unrelated outside test, so the functional crossings keep their
# bound of one clk period, now 40 ns, without clock latency and with no hold
# requirement. Shift paths never cross, since no chain mixes clocks.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks sample_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sample_clk]
