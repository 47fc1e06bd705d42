# Removes the hold check of det_valid from a copy of the slow Liberty view: check_liberty_view
# must refuse it.
lassign $argv good bad
set handle [open $good]
set text [read $handle]
close $handle
set pattern {(\n    pin\("det_valid"\) \{\n(?:[^\n]*\n){2})      timing\(\) \{\n        related_pin : "dsp_clk";\n        timing_type : hold_rising;\n(?:        [^\n]*\n)*?      \}\n}
if {![regsub $pattern $text {\1} text]} {
    error "no hold check of det_valid in $good"
}
set handle [open $bad w]
puts -nonewline $handle $text
close $handle
