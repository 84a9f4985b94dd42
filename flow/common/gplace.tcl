source $env(COMMON)/helpers.tcl
source $env(COMMON)/scan_stitch.tcl

load_stage scan
read_sdc $env(SDC_FUNC)
source_hook gplace.tcl

global_placement -timing_driven -density $env(PLACE_DENSITY)

# scan chains by place
stitch_chains
set lengths [trace_chains]

# port buffers, and repair of slew, capacitance and fanout
# The ports that func holds by case analysis (CASE_PORTS) switch in the other
# modes, so they get a port buffer and a buffer tree all the same.
estimate_parasitics -placement
foreach port $env(CASE_PORTS) {
  insert_buffer -buffer_cell $env(PORT_BUFFER) -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}
buffer_ports -inputs -outputs

# Each port's net keeps its port buffer as its only load. The setup repairs
# would otherwise move a load in front of the buffer (rst_n of the slice met an
# AND gate so), and sign-off wants a buffer at every port.
set block [ord::get_db_block]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  [[$block findBTerm [get_full_name $port]] getNet] setDoNotTouch 1
}
repair_design -case_ports

# setup repair against ideal clocks, ahead of the tree
repair_timing -setup

set out [open [report_file gplace] w]
puts $out "scan chains [join $lengths { }]"
close $out
save_stage gplace
