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

# Clock tree
# Liberty allows a fanout of 8, so leaf clusters hold 8 sinks at most. The root is
# the clk pin at the middle of the south edge, and the trunk along the 6 mm band is
# rebuffered every 200 um. The tiles are macro sinks, and the builder takes each
# one's insertion delay from its Liberty.
# The builder balances with chains of the root buffer, about 140 of them here, so
# the root is a buf_8 and not a buf_16. With area recovery the leaves, at most 8 sinks
# within 100 um, are buf_4, as in the tile: every one of the tree's 1,002 buffers was
# a buf_8 (trial build t-route-b). No dummy loads are hung on the leaves either, as in
# the tile (run a-place-j); t-route-b had 62 of them, for 0.18 mW.
estimate_parasitics -placement
repair_clock_inverters
set tree_options {}
if {$area_recovery} {
    lappend tree_options -sink_clustering_buffer sg13g2_buf_4 -tree_buf sg13g2_buf_8 -dont_use_dummy_load
}
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers 200 -repair_clock_nets -apply_ndr none {*}$tree_options
set_propagated_clock [all_clocks]

# Leaf buffers far from their registers, nets over the fanout limit, and repeaters
# to the tiles' clock pins
rebuffer_far_clock_sinks 150 400
split_clock_fanout 8
feed_block_clock_pins {u_tile0/clk u_tile1/clk u_tile2/clk u_tile3/clk} 150 400 4.0
if {$area_recovery} {
    size_up_clock_drivers sg13g2_buf_4 sg13g2_buf_8 200
}
estimate_parasitics -placement

# axi_aclk and sample_clk follow clk
# The chip keeps axi_aclk within 150 ps of clk at the pins, and the transfer between
# the two is timed as synchronous, so axi_aclk's registers must see their edge when
# clk's do. In scan shift the tester drives all three clocks, and scan_en is timed
# against each, so sample_clk follows as well. The builder balances each clock alone
# and gives clk's tree the tiles' insertion delay, so the other two get a chain of
# buffers at their roots to match.
foreach clock {axi_aclk sample_clk} {
    for {set round 1} {$round <= 5} {incr round} {
        set lag [expr {[mean_register_arrival clk] - [mean_register_arrival $clock]}]
        puts [format "clock balance: %s %.3f ns ahead of clk" $clock $lag]
        if {$lag < 0.1} break
        delay_clock_root $clock [expr {max(1, int($lag / 0.12))}]
        estimate_parasitics -placement
    }
}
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
