source $env(COMMON)/helpers.tcl
source $env(COMMON)/closing.tcl
source $env(PNR_HOOKS)

load_design grt
set clock_tree_built 1
estimate_like_extraction $env(EXTRACTION_RULES)
estimate_parasitics -global_routing
read_scenes
source_hook drt.tcl

set_routing_layers -signal $env(ROUTING_LAYERS) -clock [join $env(CLOCK_LAYERS) -]
lassign [split $env(ROUTING_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [report_file drt_route_drc]

# repair on extracted wires, ahead of the fill, to the routed slew target
foreach mode {func shift} {
  set_mode $mode
  set_max_transition $env(ROUTED_SLEW) [current_design]
}
set_scene func_SS
lift_case
repair_routed $env(SETUP_MARGIN) $env(HOLD_MARGIN) $env(EXTRACTION_RULES)
read_scenes

# fill
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose

# The router checks the final wires with the fill in place. Its markers stay
# in the report and do not stop the flow, so that sign-off sees them too.
set markers [report_file drt_drc]
drt::check_drc -output_file $markers
set file [open $markers]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file

# The database is written before extraction, which drops the router's
# patches. The threshold recovery reads it with this stage's parasitics.
set block [ord::get_db_block]
write_db $env(BUILD_DIR)/drt.odb.new

# timing on extracted wires
extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
write_spef $env(BUILD_DIR)/drt.spef
read_spef $env(BUILD_DIR)/drt.spef
set paths [report_file drt_paths]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

set dbu [$block getDbUnitsPerMicron]
set length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr length [[$net getWire] getLength]
  }
}
dict set figures drc_violations $violations
dict set figures wire_length_um [format %.0f [expr {double($length) / $dbu}]]
set figures [clock_figures [cell_figures [timing_figures $figures]]]
write_figures [report_file drt] $figures
file rename -force $env(BUILD_DIR)/drt.odb.new $env(BUILD_DIR)/drt.odb
