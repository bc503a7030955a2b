# Patch rectangles of the routed nets

# Read the patch rectangles of every routed net from a DEF of the block as it stands
proc read_wire_patches {} {
  write_def $::build/$::env(ECO_OUTPUT)_routed.def
  exec python3 [file join $::env(REPOSITORY) eco def_patches.py] $::build/$::env(ECO_OUTPUT)_routed.def $::build/$::env(ECO_OUTPUT)_patches.txt
  set ::wire_patches {}
  set file [open $::build/$::env(ECO_OUTPUT)_patches.txt]
  while {[gets $file line] >= 0} {
    set fields [split $line " "]
    dict lappend ::wire_patches [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  file delete $::build/$::env(ECO_OUTPUT)_routed.def
}
