# acq_tile, scan shift

# Clock, 25 MHz from the tester
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan on
# scan_mode is held high for the whole test. scan_en stays an input, so its tree to
# every scan flop and clock gate is timed.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n bc_* cfg_* scan_*}]
set_load 0.010 [all_outputs]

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
set outside [at_mean_arrival clk]

# Input hold against the mean at each corner
# With several corners loaded, as in the flow, the port delays count from the
# register nearest the mean at all of them. That register's arrival can lie after the mean at
# one corner, and the flow then timed input hold from a later edge than sign-off,
# which loads one corner and takes the register nearest its own mean: in a-route-k
# the flow's reference was 0.032 ns late at the fast corner, its ECO left
# bc_replica[0] into in_replica[0] at +0.027 ns and sign-off read -0.044 ns. The
# minimum input delay is lowered by the reference's lateness at the corner where it
# is latest, which with one corner loaded is at most a rounding error. The hand-off
# copy of this file (flow/handoff/sdc.tcl) carries the figure of its slow and fast
# corners in place of the procedure.
proc reference_lateness {outside} {
    if {[lsearch $outside -reference_pin] < 0} {
        return 0.0
    }
    set pin [lindex $outside [expr {[lsearch $outside -reference_pin] + 1}]]
    lassign [::clock_arrival::measure [lindex $outside [expr {[lsearch $outside -clock] + 1}]]] name pins means
    set late 0.0
    dict for {corner time} [dict get $pins $pin] {
        set late [expr {max($late, $time - [dict get $means $corner])}]
    }
    return [sta::time_sta_ui $late]
}
set input_hold [expr {-[reference_lateness $outside]}]

# Every port, 70% of the shift clock outside
# The top's scan enable and reset bypass run the length of the band to the far tile,
# after the block pin's own 40%, so the tile keeps 30% (12 ns) for itself.
set_input_delay {*}$outside -max 28.0 [get_ports {bc_* cfg_* rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min $input_hold [get_ports {bc_* cfg_* rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 28.0 [get_ports {rd_* scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {rd_* scan_out*}]
