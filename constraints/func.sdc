# Functional mode of softshell_dce (ps, fF)

# clk
# The grade is 1.1 GHz. The 1.0 GHz bin is timed on the same layout with FUNC_PERIOD_PS set to 1000.
set func_period [expr {[info exists ::env(FUNC_PERIOD_PS)] ? $::env(FUNC_PERIOD_PS) : 909}]
create_clock -name clk -period $func_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan held off
# scan_en is 0 in mission mode, so the scan data inputs and the clock-gate test enables are inactive.
set_case_analysis 0 [get_ports scan_en]

# Loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
# The cell derate does not reach the SRAM's setup and hold checks, so they get one of their own. Both are
# 10% larger, and the hold check takes the early factor, so 0.90 there would shrink it.
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream and test inputs
set stream_in [get_ports {in_valid in_data[*] out_ready scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $stream_in
set_input_delay {*}$outside -min 0 $stream_in

# Output stream and test outputs
set stream_out [get_ports {in_ready out_valid out_data[*] out_first out_last scan_out[*]}]
set_output_delay {*}$outside -max 450 $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# Asynchronous reset
# rst_n has no clock at the port and is sampled only by the first synchronizer flop, so its wire there is
# bounded instead of budgeted. The zero input delay only gives the path a start clock for the bound below,
# so it names the clock without a reference pin: measured from a register's clock arrival it would spend the
# tree's latency out of the 300 ps bound. Hold is cut because the second flop absorbs a sample taken in the
# wrong cycle.
set_input_delay -clock clk 0 [get_ports rst_n]
set reset_capture [get_pins -hierarchical *sync1*/D]
if {[llength $reset_capture] != 1} { error "expected one first synchronizer flop, found [llength $reset_capture]" }
set_max_delay 300 -ignore_clock_latency -from [get_ports rst_n] -to $reset_capture
set_false_path -hold -from [get_ports rst_n] -to $reset_capture
