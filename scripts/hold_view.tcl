foreach name {HOLD_DB HOLD_SPEF HOLD_ROLE HOLD_MODE HOLD_LIMIT HOLD_OUT FLOW_VARS} {
    if {![info exists ::env($name)]} {
        error "hold_view: $name is not set"
    }
}
source $::env(FLOW_VARS)
set libs [expr {$::env(HOLD_ROLE) eq "fast" ? $::env(BC_NLDM_LIB_FILES) : $::env(WC_NLDM_LIB_FILES)}]
foreach file [concat $libs $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
}
read_db $::env(HOLD_DB)
set ::env(SIGNOFF_ROLE) $::env(HOLD_ROLE)
set ::clock_tree_built 1
read_spef $::env(HOLD_SPEF)
read_sdc constraints/$::env(HOLD_MODE).sdc
set_propagated_clock [all_clocks]
# The kit's libraries give time in ps, in which slacks are read and written here.
set limit $::env(HOLD_LIMIT)
set out [open $::env(HOLD_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
    puts $out "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
    incr count
}
close $out
puts "hold_view: $count endpoints under $::env(HOLD_LIMIT) ps, worst [format %.2f [sta::worst_slack -min]] ps"
