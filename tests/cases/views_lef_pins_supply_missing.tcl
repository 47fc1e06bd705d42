# Removes the VDD pin from a copy of the LEF view: check_lef_view must refuse it.
lassign $argv good bad
set handle [open $good]
set text [read $handle]
close $handle
if {![regsub {\n  PIN VDD\n.*?\n  END VDD\n} $text "\n" text]} {
    error "no VDD pin in $good"
}
set handle [open $bad w]
puts -nonewline $handle $text
close $handle
