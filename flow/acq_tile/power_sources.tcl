# Feed points of the IR check: where the chip's TopMetal2 straps cross the tile's
# TopMetal1 straps of the same net. Rewrites the [power] table at the end of the
# tile's sign-off configuration.
source flow/common/open.tcl

read_db $build/7_final.odb
set block [ord::get_db_block]

# Chip straps, 10 um per net every 75.6 um, east-west. The tile cannot know where the
# top places it, so the straps are phased to the tile's core as the top phases them
# to its own: VDD a quarter pitch up, VSS half a pitch above VDD.
set chip_strap_width 10.0
set chip_strap_pitch 75.6
set core [$block getCoreArea]
set first(VDD) [expr {[microns [$core yMin]] + $chip_strap_pitch / 4 + $chip_strap_width / 2}]
set first(VSS) [expr {$first(VDD) + $chip_strap_pitch / 2}]

set lines {}
foreach net_name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            set x [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            set bottom [microns [$wire yMin]]
            set top [microns [$wire yMax]]
            for {set y $first($net_name)} {$y + $chip_strap_width / 2 <= $top} {set y [expr {$y + $chip_strap_pitch}]} {
                if {$y - $chip_strap_width / 2 >= $bottom} {
                    lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    if {![llength $points]} {
        error "no TopMetal1 strap of $net_name under a chip strap"
    }
    lappend lines "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "power sources: $net_name [llength $points] crossings"
}

# The table goes last in the file, so everything from its header on is replaced.
set config signoff/$level.toml
set handle [open $config]
set text [read $handle]
close $handle
set start [string first "\n# IR drop feed points" $text]
if {$start >= 0} {
    set text [string range $text 0 $start]
} else {
    set text "[string trimright $text]\n\n"
}
append text "# IR drop feed points: the crossings of the chip's TopMetal2 straps with the tile's\n"
append text "# TopMetal1 straps, generated from the final database by flow/$level/power_sources.tcl.\n"
append text "\[power\]\n[join $lines \n]\n"
set handle [open $config w]
puts -nonewline $handle $text
close $handle
