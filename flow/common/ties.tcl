# Tie cells shared by nearby pins after global placement

proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# Synthesis gives every constant pin a tie cell of its own. Once the pins have places,
# each tie type's loads are gathered into groups of at most max_fanout pins that lie
# within span of the group's first pin, and each group gets one tie cell at its centre.
# A tie net that reaches a port is left as it is.
proc share_tie_cells {masters max_fanout span} {
    set block [ord::get_db_block]
    set band [dbu [expr {$span / 2.0}]]
    set reach [dbu $span]
    foreach master_name $masters {
        set master [[ord::get_db] findMaster $master_name]
        set ties {}
        set loads {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master} continue
            set net [[tie_output $inst] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            lappend ties $inst
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [center [$iterm getInst]] x y
                }
                lappend loads [list $iterm $x $y [expr {$y / $band}]]
            }
        }
        if {![llength $ties]} continue

        # Bands half the span high, serpentine in x
        set ordered {}
        set keyed [lsort -integer -index 3 [lsort -integer -index 1 $loads]]
        set previous ""
        set run {}
        set flip 0
        foreach load $keyed {
            if {[lindex $load 3] ne $previous && [llength $run]} {
                lappend ordered {*}[expr {$flip ? [lreverse $run] : $run}]
                set flip [expr {!$flip}]
                set run {}
            }
            set previous [lindex $load 3]
            lappend run $load
        }
        lappend ordered {*}[expr {$flip ? [lreverse $run] : $run}]

        # Groups
        set groups {}
        set group {}
        foreach load $ordered {
            if {[llength $group]} {
                lassign [lindex $group 0] first first_x first_y
                set distance [expr {abs([lindex $load 1] - $first_x) + abs([lindex $load 2] - $first_y)}]
                if {[llength $group] == $max_fanout || $distance > $reach} {
                    lappend groups $group
                    set group {}
                }
            }
            lappend group $load
        }
        lappend groups $group

        # One tie a group, at its centre
        set spare $ties
        foreach group $groups {
            set spare [lassign $spare tie]
            set net [[tie_output $tie] getNet]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                incr sum_x $x
                incr sum_y $y
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            set count [llength $group]
            $tie setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $tie setPlacementStatus PLACED
        }
        foreach tie $spare {
            set net [[tie_output $tie] getNet]
            odb::dbInst_destroy $tie
            if {$net ne "NULL" && ![llength [$net getITerms]]} {
                odb::dbNet_destroy $net
            }
        }
        puts "ties: $master_name, [llength $loads] pins on [llength $groups] cells, [llength $spare] removed"
    }
}
