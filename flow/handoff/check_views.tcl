# Flat timing of the block at the ports in one mode, as its Liberty view defines each arc, in sta
source signoff/checks/flat_ports.tcl
source flow/common/parasitics.tcl

set corner $env(CHECK_CORNER)
set work $env(CHECK_WORK)
set name $env(CHECK_NAME)

# Design at the corner's wire capacitance
# The sessions of both modes run side by side, so each scales parasitics of its own.
set top_spef $work/$env(CHECK_TOP)_$name.spef
scaled_parasitics $env(CHECK_TOP_SPEF) $top_spef $corner
set block_spefs {}
foreach {cell spef} $env(CHECK_BLOCK_SPEFS) {
    scaled_parasitics $spef $work/${cell}_$name.spef $corner
    lappend block_spefs $cell $work/${cell}_$name.spef
}
read_flat_design $env(CHECK_LIBS) $env(CHECK_NETLISTS) $env(CHECK_TOP) $top_spef $block_spefs

# Constraints
# The view's own constraints, derates included, but without port delays, which
# write_timing_model sets aside too. Every input then starts from a zero delay
# without a clock, as in write_timing_model, so that exceptions from a port apply
# and those from a clock do not.
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
set ::clock_tree_built 1
source $env(CHECK_SDC)
rename set_input_delay ""
rename set_output_delay ""
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay
set_clock_latency -source 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs [get_full_name $port]
    }
}
sta::set_use_default_arrival_clock 1
set_input_delay 0.0 [get_ports $inputs]

set out [open $env(CHECK_RESULT) w]

# Inputs
# The view's setup arc is the worst of data arrival, less the capturing clock's
# latency, plus the check's own margin; its hold arc the worst of the latency, less
# the arrival, plus the margin. Recovery and removal count as setup and hold, and a
# check against a set_max_delay as setup.
# Recovery and removal checks of every clock share one path group, and in shift a reset
# pin reaches thousands of them, so the path of every endpoint is read. With only the
# group's first 20, rst_n's recovery at the sample_clk registers was never reached.
set endpoints [sta::endpoint_count]
foreach port $inputs {
    foreach transition {rise fall} {
        foreach side {max min} {
            set worst {}
            set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side \
                -group_path_count $endpoints -endpoint_path_count 1]
            foreach end $ends {
                set clock [$end target_clk]
                if {$clock eq "NULL"} continue
                set arrival [$end data_arrival_time]
                set latency [$end target_clk_delay]
                set margin [$end margin]
                if {$side eq "max"} {
                    set required [expr {($arrival - $latency + $margin) * 1e9}]
                } else {
                    set required [expr {($latency - $arrival + $margin) * 1e9}]
                }
                set name [get_name $clock]
                if {![dict exists $worst $name] || $required > [lindex [dict get $worst $name] 0]} {
                    dict set worst $name [list $required [get_full_name [$end pin]]]
                }
            }
            dict for {clock entry} $worst {
                lassign $entry required endpoint
                puts $out [format "INPUT %s %s %s %s %.5f %s" $port $clock \
                    [expr {$side eq "max" ? "setup" : "hold"}] $transition $required $endpoint]
            }
        }
    }
}

# Outputs
# The latest and earliest arrival at the port from each clock edge, with the port's
# load from the constraints.
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
    foreach vertex [[sta::get_port_pin $port] vertices] {
        foreach side {max min} {
            foreach transition {rise fall} {
                set found {}
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> launch mark]} continue
                    set clock [sta::find_clock $launch]
                    if {$clock eq "NULL"} continue
                    set time [expr {([$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e9}]
                    if {![dict exists $found $launch]
                        || ($side eq "max" && $time > [dict get $found $launch])
                        || ($side eq "min" && $time < [dict get $found $launch])} {
                        dict set found $launch $time
                    }
                }
                $paths finish
                dict for {clock time} $found {
                    puts $out [format "OUTPUT %s %s %s %s %.5f %.5f" $name $clock \
                        [expr {$side eq "max" ? "late" : "early"}] $transition $time $load]
                }
            }
        }
    }
}
puts $out DONE
close $out
