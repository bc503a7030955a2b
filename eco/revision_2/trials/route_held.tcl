# Trial h of revision 2: route the changed nets in a session read from the DEF
# (not from the database), with every other routed net held as special wiring
# with its pins kept. Run by eco/trials/held_from_def.sh; not part of the flow.
source [file join $::env(REPOSITORY) flow common.tcl]
read_settings route cts eco
source $::env(SCRATCH)/hold_wires_d.tcl

read_lef $::platform_dir/lef/sg13g2_tech.lef
read_lef $::platform_dir/lef/sg13g2_stdcell.lef
foreach macro $::sram_macros { read_lef $::sram_views/lef/$macro.lef }
read_def $::env(SCRATCH)/flow/before_route.def
set block [block]

set changed {}
set f [open $::env(SCRATCH)/flow/changed_nets.txt]; while {[gets $f l] >= 0} { if {$l != ""} { dict set changed $l 1 } }; close $f
puts "trial h: [dict size $changed] changed nets"

# Patches of the routed nets from the same DEF
exec python3 [file join $::env(REPOSITORY) eco def_patches.py] $::env(SCRATCH)/flow/before_route.def $::env(SCRATCH)/flow/patches.txt
set ::wire_patches {}
set file [open $::env(SCRATCH)/flow/patches.txt]
while {[gets $file line] >= 0} {
  set fields [split $line " "]
  dict lappend ::wire_patches [lindex $fields 0] [lrange $fields 1 end]
}
close $file

set held 0
set keep_pins [expr {[info exists ::env(KEEP_PINS)] && $::env(KEEP_PINS)}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] == "NULL" || [dict exists $changed [$net getName]]} { continue }
  set wire [$net getWire]
  # hold_as_special from trial d, which takes the pins off; with KEEP_PINS the pins are put back
  hold_as_special $net $wire
  odb::dbWire_destroy $wire
  if {$keep_pins} {
    foreach iterm [dict get $::held_pins [$net getName]] { $iterm connect $net }
  }
  incr held
}
puts "trial h: $held nets held as special wiring (pins kept: $keep_pins)"

set_routing_layers -signal $::flow(min_signal_layer)-$::flow(max_signal_layer)
foreach {layer adjustment} $::flow(route_adjustments) { set_global_routing_layer_adjustment $layer $adjustment }
set t [clock seconds]
global_route -congestion_report_file $::env(SCRATCH)/flow/congestion.rpt -verbose
puts "trial h: global route [expr {[clock seconds] - $t}] s"
set t [clock seconds]
detailed_route -output_drc $::env(SCRATCH)/flow/route_drc.rpt -or_seed 1 -droute_end_iter $::flow(route_iterations) -drc_report_iter_step 10 -verbose 1
puts "trial h: detailed route [expr {[clock seconds] - $t}] s"
write_def $::env(SCRATCH)/flow/routed_held.def
