# Worst slack of every port path of a level under one SDC, to compare a hand-off SDC with the committed one
source flow/common/open.tcl

set ::clock_tree_built 1
read_timing {slow fast}
read_db $build/7_final.odb
read_spef $build/7_final.spef
read_constraints $::env(CHECK_SDC)

# Lines are sorted before they are written: paths of equal slack at four decimals
# come out of the timer in the order of their unrounded slacks, which the resolved
# SDC's rounded numbers can swap (t-route-19's shift SDC: three pairs swapped, no
# value changed).
set lines {}
foreach corner {slow fast} {
    foreach delay {max min} {
        foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
            foreach path_end [find_timing_paths -$direction $ports -path_delay $delay -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                lappend lines [format "%s %s %s %s %.4f %.4f %.4f" $corner $delay $direction \
                    [get_full_name [$path_end pin]] {*}[lmap time [list [$path_end data_arrival_time] [$path_end data_required_time] [$path_end slack]] {sta::time_sta_ui $time}]]
            }
        }
    }
}
set channel [open $::env(CHECK_REPORT) w]
puts $channel [join [lsort $lines] \n]
close $channel
