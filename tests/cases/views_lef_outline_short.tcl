# Gives a copy of the LEF view a macro 4 um lower than the die: check_lef_view must refuse it.
lassign $argv good bad
set handle [open $good]
set text [read $handle]
close $handle
if {![regsub {SIZE 346.14 BY 174.15 ;} $text {SIZE 346.14 BY 170.15 ;} text]} {
    error "no SIZE 346.14 BY 174.15 in $good"
}
set handle [open $bad w]
puts -nonewline $handle $text
close $handle
