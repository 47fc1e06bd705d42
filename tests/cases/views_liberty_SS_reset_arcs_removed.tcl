# Removes the dsp_rst_n arcs from a copy of the slow Liberty view, as a view that lost the reset's
# path through the synchroniser's clear pin would be: check_liberty_view must refuse it.
lassign $argv good bad
set handle [open $good]
set text [read $handle]
close $handle
set pattern {\n      timing\(\) \{\n        related_pin : "dsp_rst_n";\n        timing_type : combinational;\n(?:        [^\n]*\n)*?      \}(?=\n)}
set removed [regsub -all $pattern $text {} text]
if {!$removed} {
    error "no combinational dsp_rst_n arc in $good"
}
set handle [open $bad w]
puts -nonewline $handle $text
close $handle
