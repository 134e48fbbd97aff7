# mendipite_acq routing: global route, repair, tile-pin diodes, antennas and detailed route
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/timing.tcl
source flow/mendipite_acq/settings.tcl
set_thread_count 8

set ::clock_tree_built 1
open_design $build/5_cts.odb $::env(SDC) {slow fast}

# Functional constraints, with scan_en timed in the flow
# Functional mode holds scan_en low, and shift mode times it against each clock at
# 40 ns, so the flow sets up its setup paths into clk's registers alone.
# The SDC is read at global level, where the sign-off helpers expect it.
proc flow_constraints {} {
    uplevel #0 {
        read_constraints $::env(SDC)
        free_scan_enable
        set_false_path -setup -from [get_ports scan_en] -to [get_clocks {axi_aclk sample_clk}]
    }
}
flow_constraints
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Layers
# Signals run from Metal2 to TopMetal1, and TopMetal2 is left to the chip grid. The
# floorplan's obstructions keep every layer but the supply straps clear over the
# tiles. As in the tile, Metal2 and Metal3 keep tracks free for pin access.
set top_layer [lindex $signal_layers end]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# Global route
# After each repair the whole design is routed again, which takes under a minute
# here. The incremental route hung in its maze router after a repair of 143
# buffers, for over 15 minutes, on a few gcells at the top of the corridor that
# stay one track over. Those are left to the detailed router, and the overflow is
# reported.
proc route_again {report} {
    global reports
    global_route -congestion_iterations 50 -congestion_report_file $reports/$report.rpt -allow_congestion
    estimate_parasitics -global_routing
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair with global-route parasitics
# scan_mode is held in both sign-off modes, and repair leaves a held input alone, yet
# its net reaches every reset bypass across the band, so repair_design sees it free.
# Setup keeps 0.4 ns in hand, because extraction reads the band's long wires slower
# than the global route does (0.34 ns on t-route-6), and the ECO after it only sizes. The clock tree stage has split wires at 400 um; here
# the limit is 800 um, since global-route lengths split at 400 um gave 624 buffers
# whose incremental route did not finish in 17 minutes.
proc repair_electrical {} {
    unset_case_analysis [get_ports scan_mode]
    repair_design -slew_margin 40 -cap_margin 20 -max_wire_length 800
    set_case_analysis 0 [get_ports scan_mode]
}
repair_electrical
detailed_placement -max_displacement {1500 1300}
route_again congestion_repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0.4
repair_timing -hold -hold_margin 0.1

# Scan shift holds scan_mode high, which takes each reset pin straight to its
# registers' reset inputs, and times the pins from the mean clock arrival. For one
# hold repair the session takes that view of the three reset pins. Their late
# arrival is left at the clock edge, because shift's 16 ns would not fit the
# functional periods and repair would then refuse to add delay.
set_case_analysis 1 [get_ports scan_mode]
foreach {pin clock} {rst_n clk axi_aresetn axi_aclk sample_rst_n sample_clk} {
    unset_path_exceptions -hold -from [get_ports $pin]
    unset_input_delay -clock [get_clocks $clock] [get_ports $pin]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $pin]
    set_input_delay {*}[at_mean_arrival $clock] -max 0.0 [get_ports $pin]
}
repair_timing -hold -hold_margin 0.05
flow_constraints

repair_electrical
detailed_placement -max_displacement {1500 1300}
route_again congestion_repair_timing

# Diodes at the tile boundary
# Every tile input, and every gate that a tile output reaches, gets its own diode
# next to it. They date from a tile abstract without antenna figures. Its pins now
# carry the gate area behind each input and the diffusion area of each output's
# driver, so check_antennas judges these nets by itself, but the diodes are kept so
# that the routed layout stays as it was signed off. Taking them out is a layout
# change that needs a run of its own. They go in after the last repair so that no
# buffer lands between a diode and its pin.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode diodes
    set inst [odb::dbInst_create $block $diode tile_antenna_$diodes]
    incr diodes
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ni $block_masters} continue
    set band_top [expr {[[$tile getBBox] yMin] - [dbu $macro_halo] - [$diode getHeight]}]
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            add_diode $net [$pin xMin] $band_top
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getInst] getMaster] eq $diode} continue
                if {[[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "tile antennas: $diodes diodes"
detailed_placement -max_displacement {1500 1300}
check_placement -verbose
global_connect
route_again congestion_diodes
report_sram_clocks $reports/route_sram_clocks.rpt
report_stage repaired_route

# Antennas
# Diodes go in while the nets have only global routes, and each one left after
# detailed routing costs another repair and route.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
detailed_placement -max_displacement {1500 1300}
check_placement -verbose
global_connect

# Detailed route
set drc_report $reports/route_drc.rpt
detailed_route -output_drc $drc_report -output_maze $build/logs/route_maze.log -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/route_antennas.rpt]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_placement -max_displacement {1500 1300}
    global_connect
    detailed_route -output_drc $drc_report -output_maze $build/logs/route_maze.log -verbose 1
}
check_antennas -report_file $reports/route_antennas.rpt
if {![design_is_routed]} {
    error "unrouted nets remain after detailed routing"
}

report_design_area

save_stage 6_route
