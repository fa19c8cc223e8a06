source flow/setup.tcl
read_db $build/pdn.odb
read_modes
set block [ord::get_db_block]

# FIRST PLACEMENT
# Wire length alone, to give the scan chains their order.
set density 0.62
with_density_limits { global_placement -density $density }

# Synthesis ties every flop without a reset to one net. Each tied pin gets a
# tie cell of its own next to it, which repair later shares between
# neighbours.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# SCAN CHAINS
source flow/scan_stitch.tcl
global_connect

# TIMED PLACEMENT
with_density_limits { global_placement -timing_driven -incremental -density $density }

# PORT BUFFERS
# Every port that switches meets a buffer of its own, so that the outside
# sees one known load. buffer_ports leaves some inputs out, those under case
# analysis among them, so an input that still meets anything but one buffer
# gets one by insert_buffer. That one is kept under dont_touch, as repair may
# take out a buffer put in by hand. Clock ports have their tree. The buffers
# go in after the timed placement: put in before it, they changed it enough
# to add five global-route edges over their kept share at the south-east
# corner of S0.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  if {$name in $clock_ports || $net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {![llength $loads] || ([llength $loads] == 1 && [string match sg13g2_buf_* $loads])} continue
  set label [regsub -all {\W} $name _]
  set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
    -buffer_name ${label}_buffer -net_name ${label}_buffered]
  set_dont_touch $buffer
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_supplies

write_db $build/place.odb
write_def $build/place.def
