source flow/setup.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SWAP
# Every flop takes its scan twin. Data, clock, reset and outputs keep their
# nets, the enable joins scan_en now, and the scan data follows at the stitch
# after the first placement. OpenROAD's scan_replace crashes on this kit once
# the power grid is built, so this swap is an odb script ahead of the grid.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $name]} continue

  # The twin has two pins more, so the flop is made anew under its name.
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] $inst_name]
  foreach {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

# Every flop of the netlist must now be a scan flop.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_sdfbbp* $master]} {
    error "scan: [$inst getName] is a $master, which has no scan twin here"
  }
}
puts "SCAN swapped $swapped flops"

write_db $build/scan.odb
