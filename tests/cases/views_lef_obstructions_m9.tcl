# Obstructs M9 over the whole block in a copy of the LEF view, which would keep the chip grid off
# the supply pins: check_lef_view must refuse it.
lassign $argv good bad
set handle [open $good]
set text [read $handle]
close $handle
if {![regsub {(\n    LAYER M8 ;\n     RECT[^\n]*\n)} $text "\\1    LAYER M9 ;\n     RECT  0 0 346.14 173.459 ;\n" text]} {
    error "no M8 obstruction in $good"
}
set handle [open $bad w]
puts -nonewline $handle $text
close $handle
