# Abstract with one signal pin moved along its edge

set handle [open $::env(CASE_INPUT)]
set text [read $handle]
close $handle

# Move the first signal pin's rectangle 10 um along the edge it lies on
if {![regexp {PIN (\S+)\n    DIRECTION \S+ ;\n    USE SIGNAL ;\n    PORT\n      LAYER (\S+) ;\n        RECT  (\S+) (\S+) (\S+) (\S+) ;} \
    $text match pin layer left bottom right top]} {
  error "moved_lef_pin: no signal pin in $::env(CASE_INPUT)"
}
set vertical [expr {$left == 0 || $right == [lindex [regexp -inline {SIZE (\S+) BY} $text] 1]}]
if {$vertical} {
  set moved [format "RECT  %s %g %s %g ;" $left [expr {$bottom + 10}] $right [expr {$top + 10}]]
} else {
  set moved [format "RECT  %g %s %g %s ;" [expr {$left + 10}] $bottom [expr {$right + 10}] $top]
}
set start [string first $match $text]
set rectangle [string first "RECT  $left $bottom $right $top ;" $text $start]
set text [string replace $text $rectangle [expr {$rectangle + [string length "RECT  $left $bottom $right $top ;"] - 1}] $moved]

set handle [open $::env(CASE_OUTPUT) w]
puts -nonewline $handle $text
close $handle
puts "moved_lef_pin: moved $pin on $layer from ($left $bottom) by 10 um"
