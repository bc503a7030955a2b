# The patch's check against the netlist difference, on lists that differ

source [file join [file dirname [info script]] .. patch.tcl]
proc plain_name {cell} {
  return [$cell getName]
}

# Stand-ins for the seven registers that the patch adds
set ::patch_registers {}
foreach name {u_pixel_bridge.overrun_clear_acknowledge u_pixel_bridge.u_overrun_clear_request_sync.data_out
    u_pixel_bridge.u_overrun_clear_request_sync.stage1 u_registers.overrun_clear_queued u_registers.overrun_clear_request
    u_registers.u_overrun_clear_acknowledge_sync.data_out u_registers.u_overrun_clear_acknowledge_sync.stage1} {
  set cell cell[llength $::patch_registers]
  proc $cell {method} [list return "$name\$_DFF_PN0_"]
  lappend ::patch_registers $cell
}
set ::patch_rewired {u_ahb_slave.ahb_hreadyout u_ahb_slave.write_accept u_ahb_slave.ahb_hresp u_ahb_slave.read_wait
  u_ahb_slave.error_first u_ahb_slave.ahb_hrdata[0] u_ahb_slave.ahb_hrdata[1] u_ahb_slave.ahb_hrdata[4]
  u_output_stage.overrun}

# The lists as the difference gives them must pass, and with one register left out must fail
set folder [lindex $argv 0]
check_patch_against_diff $folder
set handle [open $folder/changed.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle
file mkdir $folder/short
set handle [open $folder/short/changed.txt w]
puts $handle [join [lrange $changed 1 end] "\n"]
close $handle
file copy -force $folder/added.txt $folder/short/added.txt
if {![catch {check_patch_against_diff $folder/short} message]} {
  puts "patch_check: FAIL, the check passed a difference without [lindex $changed 0]"
  exit 1
}
puts "patch_check: the check failed on a difference without [lindex $changed 0], as it must: $message"
