# mendipite_acq power grid: the band's grid, the SRAMs, and the chip straps on TopMetal2
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/mendipite_acq/settings.tcl

open_design $build/2_floorplan.odb $::env(SDC) slow
set block [ord::get_db_block]

# Supply nets
# The SRAMs' array supply joins the core supply; the block has one supply pair.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Band outline
set band_top 0
foreach row [$block getRows] {
    set band_top [expr {max($band_top, [[$row getBBox] yMax])}]
}

# Tile row
# Gaps are the channels and the two edge strips, west to east.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
        set box [$inst getBBox]
        lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set tile_boxes [lsort -integer -index 0 $tile_boxes]
lassign [lindex $tile_boxes 0] - tile_bottom - tile_top
set gaps {}
set x [$die xMin]
foreach box $tile_boxes {
    lappend gaps [list $x [lindex $box 0]]
    set x [lindex $box 2]
}
lappend gaps [list $x [$die xMax]]

# The core spans the die so that the chip straps cross the tile row, but the band's
# Metal5 and TopMetal1 straps must stop at the top of its rows. pdngen cuts straps at
# routing blockages, so the tile row is blocked on those two layers while the grid
# is built, and freed again afterwards. The blockage starts a row above the band, or
# the top rail loses its via stacks. On TopMetal1 it leaves the tiles open, since the
# chip straps land on their supply pins there, and it covers the gaps down to the
# south edge, which keeps their columns for the straps that join the chip straps.
set blockage_bottom [expr {$band_top + [[[lindex [$block getRows] 0] getSite] getHeight]}]
set row_blockages [list [odb::dbObstruction_create $block [$tech findLayer Metal5] \
    [$die xMin] $blockage_bottom [$die xMax] [$die yMax]]]
set pieces [list [list [$die xMin] $blockage_bottom [$die xMax] $tile_bottom] \
    [list [$die xMin] $tile_top [$die xMax] [$die yMax]]]
foreach gap $gaps {
    lassign $gap left right
    lappend pieces [list $left [$die yMin] $right [$die yMax]]
}
foreach piece $pieces {
    lappend row_blockages [odb::dbObstruction_create $block [$tech findLayer TopMetal1] {*}$piece]
}

# Band grid
# TopMetal1 straps take the rails straight up to the chip straps. The Metal5 straps
# lie between two rails: one drawn over a rail would stop that rail's via stack to
# TopMetal1, and one wider than 1.4 um leaves no room for the neighbours' stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -spacing 25.26 -pitch 75.6 -offset 8.85
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 75.6 -offset 37.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Chip grid
# East-west straps across the whole block, fed at both ends by the chip; they are the
# block's supply pins.
add_pdn_stripe -grid core -layer TopMetal2 -width $chip_strap_width -pitch $chip_strap_pitch \
    -offset [expr {$chip_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Snapshot SRAMs
# Their VDD!, VDDARRAY! and VSS! bars run upright on Metal4, so Metal5 straps cross
# them over the whole macro.
define_pdn_grid -name snapshot -macro -cells $sram_masters -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid snapshot -layer Metal5 -width 2.2 -pitch 18.9 -offset 9.45
add_pdn_connect -grid snapshot -layers {Metal4 Metal5}
add_pdn_connect -grid snapshot -layers {Metal5 TopMetal1}

# Tiles
# A tile's supply pins are its TopMetal1 straps, which the chip straps cross.
define_pdn_grid -name tiles -macro -cells $block_masters -grid_over_boundary
add_pdn_connect -grid tiles -layers {TopMetal1 TopMetal2}

pdngen

foreach blockage $row_blockages {
    odb::dbObstruction_destroy $blockage
}

# Joining straps
# Over the tiles the chip straps meet only the tiles' own pins. A TopMetal1 pair in
# every gap joins each chip strap to the band's grid, so the block's supply is one
# mesh by itself and not only through the tiles. The vias are the ones pdngen drew
# where the band's straps, of the same width, cross the chip straps.
set strap_width [dbu 3.28]
set strap_space [dbu 1.64]
set chip_straps {}
set chip_via ""
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$chip_via eq "" && $via ne "NULL" && [[$via getBottomLayer] getName] eq "TopMetal1" &&
                    [$wire getDX] == $strap_width && [$wire yMin] < $band_top} {
                    set chip_via $via
                }
            } elseif {[[$wire getTechLayer] getName] eq "TopMetal2"} {
                lappend chip_straps [list $net_name [$wire yMin] [$wire yMax]]
            }
        }
    }
}
if {$chip_via eq ""} {
    error "no TopMetal1 to TopMetal2 via of a band strap to copy"
}
set chip_bottom [tcl::mathfunc::min {*}[lmap strap $chip_straps {lindex $strap 1}]]
set chip_top [tcl::mathfunc::max {*}[lmap strap $chip_straps {lindex $strap 2}]]
foreach gap $gaps {
    lassign $gap left right
    if {$right - $left < 2 * $strap_width + 3 * $strap_space} {
        error "gap [microns $left] to [microns $right] um is too narrow for a joining pair"
    }
    set centre [expr {($left + $right) / 2 / 10 * 10}]
    foreach net_name {VDD VSS} x0 [list [expr {$centre - $strap_space / 2 - $strap_width}] [expr {$centre + $strap_space / 2}]] {
        set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
        odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x0 $chip_bottom [expr {$x0 + $strap_width}] $chip_top STRIPE
        foreach strap $chip_straps {
            lassign $strap strap_net bottom top
            if {$strap_net eq $net_name} {
                odb::dbSBox_create $swire $chip_via [expr {$x0 + $strap_width / 2}] [expr {($bottom + $top) / 2}] STRIPE
            }
        }
    }
}

check_supplies

save_stage 3_pdn
