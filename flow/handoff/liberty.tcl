# The block's timing model at one corner in one mode, for the chip's view
source flow/common/open.tcl

set corner $::env(VIEW)
set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
    error "VIEW_MODE $mode: expected func or shift"
}
set work $::env(HANDOFF_WORK)
set name ${level}_$corner[expr {$mode eq "shift" ? "_shift" : ""}]

# The routed top with the tiles' own views, timed on its extracted parasitics at the
# corner's wire capacitance. Only this corner is loaded, because with several every
# view takes the slow corner's clock-to-output. The constraints carry no driving
# cell, which write_timing_model would count into every arc, and the chip's own clock
# skew takes the place of the source latency between clk and axi_aclk. The scaled
# parasitics stay in the work folder for view_derate.tcl.
# In shift the constraints hold scan_mode high and leave scan_en free, so that model
# also has the arcs of scan_en and of the reset bypass. The two models of a corner
# are merged into its view by view_modes.py.
set ::clock_tree_built 1
open_design $build/7_final.odb $work/views.$mode.sdc $corner
set spef $work/$name.spef
scaled_parasitics $build/7_final.spef $spef $corner
read_spef $spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $name -cell_name $level $work/$name.lib

# Earliest and latest arrival at each output
# write_timing_model keeps only the latest arrival in a clock-to-output arc, and the
# chip would read that arc for hold as well. Both are measured here as the model
# times them, without derates or port loads, and early_view.py writes the early view
# from them.
unset_timing_derate
set_load 0 [all_outputs]

# A path iterator reads stored arrivals and finds none until a search has run.
sta::worst_slack_cmd max
set channel [open $work/$name.arrivals w]
foreach port [get_ports -filter "direction == output"] {
    set found {}
    foreach vertex [[sta::get_port_pin $port] vertices] {
        foreach side {min max} {
            foreach transition {rise fall} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> launch mark]} continue
                    set clock [sta::find_clock $launch]
                    if {$clock eq "NULL"} continue
                    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    set time [expr {([$path arrival] - [$clock time $edge]) * 1e9}]
                    set key [list $launch $edge $transition $side]
                    if {[dict exists $found $key]} {
                        set time [tcl::mathfunc::$side $time [dict get $found $key]]
                    }
                    dict set found $key $time
                }
                $paths finish
            }
        }
    }
    dict for {key time} $found {
        puts $channel [format "%s %s %.5f" [get_full_name $port] $key $time]
    }
}
close $channel

set channel [open $work/$name.lib]
set text [read $channel]
close $channel
if {![regexp "^library \\($name\\)" $text]} {
    error "$work/$name.lib: not a Liberty library $name"
}
