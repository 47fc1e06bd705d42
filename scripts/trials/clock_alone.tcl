# Trial, not part of the flow: detailed-routes the clock nets alone on a global-routed database,
# with the guides of every other net set aside, and writes the result. Run for
# runs/clock_layers.rst on rel3's 5_1_grt.odb (make release at 4bb156b):
#   TRIAL_DB=.../release/5_1_grt.odb TRIAL_OUT=clock_alone.odb TRIAL_NETS=clock|trunk TRIAL_WINDOW=0|0.45 \
#       openroad -no_init -threads 8 -exit scripts/trials/clock_alone.tcl
# TRIAL_NETS=clock routes trunk and leaf nets together without blockages (TRIAL_WINDOW=0);
# TRIAL_NETS=trunk routes the trunk nets under flow/clock_route.tcl's M2-M4 blockages with
# pin windows of TRIAL_WINDOW um. The result is judged with make check-layout's script
# (CHECK_PARASITICS=placement, which also fails clock_skew for want of a SPEF).
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow clock_route.tcl]
foreach name {TRIAL_DB TRIAL_OUT TRIAL_NETS TRIAL_WINDOW} {
    if {![info exists ::env($name)]} {
        error "clock_alone: $name is not set"
    }
}
read_db $::env(TRIAL_DB)
set nets {}
foreach net [clock_preroute::clock_nets] {
    if {$::env(TRIAL_NETS) eq "clock" || ![clock_preroute::is_leaf $net]} {
        lappend nets $net
    }
}
set routing [dict create]
foreach net $nets {
    dict set routing [$net getName] 1
}
set others {}
foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $routing [$net getName]] && ![$net isSpecial]} {
        lappend others $net
    }
}
set saved [clock_preroute::set_aside $others]
set obstructions {}
if {$::env(TRIAL_WINDOW) > 0} {
    set ::clock_preroute::pin_window $::env(TRIAL_WINDOW)
    set obstructions [clock_preroute::trunk_blockages $nets]
}
set start [clock seconds]
detailed_route -output_drc [file rootname $::env(TRIAL_OUT)]_drc.rpt -droute_end_iter 64 -verbose 1
puts "clock_alone: [llength $nets] nets, detailed_route [expr {[clock seconds] - $start}] s"
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
clock_preroute::give_back $saved
write_db $::env(TRIAL_OUT)
