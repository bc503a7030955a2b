# SRAM clock delayed behind the registers

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Pick the first window bank
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *window.bank* [$inst getName]]} {
    set sram $inst
    break
  }
}
if {$sram == ""} {
  puts "late_sram_clock: no window bank found"
  exit 1
}

# Put six delay cells ahead of its clock pin, about 2 ns at the slow corner
set pin [$sram findITerm A_CLK]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$sram getLocation] x y
for {set index 0} {$index < 6} {incr index} {
  set net [$pin getNet]
  set delay [odb::dbInst_create $block $master late_sram_clock_$index]
  $delay setLocation $x [expr {$y - 20000}]
  $delay setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block late_sram_clock_net_$index]
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $new_net
  $pin disconnect
  $pin connect $new_net
}
puts "late_sram_clock: delayed the clock of [$sram getName]"
write_db $::env(CASE_OUTPUT)
