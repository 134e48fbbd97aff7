# Flow checks that stop a stage, and CI, on a broken input

# Every endpoint has a clock and a constraint, and no loop or clock is left dangling.
proc check_constrained {} {
    tee -variable ::setup_report -quiet {check_setup -verbose}
    if {[string trim $::setup_report] ne ""} {
        error "constraints leave timing open:\n$::setup_report"
    }
    puts "check: every endpoint constrained"
}

# SRAMs and blocks lie inside the core, on the manufacturing grid and clear of each
# other, and once placed, the standard cells are legal.
proc check_macros {{cells_placed 1}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend problems "$name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend problems "$name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[llength $problems]} {
        error "illegal macro placement:\n[join $problems \n]"
    }
    if {$cells_placed && [catch {check_placement -verbose} message]} {
        error "illegal placement: $message"
    }
    puts "check: [llength $macros] macros legal"
}

# A master's shape where the instance puts it, for the orientations that keep an
# SRAM upright: {x0 y0 x1 y1}
proc placed_box {inst shape} {
    set outline [$inst getBBox]
    set left [$outline xMin]
    set right [$outline xMax]
    set bottom [$outline yMin]
    set top [$outline yMax]
    switch [$inst getOrient] {
        R0 {return [list [expr {$left + [$shape xMin]}] [expr {$bottom + [$shape yMin]}] [expr {$left + [$shape xMax]}] [expr {$bottom + [$shape yMax]}]]}
        MX {return [list [expr {$left + [$shape xMin]}] [expr {$top - [$shape yMax]}] [expr {$left + [$shape xMax]}] [expr {$top - [$shape yMin]}]]}
        MY {return [list [expr {$right - [$shape xMax]}] [expr {$bottom + [$shape yMin]}] [expr {$right - [$shape xMin]}] [expr {$bottom + [$shape yMax]}]]}
        R180 {return [list [expr {$right - [$shape xMax]}] [expr {$top - [$shape yMax]}] [expr {$right - [$shape xMin]}] [expr {$top - [$shape yMin]}]]}
        default {error "[$inst getName] is rotated ([$inst getOrient])"}
    }
}

# Both supplies form one connected grid, every instance has its supply pins on a
# supply net, and each bar of each macro supply pin has a via from the grid.
proc check_supplies {} {
    set block [ord::get_db_block]
    set problems {}
    foreach net_name {VDD VSS} {
        if {[catch {check_power_grid -net $net_name} message]} {
            lappend problems "$net_name: $message"
        }
    }
    set macro_pins 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend problems "[$inst getName]/[$mterm getName] is on no supply net"
                continue
            }
            if {![$master isBlock]} continue
            incr macro_pins
            set outline [$inst getBBox]
            set vias {}
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia]} continue
                    set via [$wire getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$wire getTechVia]
                    }
                    set box $wire
                    if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
                        [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
                        lappend vias [list [[$via getBottomLayer] getName] $box]
                    }
                }
            }
            set bars 0
            set bare 0
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set box [placed_box $inst $geometry]
                    set layer [[$geometry getTechLayer] getName]
                    incr bars
                    set reached 0
                    foreach entry $vias {
                        lassign $entry bottom via
                        lassign $box x0 y0 x1 y1
                        if {$bottom eq $layer && [$via xMin] < $x1 && $x0 < [$via xMax] && [$via yMin] < $y1 && $y0 < [$via yMax]} {
                            set reached 1
                            break
                        }
                    }
                    if {!$reached} {
                        incr bare
                    }
                }
            }
            if {$bare} {
                lappend problems "[$inst getName]/[$mterm getName]: $bare of $bars bars without a via from the grid"
            }
        }
    }
    if {[llength $problems]} {
        error "unconnected supply:\n[join $problems \n]"
    }
    puts "check: VDD and VSS connected, $macro_pins macro supply pins reached"
}
