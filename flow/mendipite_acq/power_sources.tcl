# Feed points of the IR check: both ends of every TopMetal2 strap, where the chip
# feeds the block. Rewrites the [power] table at the end of the top's sign-off
# configuration.
source flow/common/open.tcl

read_db $build/7_final.odb
set block [ord::get_db_block]

# Each point sits half a strap width inside the strap's end, so that it lies on the
# wire and not on its edge.
set lines {}
foreach net_name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
            set inset [expr {[$wire getDY] / 2}]
            set y [microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
            foreach x [list [expr {[$wire xMin] + $inset}] [expr {[$wire xMax] - $inset}]] {
                lappend points [format {["TopMetal2", %.3f, %.3f]} [microns $x] $y]
            }
        }
    }
    if {![llength $points]} {
        error "no TopMetal2 strap on $net_name"
    }
    lappend lines "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "power sources: $net_name [llength $points] strap ends"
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
append text "# IR drop feed points: both ends of every TopMetal2 strap, since the chip feeds each\n"
append text "# strap from both ends. Generated from the final database by flow/$level/power_sources.tcl.\n"
append text "\[power\]\n[join $lines \n]\n"
set handle [open $config w]
puts -nonewline $handle $text
close $handle
