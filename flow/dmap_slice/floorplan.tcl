set core_width  $env(CORE_WIDTH)
set core_height $env(CORE_HEIGHT)
set halo        $env(MACRO_HALO)

# outline and rows
# The pins lie in a strip above the core. The row on the south edge goes, so
# that the rails under it stay inside the die.
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $env(SLICE_WIDTH) $env(SLICE_HEIGHT)] \
  -core_area [list 0 0 $core_width $core_height]
foreach row [[ord::get_db_block] getRows] {
  if {[[$row getBBox] yMin] == 0} {
    odb::dbRow_destroy $row
  }
}

# tracks
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# symbol buffer
# Two banks stand on each side edge, one on the other, with their pins facing
# the core. Banks 0 and 1 lie west and are mirrored. The upper bank stands a
# small gap above the lower, since abutted macros put the VDD stripe of one
# 48 nm from the VSS stripe of the other on M4, closer than the rules allow.
set buffer_width $env(BUFFER_SRAM_WIDTH)
set sram_height  $env(SRAM_HEIGHT)
set upper_y [expr {$sram_height + $env(SRAM_STACK_GAP)}]
set east_x [expr {$core_width - $buffer_width}]

place_macro -macro_name {u_symbol_buffer.g_bank[0].u_sram.u_macro} -location [list 0 0] -orientation MY
place_macro -macro_name {u_symbol_buffer.g_bank[1].u_sram.u_macro} -location [list 0 $upper_y] -orientation MY
place_macro -macro_name {u_symbol_buffer.g_bank[2].u_sram.u_macro} -location [list $east_x 0] -orientation R0
place_macro -macro_name {u_symbol_buffer.g_bank[3].u_sram.u_macro} -location [list $east_x $upper_y] -orientation R0

# variance map
# Each bank's VAR and ACC macros stand back to back on the south edge, so that
# both pin columns face open core. Bank 0 (VAR west of ACC) lies at a third of
# the width and bank 1 (ACC west of VAR) at two thirds, so both ACC columns face
# the feedback logic between the pairs. The second macro of a pair stands one
# grid step east of the first, and the two macros' M4 supply stripes meet end to
# end on the same nets.
set variance_width $env(VARIANCE_SRAM_WIDTH)
set pair_step      $env(VARIANCE_PAIR_STEP)
set pair_width     [expr {$pair_step + $variance_width}]
# pairs start on a multiple of 0.432 um, where sites and M5 tracks meet
set step           0.432

foreach bank {0 1} center $env(VARIANCE_PAIR_CENTERS) {
  set west_x [expr {$step * round(($core_width * $center - $pair_width / 2) / $step)}]
  set east_x [expr {$west_x + $pair_step}]
  if {$bank == 0} {
    set order {u_var u_acc}
  } else {
    set order {u_acc u_var}
  }
  place_macro -macro_name "u_variance_map.g_bank\[$bank\].[lindex $order 0].u_macro" -location [list $west_x 0] -orientation R0
  place_macro -macro_name "u_variance_map.g_bank\[$bank\].[lindex $order 1].u_macro" -location [list $east_x 0] -orientation MY
}
