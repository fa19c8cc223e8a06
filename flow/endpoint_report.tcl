# ENDPOINTS names the data pins, OUT the report.
source flow/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_mode func
read_spef $build/final_func.spef

# SLACK BY ENDPOINT
# Setup at the slow corner, hold at both, on the flow's extraction.
set file [open $::env(OUT) w]
puts $file "# endpoint setup_slow_ns hold_slow_ns hold_fast_ns"
foreach pattern $::env(ENDPOINTS) {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} { error "endpoints: no pin matches $pattern" }
  foreach pin $pins {
    set row [get_full_name $pin]
    foreach {delay scene} {max slow min slow min fast} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scene] 0]
      lappend row [expr {$path eq "" ? "untimed" : [format %.3f [get_property $path slack]]}]
    }
    puts $file [join $row " "]
  }
}
close $file
