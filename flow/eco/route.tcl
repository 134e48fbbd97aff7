# Functional ECO: the patch's cells legalized alone, repaired in place, and its nets routed
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/timing.tcl
source flow/mendipite_acq/settings.tcl
package require json
set_thread_count 8

set ::clock_tree_built 1
set patch $::env(ECO_PATCH)
open_design $patch.odb $::env(SDC) {slow fast}
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set handle [open ${patch}_patch.json]
set record [json::json2dict [read $handle]]
close $handle
set added {}
foreach pair [dict get $record added] {
    dict set added [lindex $pair 0] 1
}
set touched [dict get $record touched_nets]
puts "eco: [dict size $added] patch cells, [llength $touched] nets with changed pins"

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

# Fill comes out while the patch is placed, and each filler that no patch cell
# covers goes back under its own name and place afterwards.
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} {
        lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $fillers] fillers taken out"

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
global_route -start_incremental
legalize_patch
global_connect

# Routes of the nets whose pins changed are removed, and the incremental route
# gives them new global routes around the wires that stay.
set rerouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Timing with global-route estimates on the new nets
estimate_parasitics -global_routing
report_stage eco_global_route

set drc_report $reports/eco_drc.rpt
detailed_route -output_drc $drc_report -output_maze $build/logs/eco_maze.log -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/eco_antennas.rpt]} {incr round} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_antennas sg13g2_antennanp
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict set added [$inst getName] 1
        }
    }
    legalize_patch
    global_connect
    detailed_route -output_drc $drc_report -output_maze $build/logs/eco_maze.log -verbose 1
}
check_antennas -report_file $reports/eco_antennas.rpt
if {![design_is_routed]} {
    error "unrouted nets remain after the ECO route"
}

# Fill back: the start's fillers where no patch cell stands, then new fill in the
# gaps that are left
set rows {}
foreach name [dict keys $added] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set dropped {}
foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set covered 1
                break
            }
        }
    }
    if {$covered} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
filler_placement -prefix eco_fill_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
puts "eco: [llength $dropped] fillers under patch cells removed"

# Record of the patch as placed and routed
set handle [open $reports/eco_cells.txt w]
foreach name [lsort [dict keys $added]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    puts $handle "added $name [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $dropped {
    puts $handle "fill_removed $name"
}
close $handle

save_stage 6_eco
