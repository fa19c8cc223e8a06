# CORNER, CHECKS_DB, CHECKS_SDC, CHECKS_SPEF and CHECKS_TABLES come from the
# environment.
set corner $::env(CORNER)
if {$corner ni {slow fast}} { error "clock tables: CORNER is slow or fast, not $corner" }
foreach name {CHECKS_DB CHECKS_SDC CHECKS_SPEF} {
  if {![file isfile $::env($name)]} { error "clock tables: $::env($name) is missing" }
}

# LIBRARIES
# One corner alone, as the chip reads the hand-off views of one corner.
source flow/libraries.tcl
define_corners $corner
foreach library $corner_libraries($corner) { read_liberty -corner $corner $library }

# LAYOUT AND HAND-OFF VIEWS
# The hand-off func SDC holds the port drivers and the resolved budgets.
read_db $::env(CHECKS_DB)
read_sdc $::env(CHECKS_SDC)
read_spef $::env(CHECKS_SPEF)

set out [open $::env(CHECKS_TABLES).new w]
puts $out "corner $corner"

with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "clock tables: no parasitic annotation report"
}
puts $out "unannotated $unannotated $partial"

# REGISTER ARRIVALS
# Midway between early and late at every register clock pin. The SRAMs and
# the clock gates are left out, since the chip balances to the registers.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [string map {\\ {}} [$inst getName]] }
}

foreach clock {clk axi_clk} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [$pin instance]
    if {[get_full_name $cell] in $macros || [get_property $cell is_clock_gate]} continue
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> found early late] || $found ne $clock} {
      error "clock tables: no rising $clock arrival at [get_full_name $pin]"
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  if {![llength $times]} { error "clock tables: no register on $clock" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "arrival %s %.6f %.6f %.6f %d" $clock $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# CROSSINGS
# The worst path of each direction, setup and hold.
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    if {$worst eq ""} { error "clock tables: no $check path from $from to $to" }
    puts $out [format "%s %s %s %.6f %s %s" $check $from $to [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}

puts $out "end"
close $out
file rename -force $::env(CHECKS_TABLES).new $::env(CHECKS_TABLES)
