# Under --no-guess, laypnr ends a run with checks that it picks from what the
# run did. A timing report before the clock tree would end on hold and pulse
# width, which only the tree settles, and those checks name no scene
# (STA-1556). Such a run names its own checks in PNR_CHECKS.
if {[info exists ::env(PNR_CHECKS)]} {
  check_run -allow STA-1556 $::env(PNR_CHECKS)
}
