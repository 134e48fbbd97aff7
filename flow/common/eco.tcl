# ECO on a routed database: timing and electrical repair with the layout's
# extracted parasitics. The top runs three rounds, the tile one, each round on its
# input's own extraction. What differs between the levels is in their settings:
# eco_scan_en_unclocked, the clocks whose registers scan_en's setup is not timed
# into, and eco_shift_resets, the reset pins (with their clocks) whose shift-mode
# removal paths get a hold repair of their own.
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/timing.tcl
source flow/$level/settings.tcl
set_thread_count 8

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set ::clock_tree_built 1

# Parasitics of the routed layout, extracted in a session of their own, with each
# corner's wire capacitance as sign-off reads it (see below). They are read ahead of
# the constraints, so that the port delays count from the register nearest the mean
# clock arrival on the extraction. Read after them, the reference came from the
# latencies without wires: in a-route-k the ECO then timed bc_replica[0] into
# in_replica[0] at +0.027 ns, and sign-off at -0.044 ns.
set extracted {}
foreach corner {slow fast} {
    scaled_parasitics $build/$eco_in.spef $build/${eco_out}_$corner.spef $corner
    lappend extracted $corner $build/${eco_out}_$corner.spef
}
open_design $build/$eco_in.odb $::env(SDC) {slow fast} $extracted
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Functional constraints, with scan_en's setup timed into clk's registers alone, as
# in the routing stage
proc flow_constraints {} {
    uplevel #0 {
        read_constraints $::env(SDC)
        free_scan_enable
        if {[llength $eco_scan_en_unclocked]} {
            set_false_path -setup -from [get_ports scan_en] -to [get_clocks $eco_scan_en_unclocked]
        }
    }
}
flow_constraints

# Parasitics of the routed layout, extracted in a session of their own, with each
# corner's wire capacitance as sign-off reads it (1.12 times the extraction at the
# slow corner, 0.88 at the fast one). Read unscaled, the slow corner hid the slew and
# capacitance misses that sign-off found on t-route-12.
# The global router keeps its routes of the whole design through the repair, so
# that it afterwards routes only the nets whose wires are removed. (A whole new
# global route after the repair, on t-route-9, sent the detailed router round the
# wires that stayed: nets of cells that had moved by 3 um came back six times as
# long, 0.06 to 0.36 pF on s_axi_awvalid's nor2_1, and gave the sign-off's setup
# and electrical misses.) The repair runs on the extraction alone, and the nets that
# it adds have no wire until the next round's extraction (EST-0027). With an
# estimate from the global routes (t-route-15 and t-route-16) the repair timed every
# net on it, not on the extraction: it read g_entry[8].shift at +0.251 ns and left
# it alone where the extraction read -0.281, and it came out at -0.252. A placement
# estimate stopped repair_design with EST-0104 once hold cells had been swapped.
global_route -start_incremental
proc read_extracted {} {
    global build eco_out
    foreach corner {slow fast} {
        read_spef -corner $corner $build/${eco_out}_$corner.spef
    }
}
read_extracted
report_stage ${eco_out}_before

# What each signal net connects, to find the nets that the repair touches
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_signature $net]
    }
}

# Each cell's master, to find the cells that a repair adds or resizes
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
# Legalization of the added and resized cells and of the cells around each added
# one, with every other cell locked. Each added cell frees the cells within
# window_um of it, so that a delay cell finds room beside its load: with only the
# added cells free, hold delay cells landed up to 110 um from their loads in the
# crowded middle of the band, and their longer wires cost list_word[4] 1 ns of setup.
# Registers, clock gates and clock buffers never move, so that no clock net is
# routed again and the tree keeps the skew that the repair was judged on.
set window_um 12
proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
proc legalize_changed {masters} {
    global window_um
    set block [ord::get_db_block]
    set window [dbu $window_um]
    set bin_size [expr {2 * $window}]
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters [$inst getName]]} {
            lassign [$inst getLocation] x y
            dict lappend added "[expr {$x / $bin_size}],[expr {$y / $bin_size}]" [list $x $y]
        }
    }
    set changed 0
    set freed 0
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {!([dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName])} {
            incr changed
            continue
        }
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[on_clock_net $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
            continue
        }
        lassign [$inst getLocation] x y
        set near 0
        set bx [expr {$x / $bin_size}]
        set by [expr {$y / $bin_size}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                if {![dict exists $added $key]} continue
                foreach point [dict get $added $key] {
                    lassign $point ax ay
                    if {abs($ax - $x) <= $window && abs($ay - $y) <= $window} {
                        set near 1
                        break
                    }
                }
                if {$near} break
            }
            if {$near} break
        }
        if {$near} {
            incr freed
        } else {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco: $changed cells added or resized, $freed cells beside added ones free, [llength $locked] locked"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
set masters_before [cell_masters]

# Repair
# The parasitics are sign-off's corners. Setup keeps 0.25 ns in hand, since a net
# that the repair adds has no wire until the next extraction and the detailed
# router brings the nets that it routes again back about 10% longer (t-route-14
# trials). A repair_design pass with 20% slew and 25% capacitance margins
# (t-route-13) put 53 buffers into 57 nets whose route did not converge; without
# margins it mends only the pins over their limits.
# Repair estimates the nets that it changes from their global routes, and it stopped
# on a net whose three pins share one gcell (RSZ-0074, found route to 1 pins,
# expected 3), also with buffering skipped; repair_design stopped so in round 2 of
# t-route-15 (net3892, 6 of 7 pins). A net that stops either is left alone with
# its cells while the repair runs again; the log names each one. Setup repair may
# buffer: the band's long nets have drivers such as o21ai_1 with no larger size in
# the kit, and sizing alone left g_entry[11].shift at -0.395 ns (t-route-14 trial).
# It removes no buffers, since a removed buffer breaks the incremental global route
# (GRT-0703).
proc repair_around_bad_routes {command args} {
    for {set round 1} {$round <= 50} {incr round} {
        utl::teeStringBegin
        set failed [catch {$command {*}$args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {RSZ-0074[^\n]*net '([^']+)'} $output -> name]} {
            error $message
        }
        puts "eco: repair stopped on $name (RSZ-0074), which is left as it is"
        set_dont_touch [get_nets $name]
        set_dont_touch [get_cells -of_objects [get_nets $name]]
        lappend ::eco_held_nets $name
    }
    error "repair stopped on 50 nets"
}
set ::eco_held_nets {}

# The nets held so are freed again once the round's repairs are done, and routed
# anew with their own new global routes, so that the next round can repair them.
# Held for good, as before t-route-25, they stayed untouched in every later round
# and in the final database: on t-route-25 that held place5148 and place5147, the
# buffers of the worst path (new_entry[5] to g_entry[7].shift), and _20513_ and
# its neighbours beside a net of 0.33 pF and a 4.9 ns edge, and sign-off read
# setup -2.366 ns there.
proc release_held_nets {} {
    foreach name [lsort -unique $::eco_held_nets] {
        unset_dont_touch [get_nets $name]
        unset_dont_touch [get_cells -of_objects [get_nets $name]]
    }
}
# Hold delay cells that an earlier repair put on a path that now misses setup, and
# that the path's hold no longer needs: on t-route-12, three dlygate4sd3_1 on
# list_word[6]'s input cone cost 2.3 ns at the slow corner while the hold slack
# through them was 0.73 ns at the fast one. A cell goes when the hold slack through
# its output, at every corner, exceeds its own fast delay by the hold margin; the
# slacks are read again after each change. The cell becomes a buf_1 in place, since
# remove_buffers breaks the incremental global route (GRT-0703 on the merged net).
proc recover_hold_cells {setup_margin hold_margin} {
    set changed 0
    set cells [get_cells -quiet -filter "ref_name=~sg13g2_dlygate*" *]
    puts "eco: [llength $cells] hold delay cells"
    foreach cell $cells {
        set name [get_full_name $cell]
        set output [get_pins -of_objects $cell -filter "direction==output"]
        set input [get_pins -of_objects $cell -filter "direction==input"]
        set setup [get_property $output slack_max]
        if {$setup eq "" || $setup >= $setup_margin} continue
        set delay 0.0
        foreach edge {rise fall} {
            set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
        }
        set hold [get_property $output slack_min]
        if {$hold > $delay + $hold_margin} {
            puts "eco: hold cell $name becomes a buffer: setup slack [format %.3f $setup], hold slack [format %.3f $hold] through it, [format %.3f $delay] ns of its own"
            replace_cell $name sg13g2_buf_1
            incr changed
        }
    }
    puts "eco: $changed hold cells on paths within $setup_margin ns of setup become buffers"
    return $changed
}

# Drivers of pins over their slew or capacitance limit, sized up one step.
# repair_design leaves an SRAM data pin alone: u_sram1's A_DIN[31] read 0.603 ns
# against 0.595 at the slow corner on t-route-15, behind a buf_2 whose net also
# runs 350 um the other way. It also left two buf_1 over their 0.3 pF limit through
# all three rounds of t-route-19 (place4983 at 0.375 pF and place4509 at 0.353 pF at
# the slow corner, each driving a long net to a wire buffer), which sign-off failed
# on, and a register's output: u_sample_path.u_snapshot.data_word1[24] (sdfrbpq_1)
# stayed over its 0.3 pF limit through all three rounds of t-route-22, where
# repair_design counted the net as repaired and changed nothing, and sign-off read
# 304.6 fF. Buffers and registers are sized here, to the next drive strength of the
# same cell; any other driver is left to repair_design.
proc next_drive_strength {master} {
    if {![regexp {^(sg13g2_(?:buf|s?dfrbpq?))_(\d+)$} $master -> family size]} {
        return ""
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${family}_*] {
        if {[regexp "^${family}_(\\d+)\$" [get_name $cell] -> other] && $other > $size} {
            lappend sizes $other
        }
    }
    if {![llength $sizes]} {
        return ""
    }
    return ${family}_[lindex [lsort -integer $sizes] 0]
}
proc size_up_drivers {check} {
    sta::redirect_string_begin
    report_check_types $check -violators -digits 4
    set text [sta::redirect_string_end]
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set sized 0
    set buffered 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set largest {}
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            set larger [next_drive_strength $master]
            if {$larger eq ""} {
                lappend largest $master
                continue
            }
            puts "eco: [get_full_name $cell] $master becomes $larger, for $name ($check)"
            replace_cell [get_full_name $cell] $larger
            incr sized
        }
        # A load pin over its slew limit behind a buffer of the largest size gets a
        # buffer of its own beside it: on trial t-route-27, u_tile1/scan_mode (the
        # tile's 0.15 ns input limit, 0.27 pF of pin) read 0.155 ns behind a buf_16
        # at the end of its wire in every round.
        if {$check eq "-max_slew" && [llength $largest] == 1 && [string match sg13g2_buf_* [lindex $largest 0]]
                && [get_property $pin direction] eq "input"} {
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL"} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            insert_buffer -buffer_cell [lindex $largest 0] -load_pins $pin \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                -buffer_name eco_${::eco_out}_load -net_name eco_${::eco_out}_load_net
            puts "eco: $name, behind a [lindex $largest 0] of the largest size, gets a [lindex $largest 0] beside it ($check)"
            incr buffered
        }
    }
    puts "eco: $sized drivers of pins over their [string range $check 5 end] limit sized up, $buffered load pins buffered"
}

proc nets_over_limits {} {
    set names {}
    foreach check {-max_slew -max_capacitance} {
        sta::redirect_string_begin
        report_check_types $check -violators -digits 4
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {![llength $pin]} continue
            foreach net [get_nets -quiet -of_objects $pin] {
                set db_net [[ord::get_db_block] findNet [get_full_name $net]]
                if {$db_net ne "NULL" && [$db_net getSigType] ne "CLOCK" && ![$db_net isSpecial]} {
                    lappend names [get_full_name $net]
                }
            }
        }
    }
    return [lsort -unique $names]
}

# A logic driver with no larger size in the kit whose net stays over a slew or
# capacitance limit gets a buf_8 beside it, which then drives the net. On t-route-25
# the detailed route of the 301 um net from _20529_ (o21ai_1) to _20542_ ran round
# the congested band above u_sram1 (0.33 pF, a 4.9 ns edge, 3.66 ns in the cell);
# routed again it came back the same in each of three rounds of trial t-route-26,
# and setup stayed at -2.5 ns.
# The new cells' and nets' names start with eco_, since a Verilog name may not
# start with a digit, as the stage names do (6_eco1_drive_net8968 stopped sta's
# Verilog reader on trial t-route-28).
proc buffer_weak_drivers {tag} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set added 0
    foreach name [nets_over_limits] {
        foreach driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {![string match sg13g2_* $master] || [string match sg13g2_buf_* $master] || [next_drive_strength $master] ne ""} continue
            lassign [[$block findInst [get_full_name $cell]] getLocation] x y
            insert_buffer -buffer_cell sg13g2_buf_8 -net $name -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                -buffer_name eco_${tag}_drive -net_name eco_${tag}_drive_net
            puts "eco: [get_full_name $cell] ($master) drives $name over a limit and gets a buf_8 beside it"
            incr added
        }
    }
    puts "eco: $added logic drivers of nets over a limit buffered"
}

# Setup is repaired in the functional mode as sign-off times it, with scan_en held
# low: left free, its paths into the tiles' scan_en pins (which sign-off times in
# the shift mode only) stayed the worst endpoint, and the repair gave up on the
# design's own paths behind them (t-route-14 trial). Hold is repaired with scan_en
# free, so that the shift paths are covered too, and timed from the mean clock
# arrival of every clock, as the shift constraints time it, since it drives the
# chains of every clock. Timed from clk's alone, the repair did not see the paths
# from axi_aclk's reference into clk's registers, which carry the 0.20 ns hold
# uncertainty between the two clocks: on t-route-22 sign-off read -0.0075 ns in the
# shift mode at the fast corner, scan_en to u_candidates.u_list.entry[286]/SCE.
set_case_analysis 0 [get_ports scan_en]
while {[recover_hold_cells 0.2 0.1]} {}
size_up_drivers -max_slew
size_up_drivers -max_capacitance
buffer_weak_drivers $eco_out
repair_around_bad_routes repair_design
repair_around_bad_routes repair_timing -setup -repair_tns 100 -setup_margin 0.25 \
    -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
free_scan_enable
foreach clock [get_clocks *] {
    set name [get_name $clock]
    if {$name ne "clk"} {
        set_input_delay {*}[at_mean_arrival $name] -max 0.0 -add_delay [get_ports scan_en]
        set_input_delay {*}[at_mean_arrival $name] -min 0.0 -add_delay [get_ports scan_en]
    }
}
repair_around_bad_routes repair_timing -hold -hold_margin 0.05
mend_hold_endpoints 0.05 sg13g2_dlygate4sd1_1 0.5 eco_hold_$eco_out

# The reset pins' shift-mode removal paths, as in the top's routing stage
if {[llength $eco_shift_resets]} {
    set_case_analysis 1 [get_ports scan_mode]
    foreach {pin clock} $eco_shift_resets {
        unset_path_exceptions -hold -from [get_ports $pin]
        unset_input_delay -clock [get_clocks $clock] [get_ports $pin]
        set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $pin]
        set_input_delay {*}[at_mean_arrival $clock] -max 0.0 [get_ports $pin]
    }
    repair_around_bad_routes repair_timing -hold -hold_margin 0.05
    flow_constraints
}

release_held_nets

# The nets that stopped the repair, whose global routes did not reach all their
# pins, are routed again from new global routes, and so are the nets that stay over
# a slew or capacitance limit. repair_design counted the net of _20529_ on t-route-25
# as repaired without a change in every round; routed again alone it came back with
# the same detour (trial t-route-26), and buffer_weak_drivers above now gives such
# a net a strong driver. Clock nets are left as they are, as in the legalization
# below.
set reroute [lsort -unique [concat [nets_over_limits] $::eco_held_nets]]
puts "eco: [llength $reroute] nets over a limit or held by the repair to route anew: [join $reroute]"

# Legalization moves only the cells that the repair added or resized and their
# near neighbours. Unlocked, it had shifted 3,473 nets' cells by up to 77 um
# (t-route-9), and each of those nets had to be routed again.
legalize_changed $masters_before
check_placement -verbose
global_connect

# Routes of the touched nets are removed, and the incremental route gives them
# new global routes around the wires that stay. A net to route anew has its pins
# disconnected and connected again, which the incremental global router counts as
# a change.
foreach name $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net] || $name in $reroute} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
set drc_report $reports/eco_drc.rpt
detailed_route -output_drc $drc_report -output_maze $build/logs/eco_maze.log -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/eco_antennas.rpt]} {incr round} {
    set masters [cell_masters]
    repair_antennas sg13g2_antennanp
    legalize_changed $masters
    global_connect
    detailed_route -output_drc $drc_report -output_maze $build/logs/eco_maze.log -verbose 1
}
check_antennas -report_file $reports/eco_antennas.rpt
if {![design_is_routed]} {
    error "unrouted nets remain after the ECO route"
}

save_stage $eco_out
