# mendipite_acq clock tree and repair at both corners
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/timing.tcl
source flow/common/clock_tree.tcl
source flow/mendipite_acq/settings.tcl

open_design $build/4_place.odb $::env(SDC) {slow fast}
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Instances on the tree of one clock port, through buffers, inverters and clock gates
proc clock_tree_of {port} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $found [$inst getName]]} continue
            dict set found [$inst getName] 1
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# The three clocks must not share a buffer or a gate, because axi_aclk's skew to clk
# is set by the chip and sample_clk is asynchronous to both.
proc check_clocks_apart {ports} {
    set owner {}
    set shared {}
    foreach port $ports {
        foreach name [clock_tree_of $port] {
            if {[dict exists $owner $name] && [dict get $owner $name] ne $port} {
                lappend shared "$name ([dict get $owner $name], $port)"
            }
            dict set owner $name $port
        }
    }
    if {[llength $shared]} {
        error "clock trees share [llength $shared] instances:\n[join [lrange $shared 0 19] \n]"
    }
    puts "check: clock trees of [join $ports {, }] apart"
}

# Each tile's clock pin against the top's registers. The tile's Liberty gives its
# insertion delay as the clock tree path of its clock pin, so the pin's arrival plus
# that delay is when the tile's own registers see the edge.
proc tile_insertion {corner} {
    global build block_masters
    set master [lindex $block_masters 0]
    set handle [open [file dirname $build]/$master/${master}_$corner.lib]
    set text [read $handle]
    close $handle
    set delays {}
    foreach type {min max} {
        regexp "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> delay
        dict set delays $type $delay
    }
    return $delays
}

# The tile's mean register insertion from a sharp edge at its pin, written beside its
# views. The views' earliest clock tree path is an SRAM clock pin, held early for the
# read margin, so their midpoint would balance the top early.
proc tile_register_insertion {corner} {
    global build block_masters
    set master [lindex $block_masters 0]
    set path [file dirname $build]/$master/${master}_$corner.insertion
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {mean_register_insertion ([0-9.]+)} $text -> insertion]} {
        error "$path: no mean_register_insertion"
    }
    return $insertion
}

proc report_tile_clocks {file} {
    set registers [all_registers -clock_pins -clock [get_clocks clk]]
    set registers [lmap pin [get_pins $registers] {
        expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? [continue] : $pin}}]
    set handle [open $file w]
    foreach corner {slow fast} side {max min} {
        set values [lmap pin $registers {get_property $pin arrival_${side}_rise}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set insertion [dict get [tile_insertion $corner] $side]
        foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
            set pin [get_property [get_pins $tile/clk] arrival_${side}_rise]
            set line [format "%-8s %s %s  pin %.3f  insertion %.3f  registers inside %.3f  top registers mean %.3f  difference %+.3f" \
                $tile $corner $side $pin $insertion [expr {$pin + $insertion}] $mean [expr {$pin + $insertion - $mean}]]
            puts $handle $line
            puts "tile clock: $line"
        }
    }
    close $handle
}

# Sinks of clk by kind
estimate_parasitics -placement
repair_clock_inverters
set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
set sram_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $block_masters} {
        lappend tile_pins $iterm
    } elseif {[$master isBlock]} {
        lappend sram_pins $iterm
    } elseif {[regexp {^sg13g2_(slgcp|lgcp)_} [$master getName]]} {
        lappend gate_pins $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend register_pins $iterm
    } else {
        error "clock tree: clk reaches [iterm_name $iterm], which is no register, gate or macro"
    }
}
puts "clock tree: clk reaches [llength $tile_pins] tile pins, [llength $sram_pins] SRAM pins, [llength $gate_pins] clock gates and [llength $register_pins] registers"
set strong [[ord::get_db] findMaster $clock_trunk_buffer]
set buffer [[ord::get_db] findMaster $clock_buffer]
set spacing [dbu $clock_repeater_spacing]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# Tile tree
# An H-tree of two levels whose ends sit right under the four tile clock pins, so
# that every pin sees the same wire and buffers from the port.
set tile_xs {}
foreach iterm $tile_pins {
    set box [$iterm getBBox]
    lappend tile_xs [expr {([$box xMin] + [$box xMax]) / 2}]
    set tile_y [expr {[$box yMin] - [dbu $clock_pin_gap] - [$buffer getHeight]}]
}
lassign [h_tree_arms $tile_xs 2] centre tile_arms
set stem [clock_run $strong $clock_net [list $port_x 0] [list $centre $tile_y] \
    [run_stages [list $port_x 0] [list $centre $tile_y] $spacing]]
set tile_ends [clock_h_tree $strong $stem $centre $tile_y $tile_arms $spacing $tile_xs]
foreach iterm $tile_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach end $tile_ends {
        if {abs([lindex $end 0] - $x) < [dbu 1.0]} {
            $iterm disconnect
            $iterm connect [lindex $end 1]
        }
    }
}

# Register taps
# The register tree repeats the tile tree one level further, on a line lower in the
# band, with a ninth tap in the middle that the delay chain feeds directly. Each
# register goes to its nearest tap, and each group in clock_tap_groups to the tap
# nearest its centre, so that the registers of its paths share everything down to
# the tap.
set register_y [dbu $clock_register_y]
lassign [h_tree_arms $tile_xs 3] centre register_arms
set tap_xs $centre
set half [lindex $register_arms end]
foreach x $tile_xs {
    lappend tap_xs [expr {$x - $half}] [expr {$x + $half}]
}
proc nearest_tap {x y} {
    global tap_xs register_y
    set best ""
    foreach tap $tap_xs {
        set distance [expr {abs($x - $tap) + abs($y - $register_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    return $best
}
set taps {}
set grouped {}
foreach pattern $clock_tap_groups {
    set members [lmap iterm $register_pins {expr {[string match $pattern.* [[$iterm getInst] getName]] ? $iterm : [continue]}}]
    if {![llength $members]} {
        error "clock tree: tap group $pattern has no registers"
    }
    set xs [lmap iterm $members {lindex [sink_centre $iterm] 0}]
    set ys [lmap iterm $members {lindex [sink_centre $iterm] 1}]
    set tap [nearest_tap [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    foreach iterm $members {
        dict lappend taps $tap $iterm
        dict set grouped $iterm 1
    }
    puts "clock tree: [llength $members] registers of $pattern on the tap at [format %.0f [microns $tap]] um"
}
foreach iterm $register_pins {
    if {[dict exists $grouped $iterm]} continue
    dict lappend taps [nearest_tap {*}[sink_centre $iterm]] $iterm
}

# Delay chain
# The tiles' registers see the edge a tile's insertion delay after their pin, so the
# top's registers wait behind a chain of buffers in the corridor above the clk pin.
# The H-tree hangs from the chain as many stages ahead of its end as the tree is
# deep, and the middle tap from its end. The chain's length is set after the tree
# builder, from the tile's Liberty (below).
set chain_step [dbu $clock_chain_step]
set register_stem [run_stages [list $centre 0] [list $centre $register_y] $spacing]
set depth [expr {$register_stem + [tcl::mathop::+ {*}[lmap arm $register_arms {run_stages {0 0} [list $arm 0] $spacing}]]}]
set chain [clock_chain $buffer $clock_net $port_x [dbu $clock_chain_y] [expr {$clock_chain_start + $depth - 1}] $chain_step]
set tree_root [lindex $chain end-[expr {$depth - 1}]]
set stem [clock_run $strong $tree_root [list $port_x [dbu $clock_chain_y]] [list $centre $register_y] $register_stem]
set tap_nets {}
foreach end [clock_h_tree $strong $stem $centre $register_y $register_arms $spacing [dict keys $taps]] {
    lassign $end x net
    dict set tap_nets [nearest_tap $x $register_y] $net
}
set middle_tap [add_clock_buffer $strong [lindex $chain end] $centre $register_y]
dict set tap_nets $centre $middle_tap
dict for {tap iterms} $taps {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect [dict get $tap_nets $tap]
    }
    puts [format "clock tree: tap at %.0f um, %d registers" [microns $tap] [llength $iterms]]
}

# Wide clock gates
# The replica gate's registers spread over about 2.2 mm of the band, and the builder
# made of its net a tree whose sinks averaged 1.48 mm of wire, with a leaf buffer
# 1.6 mm from its four registers and 334 ps of slew at them (run t-route-34). Runs
# of equal buffer count from the gate to groups of its registers then spread the
# groups' edges by 0.51 ns, since a buffer's delay follows its wire (trial
# t-route-h). A gate whose registers spread further than clock_gate_spread now
# reaches them through an H-tree of its own, of clock_gate_levels levels, along the
# registers' mean height and centred on their span, so that every end sees the
# same wire and buffers from the gate. Each register goes to its nearest end, and
# each end drives a buffer at the centre of each group of at most
# clock_gate_group registers along the band, below which the builder builds. Such
# a gate gets a feed of its own from the delay chain, not one shared with the
# gates near it, because its tree is deeper than theirs.
set gate_leaf_nets {}
set wide_gates {}
foreach iterm $gate_pins {
    set gate [$iterm getInst]
    set gclk [[$gate findITerm GCLK] getNet]
    set sinks [lmap load [$gclk getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    set sinks [lsort -command {apply {{a b} {expr {[lindex [sink_centre $a] 0] - [lindex [sink_centre $b] 0]}}}} $sinks]
    set xs [lmap load $sinks {lindex [sink_centre $load] 0}]
    set x_low [lindex $xs 0]
    set x_high [lindex $xs end]
    if {$x_high - $x_low <= [dbu $clock_gate_spread]} {
        lappend gate_leaf_nets [$gclk getName]
        continue
    }
    dict set wide_gates [$gate getName] 1
    set tree_x [expr {($x_low + $x_high) / 2}]
    set tree_y [expr {round([tcl::mathop::+ {*}[lmap load $sinks {lindex [sink_centre $load] 1}]] / double([llength $sinks]))}]
    set tree_arms {}
    set tree_ends [list $tree_x]
    for {set level 1} {$level <= $clock_gate_levels} {incr level} {
        set arm [expr {round(($x_high - $x_low) / double(1 << ($level + 1)))}]
        lappend tree_arms $arm
        set tree_ends [concat {*}[lmap x $tree_ends {list [expr {$x - $arm}] [expr {$x + $arm}]}]]
    }
    set end_sinks {}
    foreach load $sinks x $xs {
        set best [lindex $tree_ends 0]
        foreach end $tree_ends {
            if {abs($x - $end) < abs($x - $best)} {
                set best $end
            }
        }
        dict lappend end_sinks $best $load
    }
    set gate_point [instance_centre $gate]
    set start [add_clock_buffer $strong $gclk {*}$gate_point]
    set root [clock_run $strong $start $gate_point [list $tree_x $tree_y] [run_stages $gate_point [list $tree_x $tree_y] $spacing]]
    set tree_groups 0
    foreach tree_end [clock_h_tree $strong $root $tree_x $tree_y $tree_arms $spacing [dict keys $end_sinks]] {
        lassign $tree_end end_x end_net
        set members {}
        dict for {x loads} $end_sinks {
            if {abs($x - $end_x) < [dbu 1.0]} {
                set members $loads
            }
        }
        while {[llength $members]} {
            set group [lrange $members 0 [expr {$clock_gate_group - 1}]]
            set members [lrange $members $clock_gate_group end]
            set group_x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex [sink_centre $load] 0}]] / double([llength $group]))}]
            set group_y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex [sink_centre $load] 1}]] / double([llength $group]))}]
            set net [add_clock_buffer $buffer $end_net $group_x $group_y]
            foreach load $group {
                $load disconnect
                $load connect $net
            }
            lappend gate_leaf_nets [$net getName]
            incr tree_groups
        }
    }
    puts [format "clock tree: gate %s spreads %.0f um, an H-tree of %d levels to %d groups of registers" \
        [$gate getName] [microns [expr {$x_high - $x_low}]] $clock_gate_levels $tree_groups]
}

# Hand-placed buffers stay where they are
# The tree builder moves the driver of each net that it builds to the centre of the
# net's sinks, taps and clock gates alike. The taps and the trunks are legalized now
# and held FIRM through the builder, so that the H-trees keep their shape. The gates
# are left to move, and their feeds are built after the builder from where they end.
detailed_placement -max_displacement {200 100}
set hand_placed {}
foreach inst [$block getInsts] {
    if {[regexp {^(clkfix|delaybuf)_} [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend hand_placed $inst
    }
}

# Leaves
# The tree builder builds below each tap and each gate, and the two other clocks'
# trees from their ports. Liberty allows a fanout of 8, so leaf clusters hold 8 sinks
# at most. Leaves are buf_4 with area recovery and carry no dummy loads.
set leaf_nets [lmap net [dict values $tap_nets] {$net getName}]
lappend leaf_nets {*}$gate_leaf_nets
foreach port {axi_aclk sample_clk} {
    lappend leaf_nets [[[$block findBTerm $port] getNet] getName]
}
set tree_options {}
if {$area_recovery} {
    lappend tree_options -sink_clustering_buffer sg13g2_buf_4 -tree_buf sg13g2_buf_8 -dont_use_dummy_load
}
# The builder splits its net list at spaces itself, so the names go in as one string
# and keep the backslashes of their bus indices.
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers 200 -repair_clock_nets -apply_ndr none {*}$tree_options
set_propagated_clock [all_clocks]

# Clock gates and SRAMs
# Gates within clock_gate_span of each other share a driver (eight at most), a wide
# gate (above) has one of its own, and each gate group and each snapshot SRAM clock
# pin is fed by a run of buffers that hangs from the delay chain. Where it hangs is
# set in the balance below. Each run starts with a buffer beside the chain. Runs that left the chain directly put up to 680 um
# of wire on a chain net, and with routed wires the middle tap's registers then saw
# the edge 0.3 ns later than estimated (trial t-clock-b).
set gate_groups {}
set left [lsort -command {apply {{a b} {expr {[lindex [sink_centre $a] 0] - [lindex [sink_centre $b] 0]}}}} $gate_pins]
while {[llength $left]} {
    lassign [sink_centre [lindex $left 0]] first_x first_y
    set first_wide [dict exists $wide_gates [[[lindex $left 0] getInst] getName]]
    set group {}
    set rest {}
    foreach iterm $left {
        lassign [sink_centre $iterm] x y
        set wide [dict exists $wide_gates [[$iterm getInst] getName]]
        if {$wide != $first_wide || ($wide && [llength $group])} {
            lappend rest $iterm
        } elseif {abs($x - $first_x) + abs($y - $first_y) <= [dbu $clock_gate_span] && [llength $group] < 8} {
            lappend group $iterm
        } else {
            lappend rest $iterm
        }
    }
    lappend gate_groups $group
    set left $rest
}
set feeds {}
set chain_point [list $port_x [dbu $clock_chain_y]]
set hang [expr {[llength $chain] - $depth}]
foreach group $gate_groups {
    set first_hang [lindex $chain [incr hang -1]]
    set xs [lmap iterm $group {lindex [sink_centre $iterm] 0}]
    set ys [lmap iterm $group {lindex [sink_centre $iterm] 1}]
    set point [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    set start [add_clock_buffer $buffer $first_hang {*}$chain_point]
    set net [clock_run $buffer $start $chain_point $point [run_stages $chain_point $point $spacing]]
    set registers {}
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
        lappend registers {*}[registers_below [[[$iterm getInst] findITerm GCLK] getNet]]
    }
    lappend feeds [list gate $net $registers]
}
foreach iterm $sram_pins {
    set first_hang [lindex $chain [incr hang -1]]
    set box [$iterm getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [dbu $clock_pin_gap]}]]
    set start [add_clock_buffer $buffer $first_hang {*}$chain_point]
    set net [clock_run $buffer $start $chain_point $point [run_stages $chain_point $point $spacing]]
    $iterm disconnect
    $iterm connect $net
    set registers {}
    foreach output [[$iterm getInst] getITerms] {
        if {[string match *_DOUT* [[$output getMTerm] getName]]} {
            lappend registers {*}[registers_behind [$output getNet]]
        }
    }
    lappend feeds [list sram $net [lsort -unique $registers] [iterm_name $iterm]]
}
puts "clock tree: [llength $gate_groups] gate groups and [llength $sram_pins] SRAM pins fed from the chain"
repeat_long_clock_nets 400 400 $leaf_nets
if {$area_recovery} {
    size_up_clock_drivers sg13g2_buf_4 sg13g2_buf_8 200
}
estimate_parasitics -placement

# Balance
# The builder does not balance the nets it is given against each other. Each round
# compares, at the slow corner, each H-tree tap's registers with the latest tap's,
# the middle tap's with the H-tree's, the middle of each gate group's spread with
# the free registers' mean (a gate that fans out widely has a deep tree of its own),
# each SRAM pin with its data registers less clock_sram_lead, and the top's
# registers on tile nets with the tiles' registers (pin plus the tile's mean
# register insertion, which its views stage measures). It pads the taps, moves the middle tap and the feeds along the
# chain, and lengthens or shortens the chain at its head, by whole stages.
proc tile_registers {corner side} {
    global tile_pins
    set middle [tile_register_insertion $corner]
    set values [lmap iterm $tile_pins {expr {[get_property [get_pins [iterm_name $iterm]] arrival_${side}_rise] + $middle}}]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Top registers that launch into a tile or capture from it
proc tile_net_registers {} {
    global tile_pins
    set found {}
    foreach tile [lsort -unique [lmap iterm $tile_pins {$iterm getInst}]] {
        foreach iterm [$tile getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "clk"} continue
            if {[$iterm isInputSignal]} {
                set driver [net_driver_inst $net]
                while {$driver ne "" && [regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
                    set driver [net_driver_inst [[$driver findITerm A] getNet]]
                }
                if {$driver ne "" && [$driver findITerm CLK] ne "NULL"} {
                    lappend found [$driver getName]/CLK
                }
            } else {
                lappend found {*}[registers_behind $net]
            }
        }
    }
    return [lsort -unique $found]
}

# Whole stages to move for a lag, with a dead band so that a feed does not swing
# between two neighbouring nets
proc stages_for {lag stage_delay} {
    return [expr {abs($lag) < 0.6 * $stage_delay ? 0 : int(round($lag / $stage_delay))}]
}

# First buffer of the run that drives a net
proc run_head {net chain} {
    set inst [net_driver_inst $net]
    while {[lsearch $chain [[$inst findITerm A] getNet]] < 0} {
        set driver [net_driver_inst [[$inst findITerm A] getNet]]
        if {$driver eq ""} break
        set inst $driver
    }
    return $inst
}

# Moves a run's head along the chain by a number of stages, within the chain and
# within Liberty's fanout of 8
proc move_run {head chain steps} {
    set index [lsearch $chain [[$head findITerm A] getNet]]
    set target [expr {max(0, min([llength $chain] - 1, $index + $steps))}]
    while {$target != $index && [llength [[lindex $chain $target] getITerms]] > 8} {
        incr target [expr {$target > $index ? -1 : 1}]
    }
    if {$target == $index} {
        return 0
    }
    rehang $head [lindex $chain $target]
    return 1
}

set middle_registers [lmap iterm [dict get $taps $centre] {iterm_name $iterm}]
set tree_registers {}
dict for {tap iterms} $taps {
    if {$tap != $centre} {
        lappend tree_registers {*}[lmap iterm $iterms {iterm_name $iterm}]
    }
}
set free_registers [lmap iterm $register_pins {iterm_name $iterm}]
set port_registers [tile_net_registers]
set middle_buffer [net_driver_inst $middle_tap]
set tap_pads 0
# The tile's views give its insertion without derates, so the balance is measured
# without them too. The constraints are read again below.
foreach type {cell_delay net_delay} {
    set_timing_derate -late -$type 1.0
}
for {set round 1} {$round <= 8} {incr round} {
    set first [get_property [get_pins [[net_driver_inst [lindex $chain 0]] getName]/A] arrival_max_rise]
    set last [get_property [get_pins [[net_driver_inst [lindex $chain end]] getName]/X] arrival_max_rise]
    set stage_delay [expr {($last - $first) / [llength $chain]}]
    set free_mean [mean_arrival $free_registers]
    set middle_lag [expr {[mean_arrival $tree_registers] - [mean_arrival $middle_registers]}]
    set tile_lag [expr {[mean_arrival $port_registers] - [tile_registers slow max]}]
    set line [format "clock balance %d: chain of %d at %.3f ns a stage, middle tap %+.3f, tile nets %+.3f" \
        $round [llength $chain] $stage_delay $middle_lag $tile_lag]
    set moved 0

    # H-tree taps
    # A tap with few registers has a shallow tree below it and sees the edge early,
    # so it waits behind buffers at its input until it meets the latest tap.
    set tap_means {}
    dict for {tap iterms} $taps {
        if {$tap != $centre} {
            dict set tap_means $tap [mean_arrival [lmap iterm $iterms {iterm_name $iterm}]]
        }
    }
    set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
    dict for {tap mean} $tap_means {
        set tap_buffer [net_driver_inst [dict get $tap_nets $tap]]
        set input [$tap_buffer findITerm A]
        lassign [instance_centre $tap_buffer] x y
        for {set step 0} {$step < [stages_for [expr {$latest - $mean}] $stage_delay]} {incr step} {
            set pad [add_clock_buffer $buffer [$input getNet] $x $y]
            $input disconnect
            $input connect $pad
            incr tap_pads
            incr moved
        }
    }

    # Middle tap, which may need the chain to grow at its end
    set index [lsearch $chain [[$middle_buffer findITerm A] getNet]]
    set steps [stages_for $middle_lag $stage_delay]
    while {$index + $steps >= [llength $chain]} {
        lassign [instance_centre [net_driver_inst [lindex $chain end]]] x y
        lappend chain [add_clock_buffer $buffer [lindex $chain end] $x [expr {$y + $chain_step}] delaybuf]
    }
    incr moved [move_run $middle_buffer $chain $steps]

    # Gate groups and SRAMs
    foreach feed $feeds {
        lassign $feed kind net registers
        if {$kind eq "gate"} {
            set values [lmap pin $registers {get_property [get_pins $pin] arrival_max_rise}]
            set lag [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0 - $free_mean}]
        } else {
            set earliest [tcl::mathfunc::min {*}[lmap pin $registers {get_property [get_pins $pin] arrival_max_rise}]]
            set lag [expr {[get_property [get_pins [lindex $feed 3]] arrival_max_rise] - ($earliest - $clock_sram_lead)}]
        }
        append line [format ", %s %+.3f" $kind $lag]
        incr moved [move_run [run_head $net $chain] $chain [expr {-[stages_for $lag $stage_delay]}]]
    }
    puts $line

    # Chain head
    set steps [expr {-[stages_for $tile_lag $stage_delay]}]
    for {set step 0} {$step < abs($steps)} {incr step} {
        if {$steps > 0} {
            set chain [lengthen_chain $chain $buffer $chain_step]
        } else {
            set chain [shorten_chain $chain]
        }
        incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
}
foreach inst $hand_placed {
    $inst setPlacementStatus PLACED
}
puts "clock tree: delay chain of [llength $chain] buffers, $tap_pads buffers ahead of taps"

# axi_aclk and sample_clk follow clk
# The chip keeps axi_aclk within 150 ps of clk at the pins, and the transfer between
# the two is timed as synchronous, so axi_aclk's registers must see their edge when
# clk's do. In scan shift the tester drives all three clocks, and scan_en is timed
# against each, so sample_clk follows as well. The builder balances each clock alone
# and gives clk's tree the tiles' insertion delay, so the other two get a chain of
# buffers at their roots to match. Each round is measured after legalization,
# which spreads a chain placed at one point along a few rows.
foreach clock {axi_aclk sample_clk} {
    for {set round 1} {$round <= 5} {incr round} {
        set lag [expr {[mean_register_arrival clk] - [mean_register_arrival $clock]}]
        puts [format "clock balance: %s %.3f ns ahead of clk" $clock $lag]
        if {$lag < 0.1} break
        delay_clock_root $clock [expr {max(1, int($lag / 0.12))}]
        detailed_placement -max_displacement {1500 1300}
        estimate_parasitics -placement
    }
}
remove_parked_buffers
detailed_placement -max_displacement {1500 1300}
check_clocks_apart {clk axi_aclk sample_clk}

# Constraints again, with port delays from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
# Functional mode holds scan_en low, and shift mode times it against each clock at
# 40 ns, so the flow sets up its setup paths into clk's registers alone.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks {axi_aclk sample_clk}]
estimate_parasitics -placement
advance_sram_clocks 0.3 0.1
estimate_parasitics -placement
report_tile_clocks $reports/cts_tile_clocks.rpt

# Repair
# scan_mode is held in both sign-off modes, and repair leaves a held input alone, yet
# its net reaches every reset bypass across the band, so repair_design sees it free.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 40 -cap_margin 20 -max_wire_length 400
set_case_analysis 0 [get_ports scan_mode]
detailed_placement -max_displacement {1500 1300}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement {1500 1300}
global_connect
check_macros
check_supplies

# Reports
estimate_parasitics -placement
report_sram_clocks $reports/cts_sram_clocks.rpt
report_tile_clocks $reports/cts_tile_clocks.rpt
report_stage cts

save_stage 5_cts
