# scan clock
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 21 [get_clocks scan_clk]
set_clock_uncertainty -hold 5 [get_clocks scan_clk]

# design rules
set_max_transition 120 [current_design]
set_max_transition -clock_path 90 [get_clocks scan_clk]

# mode
# test_mode is high in shift, so the clock mux passes scan_clk to every register
set_case_analysis 1 [get_ports test_mode]
# scan_en gets no case, although it stays at 1 through the shift. A case on it
# disables the clock gates' unconditional CLK to GCLK arc, the only one that
# rises, and leaves every register behind a gate unclocked. Each scan flop is
# so timed on both SI and D at the scan clock, a superset of the shift paths.

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so they take 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
