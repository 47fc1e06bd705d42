# Divides every delay and constraint of a copy of the slow Liberty view by the aged slow factor
# 1.113, as a view written without the derates would be: check_liberty_view must refuse it.
lassign $argv good bad
set handle [open $good]
set lines [split [read $handle] "\n"]
close $handle
set group ""
set changed 0
set out {}
foreach line $lines {
    regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> group
    if {$group in {cell_rise cell_fall rise_constraint fall_constraint} && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
        set line "$head[join [lmap value [split $numbers ,] {format %.5f [expr {$value / 1.113}]}] ,]$tail"
        incr changed
    }
    lappend out $line
}
if {!$changed} {
    error "no delay table in $good"
}
set handle [open $bad w]
puts -nonewline $handle [join $out "\n"]
close $handle
