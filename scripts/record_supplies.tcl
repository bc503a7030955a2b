# Supply of each instance

set database $::env(RECORD_DB)
set output $::env(RECORD_OUTPUT)
file delete -force $output

puts "record_supplies: reading $database"
if {[catch {read_db $database} message]} {
  puts "record_supplies: FAIL, cannot read $database: $message"
  exit 1
}

# Name each instance as the power table does, without escapes
set table [open $output.new w]
puts $table "instance\tkind\tsupply"
set counts {}
set problems 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "POWER"} {
      continue
    }
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
  }
  set nets [lsort -unique $nets]

  # A cell must draw from exactly one supply for its power to be split
  if {[llength $nets] != 1 || $nets eq "nothing"} {
    incr problems
    if {$problems <= 20} {
      puts "record_supplies: $name has its power pins on [expr {[llength $nets] ? [join $nets {, }] : {no net}}]"
    }
    continue
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $table "$name\t$kind\t$nets"
  dict incr counts "$kind $nets"
}
close $table

dict for {key count} $counts {
  puts "record_supplies: $count instances of kind [lindex $key 0] on [lindex $key 1]"
}
if {$problems > 0} {
  file delete $output.new
  puts "record_supplies: FAIL, $problems instances without one supply"
  exit 1
}
file rename -force $output.new $output
puts "record_supplies: wrote $output"
