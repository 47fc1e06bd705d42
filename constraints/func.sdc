# CLOCKS
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name dsp_clk -period 1666.667 [get_ports dsp_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk dsp_clk}]

# TRANSITIONS
set_max_transition 150 [current_design]
set_max_transition 150 -data_path [all_clocks]
set_max_transition 75 -clock_path [all_clocks]

# TEST CONTROLS
# Functional mode: both clock muxes select the functional clocks and no scan shift runs.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan enable of the clock gates and scan flops is held low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the tester is idle and holds scan_clk and the scan inputs low.
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

# DERATES
source constraints/derate.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DSP STREAMS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dsp_clk]
set stream_inputs [get_ports {det_data[*] det_type[*] det_valid clu_ready}]
set stream_outputs [get_ports {det_ready clu_data[*] clu_type[*] clu_valid}]
set_input_delay {*}$outside -max 660 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 660 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# SCAN OUTPUTS
# In functional mode scan_out follows the last flop of each chain and has no receiver. Chains
# 0 to 6 hold core_clk flops and chain 7 dsp_clk flops.
set_output_delay 0 -clock core_clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay 0 -clock dsp_clk [get_ports {scan_out[7]}]
# Only the tester reads scan_out, in shift mode, where shift.sdc times it; in functional mode nothing receives it.
set_false_path -to [get_ports {scan_out[*]}]

# RESETS
# core_rst_n and dsp_rst_n assert asynchronously and are released through each domain's
# reset synchroniser, so their paths get a delay bound and no hold or removal check.
# dsp_rst_n also closes the stream ports as it falls, through its synchroniser's clear
# pins, so the timer follows preset and clear arcs and the bound covers dsp_rst_n to
# det_ready and clu_valid. core_rst_n reaches the ports only through a synchroniser.
# Each reset counts from its own clock only to give the bound a start.
set ::sta_preset_clear_arcs_enabled 1
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock dsp_clk [get_ports dsp_rst_n]
set resets [get_ports {core_rst_n dsp_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from $resets
# Asynchronous assertion, see above.
set_false_path -hold -from $resets

# CLOCK DOMAIN CROSSINGS
# core_clk and dsp_clk are asynchronous. Each crossing starts at a Gray-coded FIFO pointer or a
# single status bit and ends on the first stage of a synchroniser (sync_stage1), so it is
# bounded to one core_clk period without clock latency, and its hold check is dropped.
proc crossing_registers {pattern} {
    set registers [get_cells -quiet $pattern]
    if {[llength $registers] == 0} {
        error "func.sdc: no register matches $pattern"
    }
    return $registers
}

proc bound_crossing {from to} {
    # Asynchronous crossing into a synchroniser, see CLOCK DOMAIN CROSSINGS.
    set_max_delay 1250 -ignore_clock_latency -from $from -to $to
    # Asynchronous crossing into a synchroniser, see CLOCK DOMAIN CROSSINGS.
    set_false_path -hold -from $from -to $to
}

# A FIFO's storage rows are written on one clock and read on the other. A row is read only
# after its write pointer has passed the two synchroniser stages, so its paths into the read
# clock get the same bound as the pointers.
foreach {fifo read_clock} {u_det_fifo core_clk u_clu_fifo dsp_clk} {
    # Gray write pointer into the read side's synchroniser.
    bound_crossing [crossing_registers $fifo.write_gray*] [crossing_registers $fifo.u_write_gray_sync.sync_stage1*]
    # Gray read pointer into the write side's synchroniser.
    bound_crossing [crossing_registers $fifo.read_gray*] [crossing_registers $fifo.u_read_gray_sync.sync_stage1*]
    # Storage rows into the read clock, read only behind the synchronised write pointer.
    bound_crossing [crossing_registers $fifo.g_row*row_data*] [get_clocks $read_clock]
}

# Link handshake levels from dsp_clk into the core side's synchroniser.
bound_crossing [get_clocks dsp_clk] [crossing_registers u_link_core.*sync_stage1*]
# Link handshake levels and the core reset from core_clk into the dsp side's synchronisers.
bound_crossing [get_clocks core_clk] [crossing_registers u_link_dsp.*sync_stage1*]
