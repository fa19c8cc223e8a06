# PLATFORM AND LIBRARIES
source flow/libraries.tcl
set top cherkasy_reg
set build $::env(BUILD_DIR)
set ::clock_tree_built 0

# CORNERS
# Setup is closed at the slow corner, hold at both.
define_corners slow fast
foreach corner {slow fast} {
  foreach library $corner_libraries($corner) { read_liberty -corner $corner $library }
}

# CELLS
# Clock gates and lockup latches are placed by hand, never by repair. The
# second size of the reset flop is barred as the platform bars it.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}

# SCAN
# Each flop of the netlist and its scan twin.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Settings of the place-and-route tool beyond OpenROAD's own commands.
if {[info exists ::env(PNR_SETUP)]} { source $::env(PNR_SETUP) }

# MODE AND WIRES
# The constraints of one mode, the platform's wire values and the routing
# layers, once the design is loaded. Signals stay on Metal1 to Metal5, where
# Metal1 serves only pin access. TopMetal2 belongs to the chip.
proc read_mode {mode} {
  read_sdc constraints/$mode.sdc
  read_wires
}

proc read_wires {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# BOTH MODES
# Placement and timing repair see scan shift beside functional operation.
# func holds scan_en at 0, so alone it gives the scan enable tree no slew or
# load to repair, and setup repair sizes that tree down as idle logic. shift
# gets scenes of its own at both corners, and func keeps the names slow and
# fast. After the clock tree both modes are read again, so that their port
# budgets follow it.
proc read_modes {} {
  read_sdc -mode func constraints/func.sdc
  if {[sta::find_scene shift_slow] eq "NULL"} {
    set_mode shift
    foreach corner {slow fast} {
      define_scene shift_$corner -mode shift -liberty $::corner_libraries($corner)
    }
    set_mode func
  }
  read_sdc -mode shift constraints/shift.sdc
  read_wires
}

# SUPPLIES
# Every supply pin of every cell and macro must sit on its net, including the
# cells that scan and repair put in after the grid.
proc check_supplies {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}

# ROUTING RESOURCES
# Shares of each layer that global routing keeps free. Metal2 carries most
# pin access and slows detailed routing when crowded, so it keeps most. Set
# only before global routing, as the placer would read them too.
proc set_route_adjustments {} {
  foreach {layer share} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $share
  }
}

# PLACEMENT DENSITY
# Global placement keeps these limits, in percent, in the regions of the same
# names that the floorplan draws. The legalizer, its check and sign-off take a
# blockage with a limit for a hard one, so the limits stand only while global
# placement runs.
set density_limits {density_band 70 density_eco 50}
proc with_density_limits {script} {
  set block [ord::get_db_block]
  set limits {}
  foreach {name density} $::density_limits {
    set region [$block findRegion $name]
    if {$region eq "NULL"} { error "placement: the floorplan has no region $name" }
    foreach box [$region getBoundaries] {
      set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $blockage setMaxDensity $density
      lappend limits $blockage
    }
  }
  uplevel 1 $script
  foreach blockage $limits { odb::dbBlockage_destroy $blockage }
}

# CLOCK ARRIVAL
# The mean arrival of the rising clock edge at a set of clock pins, midway
# between early and late, in ns.
proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "clock: no rising clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The core registers that cross to and from the register file.
proc crossing_registers {} {
  set core {}
  foreach cell [all_registers -clock clk -cells] { dict set core [get_full_name $cell] 1 }
  set found {}
  foreach pin [get_fanin -to [get_pins -of_objects [all_registers -clock axi_clk -cells] -filter "name == D"] -startpoints_only -flat] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $core $name]} { dict set found $name 1 }
  }
  foreach pin [get_fanout -from [all_registers -clock axi_clk -output_pins] -endpoints_only -flat] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $core $name]} { dict set found $name 1 }
  }
  return [dict keys $found]
}
