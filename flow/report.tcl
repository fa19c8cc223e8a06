# STAGE and MODE come from the environment.
source flow/setup.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build/$stage.odb
read_mode $mode
estimate_parasitics -placement
set prefix $build/${stage}_$mode

# CONSTRAINTS
# Every endpoint must be timed and every port constrained.
check_setup -verbose > $prefix.check_setup.txt
set file [open $prefix.check_setup.txt]
set gaps [string trim [read $file]]
close $file
if {$gaps ne ""} { error "report: constraint gaps in $mode, see $prefix.check_setup.txt" }

# SLACK
# Setup at the slow corner, hold at both.
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -scenes slow \
  -fields {slew capacitance fanout} -digits 3 > $prefix.paths.txt
set setup [format %.3f [sta::worst_slack -max -scene slow]]
set total [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
foreach corner {slow fast} {
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -scenes $corner -digits 3 > $prefix.hold_$corner.txt
  set hold_$corner [format %.3f [sta::worst_slack -min -scene $corner]]
}

# STATIC DROP
# An early reading at the slow corner with the default activity, fed over the
# whole length of the TopMetal1 straps.
if {$mode eq "func"} {
  foreach net {VDD VSS} { analyze_power_grid -net $net -corner slow }
}

# CONGESTION
# A global route of the placed cells, before the clock tree, with the
# routing stage's layer shares. It writes its report only where it overflows.
set congested 0
if {$mode eq "func"} {
  set_route_adjustments
  file delete $prefix.congestion.rpt
  global_route -allow_congestion -congestion_report_file $prefix.congestion.rpt
  if {[file exists $prefix.congestion.rpt]} {
    set file [open $prefix.congestion.rpt]
    set congested [regexp -all {violation type:} [read $file]]
    close $file
  }
}

set file [open $prefix.summary.txt w]
puts $file "worst_slack_ns $setup"
puts $file "total_negative_slack_ns $total"
puts $file "worst_hold_slack_slow_ns $hold_slow"
puts $file "worst_hold_slack_fast_ns $hold_fast"
puts $file "congested_gcells $congested"
puts $file [format "cell_area_um2 %.0f" [expr {[rsz::design_area] * 1e12}]]
close $file
