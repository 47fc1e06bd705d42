# Moves det_data[3] from M5 to M4 in a copy of the LEF view: check_lef_view must refuse it.
lassign $argv good bad
set handle [open $good]
set text [read $handle]
close $handle
if {![regsub {(PIN det_data\[3\]\n(?:[^\n]*\n){3}\s+LAYER )M5} $text {\1M4} text]} {
    error "no M5 layer for det_data\[3\] in $good"
}
set handle [open $bad w]
puts -nonewline $handle $text
close $handle
