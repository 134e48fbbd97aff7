# Pictures of the ECO's final layout with its cells and nets marked: the block, and
# the band around them
source flow/common/open.tcl

set lefs [list $platform/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set layouts [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
    lappend lefs $kit/sg13g2_sram/lef/$master.lef
    lappend layouts $kit/sg13g2_sram/gds/$master.gds
}
foreach master $block_masters {
    lappend lefs [file dirname $build]/$master/$master.lef
    lappend layouts [file dirname $build]/$master/$master.gds
}
foreach {zoom image} {0 final_eco.png 1 final_eco_zoom.png} {
    exec klayout -b -r flow/eco/image.py -rd layout=$build/7_final.def -rd lefs=$lefs -rd gds=$layouts \
        -rd layers=$platform/sg13g2.lyp -rd cells=$::env(ECO_CELLS) -rd nets=$::env(ECO_NETS) -rd zoom=$zoom \
        -rd image=$build/reports/$image >@ stdout 2>@ stderr
}
