# Timing model with the setup check of pix_valid made 0.5 ns tighter

set handle [open $::env(CASE_INPUT)]
set text [read $handle]
close $handle

# Raise the rising-input setup value of pix_valid
set pin [string first {pin("pix_valid")} $text]
set check [string first "timing_type : setup_rising;" $text $pin]
if {$pin < 0 || $check < 0 || ![regexp -indices -start $check {values\("([-0-9.]+)"\)} $text match value]} {
  error "changed_lib_arc: no setup check of pix_valid in $::env(CASE_INPUT)"
}
set old [string range $text {*}$value]
set new [format %.5f [expr {$old + 0.5}]]
set text [string replace $text {*}$value $new]

set handle [open $::env(CASE_OUTPUT) w]
puts -nonewline $handle $text
close $handle
puts "changed_lib_arc: pix_valid setup of a rising input from $old to $new ns"
