# Scan chains stitched by location after global placement

# Synchronizer first stages, as synthesis listed them (one register a line)
proc synchronizer_first_stages {file} {
    set names {}
    if {[file exists $file]} {
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            if {[string trim $line] ne ""} {
                lappend names [string trim $line]
            }
        }
        close $handle
    } else {
        error "$file is missing: synthesis lists the synchronizer first stages there"
    }
    return $names
}

proc is_first_stage {inst names} {
    return [expr {[string map {\\ {}} [$inst getName]] in $names}]
}

proc is_scan_flop {master} {
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a strip's flops along a U: split at the median x, sort each half into bands
# of rows, north through the west half and south through the east half, so that both
# ends of the chain come back to the pins on the south edge.
proc order_u {flops band} {
    set located [lmap inst $flops {concat $inst [center $inst]}]
    set located [lsort -integer -index 1 $located]
    set half [expr {[llength $located] / 2}]
    set west [lrange $located 0 [expr {$half - 1}]]
    set east [lrange $located $half end]
    set order {}
    foreach side [list $west $east] direction {north south} {
        set keyed [lmap entry $side {concat [expr {[lindex $entry 2] / $band}] $entry}]
        set keyed [lsort -integer -index 0 [lsort -integer -index 2 $keyed]]
        if {$direction eq "south"} {
            set keyed [lreverse $keyed]
        }
        # serpentine inside each band
        set previous ""
        set run {}
        set flip 0
        foreach entry $keyed {
            if {[lindex $entry 0] ne $previous && [llength $run]} {
                lappend order {*}[expr {$flip ? [lreverse $run] : $run}]
                set flip [expr {!$flip}]
                set run {}
            }
            set previous [lindex $entry 0]
            lappend run [lindex $entry 1]
        }
        lappend order {*}[expr {$flip ? [lreverse $run] : $run}]
    }
    return $order
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Remove what drives a net and, with it, any cone that then drives nothing else:
# the tie cell and buffer that synthesis left on a scan output.
proc remove_drivers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            set input [$pin getNet]
            if {$input ne "NULL" && ![$pin isOutputSignal] && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
                lappend inputs $input
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads [llength [$input getBTerms]]
            foreach pin [$input getITerms] {
                if {![$pin isOutputSignal]} {
                    incr loads
                }
            }
            if {!$loads} {
                remove_drivers $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# A chain never ends on a synchronizer's first stage: pull the first plain flop from
# the end forward.
proc end_on_plain_flop {order first_stages index} {
    set last [expr {[llength $order] - 1}]
    set spot $last
    while {$spot >= 0 && [is_first_stage [lindex $order $spot] $first_stages]} {
        incr spot -1
    }
    if {$spot < 0} {
        error "chain $index holds only synchronizer first stages"
    }
    if {$spot != $last} {
        set order [concat [lreplace $order $spot $spot] [list [lindex $order $spot]]]
    }
    return $order
}

# chains: {index clock ...}; the ports are scan_in[index] and scan_out[index].
proc stitch_scan {chains enable_port first_stage_file report} {
    set block [ord::get_db_block]
    set first_stages [synchronizer_first_stages $first_stage_file]
    set enable [port_net $enable_port]
    set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

    # Flops by clock, and each clock's share of chains
    set clocks {}
    foreach {index clock} $chains {
        dict lappend clocks $clock $index
    }
    set handle [open $report w]
    dict for {clock indices} $clocks {
        set flops {}
        foreach cell [all_registers -clock $clock -edge_triggered] {
            set inst [sta::sta_to_db_inst $cell]
            if {[is_scan_flop [$inst getMaster]]} {
                lappend flops $inst
            }
        }
        if {![llength $flops]} {
            error "no scan flops on clock $clock"
        }

        # Strips of equal count, west to east
        set located [lsort -integer -index 1 [lmap inst $flops {concat $inst [center $inst]}]]
        set count [llength $indices]
        set size [expr {int(ceil(double([llength $located]) / $count))}]
        foreach index $indices strip [lmap part [lsearch -all [lrepeat $count x] x] {
                lrange $located [expr {$part * $size}] [expr {($part + 1) * $size - 1}]}] {
            set order [order_u [lmap entry $strip {lindex $entry 0}] $band]

            set order [end_on_plain_flop $order $first_stages $index]

            # Connect
            set previous [port_net "scan_in\[$index\]"]
            foreach inst $order {
                [$inst findITerm SCD] connect $previous
                [$inst findITerm SCE] connect $enable
                set previous [[$inst findITerm Q] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                    [$inst findITerm Q] connect $previous
                }
            }
            set output [port_net "scan_out\[$index\]"]
            remove_drivers $output
            set bterm [$block findBTerm "scan_out\[$index\]"]
            $bterm disconnect
            odb::dbNet_destroy $output
            $bterm connect $previous

            puts $handle "chain $index clock $clock length [llength $order]"
            foreach inst $order {
                puts $handle "  [$inst getName]"
            }
            puts "scan: chain $index on $clock, [llength $order] flops"
        }
    }
    close $handle
}

# Chains reordered by clock leaf after the clock tree
#
# A hop between two leaves of the tree picks up their skew, and where the capturing
# flop is clocked later the hop needs a hold cell. Each chain keeps its flops and
# ports but visits a leaf's flops in one run, and the leaves in an order that weighs
# the hop's length against the skew it takes on. skew_weight is in um a ns of late
# capture.

proc is_path_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Walk back from a scan input through path buffers to the flop or port buffer behind
# it. Returns {driving net, buffers passed}.
proc scan_source {net} {
    set buffers {}
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![is_path_buffer $inst] || [string match input* [$inst getName]]} break
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
    }
    return [list $net $buffers]
}

proc leaf_path {leaves start end skew_weight} {
    set count [llength $leaves]
    set nodes [concat [list $start] $leaves [list $end]]

    # cost of a hop from node a to node b
    set cost {}
    foreach a $nodes {
        set row {}
        foreach b $nodes {
            lassign $a ax ay alate
            lassign $b bx by blate
            set late [expr {$blate - $alate}]
            lappend row [expr {abs($bx - $ax) + abs($by - $ay) + ($late > 0 ? $skew_weight * $late : 0.0)}]
        }
        lappend cost $row
    }

    # nearest next leaf
    set path {0}
    set left [lrange [lsearch -all $nodes *] 1 $count]
    while {[llength $left]} {
        set here [lindex $path end]
        set best ""
        foreach node $left {
            set value [lindex $cost $here $node]
            if {$best eq "" || $value < $best} {
                set best $value
                set pick $node
            }
        }
        lappend path $pick
        set left [lsearch -all -inline -not -exact $left $pick]
    }
    lappend path [expr {$count + 1}]

    # segment reversals while one shortens the path
    set improved 1
    while {$improved} {
        set improved 0
        set forward {0.0}
        set backward {0.0}
        for {set k 0} {$k < $count + 1} {incr k} {
            set a [lindex $path $k]
            set b [lindex $path [expr {$k + 1}]]
            lappend forward [expr {[lindex $forward end] + [lindex $cost $a $b]}]
            lappend backward [expr {[lindex $backward end] + [lindex $cost $b $a]}]
        }
        for {set i 0} {$i < $count - 1 && !$improved} {incr i} {
            for {set j [expr {$i + 2}]} {$j <= $count} {incr j} {
                set pi [lindex $path $i]
                set pi1 [lindex $path [expr {$i + 1}]]
                set pj [lindex $path $j]
                set pj1 [lindex $path [expr {$j + 1}]]
                set old [expr {[lindex $forward [expr {$j + 1}]] - [lindex $forward $i]}]
                set new [expr {[lindex $cost $pi $pj] + [lindex $backward $j] - [lindex $backward [expr {$i + 1}]] + [lindex $cost $pi1 $pj1]}]
                if {$new < $old - 1e-6} {
                    set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] [lrange $path [expr {$j + 1}] end]]
                    set improved 1
                    break
                }
            }
        }
    }
    return [lmap node [lrange $path 1 end-1] {expr {$node - 1}}]
}

proc restitch_scan {chains first_stage_file skew_weight report} {
    set block [ord::get_db_block]
    set first_stages [synchronizer_first_stages $first_stage_file]
    set handle [open $report w]
    foreach {index clock} $chains {

        # Present chain, from its output back to its input
        set tail_buffer [[net_driver [[$block findBTerm "scan_out\[$index\]"] getNet]] getInst]
        if {![is_path_buffer $tail_buffer]} {
            error "chain $index: scan_out\[$index\] has no port buffer"
        }
        set tail_pin [$tail_buffer findITerm A]
        lassign [scan_source [$tail_pin getNet]] net buffers
        set old_buffers $buffers
        set flops {}
        while {1} {
            set driver [net_driver $net]
            if {$driver eq "" || [string match input* [[$driver getInst] getName]]} break
            set inst [$driver getInst]
            if {[$inst findITerm SCD] eq "NULL"} {
                error "chain $index: [$inst getName] drives a scan input"
            }
            set flops [linsert $flops 0 $inst]
            lassign [scan_source [[$inst findITerm SCD] getNet]] net buffers
            lappend old_buffers {*}$buffers
        }
        set head $net
        if {[llength $flops] < 2} {
            error "chain $index: [llength $flops] flops found behind scan_out\[$index\]"
        }

        # Leaves with their place and clock arrival
        set members {}
        foreach inst $flops {
            dict lappend members [[$inst findITerm CLK] getNet] $inst
        }
        set leaves {}
        dict for {leaf insts} $members {
            set sum_x 0
            set sum_y 0
            set arrival 0.0
            foreach inst $insts {
                lassign [center $inst] x y
                incr sum_x $x
                incr sum_y $y
                set arrival [expr {$arrival + [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]}]
            }
            set count [llength $insts]
            lappend leaves [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]] [expr {$arrival / $count}] $insts]
        }

        # The ends take on no skew: the start is as late as the latest leaf, the end
        # as early as the earliest.
        set by_arrival [lsort -real -index 2 $leaves]
        set driver [net_driver $head]
        if {$driver eq ""} {
            lassign [[lindex [$head getBTerms] 0] getFirstPinLocation] found x y
        } else {
            lassign [center [$driver getInst]] x y
        }
        set start [list [microns $x] [microns $y] [lindex $by_arrival end 2]]
        lassign [center $tail_buffer] x y
        set end [list [microns $x] [microns $y] [lindex $by_arrival 0 2]]

        # New order: leaves along the path, each leaf's flops nearest first
        set order {}
        set here [lrange $start 0 1]
        foreach leaf_index [leaf_path $leaves $start $end $skew_weight] {
            set left [lindex $leaves $leaf_index 3]
            while {[llength $left]} {
                set best ""
                foreach inst $left {
                    lassign [center $inst] x y
                    set distance [expr {abs([microns $x] - [lindex $here 0]) + abs([microns $y] - [lindex $here 1])}]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                        set pick $inst
                    }
                }
                lappend order $pick
                lassign [center $pick] x y
                set here [list [microns $x] [microns $y]]
                set left [lsearch -all -inline -not -exact $left $pick]
            }
        }
        set order [end_on_plain_flop $order $first_stages $index]

        # Reconnect, then drop the old path buffers that now drive nothing
        set previous $head
        foreach inst $order {
            set pin [$inst findITerm SCD]
            if {[$pin getNet] ne $previous} {
                $pin disconnect
                $pin connect $previous
            }
            set previous [[$inst findITerm Q] getNet]
        }
        if {[$tail_pin getNet] ne $previous} {
            $tail_pin disconnect
            $tail_pin connect $previous
        }
        set removed 1
        while {$removed} {
            set removed 0
            foreach inst $old_buffers {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $output
                    set old_buffers [lsearch -all -inline -not -exact $old_buffers $inst]
                    set removed 1
                    break
                }
            }
        }

        puts $handle "chain $index clock $clock length [llength $order]"
        foreach inst $order {
            puts $handle "  [$inst getName]"
        }
        puts "scan: chain $index reordered, [llength $order] flops on [llength $leaves] leaves"
    }
    close $handle
}
