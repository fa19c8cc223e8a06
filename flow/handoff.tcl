# VIEWS (layout or timing) and, for timing, CORNER come from the environment.
set views $::env(VIEWS)
if {$views ni {layout timing}} { error "handoff: VIEWS is layout or timing, not $views" }
set build $::env(BUILD_DIR)
set out $build/handoff
file mkdir $out

# A view that is missing or empty fails the stage. Each session deletes its
# views first, so that an old file cannot pass for a new one.
proc written {path} {
  if {![file exists $path] || [file size $path] == 0} { error "handoff: $path was not written" }
}

if {$views eq "layout"} {
  source flow/setup.tcl
  file delete $out/$top.v $out/${top}_pg.v $out/$top.lef $out/$top.spef $out/${top}_func.sdc $out/${top}_shift.sdc $build/timing_views.sdc
  read_db $build/final.odb
  set ::clock_tree_built 1
  read_modes
  set block [ord::get_db_block]

  # NETLISTS
  # Without the fill cells, as the flow's final.v, and again with the supply
  # connections for the chip's LVS.
  set fill_cells {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[[[ord::get_db] findMaster $master] getType] eq "CORE_SPACER"} { lappend fill_cells $master }
  }
  write_verilog -remove_cells $fill_cells $out/$top.v
  written $out/$top.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/${top}_pg.v
  written $out/${top}_pg.v

  # ABSTRACT
  # Every layer that the block uses is blocked over the whole die, so the chip
  # crosses the block only on TopMetal2.
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  written $out/$top.lef

  # PARASITICS
  # The platform's rules hold a single model, so one SPEF serves both corners.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$top.spef
  written $out/$top.spef

  # CONSTRAINTS
  # Each mode as the flow times it behind the tree, with the port budgets
  # resolved to their reference pins. The port drivers come out naming the
  # slow library, which a session at the fast corner does not have, so the
  # library name is taken out and the cell is found in whichever is loaded.
  foreach mode {func shift} {
    set path $out/${top}_$mode.sdc
    write_sdc -mode $mode $path
    set file [open $path]
    set text [regsub -all -line {^set_driving_cell -library \S+ } [read $file] {set_driving_cell }]
    close $file
    set file [open $path w]
    puts -nonewline $file $text
    close $file
    written $path
  }

  # The timing views are written from func without the port drivers, because
  # the clock port's driver would be counted into every arc.
  set file [open $out/${top}_func.sdc]
  set lines [lsearch -all -inline -not -glob [split [read $file] \n] set_driving_cell*]
  close $file
  set file [open $build/timing_views.sdc w]
  puts $file [join $lines \n]
  close $file
  written $build/timing_views.sdc
}

# TIMING VIEW
# One corner alone, with the flow's libraries of that corner, and func
# alone. With both corners loaded, the fast view took the slow corner's
# minimum period.
if {$views eq "timing"} {
  set corner $::env(CORNER)
  set top cherkasy_reg
  file delete $out/${top}_$corner.lib
  source flow/libraries.tcl
  define_corners $corner
  foreach library $corner_libraries($corner) { read_liberty -corner $corner $library }
  if {[info exists ::env(PNR_SETUP)]} { source $::env(PNR_SETUP) }

  read_db $build/final.odb
  read_sdc $build/timing_views.sdc
  read_spef $out/$top.spef
  write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
  written $out/${top}_$corner.lib
}
