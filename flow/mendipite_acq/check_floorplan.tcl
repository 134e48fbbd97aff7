# Floorplan and scan targets of the placed top, held against the specification and the flow's settings
source flow/common/open.tcl
source flow/common/scan.tcl
source flow/mendipite_acq/settings.tcl

# CHECK_DB names a routed database of the level, such as the ECO's final one.
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
} else {
    set database $build/4_place.odb
}
open_design $database $::env(SDC) slow
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set failures 0

proc result {ok message} {
    global failures
    if {$ok} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc um {value} {
    return [format %.2f [microns $value]]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - 4.5) <= 0.005 * 4.5}] "die [um [$die dx]] x [um [$die dy]] um, aspect [format %.4f $aspect] (4.5)"

# Outline derived from the tile row
# The die's height is the tile row's length over the aspect ratio in whole rows, or
# more where the band's rows would otherwise be over their utilization limit, so the
# die is never taller than the band needs.
proc tile_row_height {} {
    global block block_masters channel_width edge_clearance aspect_ratio
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $block_masters} {
            set tile_width [microns [[$inst getMaster] getWidth]]
            break
        }
    }
    set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set row_length [expr {4 * $tile_width + 3 * $channel_width + 2 * $edge_clearance}]
    return [expr {ceil($row_length / $aspect_ratio / $row_height) * $row_height}]
}
set least_height [tile_row_height]
result [expr {abs([microns [$die dy]] - $least_height) < 0.001}] \
    "die [um [$die dy]] um high, the tile row's [format %.2f $least_height] um over $aspect_ratio in whole rows"

# Tile row
set tiles {}
set snapshots {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $block_masters} {
        lappend tiles $inst
    } elseif {[string match RM_IHPSG13_1P_512x64* $name]} {
        lappend snapshots $inst
    }
}
set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
result [expr {[lmap inst $tiles {$inst getName}] eq {u_tile0 u_tile1 u_tile2 u_tile3}}] \
    "tiles west to east: [lmap inst $tiles {$inst getName}]"
set tile_bottom [[[lindex $tiles 0] getBBox] yMin]
set level 1
foreach inst $tiles {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || [$box yMin] != $tile_bottom || [$die yMax] - [$box yMax] > [dbu $edge_clearance]} {
        set level 0
    }
}
result $level "tiles unrotated in one row along the north edge"
set channels {}
foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
    lappend channels [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
}
set widths [lmap channel $channels {um [expr {[lindex $channel 1] - [lindex $channel 0]}]}]
result [expr {[llength $channels] == 3 && [tcl::mathfunc::max {*}$widths] <= 30.0}] "channels $widths um (30 at most)"
foreach channel $channels {
    lassign $channel left right
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $tile_bottom && [$box yMax] >= [$die yMax]} {
            set covered 1
        }
    }
    result $covered "hard placement blockage over the channel [um $left] to [um $right] um"
}

# Band
set above 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > $tile_bottom} {
        incr above
    }
}
result [expr {!$above}] "every cell in the band under the tiles ($above above [um $tile_bottom] um)"

# Snapshot SRAMs
set snapshots [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $snapshots]
result [expr {[llength $snapshots] == 2}] "[llength $snapshots] snapshot SRAMs (2)"
foreach inst $snapshots {
    result [expr {[$inst getOrient] eq "MX"}] "[$inst getName] orientation [$inst getOrient] (MX, pins north)"
    result [expr {[[$inst getBBox] yMax] < $tile_bottom}] "[$inst getName] in the band"
}
if {[llength $snapshots] == 2} {
    lassign $snapshots west east
    set corridor [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    set rows_wide [expr {$corridor - 2 * [dbu $macro_halo]}]
    result [expr {$rows_wide >= [dbu 300.0]}] "corridor [um $corridor] um, [um $rows_wide] um of rows between the halos (300 at least)"
    set corridor_centre [expr {([[$east getBBox] xMin] + [[$west getBBox] xMax]) / 2}]
    lassign [lindex $channels 1] left right
    result [expr {abs($corridor_centre - ($left + $right) / 2) <= [dbu 1.0]}] \
        "corridor centred under the middle channel ([um $corridor_centre] um, channel [um [expr {($left + $right) / 2}]] um)"
    set halo [dbu $macro_halo]
    set intruders 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach inst $snapshots {
            set outline [$inst getBBox]
            if {[$box xMin] < [$outline xMax] + $halo && [$outline xMin] - $halo < [$box xMax] &&
                [$box yMin] < [$outline yMax] + $halo && [$outline yMin] - $halo < [$box yMax]} {
                incr intruders
            }
        }
    }
    result [expr {!$intruders}] "no row inside the $macro_halo um halo of an SRAM ($intruders found)"
}

# Pins
proc side_of {box} {
    global die
    if {[$box yMin] == [$die yMin]} {return south}
    if {[$box yMax] == [$die yMax]} {return north}
    if {[$box xMin] == [$die xMin]} {return west}
    if {[$box xMax] == [$die xMax]} {return east}
    return inside
}

set expected {
    s_axi_* south clk south axi_aclk south rst_n south axi_aresetn south irq south scan_* south
    sample_* west cand_* north
}
set misplaced {}
set positions {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set side [side_of $box]
    set want ""
    foreach {pattern edge} $expected {
        if {[string match $pattern $name]} {
            set want $edge
            break
        }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 1
    switch $side {
        south {
            if {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain] && $chain < 4 * [llength $tiles]} {
                set owner [[lindex $tiles [expr {$chain / 4}]] getBBox]
                set inside [expr {$x > [$owner xMin] && $x < [$owner xMax]}]
                foreach sram $snapshots {
                    if {$x > [[$sram getBBox] xMin] && $x < [[$sram getBBox] xMax]} {
                        set inside 0
                    }
                }
            } else {
                set inside [expr {[llength $snapshots] == 2 && $x > [[[lindex $snapshots 0] getBBox] xMax] && $x < [[[lindex $snapshots 1] getBBox] xMin]}]
            }
        }
        north {set inside [expr {$x > [lindex $channels 1 0] && $x < [lindex $channels 1 1]}]}
        west {set inside [expr {$y < $tile_bottom}]}
    }
    if {$side ne $want || !$inside} {
        lappend misplaced "$name ($side)"
    }
    dict set positions $name [expr {$side in {south north} ? $x : $y}]
}
result [expr {![llength $misplaced]}] \
    "pins on their edges: AXI, clocks, resets, irq and the top's scan south under the corridor, each tile's scan south under that tile clear of the SRAMs, sample west in the band, candidate link north in the middle channel ([llength $misplaced] not: [lrange $misplaced 0 4])"
# The scan pins are one to a chain and sit with the chain's owner, so they are no bus.
set disordered {}
foreach bus {s_axi_awaddr s_axi_wdata s_axi_wstrb s_axi_araddr s_axi_rdata sample_data cand_data} {
    set bits {}
    dict for {name position} $positions {
        if {[regexp "^${bus}\\\[(\\d+)\\\]$" $name -> bit]} {
            lappend bits [list $bit $position]
        }
    }
    set by_bit [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
    if {$by_bit ne [lsort -integer $by_bit] && $by_bit ne [lsort -integer -decreasing $by_bit]} {
        lappend disordered $bus
    }
}
result [expr {![llength $disordered]}] "buses in bit order ([llength $disordered] not: $disordered)"

# Supply pins: the chip straps on TopMetal2, across the whole block
set straps {}
set other_layers {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal2"} {
                lappend other_layers [[$box getTechLayer] getName]
            } elseif {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
                lappend straps [list [$bterm getName] [$box yMin] [$box getDY]]
            }
        }
    }
}
result [expr {![llength $other_layers]}] "supply pins on TopMetal2 only ([lsort -unique $other_layers])"
set strap_check 1
foreach net {VDD VSS} {
    set mine [lsort -integer -index 1 [lmap strap $straps {expr {[lindex $strap 0] eq $net ? $strap : [continue]}}]]
    set steps [lmap a [lrange $mine 0 end-1] b [lrange $mine 1 end] {expr {[lindex $b 1] - [lindex $a 1]}}]
    if {[llength $mine] < 2 || [lsort -unique $steps] != [dbu $chip_strap_pitch] ||
        [lsort -unique [lmap strap $mine {lindex $strap 2}]] != [dbu $chip_strap_width]} {
        set strap_check 0
    }
    set count($net) [llength $mine]
}
result $strap_check "TopMetal2 straps die-wide, $chip_strap_width um at $chip_strap_pitch um ($count(VDD) VDD, $count(VSS) VSS)"

# Keep-outs over the tiles: Metal1 to Metal5 whole, TopMetal1 but for the supply straps
set open_layers {}
foreach inst $tiles {
    set outline [$inst getBBox]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer && [overlaps $box $outline]} {
                set covered [expr {$covered + double([$box getDX]) * [$box getDY]}]
            }
        }
        set share [expr {$covered / ([$outline getDX] * double([$outline getDY]))}]
        if {($layer ne "TopMetal1" && $share < 1.0) || ($layer eq "TopMetal1" && $share < 0.85)} {
            lappend open_layers "[$inst getName]/$layer [format %.2f $share]"
        }
    }
}
result [expr {![llength $open_layers]}] "routing blockages over every tile up to TopMetal1 ([llength $open_layers] open: [lrange $open_layers 0 3])"

# Routing layers
set bottom_level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
if {[info exists ::env(CHECK_DB)]} {
    # A routed range need only lie within the signal layers, because the routing stage
    # starts signals at Metal2.
    result [expr {$min_level >= $bottom_level && $max_level <= $top_level}] \
        "signal routing within [join $signal_layers -] (levels $min_level to $max_level)"
} else {
    result [expr {$min_level == $bottom_level && $max_level == $top_level}] \
        "signal routing set to [join $signal_layers -] (levels $min_level to $max_level)"
}

# Scan
proc follow {net} {
    set next {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [is_scan_flop $master]} {
            lappend next [list flop $inst]
        } elseif {[$master isBlock]} {
            lappend next [list block "[$inst getName]/$pin"]
        } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [list net [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend next [list port [$bterm getName]]
        }
    }
    return $next
}

proc trace {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set frontier [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? {} : [list [list net [$bterm getNet]]]}]
    set flops {}
    set ends {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier step]
        lassign $step kind item
        switch $kind {
            net {lappend frontier {*}[follow $item]}
            flop {
                lappend flops $item
                set frontier [list [list net [[$item findITerm Q] getNet]]]
            }
            default {lappend ends $item}
        }
    }
    return [list $flops $ends]
}

set patterns [synchronizer_first_stages $build/1_synth.sync]

# Spares in use
# CHECK_SPARES names a metal-only ECO's list of the spares that it used, one a line
# (instance, master, function). Its flops are registers like any other, and a listed
# spare must be in the database as the master that the list gives.
set used_spares {}
if {[info exists ::env(CHECK_SPARES)] && ![file exists $::env(CHECK_SPARES)]} {
    result 0 "$::env(CHECK_SPARES) is missing"
} elseif {[info exists ::env(CHECK_SPARES)]} {
    set handle [open $::env(CHECK_SPARES)]
    set lines [split [read $handle] \n]
    close $handle
    set absent {}
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        lassign $line name master
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            lappend absent $name
        } else {
            dict set used_spares $inst 1
        }
    }
    result [expr {[dict size $used_spares] && ![llength $absent]}] \
        "[dict size $used_spares] spares of $::env(CHECK_SPARES) in the database as listed ([llength $absent] not: [lrange $absent 0 4])"
}

# Spare flops are kept off the chains and out of the scan enable's tree until a fix
# uses them.
set registers {}
foreach cell [all_registers] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock] && (![string match spare_* [$inst getName]] || [dict exists $used_spares $inst])} {
        lappend registers $inst
    }
}
set plain [lmap inst $registers {expr {[is_scan_flop [$inst getMaster]] ? [continue] : [$inst getName]}}]
result [expr {![llength $plain]}] "every register a scan flop ([llength $plain] not: [lrange $plain 0 4])"

set chained {}
foreach {index clock} $scan_chains {
    set clocked {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        dict set clocked [sta::sta_to_db_inst $cell] 1
    }
    lassign [trace "scan_in\[$index\]"] flops ends
    set repeated [lmap inst $flops {expr {[dict exists $chained $inst] ? [$inst getName] : [continue]}}]
    foreach inst $flops {
        dict set chained $inst $index
    }
    set foreign [lmap inst $flops {expr {[dict exists $clocked $inst] ? [continue] : [$inst getName]}}]
    set last [lindex $flops end]
    # The last flop may also drive a functional output; only one scan output may follow.
    set scan_ends [lsearch -all -inline $ends scan_out*]
    result [expr {$scan_ends eq [list "scan_out\[$index\]"] && [llength $flops] && ![llength $repeated]}] \
        "chain $index runs from scan_in\[$index\] to $scan_ends through [llength $flops] flops"
    result [expr {[llength $flops] && ![llength $foreign]}] "chain $index holds only $clock flops ([llength $foreign] others)"
    result [expr {$last ne "" && ![is_first_stage $last $patterns]}] \
        "chain $index does not end on a synchronizer's first stage ([expr {$last eq "" ? "empty" : [$last getName]}])"
}
set unchained [lmap inst $registers {expr {[dict exists $chained $inst] ? [continue] : [$inst getName]}}]
set strangers [lmap inst [dict keys $chained] {expr {$inst in $registers ? [continue] : [$inst getName]}}]
result [expr {![llength $unchained] && ![llength $strangers]}] \
    "the top's chains hold [llength [dict keys $chained]] flops for its [llength $registers] registers ([llength $unchained] registers off them: [lrange $unchained 0 4]; [llength $strangers] flops on them that are no register: [lrange $strangers 0 4])"

# Tile chains: scan_in[4t+i] reaches u_tile<t>/scan_in[i], and scan_out likewise
set miswired {}
foreach inst $tiles tile {0 1 2 3} {
    for {set bit 0} {$bit < 4} {incr bit} {
        set chain [expr {4 * $tile + $bit}]
        lassign [trace "scan_in\[$chain\]"] flops ends
        if {[llength $flops] || $ends ne [list "[$inst getName]/scan_in\[$bit\]"]} {
            lappend miswired "scan_in\[$chain\]"
        }
        set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
        set reached {}
        set frontier [expr {$net eq "NULL" ? {} : [follow $net]}]
        while {[llength $frontier]} {
            set frontier [lassign $frontier step]
            lassign $step kind item
            if {$kind eq "net"} {
                lappend frontier {*}[follow $item]
            } else {
                lappend reached $item
            }
        }
        if {$reached ne [list "scan_out\[$chain\]"]} {
            lappend miswired "scan_out\[$chain\]"
        }
    }
}
result [expr {![llength $miswired]}] "tile chains wired from scan_in\[4t+i\] to u_tile<t> and back ([llength $miswired] not: [lrange $miswired 0 3])"

if {$failures} {
    error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed"
