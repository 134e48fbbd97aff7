# On-chip variation of the paths behind each input of a hardened level
#
# write_timing_model ignores derates. The level above derates the clock-to-output
# arcs as cell delays, but a setup or hold arc is a constraint, which it does not
# derate, so the level's own clock tree and input paths would go into the timing
# above at their nominal delay. For each input and each clock that captures it we
# find the worst setup and hold requirement (recovery and removal included) with the
# 5% derates and without, for a rising and a falling input apart, and write the
# differences, which flow/common/view_derate.py adds to the view's rise and fall
# constraints. One difference for both edges took the larger to the other: a reset
# pin's rising edge reaches a far flop's recovery check and its falling edge a near
# clock gate, and the falling arc then came out 0.24 ns pessimistic.
source flow/common/open.tcl

set view $::env(VIEW)
set ::clock_tree_built 1
read_timing $view
read_db $::env(DERATE_DB)
read_spef $::env(DERATE_SPEF)
source $platform/setRC.tcl

# Clocks of the level's functional constraints, and the inputs that they hold, which
# have no arcs in the view. The shift-mode session of a view (VIEW_MODE=shift) holds
# scan_mode high and leaves scan_en free at every level.
set clocks(acq_tile) {clk 8.333}
set clocks(mendipite_acq) {clk 8.333 axi_aclk 16.666 sample_clk 61.035}
set held(acq_tile) scan_mode
set held(mendipite_acq) {scan_mode scan_en}
set shift [expr {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) eq "shift"}]
if {$shift} {
    set held($level) scan_mode
}

foreach {clock period} $clocks($level) {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach port $held($level) {
    set_case_analysis $shift [get_ports $port]
}

# Every input starts from a zero delay without a clock, as in write_timing_model. A
# clock of its own would leave its checks in another domain untimed, where the two
# clocks share no common period (sample_rst_n into clk).
set inputs {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in [dict keys $clocks($level)] || $name in $held($level) || $name in {VDD VSS}} continue
    lappend inputs $name
}
sta::set_use_default_arrival_clock 1
set_input_delay 0.0 [get_ports $inputs]

# Worst slack of each capturing clock
# The difference of the worst slack with the derates and without is that of the
# worst requirement, which the view's arc holds: for setup the data arrival, less the
# capturing clock's latency, plus the check's own margin, for hold the latency, less
# the arrival, plus the margin. Recovery and removal checks share one path group
# across clocks, and in shift a reset pin reaches thousands of them through the reset
# bypass, so each group gives the path of every endpoint.
proc worst_slacks {port side edge} {
    set worst {}
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
        -group_path_count [sta::endpoint_count] -endpoint_path_count 1]
    foreach end $ends {
        set clock [$end target_clk]
        if {$clock eq "NULL"} continue
        set name [get_name $clock]
        set slack [get_property $end slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    return $worst
}

proc slacks {ports} {
    set found {}
    foreach port $ports {
        set sides {}
        foreach side {max min} {
            foreach edge {rise fall} {
                lappend sides [worst_slacks $port $side $edge]
            }
        }
        dict set found $port $sides
    }
    return $found
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set derated [slacks $inputs]
unset_timing_derate
set nominal [slacks $inputs]

# One line for each input and capturing clock: setup for a rising and a falling input,
# then hold for each, with "-" where that clock has no check of the kind
set output [open $::env(DERATE_OUT) w]
foreach port $inputs {
    set derated_sides [dict get $derated $port]
    set nominal_sides [dict get $nominal $port]
    set capturing {}
    foreach side $derated_sides {
        lappend capturing {*}[dict keys $side]
    }
    set capturing [lsort -unique $capturing]
    if {![llength $capturing]} {
        puts "view_derate: $port has no setup or hold check behind the pin"
        continue
    }
    foreach clock $capturing {
        set added {}
        foreach derated_slacks $derated_sides nominal_slacks $nominal_sides {
            if {[dict exists $derated_slacks $clock] && [dict exists $nominal_slacks $clock]} {
                lappend added [format %.5f [expr {[dict get $nominal_slacks $clock] - [dict get $derated_slacks $clock]}]]
            } else {
                lappend added -
            }
        }
        puts $output "$port $clock [join $added]"
    }
}
close $output
