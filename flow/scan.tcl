# Scan flop replacement

source [file join [file dirname [info script]] common.tcl]
read_settings scan

load_stage $::build/2_floorplan.odb
set block [block]

# Replace the flops before the grid exists, since scan_replace crashes on IHP after it
set_dft_config -max_chains [expr {[llength $::flow(scan_chains)] / 3}] -clock_mixing no_mix
scan_replace

# Count the flops by cell
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    dict incr cells [$master getName]
  }
}
dict for {cell count} $cells {
  puts "flops: $count $cell"
}
set others [dict remove $cells $::flow(scan_cell) sg13g2_slgcp_1]
if {[dict size $others] > 0} {
  error "flops left that are not $::flow(scan_cell): [dict keys $others]"
}

save_stage 3_scan
