# SUPPLIES
# Buffers and ties added by repair are on no supply net until global_connect runs again;
# ORFS itself does that only in its final report.
global_connect

# LONG WIRES
# The flow's repair_design splits a wire only beyond what its strongest buffer can drive, which
# left 374 ps transitions at scan_out pins at the end of 230 um wires. Wires above 100 um are
# split here, with the test controls' case analysis lifted as in resize_pre.tcl.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en scan_clk scan_in[*]}]
repair_design -max_wire_length 100
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk scan_in[*]}]
detailed_placement
global_connect
