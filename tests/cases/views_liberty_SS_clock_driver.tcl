# Adds 25 ps to every clock-to-output delay in a copy of the slow Liberty view, as a clock port's
# driving cell counted into the view would: check_liberty_view must refuse it.
lassign $argv good bad
set handle [open $good]
set lines [split [read $handle] "\n"]
close $handle
set type ""
set group ""
set changed 0
set out {}
foreach line $lines {
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> group
    if {$type eq "rising_edge" && $group in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
        set line "$head[join [lmap value [split $numbers ,] {format %.5f [expr {$value + 25.0}]}] ,]$tail"
        incr changed
    }
    lappend out $line
}
if {!$changed} {
    error "no clock-to-output table in $good"
}
set handle [open $bad w]
puts -nonewline $handle [join $out "\n"]
close $handle
