source $env(COMMON)/helpers.tcl
source $env(COMMON)/closing.tcl
source $env(PNR_HOOKS)

load_design cts
set clock_tree_built 1
estimate_like_extraction $env(EXTRACTION_RULES)
estimate_parasitics -placement
read_scenes
source_hook grt.tcl

# layers
# Signals stay between the bottom routing layer and the slice's top layer, and
# the trunks of the tree on the layers that its wires were estimated on.
set_routing_layers -signal $env(ROUTING_LAYERS) -clock [join $env(CLOCK_LAYERS) -]
set_global_routing_layer_adjustment $env(ROUTING_LAYERS) $env(ROUTING_ADJUSTMENT)

# A route that ends with overflow stops the flow here. The report lists the
# gcells that take more than their adjusted capacity.
set congestion [report_file grt_congestion]
global_route -congestion_report_file $congestion

set antennas [check_antennas -report_file [report_file grt_antenna]]
if {$antennas > 0} {
  repair_antennas -ratio_margin 10
  set antennas [check_antennas -report_file [report_file grt_antenna]]
}

# repair on the global routes, which are routed again where cells changed
estimate_parasitics -global_routing
dict set figures routed_only_setup_ps [format %.1f [worst_slack -max -scene func_SS]]
dict set figures routed_only_hold_ps [format %.1f [worst_slack -min -scene func_FF]]

global_route -start_incremental
repair_case_trees
repair_timing -setup -setup_margin $env(SETUP_MARGIN) {*}$grt_setup_options
repair_timing -hold -hold_margin $env(HOLD_MARGIN)

# A setup repair that costs hold slack is taken back whole (RSZ-9930), which
# left a slice at -160 ps where the repair had reached +8 ps. With hold
# repaired, a second round can keep its gains.
if {[worst_slack -max -scene func_SS] < 0} {
  repair_timing -setup -setup_margin $env(SETUP_MARGIN) {*}$grt_setup_options
  repair_timing -hold -hold_margin $env(HOLD_MARGIN)
}
if {[info exists hold_mend_cells]} {
  dict set figures hold_mends [mend_hold $env(HOLD_MARGIN) $env(SETUP_MARGIN) $hold_mend_cells]
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

estimate_parasitics -global_routing
set paths [report_file grt_paths]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

set crowded 0
if {[file exists $congestion]} {
  set file [open $congestion]
  set crowded [regexp -all -line {^violation type:} [read $file]]
  close $file
}
dict set figures overflow 0
dict set figures gcells_over_adjusted_capacity $crowded
dict set figures antenna_violations $antennas
set figures [clock_figures [cell_figures [timing_figures $figures]]]
write_figures [report_file grt] $figures
save_stage grt
