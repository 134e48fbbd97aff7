# Timing set-up and reports of the stages after placement

# scan_en is left free in the flow, so that repair reaches its tree and the shift
# paths get hold repair too. Functional sign-off holds it low. Its setup is timed
# over one clk period, a fifth of shift's, which buffers the tree without setup
# repair chasing a budget that no mode has.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set outside [at_mean_arrival clk]
    # The level's constraints may lower minimum input delays by the reference's
    # lateness over the mean (reference_lateness, in the tile's).
    set hold 0.0
    if {[llength [info procs ::reference_lateness]]} {
        set hold [expr {-[::reference_lateness $outside]}]
    }
    set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
    set_input_delay {*}$outside -min $hold [get_ports scan_en]
}

# Clock pins of the registers that a net reaches, through hold and repair buffers
proc registers_behind {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            lappend found [$inst getName]/CLK
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            lappend found {*}[registers_behind [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

# The tree builder balances each SRAM clock pin with a chain of delay buffers, and it
# ends up late against the registers behind the SRAM. Move each pin up its chain to
# the first net that is early by the late margin at the slow corner and by the early
# margin at the fast one, and remove the buffers that then drive nothing.
proc advance_sram_clocks {late_margin early_margin} {
    set margin(max) $late_margin
    set margin(min) $early_margin
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set registers {}
        foreach iterm [$inst getITerms] {
            if {[string match *_DOUT* [[$iterm getMTerm] getName]]} {
                lappend registers {*}[registers_behind [$iterm getNet]]
            }
        }
        if {![llength $registers]} continue
        set registers [lmap register [lsort -unique $registers] {get_pins $register}]
        foreach side {max min} {
            set target($side) [expr {[tcl::mathfunc::min {*}[lmap register $registers {
                get_property $register arrival_${side}_rise}]] - $margin($side)}]
        }
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {![string match *_CLK $pin_name] || [string match *BIST* $pin_name]} continue
            set net [$iterm getNet]
            set pin [get_pins $name/$pin_name]
            while {[get_property $pin arrival_max_rise] > $target(max) || [get_property $pin arrival_min_rise] > $target(min)} {
                set driver [lindex [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? $load : [continue]}}] 0]
                if {$driver eq ""} break
                set buffer [$driver getInst]
                if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
                set upstream [[$buffer findITerm A] getNet]
                if {[llength [$upstream getITerms]] > 8} break
                $iterm disconnect
                $iterm connect $upstream
                set net $upstream
                incr moved
            }
        }
    }
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match delaybuf_* [$inst getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set found 1
            }
        }
    }
    puts "sram clock: $moved moves up the delay chains, $removed delay buffers removed"
}

# Each SRAM clock pin against the registers that its data output feeds, late at the
# slow corner and early at the fast one. The SRAM clock may be early against them,
# never late, because the read path has the least slack of the tile.
proc report_sram_clocks {file} {
    set handle [open $file w]
    set late {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set registers {}
        set clock_pins {}
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[string match *_DOUT* $pin_name]} {
                lappend registers {*}[registers_behind [$iterm getNet]]
            } elseif {[string match *_CLK $pin_name] && ![string match *BIST* $pin_name]} {
                lappend clock_pins $pin_name
            }
        }
        if {![llength $registers]} continue
        set registers [lmap register [lsort -unique $registers] {get_pins $register}]
        foreach side {max min} {
            set values [lmap pin $registers {get_property $pin arrival_${side}_rise}]
            set register_edge [tcl::mathfunc::$side {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            foreach clock_pin $clock_pins {
                set sram [get_property [get_pins $name/$clock_pin] arrival_${side}_rise]
                set earliest [tcl::mathfunc::min {*}$values]
                set line [format "%-44s %-5s %s  sram %.3f  registers %d min %.3f mean %.3f  early by %.3f" \
                    $name $clock_pin $side $sram [llength $values] $earliest $mean [expr {$earliest - $sram}]]
                puts $handle $line
                puts "sram clock: $line"
                if {$sram > $earliest} {
                    lappend late "$name/$clock_pin $side"
                }
            }
        }
    }
    close $handle
    if {[llength $late]} {
        puts "sram clock: late against its data registers: [join $late {, }]"
    }
    return $late
}

# Slack, area and electrical summary of a stage at every corner loaded
proc report_stage {stage} {
    global reports
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 3 > $reports/${stage}_hold.rpt
    file delete $reports/${stage}_summary.rpt
    foreach command {
        {report_tns -digits 3}
        {report_worst_slack -max -digits 3}
        {report_worst_slack -min -digits 3}
        {report_clock_skew -digits 3}
        {report_design_area}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
        {report_cell_usage}
    } {
        tee -file $reports/${stage}_summary.rpt -append $command
    }
}

# Hold repair can leave a delay cell driving an SRAM input from far away. Its weak
# output broke the pin's 0.595 ns slew limit at sign-off's slow corner, and
# repair_design found that pin and left it. Each SRAM input that a delay cell drives
# gets a buffer just outside the SRAM's pin edge, below or above it as the SRAM
# is placed.
proc buffer_sram_inputs {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} continue
            set buffer [odb::dbInst_create $block $master sram_input_$added]
            set pin [$iterm getBBox]
            if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
                set y [expr {[$outline yMin] - [dbu 10.0]}]
            } else {
                set y [expr {[$outline yMax] + [dbu 6.0]}]
            }
            $buffer setLocation [$pin xMin] $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block sram_input_net_$added]
            $iterm disconnect
            $iterm connect $output
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            incr added
        }
    }
    puts "sram inputs: $added buffered behind delay cells"
}

# Hold endpoints that repair_timing leaves under its margin (RSZ-0064): each gets a
# delay cell of its own at the endpoint pin, where the setup slack through that pin
# has room for it. In the tile's trial with buf_4 clock leaves, two ECO rounds of
# repair_timing -hold left cfg_shift[0] into in_shift[0] at +0.021 ns for a 0.05 ns
# margin, with 0.92 ns of setup slack on the same pin. The cells are named
# PREFIX_N, and their nets PREFIX_net_N.
proc mend_hold_endpoints {margin cell setup_room prefix} {
    # The paths go stale once anything else is timed (a setup slack, an inserted
    # cell), so the endpoints are listed first.
    set found {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        lappend found [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    set mended 0
    set left 0
    foreach item $found {
        lassign $item name hold
        set setup [get_property [get_pins $name] slack_max]
        if {$setup eq "" || $setup < $setup_room} {
            puts "eco: hold at $name left at [format %.3f $hold] ns: setup slack [format %.3f $setup] ns through it"
            incr left
            continue
        }
        insert_buffer -buffer_cell $cell -load_pins [list $name] -buffer_name ${prefix}_$mended -net_name ${prefix}_net_$mended
        puts "eco: $cell at $name, hold [format %.3f $hold] ns, setup [format %.3f $setup] ns"
        incr mended
    }
    puts "eco: $mended hold endpoints under $margin ns given a $cell, $left left"
    return $mended
}
