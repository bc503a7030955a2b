# Patch rectangles of the routed nets

# Read the patch rectangles of every routed net from a DEF of the block as it stands
proc read_wire_patches {} {
  write_def $::build/eco1_routed.def
  exec python3 [file join $::env(REPOSITORY) eco def_patches.py] $::build/eco1_routed.def $::build/eco1_patches.txt
  set ::wire_patches {}
  set file [open $::build/eco1_patches.txt]
  while {[gets $file line] >= 0} {
    set fields [split $line " "]
    dict lappend ::wire_patches [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  file delete $::build/eco1_routed.def
}
