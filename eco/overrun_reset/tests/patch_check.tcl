# The patch's check against the netlist difference, on lists that differ

source [file join [file dirname [info script]] .. patch.tcl]
proc plain_name {cell} {
  return [$cell getName]
}

# Stand-ins for what the patch makes: one register rewired, none added
set ::patch_registers {}
set ::patch_rewired {u_registers.overrun_clear_queued}

# Pass the lists as the difference gives them
set folder [lindex $argv 0]
puts "patch_check: checking the patch against $folder"
check_patch_against_diff $folder

# Fail with the rewired register left out of the difference
file mkdir $folder/short
set handle [open $folder/short/changed.txt w]
close $handle
file copy -force $folder/added.txt $folder/short/added.txt
if {![catch {check_patch_against_diff $folder/short} message]} {
  puts "patch_check: FAIL, the check passed a difference without u_registers.overrun_clear_queued"
  exit 1
}
puts "patch_check: the check failed on a difference without u_registers.overrun_clear_queued, as it must: $message"

# Fail with a register added that the patch does not make
file mkdir $folder/extra
file copy -force $folder/changed.txt $folder/extra/changed.txt
set handle [open $folder/extra/added.txt w]
puts $handle u_registers.overrun_clear_extra
close $handle
if {![catch {check_patch_against_diff $folder/extra} message]} {
  puts "patch_check: FAIL, the check passed a difference with a register that the patch does not add"
  exit 1
}
puts "patch_check: the check failed on a difference with an added register, as it must: $message"
