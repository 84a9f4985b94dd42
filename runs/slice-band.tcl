# Figures of the slice's routed base under revision B's constraints, for the
# record of the slice floorplan: setup at SS, endpoints within 20 ps, pins over
# the slew limit, and the variance SRAMs' nets, routed wire against pin distance.
# Run in the place-and-route tool's shell with BAND_DB, BAND_SPEF, BAND_SDC,
# BAND_OUT and the Makefile's LIBS_SS and PLATFORM_DIR in the environment.
source [file dirname [info script]]/../flow/common/helpers.tcl
read_libraries SS
read_db $env(BAND_DB)
read_wire_values
read_spef $env(BAND_SPEF)
set clock_tree_built 1
read_sdc $env(BAND_SDC)
set_propagated_clock [all_clocks]

set out [open $env(BAND_OUT) w]
puts $out [format "setup_SS_ps             %.1f" [worst_slack -max]]
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 20 -format end
}
puts $out "endpoints_within_20ps   [regexp -all -line {\s[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \((MET|VIOLATED)\)\s*$} $text]"
puts $out "pins_over_slew_limit    [sta::max_slew_violation_count]"

# nets on the variance SRAMs' signal pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach kind {acc var} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32" || ![string match "*.u_$kind.*" [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set wire 0.0
  set span 0.0
  set long 0
  dict for {name net} $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set distance [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set length [expr {[$net getWire] eq "NULL" ? 0.0 : double([[$net getWire] getLength]) / $dbu}]
    set wire [expr {$wire + $length}]
    set span [expr {$span + $distance}]
    if {$length > 2 * $distance + 5} {
      incr long
    }
  }
  puts $out [format "%s_nets                %d, wire %.0f um, pin distance %.0f um, ratio %.2f, %d over twice their distance" \
    $kind [dict size $nets] $wire $span [expr {$wire / $span}] $long]
}
close $out
