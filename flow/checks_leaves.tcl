# CHECKS_STAGE, CHECKS_DB and CHECKS_FACTS come from the environment.
read_db $::env(CHECKS_DB)
set block [ord::get_db_block]

# GROUPS
# The flops whose clock leaves keep a free slot for the second ECO. The fit's
# pass-end flops may be swept by synthesis while their outputs are open, so
# the flops that decide the pass end (step, pass, running and the weight sum)
# and the weight count are listed too.
set groups {
  register_file {u_register_file.*}
  pass_end {u_fit_solver.pass_end* u_fit_solver.pass_weight_count*}
  pass_logic {u_fit_solver.step* u_fit_solver.running* u_fit_solver.pass\\\[* u_fit_solver.u_normal.count* u_fit_solver.u_normal.sum_w\\\[*}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set out [open $::env(CHECKS_FACTS).new w]
puts $out "stage $::env(CHECKS_STAGE)"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match sg13g2_*df* [$master getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach {group patterns} $groups {
    if {![matches $name $patterns]} continue
    set net [$clock getNet]
    set driver "none"
    set driver_master "none"
    set sinks 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [string map {\\ {}} [[$iterm getInst] getName]]
          set driver_master [[[$iterm getInst] getMaster] getName]
        } else {
          incr sinks
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver "port:[$bterm getName]"
          set driver_master "port"
        } else {
          incr sinks
        }
      }
    }
    puts $out "sink $group $name $driver $driver_master $sinks"
  }
}
puts $out "end"
close $out
file rename -force $::env(CHECKS_FACTS).new $::env(CHECKS_FACTS)
