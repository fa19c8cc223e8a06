# SPARES_START, SPARES_SYNTH and SPARES_OUT come from the environment.
source flow/setup.tcl
set out $::env(SPARES_OUT)
read_db $::env(SPARES_START)
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# START STATE
remove_fillers
set start_place {}
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list {*}[$inst getLocation]]
}
global_route -start_incremental

proc new_inst {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "spares: no master $master" }
  if {[$::block findInst $name] ne "NULL"} { error "spares: instance $name exists already" }
  return [odb::dbInst_create $::block $cell $name]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "spares: net $name exists already" }
  return [odb::dbNet_create $::block $name]
}

# MODULE
# The mix follows the cells that eco1 and eco2 added, at the sizes that the
# netlist uses most. Tie-low cells hold the gates' inputs, 8 at most each.
set module_cells {
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_1
  nand2_0 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1
  a21oi_0 sg13g2_a21oi_1
  o21ai_0 sg13g2_o21ai_1
  mux2_0 sg13g2_mux2_1
  xor2_0 sg13g2_xor2_1
  buf_0 sg13g2_buf_2
  diode_0 sg13g2_antennanp
}
set tie_master sg13g2_tielo
set tie_fanout 8

# GRID
# Points every 200 um over the core, each kept only where a box of 25 um
# around it is clear of blockages (macro halos and the gap), of the ECO room
# and of the core's edge.
set pitch [expr {200 * $dbu}]
set clear [expr {25 * $dbu}]
set core [$block getCoreArea]
set avoid {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box [[$block findRegion density_eco] getBoundaries] {
  lappend avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc clear_at {x y} {
  foreach box $::avoid {
    lassign $box xmin ymin xmax ymax
    if {$x + $::clear > $xmin && $x - $::clear < $xmax && $y + $::clear > $ymin && $y - $::clear < $ymax} { return 0 }
  }
  return 1
}

# A point on a blockage or the ECO room moves up to half a pitch, west or
# east first, to the nearest clear place that lies 150 um or more from every
# module, so that the cells round the room and the gap keep one in reach.
set shifts {}
foreach step {50 100} {
  foreach {dx dy} [list -$step 0 $step 0 0 -$step 0 $step] { lappend shifts [list [expr {$dx * $dbu}] [expr {$dy * $dbu}]] }
}
set spacing [expr {150 * $dbu}]
proc far_from {x y points} {
  foreach point $points {
    if {hypot($x - [lindex $point 1], $y - [lindex $point 2]) < $::spacing} { return 0 }
  }
  return 1
}
proc inside_core {x y} {
  set core $::core
  return [expr {$x - $::clear > [$core xMin] && $x + $::clear < [$core xMax] && $y - $::clear > [$core yMin] && $y + $::clear < [$core yMax]}]
}

set points {}
set blocked {}
set column 0
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x + $clear < [$core xMax]} {incr x $pitch} {
  set row 0
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y + $clear < [$core yMax]} {incr y $pitch} {
    set name [format %02d_%02d $column $row]
    if {[clear_at $x $y]} {
      lappend points [list $name $x $y]
    } else {
      lappend blocked [list $name $x $y]
    }
    incr row
  }
  incr column
}
foreach point $blocked {
  lassign $point name x y
  foreach shift $shifts {
    lassign $shift dx dy
    set moved_x [expr {$x + $dx}]
    set moved_y [expr {$y + $dy}]
    if {[inside_core $moved_x $moved_y] && [clear_at $moved_x $moved_y] && [far_from $moved_x $moved_y $points]} {
      lappend points [list $name $moved_x $moved_y]
      break
    }
  }
}
if {![llength $points]} { error "spares: no grid point is clear" }

# MODULES
# Each cell starts at its grid point and the legalizer spreads the module
# into the free sites around it.
set spares {}
foreach point $points {
  lassign $point module x y
  set inputs {}
  foreach {role master} $module_cells {
    set inst [new_inst $master spare_${module}_$role]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares [list [$inst getName] $module free]
    if {$master eq "sg13g2_antennanp"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
  }
  set count 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie [new_inst $tie_master spare_${module}_tie_$count]
    set net [new_net spare_${module}_tie_${count}_net]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] { $iterm connect $net }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spares [list [$tie getName] $module tie]
    incr count
  }
}
puts "spares: [llength $points] modules, [llength $spares] cells"

# REVISION CODE
# The 16 tie cells of the revision code take the names that synthesis gives
# them, so that the netlist patch finds them. Each pair abuts in one row,
# the pairs side by side in free sites next to the read data flops. Each
# cell drives a net of its own, which the patch then gives the read logic.
set file [open $::env(SPARES_SYNTH)]
set text [read $file]
close $file
set pairs {}
foreach {-> master name} [regexp -all -inline {(sg13g2_tie(?:hi|lo))\s+\\(\S*u_revision_code\.pair\[\d+\]\.(?:high|low))\s} $text] {
  regexp {pair\[(\d+)\]\.(high|low)$} $name -> index side
  dict set pairs $index $side [list $master [string map {[ \\[ ] \\]} $name]]
}
if {[dict size $pairs] != 8} { error "spares: synthesis holds [dict size $pairs] revision code pairs, not 8" }

set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match {u_register_file.s_axi_rdata\\\[[0-7]\\\]*} [$inst getName]]} continue
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
if {[llength $xs] != 8} { error "spares: found [llength $xs] read data flops of bits 7 to 0, not 8" }
set target_x [expr {[tcl::mathop::+ {*}$xs] / 8}]
set target_y [expr {[tcl::mathop::+ {*}$ys] / 8}]

# Free stretches of each row near the target, from the placed cells.
set window [expr {60 * $dbu}]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $target_x - 2 * $window || [$box xMin] > $target_x + 2 * $window} continue
  if {[$box yMax] < $target_y - $window || [$box yMin] > $target_y + $window} continue
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $avoid { lappend taken $box }
proc free_span {xmin ymin xmax ymax} {
  foreach box $::taken {
    lassign $box a b c d
    if {$xmin < $c && $xmax > $a && $ymin < $d && $ymax > $b} { return 0 }
  }
  return 1
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {abs([$box yMin] - $target_y) > $window} continue
  lappend rows [list [expr {abs([$box yMin] - $target_y)}] $row]
}
set high_width [[$db findMaster sg13g2_tiehi] getWidth]
set low_width [[$db findMaster sg13g2_tielo] getWidth]
set pair_width [expr {$high_width + $low_width}]
set placed_pairs 0
foreach entry [lsort -integer -index 0 $rows] {
  set row [lindex $entry 1]
  set box [$row getBBox]
  set site [$row getSpacing]
  set height [expr {[$box yMax] - [$box yMin]}]
  set origin [$box xMin]
  # Sites nearest the target first, walking out to both sides.
  set start [expr {$origin + (($target_x - $origin) / $site) * $site}]
  for {set step 0} {$step < 2 * $window / $site && $placed_pairs < 8} {incr step} {
    foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$placed_pairs >= 8} break
      if {$x < $origin || $x + $pair_width > [$box xMax]} continue
      if {![free_span $x [$box yMin] [expr {$x + $pair_width}] [$box yMax]]} continue
      set pair [dict get $pairs $placed_pairs]
      set left $x
      foreach side {high low} {
        lassign [dict get $pair $side] master name
        set inst [new_inst $master $name]
        set pin [expr {$side eq "high" ? "L_HI" : "L_LO"}]
        [$inst findITerm $pin] connect [new_net revision_pair_${placed_pairs}_$side]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        set left [expr {$left + [[$inst getMaster] getWidth]}]
      }
      lappend taken [list $x [$box yMin] [expr {$x + $pair_width}] [$box yMax]]
      incr placed_pairs
    }
  }
}
if {$placed_pairs != 8} { error "spares: only $placed_pairs revision code pairs found free sites near the read data flops" }

# LEGAL PLACES
# Every start cell is locked, so that only the spares move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name]} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    dict set locked $name $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement

# ROUTES
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
set_route_adjustments
global_route -end_incremental -congestion_report_file $out/spares_congestion.rpt
dict for {name status} $locked {
  [$block findInst $name] setPlacementStatus $status
}
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $out/spares_drc.rpt
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp
  check_placement
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $out/spares_drc.rpt
}

# FILL
filler_placement $fill_cells
check_placement
check_supplies

# SPARE LIST
# One line per spare cell, placed where the legalizer put it.
set moved 0
dict for {name place} $start_place {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $place} { incr moved }
}
set file [open $out/spares.txt w]
puts $file "# instance master module x_um y_um state"
foreach spare $spares {
  lassign $spare name module state
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %s %.3f %.3f %s" $name [[$inst getMaster] getName] $module [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $state]
}
close $file
set file [open $out/spares_changes.txt w]
puts $file "modules [llength $points]"
puts $file "spare_cells [llength $spares]"
puts $file "revision_cells 16"
puts $file "start_cells_moved $moved"
close $file

# DATABASE
write_db $out/spares.odb
write_def $out/spares.def
write_verilog -remove_cells $fill_cells $out/spares.v
