# Functional ECO round: the patch's cells repaired and legalized alone, and the nets
# whose pins changed routed again. Every start cell and every untouched start net is
# dont_touch while the repair runs, so the repair sizes and buffers the patch only.
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/timing.tcl
source flow/mendipite_acq/settings.tcl
set_thread_count 8

set ::clock_tree_built 1
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)

# Parasitics: the first round times the patch on global routes, each later round
# on the extraction of the one before, scaled as sign-off reads each corner.
set extracted {}
if {[info exists ::env(ECO_SPEF)]} {
    foreach corner {slow fast} {
        scaled_parasitics $::env(ECO_SPEF) $build/${eco_out}_$corner.spef $corner
        lappend extracted $corner $build/${eco_out}_$corner.spef
    }
}
open_design $build/$eco_in.odb $::env(SDC) {slow fast} $extracted
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Cells of the patch so far, and the nets that the patch has rewired
proc read_lines {file} {
    set handle [open $file]
    set lines [lmap line [split [read $handle] \n] {string trim $line}]
    close $handle
    return [lsearch -all -inline -not -exact $lines ""]
}
set added {}
foreach name [read_lines $::env(ECO_CELLS)] {
    dict set added $name 1
}
set touched {}
foreach name [read_lines $::env(ECO_NETS)] {
    dict set touched $name 1
}
puts "eco: $eco_out starts with [dict size $added] patch cells and [dict size $touched] rewired nets"

# The first round routes every rewired net, later rounds those that they rewire.
set reroute {}
if {![info exists ::env(ECO_SPEF)]} {
    set reroute $touched
}

# Functional constraints, as in the routing stage
proc flow_constraints {} {
    uplevel #0 {
        read_constraints $::env(SDC)
        free_scan_enable
        set_false_path -setup -from [get_ports scan_en] -to [get_clocks $eco_scan_en_unclocked]
    }
}
flow_constraints

# Layers, as in the routing stage
set top_layer [lindex $signal_layers end]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# Fill comes out while the patch is placed, and every filler that no patch cell
# covers goes back under its own name and place at the end of the round.
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} {
        lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $fillers] fillers taken out"

# What each signal net connects, to find the nets that the round rewires
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    return [lsort $pins]
}
proc signatures {} {
    set result {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set result [$net getName] [net_signature $net]
        }
    }
    return $result
}
proc instance_names {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result [$inst getName] [[$inst getMaster] getName]
    }
    return $result
}

# The untouched start nets are held. In the first round, global routes read hold
# misses of up to 0.5 ns on start paths that the extraction times as met, and in a
# later round of trial t-eco-d a repair that ran again reached into 20 start nets
# whose global routes miss pins. Start cells are not held, since a net that the
# patch loads beyond its fanout limit must be buffered in front of its start loads
# too (RSZ-3006 with the cells held). A start cell that the repair resizes is put
# back and held, and the repair runs again.
proc hold_nets {flag} {
    global block touched
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            $net setDoNotTouch $flag
        }
    }
}
proc hold_start_cells {flag} {
    global block added
    foreach inst [$block getInsts] {
        if {![dict exists $added [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch $flag
        }
    }
}
proc restore_start_sizes {cells_before} {
    global block added
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $added $name] || ![dict exists $cells_before $name]} continue
        set master [dict get $cells_before $name]
        if {[[$inst getMaster] getName] ne $master} {
            puts "eco: the repair resized the start cell $name to [[$inst getMaster] getName]; it goes back to $master"
            $inst swapMaster [[ord::get_db] findMaster $master]
            $inst setDoNotTouch 1
            lappend ::held_cells $inst
            incr restored
        }
    }
    return $restored
}
set ::held_cells {}

# A repair that stops on a net whose global route misses one of its pins
# (RSZ-0074) is run again with that net held; the net is routed anew at the end of
# the round.
proc repair_around {args} {
    for {set attempt 1} {$attempt <= 20} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {{*}$args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {RSZ-0074[^\n]*net '([^']+)'} $output -> name]} {
            error $message
        }
        puts "eco: [lindex $args 0] stopped on $name, which is held and routed anew"
        [[ord::get_db_block] findNet $name] setDoNotTouch 1
        lappend ::held_nets $name
    }
    error "[lindex $args 0] stopped on 20 nets"
}
set ::held_nets {}

# Every start cell is locked, so that legalization moves the patch's cells alone.
proc legalize_patch {} {
    global block added
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $added [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Patch cells legalized, then the global routes of the whole design, around which
# the repaired nets are routed again at the end of the round
legalize_patch
global_connect
if {![llength $extracted]} {
    dict for {name flag} $reroute {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/congestion_${eco_out}_start.rpt
    estimate_parasitics -global_routing
}
global_route -start_incremental
report_stage ${eco_out}_before
set signatures_before [signatures]
set cells_before [instance_names]

# Repair of the patch
# Setup and electrical repair in the functional mode with scan_en held low, hold
# with scan_en free and timed from every clock's mean arrival, and the reset pins'
# shift-mode removal paths, as in the layout's own ECO (flow/common/eco.tcl).
set first_round [expr {![llength $extracted]}]
hold_nets 1
proc repair_patch {first_round attempt} {
    global eco_shift_resets
    set_case_analysis 0 [get_ports scan_en]
    # The patch's nets are held to 60% of the slew limit and 70% of the capacitance
    # limit, since a patch cell that the repair sizes loses its nets' parasitics
    # until the next extraction and the repair then reads it fast: in trial t-eco-e
    # each round repaired core_read_data[0] to +0.11 ns, and its extraction read
    # -0.37 ns on 1.6 ns edges that no limit had stopped.
    if {$attempt == 1} {
        repair_around repair_design -slew_margin 40 -cap_margin 30
    }
    if {$first_round} return

    # Setup is repaired with the start cells held, so that the repair sizes and
    # buffers the patch. Free, it sized up start registers, and a start cell put
    # back after the repair loses its nets' parasitics, so the repair then read
    # core_read_data[0] at +0.134 ns where the extraction read -0.433 (t-eco-d).
    hold_start_cells 1
    repair_around repair_timing -setup -setup_margin 0.1 -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
    hold_start_cells 0
    free_scan_enable
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        if {$name ne "clk"} {
            set_input_delay {*}[at_mean_arrival $name] -max 0.0 -add_delay [get_ports scan_en]
            set_input_delay {*}[at_mean_arrival $name] -min 0.0 -add_delay [get_ports scan_en]
        }
    }
    repair_around repair_timing -hold -hold_margin 0.05 -skip_buffer_removal

    # OpenSTA cannot replace an input delay with a reference pin, so the reset
    # pins' shift-mode view is taken in the first attempt only.
    if {$attempt > 1} {
        flow_constraints
        return
    }
    set_case_analysis 1 [get_ports scan_mode]
    foreach {pin clock} $eco_shift_resets {
        unset_path_exceptions -hold -from [get_ports $pin]
        unset_input_delay -clock [get_clocks $clock] [get_ports $pin]
        set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $pin]
        set_input_delay {*}[at_mean_arrival $clock] -max 0.0 [get_ports $pin]
    }
    repair_around repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
    unset_case_analysis [get_ports scan_mode]
    flow_constraints
}
# Electrical repair runs in the first attempt only: run again after a start cell
# was put back, it stopped on 20 nets whose global routes miss pins (RSZ-0074,
# trial t-eco-d).
for {set attempt 1} {$attempt <= 5} {incr attempt} {
    repair_patch $first_round $attempt
    if {![restore_start_sizes $cells_before]} break
}
hold_nets 0
foreach inst $::held_cells {
    $inst setDoNotTouch 0
}
foreach name $::held_nets {
    [$block findNet $name] setDoNotTouch 0
    dict set touched $name 1
    dict set reroute $name 1
}

# The repair's new cells join the patch, and so do the nets that it rewired.
foreach {name master} [instance_names] {
    if {![dict exists $cells_before $name]} {
        dict set added $name 1
    }
}
legalize_patch
global_connect
set signatures_after [signatures]
dict for {name signature} $signatures_after {
    if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $signature} {
        dict set touched $name 1
        dict set reroute $name 1
    }
}

# Routes of the rewired nets are removed, and the incremental route gives them new
# global routes around the wires that stay.
set rerouted 0
dict for {name flag} $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [dict size $reroute] nets to route, $rerouted of them routed before; [dict size $touched] rewired nets in all"
global_route -end_incremental -congestion_report_file $reports/congestion_$eco_out.rpt

set drc_report $reports/${eco_out}_drc.rpt
detailed_route -output_drc $drc_report -output_maze $build/logs/${eco_out}_maze.log -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/${eco_out}_antennas.rpt]} {incr round} {
    set names [instance_names]
    repair_antennas sg13g2_antennanp
    foreach {name master} [instance_names] {
        if {![dict exists $names $name]} {
            dict set added $name 1
        }
    }
    legalize_patch
    global_connect
    detailed_route -output_drc $drc_report -output_maze $build/logs/${eco_out}_maze.log -verbose 1
}
check_antennas -report_file $reports/${eco_out}_antennas.rpt
if {![design_is_routed]} {
    error "unrouted nets remain after the ECO route"
}

# Fill back: the round's fillers where no patch cell stands, under their own names,
# and new fill in what is left of their places and of the cells that the patch
# swept. filler_placement is not used, since it fills over fillers that are back.
set free {}
foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    dict lappend free $y [list $x [expr {$x + [$master getWidth]}] $orient $name $master]
}
if {[info exists ::env(ECO_SWEPT)]} {
    foreach line [read_lines $::env(ECO_SWEPT)] {
        lassign $line x y width orient
        dict lappend free $y [list $x [expr {$x + $width}] $orient "" ""]
    }
}
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $free [$box yMin]]} {
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set fill_masters {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
    set master [[ord::get_db] findMaster $name]
    lappend fill_masters [list $master [$master getWidth]]
}
set dropped 0
set new_fill 0
proc fill_span {from to y orient} {
    global block fill_masters eco_out new_fill
    while {$from < $to} {
        set placed 0
        foreach entry $fill_masters {
            lassign $entry fill width
            if {$from + $width <= $to} {
                set inst [odb::dbInst_create $block $fill eco_fill_${eco_out}_$new_fill]
                $inst setOrient $orient
                $inst setLocation $from $y
                $inst setPlacementStatus PLACED
                incr new_fill
                set from [expr {$from + $width}]
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "eco: a gap of [expr {$to - $from}] dbu at ($from, $y) fits no filler"
        }
    }
}
dict for {y spans} $free {
    set taken [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
    foreach span $spans {
        lassign $span left right orient name master
        set covered {}
        foreach other $taken {
            if {[lindex $other 0] < $right && [lindex $other 1] > $left} {
                lappend covered $other
            }
        }
        if {$name ne "" && ![llength $covered]} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $left $y
            $inst setPlacementStatus PLACED
            continue
        }
        if {$name ne ""} {
            incr dropped
        }
        # What is left of the span after the cells in it, filled from the left
        set x $left
        foreach other [lsort -integer -index 0 $covered] {
            fill_span $x [expr {min([lindex $other 0], $right)}] $y $orient
            set x [expr {max($x, [lindex $other 1])}]
        }
        fill_span $x $right $y $orient
    }
}
global_connect
check_placement -verbose
puts "eco: [llength $fillers] fillers, $dropped of them under patch cells; $new_fill new fillers"

# The patch's cells and rewired nets, for the next round and the records
set handle [open $build/${eco_out}_cells.txt w]
foreach name [lsort [dict keys $added]] {
    if {[$block findInst $name] ne "NULL"} {
        puts $handle $name
    }
}
close $handle
set handle [open $build/${eco_out}_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $handle $name
    }
}
close $handle

save_stage $eco_out
