# Canonical order of a Liberty model's timing groups, so that make views writes the same bytes
# from the same database in every run. OpenSTA's write_timing_model lists a pin's timing groups
# in an order that can change from one session to the next where a pin has arcs of two clocks
# (core_clk's and dsp_clk's groups at core_rst_n and clu_data, for one); each run of
# consecutive timing() groups at one level is sorted by related pin, timing type, timing sense
# and then the group's own text. Nothing else is changed.
#
# Sourced by scripts/write_liberty_view.tcl (proc liberty_order). Alone:
#   tclsh scripts/liberty_order.tcl IN.lib OUT.lib

proc liberty_order_key {group} {
    set related ""
    set type ""
    set sense ""
    regexp {related_pin : "([^"]*)";} $group -> related
    regexp {timing_type : (\w+);} $group -> type
    regexp {timing_sense : (\w+);} $group -> sense
    return [list $related $type $sense $group]
}

proc liberty_order {text} {
    set lines [split $text "\n"]
    set count [llength $lines]
    set out {}
    set i 0
    while {$i < $count} {
        set line [lindex $lines $i]
        if {![regexp {^(\s*)timing\(\) \{\s*$} $line -> indent]} {
            lappend out $line
            incr i
            continue
        }
        # A run of timing groups at this indentation.
        set groups {}
        while {$i < $count && [regexp {^(\s*)timing\(\) \{\s*$} [lindex $lines $i] -> next] && $next eq $indent} {
            set depth 0
            set group {}
            while {1} {
                if {$i >= $count} {
                    error "liberty_order: a timing group is not closed"
                }
                set line [lindex $lines $i]
                incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
                lappend group $line
                incr i
                if {$depth == 0} {
                    break
                }
            }
            lappend groups [join $group "\n"]
        }
        set keyed [lmap group $groups {liberty_order_key $group}]
        foreach entry [lsort -index 0 [lsort -index 1 [lsort -index 2 [lsort -index 3 $keyed]]]] {
            lappend out [lindex $entry 3]
        }
    }
    return [join $out "\n"]
}

if {[info exists argv0] && [file tail $argv0] eq "liberty_order.tcl"} {
    if {[llength $argv] != 2} {
        puts stderr "usage: tclsh scripts/liberty_order.tcl IN.lib OUT.lib"
        exit 2
    }
    lassign $argv in_path out_path
    set handle [open $in_path r]
    set text [read $handle]
    close $handle
    set handle [open $out_path w]
    puts -nonewline $handle [liberty_order $text]
    close $handle
}
