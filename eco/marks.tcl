# Places of the cells that the change added

read_db $::env(IMAGE_DB)
set out [open $::env(MARKS) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach prefix [split $::env(MARKED) ,] {
    if {[string match $prefix* $name]} {
      set box [$inst getBBox]
      puts $out "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr count
      break
    }
  }
}
close $out
puts "marked $count cells"
