# CI checks of a placed level in one mode
source flow/common/open.tcl
source flow/common/checks.tcl

open_design $::env(CHECK_DB) $::env(SDC) slow
check_constrained
check_macros
check_supplies
puts "check: [file tail $::env(CHECK_DB)] passes with [file tail $::env(SDC)]"
