# Clock tree construction and corrections of the top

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
proc add_clock_buffer {master from x y {prefix clkfix}} {
    set block [ord::get_db_block]
    set index [incr ::clock_fix_count]
    set name [expr {$prefix eq "clkfix" ? "clkfix_$index" : "${prefix}_${index}_clk"}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $from
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# Buffers in series between a clock port and its tree, near the pin
# The loads are kept by name, not by odb handle, across the cells created.
proc delay_clock_root {port count} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set pin [$bterm getBBox]
    set driven $net
    for {set index 0} {$index < $count} {incr index} {
        set driven [add_clock_buffer $master $driven [$pin xMin] [expr {[$pin yMax] + [dbu 4.0]}]]
    }
    foreach load $loads {
        set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
        $iterm disconnect
        $iterm connect $driven
    }
}

# Clock buffers of one master whose net feeds other buffers or spans more than a
# limit get a stronger master. A buf_4 leaf with two buf_8 inputs and 500 um of wire
# on its net gave a 202 ps edge at u_candidates.ratio_done/CLK in sign-off, over the
# 150 ps limit (trial t-route-c).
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

# A run of clock buffers from a point to another, evenly spaced, the last one at the
# far point. Returns the net that the last one drives.
proc clock_run {master net from to stages {prefix clkfix}} {
    lassign $from x0 y0
    lassign $to x1 y1
    for {set step 1} {$step <= $stages} {incr step} {
        set x [expr {round($x0 + ($x1 - $x0) * $step / double($stages))}]
        set y [expr {round($y0 + ($y1 - $y0) * $step / double($stages))}]
        set net [add_clock_buffer $master $net $x $y $prefix]
    }
    return $net
}

proc run_stages {from to spacing} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $spacing)))}]
}

# H-tree along a horizontal line: from (x, y) an arm of the first length runs each
# way, and from each arm's end the rest of the tree. Every path from the root has the
# same wire and the same buffers. Only arms that lead to one of the wanted end
# points are built. Returns the end points as {x net}.
proc clock_h_tree {master net x y arms spacing wanted} {
    if {![llength $arms]} {
        return [list [list $x $net]]
    }
    set arm [lindex $arms 0]
    set stages [run_stages [list 0 0] [list $arm 0] $spacing]
    set ends {}
    foreach side {-1 1} {
        set under [lmap end $wanted {expr {($end - $x) * $side > 0 ? $end : [continue]}}]
        if {![llength $under]} continue
        set x_end [expr {$x + $side * $arm}]
        set arm_net [clock_run $master $net [list $x $y] [list $x_end $y] $stages]
        lappend ends {*}[clock_h_tree $master $arm_net $x_end $y [lrange $arms 1 end] $spacing $under]
    }
    return $ends
}

# Arm lengths of an H-tree whose ends of the last level fall on the given x, which
# must be spaced evenly and number a power of two. Returns {centre arms}.
proc h_tree_arms {xs levels} {
    set xs [lsort -integer $xs]
    set count [llength $xs]
    if {$count != (1 << int(round(log($count) / log(2))))} {
        error "clock tree: [llength $xs] end points are no power of two"
    }
    set centre [expr {round(([lindex $xs 0] + [lindex $xs end]) / 2.0)}]
    set pitch [expr {([lindex $xs end] - [lindex $xs 0]) / double($count - 1)}]
    foreach a $xs b [lrange $xs 1 end] {
        if {$b ne "" && abs($b - $a - $pitch) > [dbu 1.0]} {
            error "clock tree: end points at [lmap x $xs {microns $x}] are not evenly spaced"
        }
    }
    set arms {}
    set arm [expr {$pitch * $count / 4.0}]
    for {set level 0} {$level < $levels} {incr level} {
        lappend arms [expr {round($arm)}]
        set arm [expr {$arm / 2.0}]
    }
    return [list $centre $arms]
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Buffer chain whose nets are kept in order, so that branches can hang from any
# point of it
proc clock_chain {master net x y count step} {
    set nets {}
    for {set index 0} {$index < $count} {incr index} {
        set net [add_clock_buffer $master $net $x [expr {$y + $index * $step}] delaybuf]
        lappend nets $net
    }
    return $nets
}

# One buffer more or less at the head of a chain, which moves everything that hangs
# from it by one stage. Returns the chain's nets.
proc lengthen_chain {nets master step} {
    set first [net_driver_inst [lindex $nets 0]]
    set input [[$first findITerm A] getNet]
    lassign [instance_centre $first] x y
    set new [add_clock_buffer $master $input $x [expr {$y - $step}] delaybuf]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $new
    return [linsert $nets 0 $new]
}

# A buffer taken off the chain is only disconnected here and removed by
# remove_parked_buffers once no more cells are created. Destroying it at once left
# odb handles that later pointed at the next cells created, and a later reconnection
# then joined the axi_aclk and sample_clk trees (trial t-route-e).
proc shorten_chain {nets} {
    set head [lindex $nets 0]
    set first [net_driver_inst $head]
    set input [[$first findITerm A] getNet]
    foreach iterm [$head getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $input
    }
    [$first findITerm A] disconnect
    [$first findITerm X] disconnect
    lappend ::parked_buffers [$first getName] [$head getName]
    return [lrange $nets 1 end]
}

proc remove_parked_buffers {} {
    set block [ord::get_db_block]
    if {![info exists ::parked_buffers]} {
        return
    }
    foreach {inst_name net_name} $::parked_buffers {
        odb::dbInst_destroy [$block findInst $inst_name]
        odb::dbNet_destroy [$block findNet $net_name]
    }
    puts "clock tree: [expr {[llength $::parked_buffers] / 2}] chain buffers removed"
    set ::parked_buffers {}
}

# Move the load that a branch buffer presents from one chain net to another
proc rehang {buffer net} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
}

proc sink_centre {iterm} {
    return [instance_centre [$iterm getInst]]
}

# Mean arrival of a set of clock pins at the slow corner
proc mean_arrival {pins} {
    set values [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Register clock pins below a net, through buffers, inverters and clock gates
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$output getNet]]
                }
            }
        } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend found [iterm_name $iterm]
        }
    }
    return $found
}

# Repeaters on the tree builder's nets whose sinks lie far from their driver
# Below a clock gate whose registers spread along the band the builder left nets of
# over 1 mm on a buf_8 (408 ps of slew at the typical corner below the replica gate,
# trial t-route-e). Far sinks, leaf buffers or registers, are grouped by place, up to
# 8 a group, and each group gets a chain of repeaters at most spacing apart from the
# net's driver. The nets are every net below the builder's roots through buffers and
# inverters, which includes the long-wire buffers that the builder's own repair adds:
# taking only its clknet_ nets left one such buffer with 924 um of wire to four
# registers, 334 ps of slew at the typical corner (run t-route-34).
proc repeat_long_clock_nets {limit spacing roots} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set limit [dbu $limit]
    set spacing [dbu $spacing]
    set names {}
    set queue $roots
    while {[llength $queue]} {
        set name [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$name in $names} continue
        lappend names $name
        foreach iterm [[$block findNet $name] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [[$output getNet] getName]
                }
            }
        }
    }
    set groups 0
    foreach name $names {
        set net [$block findNet $name]
        set driver [net_driver_inst $net]
        if {$driver eq ""} continue
        lassign [instance_centre $driver] driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            lassign [instance_centre [$iterm getInst]] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
                lappend far [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y]
            }
        }
        while {[llength $far]} {
            set far [lsort -integer -index 2 $far]
            lassign [lindex $far 0] - - first_x first_y
            set group {}
            set rest {}
            foreach sink $far {
                lassign $sink - - x y
                if {abs($x - $first_x) + abs($y - $first_y) <= $limit && [llength $group] < 8} {
                    lappend group $sink
                } else {
                    lappend rest $sink
                }
            }
            set far $rest
            set centre_x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
            set centre_y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 3}]] / double([llength $group]))}]
            set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
            set steps [expr {max(1, int(ceil(double($distance) / $spacing)))}]
            set feed $net
            for {set step 1} {$step <= $steps} {incr step} {
                set x [expr {round($driver_x + ($centre_x - $driver_x) * $step / double($steps))}]
                set y [expr {round($driver_y + ($centre_y - $driver_y) * $step / double($steps))}]
                set feed [add_clock_buffer $master $feed $x $y]
            }
            foreach sink $group {
                set iterm [[$block findInst [lindex $sink 0]] findITerm [lindex $sink 1]]
                $iterm disconnect
                $iterm connect $feed
            }
            incr groups
        }
    }
    puts "clock tree: $groups groups of far sinks on the builder's nets repeated"
}
