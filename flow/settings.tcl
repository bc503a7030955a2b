# Every stage's flow settings, for the scripts that check or report them

set settings_dir [file join [file dirname [info script]] settings]
foreach stage {common floorplan scan place cts route eco lead ir} {
  source [file join $settings_dir $stage.tcl]
}
