# Setup and hold of a routed database, over all and at the change's registers

source [file join $::env(REPOSITORY) flow common.tcl]
read_settings route cts eco
set ::clock_tree_built 1
load_stage $::env(TIMING_DB)

# Extract the routes and scale the capacitance to each corner, as the ECO rounds do
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
set previous_scale 1.0
foreach {corner scale} $::flow(corner_capacitance) {
  set factor [expr {$scale / $previous_scale}]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::build/timing/$::env(TIMING_NAME)_$corner.spef
  set previous_scale $scale
}
foreach {corner scale} $::flow(corner_capacitance) {
  read_spef -corner $corner $::build/timing/$::env(TIMING_NAME)_$corner.spef
}

puts "$::env(TIMING_NAME): setup at the slow corner, hold at the fast corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Registers that the change adds or whose next state it changes, as the
# netlist difference lists them
set registers {}
foreach list {changed.txt added.txt} {
  set handle [open $::env(ECO_DIFF)/$list]
  lappend registers {*}[split [string trim [read $handle]] "\n"]
  close $handle
}
puts [format "%-56s %9s %9s %9s" register setup hold scan_hold]
foreach name $registers {
  set cell ""
  foreach inst [[block] getInsts] {
    set plain [plain_name $inst]
    if {[string first "\$_" $plain] == [string length $name] && [string first $name $plain] == 0
        && [$inst findITerm CLK] != "NULL"} {
      set cell $plain
    }
  }
  if {$cell == ""} {
    puts [format "%-56s %9s" $name absent]
    continue
  }
  set d [get_pins -of_objects [get_cells $cell] -filter "name == D"]
  set scd [get_pins -of_objects [get_cells $cell] -filter "name == SCD"]
  puts [format "%-56s %9.3f %9.3f %9.3f" $name [get_property $d slack_max] [get_property $d slack_min] \
    [get_property $scd slack_min]]
}
set patch_pins [get_pins -quiet $::env(ECO_OUTPUT)_*/*]
if {[llength $patch_pins] > 0} {
  report_checks -path_delay max -corner slow -through $patch_pins -format full_clock_expanded -digits 3
  report_checks -path_delay min -corner fast -through $patch_pins -format full_clock_expanded -digits 3
}
