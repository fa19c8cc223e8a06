# ECO_NAME, ECO_START, ECO_PATCH, ECO_CHAINS, ECO_LEAVES and ECO_OUT come
# from the environment. ECO_ROOM, where set, names the floorplan region that
# takes the new flops and the cells behind them. ECO_METAL_ONLY at 1 makes
# the change in the routing alone: every cell, fill included, keeps its
# master and place, and the stage stops where a cell would be added,
# resized or deleted. ECO_REPAIR_MARGIN_NS, where set, lets the resizer
# mend the new logic's timing to that setup margin.
source flow/setup.tcl
set out $::env(ECO_OUT)
set eco_name $::env(ECO_NAME)
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) eq "1"}]

# START STATE
if {!$metal_only} { remove_fillers }
set start_place {}
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
}
set start_count [dict size $start_place]
global_route -start_incremental

# PATCH
# Nets whose pins change lose their wires before the incremental route.
set touched {}
set new_loads {}
set added {}
set flops {}
set removed 0
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# Port buffers' inner nets and the reserved eco leaves are held under
# dont_touch against repair. The patch lifts the hold for its own edit and
# sets it again.
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc connect_pins {inst pairs} {
  foreach {pin name} $pairs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
    set net [find_net $name]
    # A port meets only its own buffer.
    if {[llength [$net getBTerms]]} { error "eco: $pin of [$inst getName] would load the port net $name" }
    attach $iterm $net
    touch $net
    if {[$iterm isInputSignal]} { dict lappend ::new_loads $name $iterm }
  }
}

proc create_inst {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "eco: no master $master" }
  if {[$::block findInst $name] ne "NULL"} { error "eco: instance $name exists already" }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::added $name
  return $inst
}

set file [open $::env(ECO_PATCH)]
set lines [split [read $file] \n]
close $file
foreach line $lines {
  # Names hold brackets and backslashes, so the words are split on spaces
  # and never read as a Tcl list.
  set words [lsearch -all -inline -not -exact [split [string trim $line] " "] {}]
  if {![llength $words]} continue
  set rest [lrange $words 1 end]
  if {$metal_only && [lindex $words 0] in {cell flop delete}} {
    error "eco: a metal-only change cannot [dict get {cell add flop add delete delete} [lindex $words 0]] the cell [lindex $rest 0]"
  }
  switch [lindex $words 0] {
    net {
      set name [lindex $rest 0]
      if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
      odb::dbNet_create $block $name
    }
    cell {
      lassign $rest name master
      connect_pins [create_inst $master $name] [lrange $rest 2 end]
    }
    flop {
      lassign $rest name master clock_pin root
      set twin [dict get $scan_twin $master]
      set inst [create_inst $twin $name]
      connect_pins $inst [lrange $rest 4 end]
      lappend flops [list $name $clock_pin $root]
    }
    connect {
      lassign $rest name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      touch [$iterm getNet]
      detach $iterm
      attach $iterm [find_net $net_name]
      touch [find_net $net_name]
      dict lappend new_loads $net_name $iterm
    }
    delete {
      set inst [find_inst [lindex $rest 0]]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
        detach $iterm
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default { error "eco: cannot read the patch line '$line'" }
  }
}

# A net left with no pins goes, and so does one left with its driver
# alone, whose gate then keeps its output open. One with loads and no
# driver is an error.
set emptied_leaves {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set pins [concat [$net getITerms] [$net getBTerms]]
  # A clock leaf that the patch left without a flop stays, for a new flop
  # of its tree to take.
  if {[$net getSigType] eq "CLOCK" && ![llength [$net getBTerms]]} {
    set sinks 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr sinks } }
    if {!$sinks} {
      lappend emptied_leaves $name
      continue
    }
  }
  if {[llength $pins] == 1 && [llength [$net getITerms]] == 1 && [[lindex $pins 0] isOutputSignal]
      && ![[[lindex $pins 0] getInst] isDoNotTouch]} {
    detach [lindex $pins 0]
    set pins {}
  }
  if {![llength $pins]} {
    odb::dbNet_destroy $net
    dict unset touched $name
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { incr drivers } }
  if {$drivers != 1} { error "eco: net $name has $drivers drivers after the patch" }
}

# PLACES OF NEW CELLS
# Each new cell starts at the mean of the pins that it connects to, and
# moves with the other new cells for a few rounds.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::estimate [$inst getName]]} { return [dict get $::estimate [$inst getName]] }
  if {![$inst isPlaced]} { return {} }
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# The room given holds the new flops and every new cell that a flop of the
# room or another such cell drives, with a tie cell next to its loads. The
# cells that compute a new flop's data from the start's logic stay next to
# that logic, because a long wire from their taps would load the start's
# paths. The legalizer keeps cells outside a region's group out of the
# region, so the room's cells join its group.
set room_box {}
set room_group NULL
set room_cells {}
if {[info exists ::env(ECO_ROOM)] && $::env(ECO_ROOM) ne ""} {
  set region [$block findRegion $::env(ECO_ROOM)]
  if {$region eq "NULL"} { error "eco: the floorplan has no region $::env(ECO_ROOM)" }
  set box [lindex [$region getBoundaries] 0]
  set room_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set room_group [lindex [$region getGroups] 0]
  if {$room_group eq ""} { error "eco: the region $::env(ECO_ROOM) has no group" }
  foreach record $flops { dict set room_cells [lindex $record 0] 1 }
}
proc in_room {inst} {
  if {[dict exists $::room_cells [$inst getName]]} { return 1 }
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && $::room_group ne "NULL" && [$group getName] eq [$::room_group getName]}]
}
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} { lappend pins $iterm }
  }
  return $pins
}
if {[llength $room_box]} {
  set changed 1
  while {$changed} {
    set changed 0
    foreach name $added {
      if {[dict exists $room_cells $name]} continue
      set inst [$block findInst $name]
      set inputs [signal_pins $inst in]
      foreach iterm $inputs {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal] && [in_room [$other getInst]]} { set changed 1 }
        }
      }
      if {![llength $inputs]} {
        foreach iterm [signal_pins $inst out] {
          foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal] && [in_room [$other getInst]]} { set changed 1 }
          }
        }
      }
      if {$changed} {
        dict set room_cells $name 1
        break
      }
    }
  }
}
set margin [expr {30 * $dbu}]
proc room_point {name x y} {
  if {[dict exists $::room_cells $name]} {
    lassign $::room_box xmin ymin xmax ymax
    set x [expr {min(max($x, $xmin + $::margin), $xmax - $::margin)}]
    set y [expr {min(max($y, $ymin + $::margin), $ymax - $::margin)}]
  }
  return [list $x $y]
}
proc place_new {inst x y} {
  lassign [room_point [$inst getName] $x $y] x y
  if {[dict exists $::room_cells [$inst getName]]} { $::room_group addInst $inst }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set estimate {}
for {set round 0} {$round < 8} {incr round} {
  set next {}
  foreach name $added {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
      if {[[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set point [pin_point $other]
        if {[llength $point]} { lappend xs [lindex $point 0]; lappend ys [lindex $point 1] }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      dict set next $name [room_point $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  set estimate $next
}
foreach name $added {
  if {![dict exists $estimate $name]} { error "eco: new cell $name connects to nothing placed" }
  place_new [$block findInst $name] {*}[dict get $estimate $name]
}
set estimate {}
puts "ECO room: [dict size $room_cells] of [llength $added] new cells"

# CLOCK LEAVES
# A new flop joins the leaf net of its own clock tree (same port or clock
# gate) that has a free slot and lies nearest, a leaf that lost all its
# flops to the patch first and a reserved eco leaf before any other. Leaves
# drive 8 sinks at most.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "[$inst getName]/[[$driver getMTerm] getName]" }
    set net [$input getNet]
  }
  return ""
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  dict set leaves [$net getName] [clock_root $net]
}
foreach name $emptied_leaves {
  dict set leaves $name [clock_root [$block findNet $name]]
}
foreach record $flops {
  lassign $record name clock_pin root
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach {net_name net_root} $leaves {
    if {$net_root ne $root} continue
    set net [$block findNet $net_name]
    if {[sink_count $net] >= 8} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    lassign [$driver getLocation] leaf_x leaf_y
    # A leaf that the patch left without a flop wins over any other, and a
    # reserved leaf over the rest.
    set reserved [string match eco_leaf_* [$driver getName]]
    set score [expr {abs($leaf_x - $x) + abs($leaf_y - $y) + ([sink_count $net] ? ($reserved ? 1e11 : 1e12) : 0)}]
    if {$best eq "" || $score < $best_score} {
      set best $net_name
      set best_score $score
    }
  }
  if {$best eq ""} { error "eco: no leaf of $root has a free slot for $name" }
  set net [$block findNet $best]
  attach [$inst findITerm $clock_pin] $net
  touch $net
  puts [format "ECO clock %s joins %s (%d sinks now)" $name [$net getName] [sink_count $net]]
}
foreach name $emptied_leaves {
  if {![sink_count [$block findNet $name]]} { error "eco: the clock leaf $name lost every flop, and no new flop of its tree takes it" }
}

# SCAN CHAINS
# A new flop follows the nearest chain flop of its clock domain, unless that
# flop drives the data of its own successor (a synchronizer's first stage).
# The chain record is read and written in the form that the stitch writes.
set file [open $::env(ECO_CHAINS)]
set chain_text [read $file]
close $file
set chains {}
foreach line [split $chain_text \n] {
  if {![regexp {"scan_in": "([^"]*)", "scan_out": "([^"]*)", "length": ([0-9]+), "lockup": "([^"]*)", "flops": \[(.*)\]\}} $line -> scan_in scan_out length lockup list]} continue
  set members [lmap item [regexp -all -inline {"(?:[^"\\]|\\.)*"} $list] { string map {\\\\ \\} [string range $item 1 end-1] }]
  if {[llength $members] != $length} { error "eco: chain $scan_in lists [llength $members] flops, not $length" }
  # A flop that the patch removed leaves its chain.
  set members [lmap member $members { if {[$block findInst $member] eq "NULL"} continue; set member }]
  lappend chains [list $scan_in $scan_out $lockup $members]
}
if {![llength $chains]} { error "eco: no chains read from $::env(ECO_CHAINS)" }
regexp {"inserted": \[(.*)\]\}} $chain_text -> inserted_list

proc domain_of {inst} {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  while {[regexp {^(.*)/GCLK$} $root -> gate]} {
    set root [clock_root [[[$::block findInst $gate] findITerm CLK] getNet]]
  }
  return $root
}

set position {}
for {set k 0} {$k < [llength $chains]} {incr k} {
  set members [lindex $chains $k 3]
  for {set i 0} {$i < [llength $members]} {incr i} { dict set position [lindex $members $i] [list $k $i] }
}
foreach record $flops {
  set name [lindex $record 0]
  set inst [$block findInst $name]
  set domain [domain_of $inst]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  dict for {member place} $position {
    if {$member in [lmap r $flops { lindex $r 0 }]} continue
    set other [$block findInst $member]
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {[domain_of $other] ne $domain} continue
    lassign $place k i
    set members [lindex $chains $k 3]
    if {$i + 1 < [llength $members]} {
      set follower [$block findInst [lindex $members [expr {$i + 1}]]]
      if {[[$follower findITerm D] getNet] eq [[$other findITerm Q] getNet]} continue
    }
    set best $member
    set best_distance $distance
  }
  if {$best eq ""} { error "eco: no chain flop of $domain for $name" }
  lassign [dict get $position $best] k i
  lassign [lindex $chains $k] scan_in scan_out lockup members
  set previous [$block findInst $best]
  set q [[$previous findITerm Q] getNet]

  # The new flop takes the next scan input's place. Buffers that serve only
  # the chain stay behind the new flop, and the walk back stops at a net
  # that also carries functional loads, such as a repair buffer's.
  if {$i + 1 < [llength $members]} {
    set pin [[$block findInst [lindex $members [expr {$i + 1}]]] findITerm SCD]
  } else {
    set pin ""
    foreach iterm [[[$block findBTerm $scan_out] getNet] getITerms] { if {[$iterm isOutputSignal]} { set pin [[$iterm getInst] findITerm A] } }
  }
  while {[$pin getNet] ne $q && [sink_count [$pin getNet]] == 1} {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
    set pin [$driver findITerm A]
  }
  set from [$pin getNet]
  set new_q [[$inst findITerm Q] getNet]
  detach $pin
  attach $pin $new_q
  attach [$inst findITerm SCD] $from
  dict lappend new_loads [$from getName] [$inst findITerm SCD]
  set enable [[$previous findITerm SCE] getNet]
  attach [$inst findITerm SCE] $enable
  dict lappend new_loads [$enable getName] [$inst findITerm SCE]
  foreach net [list $from $new_q $enable] { touch $net }
  set members [linsert $members [expr {$i + 1}] $name]
  lset chains $k [list $scan_in $scan_out $lockup $members]
  set position {}
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set list [lindex $chains $c 3]
    for {set j 0} {$j < [llength $list]} {incr j} { dict set position [lindex $list $j] [list $c $j] }
  }
  puts "ECO scan $name follows $best in $scan_in"
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set file [open $out/scan_chains.json w]
puts $file "\{\"chains\": \["
set items {}
foreach chain $chains {
  lassign $chain scan_in scan_out lockup members
  set list [join [lmap name $members { json_string $name }] ", "]
  lappend items "  \{\"scan_in\": \"$scan_in\", \"scan_out\": \"$scan_out\", \"length\": [llength $members], \"lockup\": [json_string $lockup], \"flops\": \[$list\]\}"
}
puts $file [join $items ",\n"]
puts $file "\], \"inserted\": \[$inserted_list\]\}"
close $file

# FANOUT
# Where a net that the patch loaded drives more than the library's 8 pins,
# its new loads, and the old loads nearest to them where needed, move behind
# a buffer of their own. The patch reuses such a net only where it cannot
# copy the gate, at a flop's output.
set fanout_limit 8
set buffer_count 0
dict for {name iterms} $new_loads {
  set net [$block findNet $name]
  if {$net eq "NULL" || [sink_count $net] <= $fanout_limit} continue
  if {[llength [$net getBTerms]]} { error "eco: the port net $name would drive [sink_count $net] pins" }
  # Loads past what one level of buffers takes get a second level, whose
  # buffers take the first level's as their loads.
  while {[sink_count $net] > $fanout_limit} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [pin_point $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set others {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || $iterm in $iterms} continue
      lassign [pin_point $iterm] x y
      lappend others [list [expr {abs($x - $center_x) + abs($y - $center_y)}] $iterm]
    }
    if {$metal_only} { error "eco: net $name would drive [sink_count $net] pins, and a metal-only change cannot add its fanout buffer" }
    set moved $iterms
    foreach pair [lsort -real -index 0 $others] {
      set groups [expr {([llength $moved] + $fanout_limit - 1) / $fanout_limit}]
      if {[sink_count $net] - [llength $moved] + $groups <= $fanout_limit && [llength $moved] >= 2} break
      lappend moved [lindex $pair 1]
    }
    set groups [expr {([llength $moved] + $fanout_limit - 1) / $fanout_limit}]
    if {$groups <= $fanout_limit && [sink_count $net] - [llength $moved] + $groups > $fanout_limit} { error "eco: net $name drives [sink_count $net] pins, [llength $iterms] of them new" }

    # Loads that one buffer cannot take are split by place, west to east, each
    # share behind a buffer at its own centre.
    set parts [list $moved]
    set centers [list [list $center_x $center_y]]
    if {$groups > 1} {
      set order [lsort -integer -index 0 [lmap iterm $moved { list [lindex [pin_point $iterm] 0] $iterm }]]
      set size [expr {([llength $order] + $groups - 1) / $groups}]
      set parts {}
      set centers {}
      for {set first 0} {$first < [llength $order]} {incr first $size} {
        set part [lmap pair [lrange $order $first [expr {$first + $size - 1}]] { lindex $pair 1 }]
        set points [lmap iterm $part { pin_point $iterm }]
        lappend parts $part
        lappend centers [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
          [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
      }
    }
    set level {}
    foreach part $parts center $centers {
      set buffer [create_inst sg13g2_buf_2 ${eco_name}_fanout_$buffer_count]
      set branch [odb::dbNet_create $block ${eco_name}_fanout_net_$buffer_count]
      incr buffer_count
      set loads_in_room [llength $room_box]
      foreach iterm $part {
        detach $iterm
        attach $iterm $branch
        if {![in_room [$iterm getInst]]} { set loads_in_room 0 }
      }
      attach [$buffer findITerm A] $net
      attach [$buffer findITerm X] $branch
      if {$loads_in_room} { dict set room_cells [$buffer getName] 1 }
      place_new $buffer {*}$center
      touch $branch
      puts "ECO fanout: $name drove [expr {[sink_count $net] + [llength $part] - 1}] pins, [llength $part] of them now behind [$buffer getName] ([llength $iterms] new)"
      lappend level [$buffer findITerm A]
    }
    set iterms $level
  }
}

# REPAIR
# The resizer mends the slew, load and setup of the new logic on placement
# parasitics before legalization. The start's cells, and every net that no
# new cell touches, are held under dont_touch, so that the resizer sizes new
# cells alone and buffers only nets of the change, such as a start net whose
# new loads slow its old paths.
set repair [expr {[info exists ::env(ECO_REPAIR_MARGIN_NS)] && $::env(ECO_REPAIR_MARGIN_NS) ne ""}]
if {$repair && !$metal_only} {
  set changed_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_place [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set changed_nets [[$iterm getNet] getName] 1 }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_place [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_REPAIR_MARGIN_NS)
  foreach object $held { $object setDoNotTouch 0 }
  foreach inst [$block getInsts] {
    if {[dict exists $start_place [$inst getName]]} continue
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}

# LEGAL PLACES
# Every start cell is locked, so that only the new cells move.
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
if {!$metal_only} { detailed_placement }
foreach name [dict keys $room_cells] {
  lassign [[$block findInst $name] getLocation] x y
  lassign $room_box xmin ymin xmax ymax
  if {$x < $xmin || $x > $xmax || $y < $ymin || $y > $ymax} { error "eco: $name lies outside $::env(ECO_ROOM)" }
}

# ROUTES
# The wires of every net whose pins changed are taken out and routed anew.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# The markers of the start's global route would be taken for this one's.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
set_route_adjustments
global_route -end_incremental -congestion_report_file $out/route_congestion.rpt
dict for {name status} $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $out/route_drc.rpt

# The stage's own limit check times the routes. With no cell placed it has
# no estimate of its own, so the placement gives one.
if {$metal_only} { estimate_parasitics -placement }

# ANTENNAS
# The router cures most violations itself. Any left get diodes or bridges
# on the detailed routes, and the changed nets are routed again.
set antennas [check_antennas]
if {$antennas && $metal_only} {
  error "eco: $antennas nets break the antenna rules after routing, and a metal-only change cannot add their diodes"
}
if {$antennas} {
  repair_antennas sg13g2_antennanp
  check_placement
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $out/route_drc.rpt
}

# FILL
if {!$metal_only} { filler_placement $fill_cells }
check_placement
check_supplies

# CHANGES
# Start cells that moved or went, and the cells that came.
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER_* $name]} continue
  if {![dict exists $start_place $name]} continue
  incr kept
  lassign [dict get $start_place $name] status x y
  if {[$inst getLocation] ne [list $x $y]} { incr moved }
}
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_place [$inst getName]] && ![string match FILLER_* [$inst getName]]} { incr new_cells }
}
if {$metal_only && ($moved || $new_cells || $removed || [llength [$block getInsts]] != $start_count)} {
  error "eco: the metal-only change moved $moved cells, added $new_cells and removed $removed"
}
set file [open $out/eco_changes.txt w]
puts $file "start_instances $start_count"
puts $file "cells_added $new_cells"
puts $file "cells_removed $removed"
puts $file "cells_moved $moved"
puts $file "flops_added [llength $flops]"
puts $file "cells_in_room [dict size $room_cells]"
puts $file "nets_rerouted [dict size $touched]"
close $file

# The reserved leaves that still keep a free slot.
set file [open $::env(ECO_LEAVES)]
set rows [split [string trim [read $file]] \n]
close $file
set file [open $out/eco_leaves.txt w]
puts $file "# leaf group sinks x_um y_um"
foreach row $rows {
  if {[string match #* $row]} continue
  lassign $row name group
  set inst [find_inst $name]
  set sinks [sink_count [[$inst findITerm X] getNet]]
  if {$sinks > 7} continue
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %d %.2f %.2f" $name $group $sinks [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $file

# FINAL DATABASE
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
