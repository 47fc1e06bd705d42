# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# TRANSITIONS
set_max_transition 150 [current_design]
set_max_transition 150 -data_path [all_clocks]
set_max_transition 75 -clock_path [all_clocks]

# TEST CONTROLS
# Shift mode: both clock muxes select scan_clk, so one clock reaches both domains.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the functional clocks are held low by the tester.
set_case_analysis 0 [get_ports {core_clk dsp_clk}]

# DERATES
source constraints/derate.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# TESTER PORTS
# The tester gets 30% of the shift period on each side. The stream ports are quiet during
# shift and are timed the same way, against scan_clk.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_en scan_in[*] det_data[*] det_type[*] det_valid clu_ready}]
set tester_outputs [get_ports {scan_out[*] det_ready clu_data[*] clu_type[*] clu_valid}]
set_input_delay {*}$outside -max 3000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 3000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs

# RESETS
# Both resets stay released during shift, and they assert asynchronously in any case, so
# their paths get a delay bound and no hold or removal check, as in functional mode.
set resets [get_ports {core_rst_n dsp_rst_n}]
set_input_delay 0 -clock scan_clk $resets
set_max_delay 1250 -ignore_clock_latency -from $resets
# Asynchronous assertion, see above.
set_false_path -hold -from $resets
# The tester holds both resets released while it shifts, so no reset edge reaches the
# stream ports in this mode. func.sdc bounds dsp_rst_n to det_ready and clu_valid.
set_false_path -from $resets -to $tester_outputs
