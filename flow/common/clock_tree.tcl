# Clock tree corrections after clock_tree_synthesis

# Mean arrival at a level's own registers of one clock, at the slow corner
proc mean_register_arrival {clock} {
    set pins [all_registers -clock_pins -clock [get_clocks $clock]]
    set values {}
    foreach pin [get_pins $pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        lappend values [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Centre of an instance in DBU
proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock buffer at a point, driven from one net and driving a new one. Instance and
# net get different names, since a shared name breaks the SPEF.
proc add_clock_buffer {master from x y} {
    set block [ord::get_db_block]
    set index [incr ::clock_fix_count]
    set inst [odb::dbInst_create $block $master clkfix_$index]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $from
    set net [odb::dbNet_create $block clkfix_net_$index]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# Buffers in series between a clock port and its tree, near the pin
proc delay_clock_root {port count} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [$net getITerms]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set pin [$bterm getBBox]
    set driven $net
    for {set index 0} {$index < $count} {incr index} {
        set driven [add_clock_buffer $master $driven [$pin xMin] [expr {[$pin yMax] + [dbu 4.0]}]]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
    }
}

# Register clock pins that a net drives, with their places
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lappend sinks [list $iterm {*}[instance_centre [$iterm getInst]]]
    }
    return $sinks
}

# The tree builder puts a leaf buffer at its branch point, which on a long thin band
# can be a millimetre from the registers it drives. Registers farther than a limit
# from their driver are grouped by place, and each group gets a buffer at its centre,
# fed by repeaters along the way from the driver.
proc rebuffer_far_clock_sinks {limit spacing} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set limit [dbu $limit]
    set spacing [dbu $spacing]
    set groups 0
    foreach net [$block getNets] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        lassign [instance_centre $driver] driver_x driver_y
        set far {}
        foreach sink [clock_sinks $net] {
            lassign $sink iterm x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
                lappend far $sink
            }
        }
        while {[llength $far]} {
            set far [lsort -integer -index 1 $far]
            lassign [lindex $far 0] - first_x first_y
            set group {}
            set rest {}
            foreach sink $far {
                lassign $sink - x y
                if {abs($x - $first_x) + abs($y - $first_y) <= $limit && [llength $group] < 8} {
                    lappend group $sink
                } else {
                    lappend rest $sink
                }
            }
            set far $rest
            set centre_x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
            set centre_y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
            set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
            set steps [expr {max(1, int(ceil(double($distance) / $spacing)))}]
            set feed $net
            for {set step 1} {$step <= $steps} {incr step} {
                set x [expr {round($driver_x + ($centre_x - $driver_x) * $step / double($steps))}]
                set y [expr {round($driver_y + ($centre_y - $driver_y) * $step / double($steps))}]
                set feed [add_clock_buffer $master $feed $x $y]
            }
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $feed
            }
            incr groups
        }
    }
    puts "clock tree: $groups groups of far registers rebuffered"
}

# Clock nets over the fanout limit are split under new buffers, each taking the
# nearest loads in order along x.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set split 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || ([$net getSigType] ne "CLOCK" && ![llength [clock_sinks $net]])} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [list $iterm {*}[instance_centre [$iterm getInst]]]
            }
        }
        if {[llength $loads] <= $limit} continue
        set loads [lsort -integer -index 1 $loads]
        set size [expr {int(ceil([llength $loads] / double(int(ceil([llength $loads] / double($limit))))))}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
            set feed [add_clock_buffer $master $net $x $y]
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $feed
            }
        }
        incr split
    }
    puts "clock tree: $split nets split to a fanout of $limit"
}

# Hardened blocks' clock pins, fed by repeaters from their driver
# The tree builder takes a block's clock pin as one sink among others and can put
# its driver a millimetre away: on t-route-17 tile 1's pin hung on 1.15 mm of wire
# from max_length6510 and saw a 0.45 ns slew at the slow corner. The block's Liberty
# view gives its insertion delay and clock-to-output arcs for a sharp edge at the pin
# (they are not tables of the pin's slew), so flat timing put that tile's registers
# 0.1 to 0.18 ns later than the view did. A pin farther than a limit from its driver
# gets a chain of buffers from the driver, spaced at most so far apart, the last one
# just below the pin, so that the pin sees a buffer's edge.
proc feed_block_clock_pins {pins limit spacing gap} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set limit [dbu $limit]
    set spacing [dbu $spacing]
    set fed 0
    foreach name $pins {
        lassign [split $name /] inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            error "clock tree: $name has no driver"
        }
        lassign [instance_centre $driver] driver_x driver_y
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {[$box yMin] - [dbu $gap] - [$master getHeight]}]
        set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
        if {$distance <= $limit} {
            puts [format "clock tree: %s %.0f um from its driver, left as it is" $name [microns $distance]]
            continue
        }
        set steps [expr {max(1, int(ceil(double($distance) / $spacing)))}]
        set feed $net
        for {set step 1} {$step <= $steps} {incr step} {
            set x [expr {round($driver_x + ($pin_x - $driver_x) * $step / double($steps))}]
            set y [expr {round($driver_y + ($pin_y - $driver_y) * $step / double($steps))}]
            set feed [add_clock_buffer $master $feed $x $y]
        }
        $iterm disconnect
        $iterm connect $feed
        puts [format "clock tree: %s %.0f um from [$driver getName], fed by %d buffers" $name [microns $distance] $steps]
        incr fed
    }
    puts "clock tree: $fed block clock pins fed by repeaters"
}

# Clock buffers of one master whose net feeds other buffers or spans more than a
# limit get a stronger master. With buf_4 leaves, the repeaters that the corrections
# above hang on a leaf's net gave it two buf_8 inputs and 500 um of wire, and
# sign-off read a 202 ps edge at u_candidates.ratio_done/CLK, over the 150 ps limit
# (trial t-route-c).
proc size_up_clock_drivers {from to span_um} {
    set block [ord::get_db_block]
    set stronger [[ord::get_db] findMaster $to]
    set span [dbu $span_um]
    set sized 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $from} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set feeds_buffer 0
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [instance_centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
            if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set feeds_buffer 1
            }
        }
        set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$feeds_buffer || $extent > $span} {
            $inst swapMaster $stronger
            incr sized
        }
    }
    puts "clock tree: $sized $from clock buffers driving buffers or over $span_um um made $to"
}
