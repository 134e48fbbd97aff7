# mendipite_acq floorplan: outline, tile row, snapshot SRAMs, keep-outs, pins and scan flops
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/mendipite_acq/settings.tcl

open_design $build/1_synth.v $::env(SDC) slow
set block [ord::get_db_block]

# Scan flops
# scan_replace crashes on IHP once the power grid exists, so it runs here.
scan_replace

# Tiles and SRAMs by master
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set tiles [instances_of [lindex $block_masters 0]]
set snapshots [instances_of RM_IHPSG13_1P_512x64*]
set tile_names [lmap inst $tiles {$inst getName}]
if {$tile_names ne {u_tile0 u_tile1 u_tile2 u_tile3} || [llength $snapshots] != 2} {
    error "expected tiles u_tile0 to u_tile3 and two snapshot SRAMs, found {$tile_names} and [llength $snapshots] SRAMs"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set snapshot_master [[lindex $snapshots 0] getMaster]
set snapshot_width [microns [$snapshot_master getWidth]]
set snapshot_height [microns [$snapshot_master getHeight]]

# Cell area, scan flops included
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Derived outline
# The tile row gives the length and the aspect ratio the height, in whole rows. The
# band is what lies under the row. If its rows would be too full, or too low for the
# snapshot pair, the die grows a row at a time and the tile row stays centred.
set row_length [expr {4 * $tile_width + 3 * $channel_width + 2 * $edge_clearance}]
set die_height [expr {ceil($row_length / $aspect_ratio / $row_height) * $row_height}]
set corridor_width [expr {$corridor_rows + 2 * $macro_halo}]
set snapshot_keepout [expr {2 * ($snapshot_width + 2 * $macro_halo) * ($snapshot_height + $macro_halo)}]
while 1 {
    set die_width [expr {ceil($aspect_ratio * $die_height / $site_width) * $site_width}]
    set band_height [expr {$die_height - $edge_clearance - $tile_height}]
    set row_top [expr {$band_height - $macro_halo}]
    set core_width [expr {$die_width - 2 * $core_margin_x}]
    set row_area [expr {$core_width * ($row_top - $core_margin_y) - $snapshot_keepout}]
    set band_utilization [expr {$cell_area / $row_area}]
    if {$band_utilization <= $band_utilization_limit && $row_top - $core_margin_y >= $snapshot_height + 2 * $macro_halo} break
    set die_height [expr {$die_height + $row_height}]
}
puts [format "floorplan: tile %.2f x %.2f um, tile row %.2f um, die %.2f x %.2f um (aspect %.3f)" \
    $tile_width $tile_height $row_length $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: band %.2f um, rows %.2f um high, cells %.0f um2, band rows %.0f um2 free, utilization %.3f" \
    $band_height [expr {$row_top - $core_margin_y}] $cell_area $row_area $band_utilization]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Routing tracks
# The platform's tracks miss the cells' grid, so Metal1 to Metal5 get the cell pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -]

# Tile row
# West to east along the north edge, unrotated, so every tile's pins face the band.
set middle [expr {round($die_width / 2 / $site_width) * $site_width}]
set tile_y [expr {round(($die_height - $edge_clearance - $tile_height) / 0.005) * 0.005}]
set first_x [expr {$middle - 2 * $tile_width - 1.5 * $channel_width}]
set first_x [expr {round($first_x / $site_width) * $site_width}]
foreach inst $tiles index {0 1 2 3} {
    set x [expr {$first_x + $index * ($tile_width + $channel_width)}]
    place_macro -macro_name [$inst getName] -orientation R0 -exact -location [list $x $tile_y]
    $inst setPlacementStatus LOCKED
}

# Snapshot SRAMs
# Flush with the south core edge either side of the corridor, mirrored about x (MX)
# so their pins face north to the rows under the tiles. A quarter turn would lay the
# Metal4 supply bars along the Metal5 straps.
set corridor_west [expr {$middle - $corridor_width / 2}]
set corridor_east [expr {$middle + $corridor_width / 2}]
foreach inst $snapshots x [list [expr {$corridor_west - $snapshot_width}] $corridor_east] {
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -orientation MX -exact -location [list $x $core_margin_y]
    $inst setPlacementStatus LOCKED
}

check_macros 0

# Keep-outs
# Rows stop a halo short of every SRAM and tile, and none is left beside the tiles,
# so the band holds every cell.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set band_top [dbu [expr {$tile_y - $macro_halo}]]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $band_top} {
        odb::dbRow_destroy $row
    }
}

# SRAM data registers
# Every SRAM output goes straight into a flop, and a read leaves well under a
# nanosecond after the SRAM's clock-to-output. Each of those flops is put over its
# output pin in the first two rows above the SRAM and held there through global
# placement, so that the logic it feeds comes to it; legal placement moves it last.
foreach inst $snapshots {
    set outline [$inst getBBox]
    set first_row [expr {[$outline yMax] + [dbu $macro_halo]}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $first_row && [$box xMin] <= [$outline xMin] && [$box xMax] >= [$outline xMax]} {
            lappend rows [list [$box yMin] [$row getOrient]]
        }
    }
    set rows [lrange [lsort -integer -index 0 -unique $rows] 0 1]
    if {[llength $rows] < 2} {
        error "fewer than two rows over [$inst getName] for its data registers"
    }
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || ![[$register getMaster] isSequential]} continue
            lassign [lindex $rows [expr {$count % 2}]] y orient
            set width [[$register getMaster] getWidth]
            set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2 / [dbu $site_width] * [dbu $site_width]}]
            $register setOrient $orient
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            incr count
        }
    }
    if {!$count} {
        error "[$inst getName] drives no data register"
    }
    puts "floorplan: $count data registers over [$inst getName]"
}

# Channels between tiles carry wires only.
foreach left [lrange $tiles 0 2] right [lrange $tiles 1 3] {
    odb::dbBlockage_create $block [[$left getBBox] xMax] $band_top [[$right getBBox] xMin] [dbu $die_height]
}

# No top wire crosses a tile. Metal1 to Metal5 are blocked over each tile, and
# TopMetal1 between the tile's supply straps, which the chip grid lands on.
set tech [ord::get_db_tech]
foreach inst $tiles {
    set outline [$inst getBBox]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
    }
    set straps {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
                    set box [placed_box $inst $shape]
                    lappend straps [list [lindex $box 0] [lindex $box 2]]
                }
            }
        }
    }
    if {![llength $straps]} {
        error "[$inst getName] has no TopMetal1 supply pins for the chip grid"
    }
    set x [$outline xMin]
    foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap strap_left strap_right
        if {$strap_left > $x} {
            odb::dbObstruction_create $block [$tech findLayer TopMetal1] $x [$outline yMin] $strap_left [$outline yMax]
        }
        set x [expr {max($x, $strap_right)}]
    }
    if {$x < [$outline xMax]} {
        odb::dbObstruction_create $block [$tech findLayer TopMetal1] $x [$outline yMin] [$outline xMax] [$outline yMax]
    }
}

# Pins
proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
            lappend found [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
        }
    }
    return [lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] {lindex $entry 2}]
}

proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[ports_matching $pattern]
    }
    return $names
}

set placed {}
proc place_port {name layer x y width height} {
    global placed
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend placed $name
}

# Chains by owner: four to each tile, in tile order, and the top's own after them
set top_chain_first [expr {4 * [llength $tiles]}]
proc chain_pins {base first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "$base\[$chain\]"
    }
    return $names
}
set top_scan_in [chain_pins scan_in $top_chain_first 19]
set top_scan_out [chain_pins scan_out $top_chain_first 19]

# South edge, under the corridor: clk in the centre, the AXI write side with
# axi_aclk to the west, the read side with rst_n and irq to the east, and the top's
# scan pins at both ends, each bus in bit order.
set south_west [concat $top_scan_in [ports_in_order {scan_mode scan_en
    s_axi_awaddr* s_axi_awvalid s_axi_awready s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_wready
    s_axi_bresp* s_axi_bvalid s_axi_bready axi_aresetn axi_aclk}]]
set south_east [concat [ports_in_order {rst_n irq
    s_axi_araddr* s_axi_arvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid s_axi_rready}] $top_scan_out]
set pin_y [expr {$pin_depth / 2}]
place_port clk Metal2 $middle $pin_y $pin_width $pin_depth
foreach name [lreverse $south_west] index [lsearch -all $south_west *] {
    place_port $name Metal2 [expr {$middle - ($index + 1) * $south_pin_pitch}] $pin_y $pin_width $pin_depth
}
foreach name $south_east index [lsearch -all $south_east *] {
    place_port $name Metal2 [expr {$middle + ($index + 1) * $south_pin_pitch}] $pin_y $pin_width $pin_depth
}
if {$middle - [llength $south_west] * $south_pin_pitch < $corridor_west ||
    $middle + [llength $south_east] * $south_pin_pitch > $corridor_east} {
    error "south pins overrun the corridor"
}

# South edge, under each tile: that tile's chains
# A tile's scan pins are timed at 40% of clk in both modes, like the top's, so each
# tile's chains enter and leave the block right under it, on the same sides as the
# tile's own scan pins, and clear of the snapshot SRAMs, whose bodies reach the edge.
set blocked {}
foreach inst $snapshots {
    set box [$inst getBBox]
    lappend blocked [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box xMax]] + $macro_halo}]]
}
proc clear_of {x span blocked} {
    foreach range $blocked {
        lassign $range left right
        if {$x + $span > $left && $x - $span < $right} {
            set x [expr {abs($x - $left) < abs($x - $right) ? $left - $span : $right + $span}]
        }
    }
    return $x
}
set tile_scan_offset 120.0
foreach inst $tiles index {0 1 2 3} {
    set box [$inst getBBox]
    set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set first [expr {4 * $index}]
    set last [expr {$first + 3}]
    set group_span [expr {4 * $south_pin_pitch}]
    set west_x [clear_of [expr {$centre - $tile_scan_offset}] $group_span $blocked]
    set east_x [clear_of [expr {$centre + $tile_scan_offset}] $group_span $blocked]
    if {$east_x - $west_x < 2 * $south_pin_pitch} {
        if {$west_x < $centre} {
            set west_x [expr {$east_x - 2 * $south_pin_pitch}]
        } else {
            set east_x [expr {$west_x + 2 * $south_pin_pitch}]
        }
    }
    set west_x [expr {round($west_x / $site_width) * $site_width}]
    set east_x [expr {round($east_x / $site_width) * $site_width}]
    foreach name [chain_pins scan_in $first $last] offset {-3 -2 -1 0} {
        place_port $name Metal2 [expr {$west_x + $offset * $south_pin_pitch}] $pin_y $pin_width $pin_depth
    }
    foreach name [chain_pins scan_out $first $last] offset {0 1 2 3} {
        place_port $name Metal2 [expr {$east_x + $offset * $south_pin_pitch}] $pin_y $pin_width $pin_depth
    }
}

# West edge, halfway up the band rows: the sample port, sample_clk in the middle
set west [ports_in_order {sample_data* sample_clk sample_rst_n}]
set west_y [expr {round(($core_margin_y + $row_top) / 2 / 0.42) * 0.42}]
foreach name $west index [lsearch -all $west *] {
    set y [expr {$west_y + ($index - 2) * $west_pin_pitch}]
    place_port $name Metal3 [expr {$pin_depth / 2}] $y $pin_depth $pin_width
}

# North edge, inside the middle channel: the candidate link
set north [ports_in_order {cand_data* cand_valid cand_ready}]
set north_x [expr {$middle - ([llength $north] - 1) / 2 * $north_pin_pitch}]
foreach name $north index [lsearch -all $north *] {
    place_port $name Metal2 [expr {$north_x + $index * $north_pin_pitch}] [expr {$die_height - $pin_depth / 2}] $pin_width $pin_depth
}
set channel_left [microns [[[lindex $tiles 1] getBBox] xMax]]
set channel_right [microns [[[lindex $tiles 2] getBBox] xMin]]
if {$north_x - $pin_width < $channel_left || $north_x + [llength $north] * $north_pin_pitch > $channel_right} {
    error "candidate pins do not fit the middle channel ([format %.2f $channel_left] to [format %.2f $channel_right] um)"
}

foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        error "pin [$bterm getName] has no place"
    }
}

save_stage 2_floorplan
