# Yosys synthesis for either level, run as: yosys -c flow/synth.tcl
yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set liberty $::env(SYNTH_LIBERTY)

# Cells that must not come out of mapping. Scan flops and clock gates are placed by
# the RTL or by scan replacement, never by the mapper.
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*} {
    lappend dont_use -dont_use $cell
}

# Libraries and sources
# The RTL is read by slang, which takes the whole SystemVerilog the team writes
# (parameter-width casts among it). The top sees each hardened partition as a black
# box with its ports alone.
read_liberty -lib $liberty
foreach lib $::env(SYNTH_MACRO_LIBERTY) {
    read_liberty -lib $lib
}
plugin -i slang
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes --blackboxed-module $module
}
read_slang --top $top {*}$blackboxes {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Black-box instances lose their parameter values: the block's views have none.
foreach module $::env(SYNTH_BLACKBOXES) {
    tee -q -o $out/blackbox.txt dump t:$module
    set handle [open $out/blackbox.txt]
    set names {}
    foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]] {
        lappend names $name
    }
    close $handle
    file delete $out/blackbox.txt
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$module
    }
}

# Assertions are for simulation and formal checks, not for the netlist.
chformal -remove

# Coarse synthesis, flat
# With area recovery (AREA_RECOVERY=1) multipliers are Booth-encoded. In the tile's
# twiddle products and power squares this takes about 1,400 cells off the area map
# and shortens their paths (run a-place-e). The top has no multiplier.
set area_recovery [expr {[info exists ::env(AREA_RECOVERY)] && $::env(AREA_RECOVERY) eq "1"}]
set coarse_options {}
if {$area_recovery} {
    lappend coarse_options -booth
}
synth -top $top -flatten {*}$coarse_options -run :fine

# Fine synthesis and mapping
opt -fast -full
memory_map
opt -full
techmap
opt -fast
opt_clean -purge

# Registers keep their RTL names, which equivalence and the scan checks rely on.
yosys rename -wire -move-to-cell t:\$_*DFF*

# A register that drives an output port directly now bears the port's name. In the
# extracted SPEF the port's net and the flop then share one name, and a node inside
# that net reads as a pin of the flop, so such registers get the suffix _reg.
tee -q -o $out/outputs.txt select -list $top/o:*
set handle [open $out/outputs.txt]
set outputs {}
foreach line [split [read $handle] \n] {
    if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
        lappend outputs [string map {\\ {}} $name]
    }
}
close $handle
tee -q -o $out/registers.txt select -list $top/t:\$_*DFF*
set handle [open $out/registers.txt]
set renamed {}
foreach line [split [read $handle] \n] {
    if {![regexp {^[^/]+/(.+)$} [string trim $line] -> name]} continue
    set name [string map {\\ {}} $name]
    if {[regexp {^(.+?)(\[\d+\])?$} $name -> base bit] && $base in $outputs} {
        lappend renamed [list $name ${base}_reg$bit]
    }
}
close $handle
file delete $out/outputs.txt $out/registers.txt
yosys cd $top
foreach pair $renamed {
    yosys rename {*}$pair
}
yosys cd ..
puts "synth: [llength $renamed] output registers renamed"

# Synchronizer first stages, listed by name so that no scan chain ends on one: the
# stage1 registers of acq_sync and stage[0] of acq_reset_sync.
set first_stages {}
foreach {wrapper pattern} {acq_sync.sv {\.stage1(\[\d+\])?$} acq_reset_sync.sv {\.stage\[0\]$}} {
    tee -q -o $out/first_stages.txt select -list t:\$_*DFF* a:src=*/$wrapper* %i
    set handle [open $out/first_stages.txt]
    foreach line [split [read $handle] \n] {
        if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name] && [regexp $pattern $name]} {
            lappend first_stages [string map {\\ {}} $name]
        }
    }
    close $handle
    file delete $out/first_stages.txt
}
set handle [open $out/1_synth.sync w]
puts $handle [join $first_stages \n]
close $handle

dfflibmap -liberty $liberty {*}$dont_use
opt
abc -liberty $liberty -D $::env(SYNTH_PERIOD_PS) -script $::env(SYNTH_ABC_SCRIPT) {*}$dont_use
opt_clean -purge

# Netlist clean-up for the back end
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

tee -q -o $out/1_synth.stat stat -liberty $liberty
