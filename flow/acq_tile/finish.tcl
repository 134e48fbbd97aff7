# acq_tile finish: fill, final database, DEF, GDS and layout picture
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/timing.tcl
source flow/acq_tile/settings.tcl
set_thread_count 8

set ::clock_tree_built 1
open_design $build/6_eco.odb $::env(SDC) {slow fast}
set reports $build/reports
file mkdir $reports

# Fill
# Plain fill only: the kit's decap cells break M1.b beside routed Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_macros
check_supplies

# Final database and DEF
# Both are written ahead of extraction, which drops the router's patches.
save_stage 7_final
write_def $build/7_final.def
write_verilog $build/7_final.v

# Timing with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
read_spef $build/7_final.spef
report_stage final
report_sram_clocks $reports/final_sram_clocks.rpt

# GDS
set lefs [list $platform/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set layouts [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
    lappend lefs $kit/sg13g2_sram/lef/$master.lef
    lappend layouts $kit/sg13g2_sram/gds/$master.gds
}
exec klayout -b -r flow/common/stream_gds.py -rd design=$level -rd routed=$build/7_final.def \
    -rd lefs=$lefs -rd gds=$layouts -rd tech=$platform/sg13g2.lyt -rd map=$platform/sg13g2.map \
    -rd output=$build/$level.gds >@ stdout 2>@ stderr

# Layout picture
exec klayout -b -r flow/common/layout_image.py -rd layout=$build/7_final.def -rd lefs=$lefs \
    -rd gds=$layouts -rd layers=$platform/sg13g2.lyp -rd image=$reports/final.png >@ stdout 2>@ stderr
