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

            # A chain never ends on a synchronizer's first stage: pull the first plain
            # flop from the end forward.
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
