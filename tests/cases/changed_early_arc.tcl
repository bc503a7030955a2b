# Early timing model with the clock-to-output arc of vrd_valid made 0.5 ns earlier

set handle [open $::env(CASE_INPUT)]
set text [read $handle]
close $handle

# Lower the rising clock-to-output table of vrd_valid
set pin [string first {pin("vrd_valid")} $text]
set arc [string first "cell_rise(" $text $pin]
if {$pin < 0 || $arc < 0 || ![regexp -indices -start $arc {values\("([-0-9.,]+)"\)} $text match values]} {
  error "changed_early_arc: no clock-to-output arc of vrd_valid in $::env(CASE_INPUT)"
}
set old [string range $text {*}$values]
set new [join [lmap value [split $old ,] {format %.5f [expr {$value - 0.5}]}] ,]
set text [string replace $text {*}$values $new]

set handle [open $::env(CASE_OUTPUT) w]
puts -nonewline $handle $text
close $handle
puts "changed_early_arc: vrd_valid rising clock-to-output table from $old to $new ns"
