# mendipite_acq ECO on the routed database: timing repair with extracted parasitics
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/timing.tcl
source flow/mendipite_acq/settings.tcl
set_thread_count 8

set ::clock_tree_built 1
open_design $build/6_route.odb $::env(SDC) {slow fast}
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Functional constraints, with scan_en's setup timed into clk's registers alone, as
# in the routing stage
proc flow_constraints {} {
    uplevel #0 {
        read_constraints $::env(SDC)
        free_scan_enable
        set_false_path -setup -from [get_ports scan_en] -to [get_clocks {axi_aclk sample_clk}]
    }
}
flow_constraints

# Parasitics of the routed layout, extracted in a session of their own
read_spef $build/6_route.spef
report_stage eco_before

# What each signal net connects, to find the nets that the repair touches
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_signature $net]
    }
}

# Each cell's master, to find the cells that a repair adds or resizes
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
# Legalization of the added and resized cells and of the cells around each added
# one, with every other cell locked. Each added cell frees the cells within
# window_um of it, so that a delay cell finds room beside its load: with only the
# added cells free, hold delay cells landed up to 110 um from their loads in the
# crowded middle of the band, and their longer wires cost list_word[4] 1 ns of setup.
set window_um 12
proc legalize_changed {masters} {
    global window_um
    set block [ord::get_db_block]
    set window [dbu $window_um]
    set bin_size [expr {2 * $window}]
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters [$inst getName]]} {
            lassign [$inst getLocation] x y
            dict lappend added "[expr {$x / $bin_size}],[expr {$y / $bin_size}]" [list $x $y]
        }
    }
    set changed 0
    set freed 0
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {!([dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName])} {
            incr changed
            continue
        }
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        set near 0
        set bx [expr {$x / $bin_size}]
        set by [expr {$y / $bin_size}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                if {![dict exists $added $key]} continue
                foreach point [dict get $added $key] {
                    lassign $point ax ay
                    if {abs($ax - $x) <= $window && abs($ay - $y) <= $window} {
                        set near 1
                        break
                    }
                }
                if {$near} break
            }
            if {$near} break
        }
        if {$near} {
            incr freed
        } else {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco: $changed cells added or resized, $freed cells beside added ones free, [llength $locked] locked"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
set masters_before [cell_masters]

# Repair
# Sign-off reads the slow corner with 1.12 times the extracted capacitance, so setup
# keeps 0.3 ns in hand here. A repair_design pass here put in buffers whose
# legalization pushed a buf_1 far from its load (0.93 pF, WNS -4.99 ns), so the
# ECO repairs timing alone.
# Repair estimates the nets that it changes from their global routes, and it stopped
# on a net whose three pins share one gcell (RSZ-0074, found route to 1 pins,
# expected 3), also with buffering skipped. Setup repair therefore only sizes and
# swaps pins, which never stopped, and a net that still stops it is left alone with
# its cells while the repair runs again; the log names each one.
proc repair_around_bad_routes {args} {
    for {set round 1} {$round <= 20} {incr round} {
        utl::teeStringBegin
        set failed [catch {repair_timing {*}$args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {RSZ-0074[^\n]*net '([^']+)'} $output -> name]} {
            error $message
        }
        puts "eco: repair stopped on $name (RSZ-0074), which is left as it is"
        set_dont_touch [get_nets $name]
        set_dont_touch [get_cells -of_objects [get_nets $name]]
    }
    error "repair stopped on 20 nets"
}
# The global router keeps its routes of the whole design through the repair, so
# that it afterwards routes only the nets whose wires are removed. (A whole new
# global route after the repair, on t-route-9, sent the detailed router round the
# wires that stayed: nets of cells that had moved by 3 um came back six times as
# long, 0.06 to 0.36 pF on s_axi_awvalid's nor2_1, and gave the sign-off's setup
# and electrical misses.)
global_route -start_incremental
repair_around_bad_routes -setup -repair_tns 100 -setup_margin 0.3 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
repair_around_bad_routes -hold -hold_margin 0.05

# The reset pins' shift-mode removal paths, as in the routing stage
set_case_analysis 1 [get_ports scan_mode]
foreach {pin clock} {rst_n clk axi_aresetn axi_aclk sample_rst_n sample_clk} {
    unset_path_exceptions -hold -from [get_ports $pin]
    unset_input_delay -clock [get_clocks $clock] [get_ports $pin]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $pin]
    set_input_delay {*}[at_mean_arrival $clock] -max 0.0 [get_ports $pin]
}
repair_around_bad_routes -hold -hold_margin 0.05
flow_constraints

# Legalization moves only the cells that the repair added or resized and their
# near neighbours. Unlocked, it had shifted 3,473 nets' cells by up to 77 um
# (t-route-9), and each of those nets had to be routed again.
legalize_changed $masters_before
check_placement -verbose
global_connect

# Routes of the touched nets are removed, and the incremental route gives them
# new global routes around the wires that stay.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
set drc_report $reports/eco_drc.rpt
detailed_route -output_drc $drc_report -output_maze $build/logs/eco_maze.log -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/eco_antennas.rpt]} {incr round} {
    set masters [cell_masters]
    repair_antennas sg13g2_antennanp
    legalize_changed $masters
    global_connect
    detailed_route -output_drc $drc_report -output_maze $build/logs/eco_maze.log -verbose 1
}
check_antennas -report_file $reports/eco_antennas.rpt
if {![design_is_routed]} {
    error "unrouted nets remain after the ECO route"
}

save_stage 6_eco
