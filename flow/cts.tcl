source flow/setup.tcl
read_db $build/place.odb
read_mode func
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO LEAVES
# The leaves that drive the register file, the core registers that cross to
# and from it, and the fit's pass-end logic keep one free slot, so that the
# second ECO's flops can join them within the fanout limit of 8. The flow
# builds these leaves itself, at most 7 sinks each, and the tree builder
# takes them as sinks.
set eco_groups [dict create register_file {} crossing {} pass_end {}]
foreach pin [all_registers -clock axi_clk -clock_pins] {
  dict lappend eco_groups register_file $pin
}
set crossing [crossing_registers]
foreach name $crossing { dict lappend eco_groups crossing [get_pins $name/CLK] }
# The pass counter and step, the weight count and sum, and the fit's status
# flops.
set pass_end_pattern {^u_fit_solver\.(pass|step|inliers|u_normal\.count|u_normal\.sum_w)\[|^u_fit_solver\.(running|first_pass|fit_done|fit_busy)\$}
foreach cell [all_registers -clock clk -cells] {
  set name [get_full_name $cell]
  if {[regexp $pass_end_pattern $name]} { dict lappend eco_groups pass_end [get_pins $name/CLK] }
}
dict for {group pins} $eco_groups {
  if {![llength $pins]} { error "cts: no sinks found for the $group leaves" }
}

# A flop that belongs to two groups, such as eco2's held pass-end flag that
# also crosses to the register file, joins the first group's leaves only.
set claimed {}
dict for {group pins} $eco_groups {
  set own {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $claimed $name]} continue
    dict set claimed $name $group
    lappend own $pin
  }
  dict set eco_groups $group $own
}

# Sinks are cut in halves across the longer side of their box until each
# part fits a leaf, in count and in span (half the perimeter of its box).
proc split_sinks {sinks size span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width + $height <= $span} { return [list $sinks] }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] [split_sinks [lrange $sorted $half end] $size $span]]
}

set eco_leaf_size 7
set eco_leaf_span [expr {120 * $dbu}]
set eco_leaves {}
set leaf_count 0
dict for {group pins} $eco_groups {
  # One set of leaves for each clock net, as a leaf drives a single net.
  set by_net {}
  foreach pin [lsort -unique $pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found x y
    dict lappend by_net [[$iterm getNet] getName] [list [get_full_name $pin] $x $y]
  }
  dict for {net sinks} $by_net {
    foreach part [split_sinks $sinks $eco_leaf_size $eco_leaf_span] {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $part { lindex $sink 1 }]] / [llength $part] / double($dbu)}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $part { lindex $sink 2 }]] / [llength $part] / double($dbu)}]
      set leaf [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [lmap sink $part { lindex $sink 0 }]] \
        -buffer_name eco_leaf_$leaf_count -net_name eco_leaf_net_$leaf_count -location [list $x $y]]
      # The tool appends a number to the names given.
      set inst [$block findInst [get_full_name $leaf]]
      $inst rename eco_leaf_$leaf_count
      [[$inst findITerm X] getNet] rename eco_leaf_net_$leaf_count
      set_dont_touch [get_cells eco_leaf_$leaf_count]
      set_dont_touch [get_nets eco_leaf_net_$leaf_count]
      lappend eco_leaves [list eco_leaf_$leaf_count $group]
      incr leaf_count
    }
  }
}
detailed_placement

# SRAM CLOCK BRANCH
# The SRAM clock pins are clocked SRAM_LEAD_NS ahead of the flops around
# them. The read then has time for the wire to its capture flop, and the
# SRAM's input hold of about 0.9 ns is mostly covered. With SRAM_TRUNK at 0
# the register tree carries them, and the tree builder builds this latency
# and then removes it from the constraints. A lead of more than about 0.5 ns
# would then delay every register instead, so with SRAM_TRUNK at 1 the SRAMs
# get a tree of their own from the clock port, built first and held, and the
# register tree is later brought back to its own insertion.
set sram_lead $::env(SRAM_LEAD_NS)
set sram_trunk $::env(SRAM_TRUNK)
set sram_pins [get_pins *u_macro/A_CLK]
if {!$sram_trunk} {
  set_clock_latency -$sram_lead $sram_pins
}

# TREES
# Leaves drive 8 sinks at most, the library's fanout limit.
# CTS_ARGS holds the tool's own options for the tree builder.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
if {$sram_trunk} {
  set port [$block findBTerm clk]
  set port_box [$port getBBox]
  set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set root_y [expr {[$port_box yMin] / double($dbu) - 30.0}]
  set root [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $sram_pins -buffer_name sram_clock_root \
    -net_name sram_clock -location [list $root_x $root_y]]
  set inst [$block findInst [get_full_name $root]]
  $inst rename sram_clock_root
  [[$inst findITerm X] getNet] rename sram_clock
  detailed_placement
  clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size 8 {*}$cts_args

  # Every net and buffer from the root to the SRAMs is held.
  set sram_cells [list sram_clock_root]
  set sram_nets {}
  set pending [list [[$inst findITerm X] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend sram_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} continue
      lappend sram_cells [$load getName]
      foreach out [$load getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    }
  }
  set_dont_touch [get_cells $sram_cells]
  set_dont_touch [get_nets $sram_nets]
  puts "SRAM tree: [llength $sram_cells] buffers, [llength $sram_nets] nets"
}
clock_tree_synthesis -sink_clustering_size 8 {*}$cts_args

# The SRAM tree's root was a sink of the register tree. It moves to the
# port net, ahead of the register tree's root.
set clock_net [[$block findBTerm clk] getNet]
if {$sram_trunk} {
  set root [$block findInst sram_clock_root]
  $root setDoNotTouch 0
  set root_input [$root findITerm A]
  set leaf_net [$root_input getNet]
  $root_input disconnect
  $root_input connect $clock_net
  $root setDoNotTouch 1
  # The leaf that drove it alone now drives nothing and goes.
  if {[llength [$leaf_net getITerms]] == 1 && ![llength [$leaf_net getBTerms]]} {
    set leaf [[lindex [$leaf_net getITerms] 0] getInst]
    puts "SRAM tree: [$leaf getName] drove only its root and is removed"
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  detailed_placement
}

# REGISTER CLOCK BALANCE
# axi_clk's tree is short, so it would reach the register file over 1 ns
# before clk reaches the core registers that cross to it. Buffers at its root
# delay it to clk's insertion there, so that every crossing keeps its 8 ns
# without hold repair. They are of the tree's own family, to follow it over
# the corners.
set core_pins [get_pins [lmap name $crossing { string cat $name /CLK }]]
set register_pins [all_registers -clock axi_clk -edge_triggered -clock_pins]

# The gap is measured on global routes. Placement estimates read clk's long
# trunks about 0.16 ns slower than extraction, and the short chain not, while
# global routes come within 0.05 ns of it. The chain itself is timed on
# placement estimates, as its wires are short.
set_route_adjustments
global_route -allow_congestion
estimate_parasitics -global_routing
set gap [expr {[mean_arrival $core_pins slow] - [mean_arrival $register_pins slow]}]
if {$sram_trunk} {
  # Every twentieth clk register serves for the mean.
  set clk_pins {}
  set k 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[incr k] % 20 == 0 && ![string match *u_macro* [get_full_name $pin]]} { lappend clk_pins $pin }
  }
  set clk_on_routes [mean_arrival $clk_pins slow]
  set sram_on_routes [mean_arrival $sram_pins slow]
  set clk_short [expr {$::env(CLK_INSERTION_NS) - $clk_on_routes}]
}
# This trial route leaves its congestion markers in the database, which the
# routing stage would report as its own.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
estimate_parasitics -placement
set target [expr {[mean_arrival $register_pins slow] + $gap}]
puts [format "BALANCE axi_clk %.3f ns ahead of clk on global routes" $gap]

# DELAY STAGES
# A buffer goes in as the options place it, named NAME_K on a net NAME_net_K,
# and is held. The tool appends a number to the names given.
proc insert_stage {name k args} {
  set cell [insert_buffer {*}$args -buffer_name $name -net_name ${name}_net]
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  $inst rename ${name}_$k
  [[$inst findITerm X] getNet] rename ${name}_net_$k
  set_dont_touch [get_cells ${name}_$k]
  set_dont_touch [get_nets ${name}_net_$k]
}

# REGISTER INSERTION
# With the SRAMs on a tree of their own, the register tree is shorter than
# the 125 MHz part's. Stages of the tree's family at its root bring the
# registers' mean arrival of clk to CLK_INSERTION_NS at the slow corner,
# because the chip balances its tree to that figure. The crossing registers
# move with it, so the gap that axi_clk must follow grows by the same.
if {$sram_trunk} {
  puts [format "BALANCE clk registers %.3f ns short of %.3f ns on global routes" $clk_short $::env(CLK_INSERTION_NS)]
  estimate_parasitics -placement
  set before [mean_arrival $core_pins slow]
  set last [mean_arrival $clk_pins slow]
  set left $clk_short
  # A stage goes right beside the tree's root, so that it adds its own delay
  # and no wire. There an sg13g2_buf_8 takes about 0.1 ns at the slow corner,
  # within the 0.1 ns that the chip allows, where one beside the pin drives
  # the 220 um to the root and takes 0.19 ns or more.
  set stage_delay 0.1
  for {set k 0} {$left > $stage_delay / 2} {incr k} {
    if {$k >= 40} { error "cts: clk registers still [format %.3f $left] ns early after $k delay stages" }
    set loads {}
    foreach iterm [$clock_net getITerms] {
      set load [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [$load getName] eq "sram_clock_root"} continue
      lappend loads [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      lassign [$load getLocation] root_x root_y
    }
    insert_stage clk_delay $k -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu) - 5.0}]]
    estimate_parasitics -placement
    set mean [mean_arrival $clk_pins slow]
    set stage_delay [expr {$mean - $last}]
    set last $mean
    set left [expr {$left - $stage_delay}]
    puts [format "BALANCE clk stage %d leaves %.3f ns" $k $left]
  }
  set clk_added [expr {$clk_short - $left}]

  # SRAM LEAD
  # The SRAM tree is as short as the tree builder makes it. Stages of the
  # same kind ahead of its root bring the SRAM lead on the registers' mean down
  # to SRAM_LEAD_NS, where the register tree has moved later.
  set excess [expr {$clk_on_routes + $clk_added - $sram_on_routes - $sram_lead}]
  puts [format "BALANCE SRAM lead %.3f ns over %.3f ns on global routes" $excess $sram_lead]
  set sram_root [$block findInst sram_clock_root]
  lassign [$sram_root getLocation] sram_x sram_y
  set last [mean_arrival $sram_pins slow]
  set stage_delay 0.1
  for {set k 0} {$excess > $stage_delay / 2} {incr k} {
    if {$k >= 10} { error "cts: the SRAM lead is still [format %.3f $excess] ns over after $k delay stages" }
    $sram_root setDoNotTouch 0
    insert_stage sram_delay $k -buffer_cell sg13g2_buf_8 -load_pins [get_pins sram_clock_root/A] \
      -location [list [expr {$sram_x / double($dbu)}] [expr {$sram_y / double($dbu) - 5.0}]]
    $sram_root setDoNotTouch 1
    estimate_parasitics -placement
    set mean [mean_arrival $sram_pins slow]
    set stage_delay [expr {$mean - $last}]
    set last $mean
    set excess [expr {$excess - $stage_delay}]
    puts [format "BALANCE SRAM stage %d leaves %.3f ns" $k $excess]
  }
  detailed_placement
  estimate_parasitics -placement
  set gap [expr {$gap + [mean_arrival $core_pins slow] - $before}]
}

set port [$block findBTerm axi_clk]
set port_box [$port getBBox]
set port_x [expr {[$port_box xMax] / double($dbu) + 10.0}]
set port_y [expr {[$port_box yMin] / double($dbu)}]
# Stages are added while the gap left exceeds half a stage.
set left $gap
set stage_delay 0.1
for {set k 0} {$left > $stage_delay / 2} {incr k} {
  if {$k >= 40} { error "cts: axi_clk still [format %.3f $left] ns ahead of clk after $k delay stages" }
  insert_stage axi_clk_delay $k -buffer_cell sg13g2_buf_4 -net axi_clk -location [list [expr {$port_x + 5.0 * $k}] $port_y]
  estimate_parasitics -placement
  set now [expr {$target - [mean_arrival $register_pins slow]}]
  set stage_delay [expr {$left - $now}]
  set left $now
  puts [format "BALANCE stage %d leaves %.3f ns" $k $left]
}
detailed_placement
puts [format "BALANCE axi_clk behind clk at the crossings on placement estimates: slow %.3f ns, fast %.3f ns" \
  [expr {[mean_arrival $register_pins slow] - [mean_arrival $core_pins slow]}] \
  [expr {[mean_arrival $register_pins fast] - [mean_arrival $core_pins fast]}]]

# TIMING REPAIR
# Port budgets now follow the tree. Hold keeps 0.1 ns in hand, which the
# SRAM inputs need once the wires are extracted. Repair sees both modes from
# here on.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
# Setup repair can rebuild logic onto a net of more than 8 loads, the
# library's fanout limit, which repair of the design then splits.
if {[sta::max_fanout_violation_count] > 0} {
  repair_design
}
detailed_placement
check_placement
check_supplies

# The leaves that keep a free slot, for the second ECO.
set file [open $build/eco_leaves.txt w]
puts $file "# leaf group sinks x_um y_um"
foreach record $eco_leaves {
  lassign $record name group
  set inst [$block findInst $name]
  set sinks [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
  if {$sinks > $eco_leaf_size} { error "cts: $name drives $sinks sinks" }
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %d %.2f %.2f" $name $group $sinks [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $file

write_db $build/cts.odb
write_def $build/cts.def
