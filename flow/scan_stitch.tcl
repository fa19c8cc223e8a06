# Sourced by flow/place.tcl after its first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# The port behind a clock pin, through buffers, inverters and clock gates,
# found once for each clock net.
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set key [$net getName]
  if {![info exists ::clock_of($key)]} { set ::clock_of($key) [trace_clock $net] }
  return $::clock_of($key)
}

proc trace_clock {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

# FLOPS BY DOMAIN
# A reset synchronizer's first stage samples its port. It is kept right in
# front of its second stage, so that no chain ends on it and its output feeds
# nothing but that stage.
set port_of_first_stage {}
foreach port {rst_n axi_rst_n} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      dict set port_of_first_stage [[$iterm getInst] getName] $port
    }
  }
}
set second_stage {}
dict for {name port} $port_of_first_stage {
  set q [q_net [$block findInst $name]]
  set next {}
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend next [[$iterm getInst] getName]
    }
  }
  if {[llength $next] != 1} { error "scan: the synchronizer stage $name feeds [llength $next] flops, not one" }
  dict set second_stage $name [lindex $next 0]
}
set followers [dict values $second_stage]

set units {clk {} axi_clk {}}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  incr flop_count
  set name [$inst getName]
  if {$name in $followers} continue
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain ni {clk axi_clk}} { error "scan: $name is clocked from '$domain'" }
  lassign [$inst getLocation] x y
  set members [list $name]
  if {[dict exists $second_stage $name]} { lappend members [dict get $second_stage $name] }
  dict lappend units $domain [list $x $y $members]
}

# CHAIN LENGTHS
# Eight chains of equal length, to one flop. Chain 0 starts on the axi_clk
# flops, as the constraints time scan_in[0] on axi_clk.
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count)}]
}

# A band is walked east on its lower half and back west on its upper half,
# so that each chain starts and ends on the west edge at the scan ports.
proc walk {units} {
  set by_y [lsort -real -index 1 $units]
  set half [expr {[llength $by_y] / 2}]
  set out [lsort -real -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index 0 [lrange $by_y $half end]]
  set order {}
  foreach unit [concat $out $back] { lappend order {*}[lindex $unit 2] }
  return $order
}

# BANDS
# The clk flops are cut into eight bands from south to north, one for each
# chain, each taking what its chain still needs after the axi_clk flops.
set core_units [lsort -real -index 1 [dict get $units clk]]
set axi_order [walk [dict get $units axi_clk]]
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set need [lindex $lengths $k]
  if {$k == 0} { set need [expr {$need - [llength $axi_order]}] }
  set band {}
  set taken 0
  while {$taken < $need && $start < [llength $core_units]} {
    set unit [lindex $core_units $start]
    lappend band $unit
    incr taken [llength [lindex $unit 2]]
    incr start
  }
  lappend chains [walk $band]
}
if {$start != [llength $core_units]} { error "scan: [expr {[llength $core_units] - $start}] clk flops left over" }

# STITCH
proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set tie [new_cell sg13g2_tiehi scan_lockup_tie {*}[[$block findInst [lindex $axi_order end]] getLocation]]
set tie_net [odb::dbNet_create $block scan_lockup_tie_high]
[$tie findITerm L_HI] connect $tie_net

set inserted {}
set records {}
for {set k 0} {$k < $chain_count} {incr k} {
  set order [lindex $chains $k]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    [$block findBTerm "scan_in\[$k\]"] connect $previous
  }
  set members $order
  if {$k == 0} { set members [concat $axi_order $order] }
  set lockup ""
  foreach name $members {
    set flop [$block findInst $name]
    if {$k == 0 && $name eq [lindex $order 0] && [llength $axi_order]} {
      # The axi_clk flops launch on their own tree. A latch that is open
      # while axi_clk is low holds their last bit for the clk flops.
      set last [$block findInst [lindex $axi_order end]]
      set lockup [new_cell sg13g2_dllrq_1 scan_lockup_0 {*}[$last getLocation]]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      [$lockup findITerm RESET_B] connect $tie_net
      set previous [odb::dbNet_create $block scan_lockup_0_q]
      [$lockup findITerm Q] connect $previous
      lappend inserted [$lockup getName] [$tie getName]
      set lockup [$lockup getName]
    }
    [$flop findITerm SCD] connect $previous
    set previous [q_net $flop]
  }

  # scan_out was tied low in the RTL. Its driver gives way to a buffer from
  # the chain's last flop.
  set port [$block findBTerm "scan_out\[$k\]"]
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_tielo sg13g2_tiehi}} {
      error "scan: scan_out\[$k\] is driven by [$driver getName], not by a tie"
    }
    odb::dbInst_destroy $driver
  }
  set buffer [new_cell sg13g2_buf_2 scan_out_buffer_$k {*}[[$block findInst [lindex $members end]] getLocation]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $net
  lappend inserted [$buffer getName]
  lappend records [list $k $members $lockup]
}

# RECORD
# The chains in order, and what the stitch put in, for the scan simulation
# and for the sign-off configuration.
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set file [open $build/scan_chains.json w]
puts $file "\{\"chains\": \["
set items {}
foreach record $records {
  lassign $record k members lockup
  set flops [join [lmap name $members { json_string $name }] ", "]
  lappend items "  \{\"scan_in\": \"scan_in\[$k\]\", \"scan_out\": \"scan_out\[$k\]\", \"length\": [llength $members], \"lockup\": [json_string $lockup], \"flops\": \[$flops\]\}"
}
puts $file [join $items ",\n"]
puts $file "\], \"inserted\": \[[join [lmap name $inserted { json_string $name }] ", "]\]\}"
close $file

set file [open $build/scan_inserted.toml w]
puts $file "\[\[inserted\]\]"
puts $file "hold = \{ scan_en = 0 \}"
puts $file "ports = \[\"scan_in*\", \"scan_out*\"\]"
puts $file "stage = \"layout\""
puts $file "reason = \"scan flops, chains and their lockup latch are put in after synthesis\""
puts $file ""
puts $file "\[\[allow\]\]"
puts $file "what = \"latch\""
puts $file "names = \[\"scan_lockup_*\"\]"
puts $file "reason = \"lockup latch between the axi_clk and clk flops of chain 0\""
close $file

puts "SCAN [llength $records] chains of [join [lmap record $records { llength [lindex $record 1] }] { }] flops"
