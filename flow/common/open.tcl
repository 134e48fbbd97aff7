# Session set-up shared by the OpenROAD stages of both levels

set_thread_count 4

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Liberty by corner, named as the kit's files end. The SRAMs' fast view is
# characterized at -55 C, the cells' at -40 C.
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C
source flow/common/parasitics.tcl

# Kit SRAMs and hardened blocks that this level instantiates
set sram_masters $::env(FLOW_SRAMS)
set block_masters $::env(FLOW_BLOCKS)

proc read_physical {} {
    global platform kit sram_masters block_masters build
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    foreach master $block_masters {
        read_lef [file dirname $build]/$master/$master.lef
    }
}

proc read_timing {corners} {
    global kit cell_corner sram_corner sram_masters block_masters build
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
        foreach master $sram_masters {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
        }
        foreach master $block_masters {
            read_liberty -corner $corner [file dirname $build]/$master/${master}_$corner.lib
        }
    }
}

# Constraints. A query that matches nothing is an error here, not a warning, because
# the constraint it belonged to is silently lost otherwise.
proc read_constraints {sdc} {
    tee -variable ::sdc_messages -quiet [list read_sdc $sdc]
    set messages $::sdc_messages
    puts -nonewline $messages
    set unmatched [regexp -all -inline -line {^\[WARNING STA-0\d+\].*(?:not found|no valid objects|matches nothing).*$} $messages]
    if {[llength $unmatched]} {
        error "$sdc: [llength $unmatched] object queries match nothing:\n[join $unmatched \n]"
    }
}

# A netlist or a stage database, with its constraints and wire model. Parasitics
# given as {corner SPEF ...} are read ahead of the constraints, whose port delays
# then count from the register nearest the mean clock arrival with those wires.
proc open_design {input sdc corners {spefs {}}} {
    global level platform
    read_timing $corners
    if {[file extension $input] eq ".v"} {
        read_physical
        read_verilog $input
        link_design $level
    } else {
        read_db $input
    }
    foreach {corner spef} $spefs {
        read_spef -corner $corner $spef
    }
    read_constraints $sdc
    source $platform/setRC.tcl
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# Microns and database units
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
