# Swaps the shapes of det_data[0] and det_data[1] in a copy of the LEF view, so that the bits no
# longer ascend from the west corner: check_lef_view must refuse it.
lassign $argv good bad
set handle [open $good]
set text [read $handle]
close $handle
set shapes {}
foreach bit {0 1} {
    if {![regexp "PIN det_data\\\[$bit\\\]\n(?:\[^\n\]*\n){4}\\s+(RECT\[^;\]*;)" $text -> rect]} {
        error "no shape for det_data\[$bit\] in $good"
    }
    lappend shapes $rect
}
set text [string map [list [lindex $shapes 0] @first@ [lindex $shapes 1] @second@] $text]
set text [string map [list @first@ [lindex $shapes 1] @second@ [lindex $shapes 0]] $text]
set handle [open $bad w]
puts -nonewline $handle $text
close $handle
