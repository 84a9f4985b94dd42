# Both modes are timed at SS for setup and at FF for hold, as sign-off times
# them, so that repairs see the scan shift paths too.
set scenes {func_SS func_FF shift_SS shift_FF}

# options that a level's hooks add to the setup repair on global routes
set grt_setup_options {}

proc load_design {name} {
  read_libraries SS
  read_libraries FF
  read_db $::env(BUILD_DIR)/$name.odb
  read_wire_values
  set_dont_use $::env(DONT_USE)
}

# Once the tree stands, the port budgets follow the registers' mean clock
# arrival, so the constraints are read again with clock_tree_built set. The
# scenes must stand before that, and the parasitics too, by which the register
# nearest the mean is chosen.
proc read_scenes {} {
  if {![info exists ::scenes_defined]} {
    foreach mode {func shift} {
      set_mode $mode
      foreach corner {SS FF} {
        define_scene ${mode}_$corner -mode $mode -liberty $::env(LIBS_$corner)
      }
    }
    set ::scenes_defined 1
  }
  foreach mode {func shift} {
    read_sdc -mode $mode $::env(SDC_[string toupper $mode])
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_scene func_SS
}

# Where a mode holds a port of CASE_PORTS constant (scan_en in func), the timer
# passes no slew along its buffer tree, but sign-off holds those nets to the
# slew limit with the slews that they really carry. Repairs see them with the
# case lifted and their paths false, so that only their slews change, and the
# constraints are read again after. A mode that leaves the port free (shift)
# is skipped, because reading the constraints again keeps the false path.
proc lift_case {} {
  foreach mode {func shift} {
    set_mode $mode
    foreach port [get_ports $::env(CASE_PORTS)] {
      if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ni {0 1}} continue
      unset_case_analysis $port
      set_false_path -from $port
    }
  }
  set_scene func_SS
}

proc repair_case_trees {} {
  lift_case
  repair_design
  read_scenes
}

proc timing_figures {figures} {
  foreach scene $::scenes {
    dict set figures "${scene}_setup_ps" [format %.1f [worst_slack -max -scene $scene]]
    dict set figures "${scene}_hold_ps" [format %.1f [worst_slack -min -scene $scene]]
  }
  dict set figures setup_tns_ps [format %.1f [total_negative_slack -max]]
  dict set figures hold_tns_ps [format %.1f [total_negative_slack -min]]
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures cap_violations [sta::max_capacitance_violation_count]
  dict set figures fanout_violations [sta::max_fanout_violation_count]
  lift_case
  dict set figures case_tree_slew_violations [sta::max_slew_violation_count]
  read_scenes
  return $figures
}

# cells without taps, fill and macros; hold and tree buffers by their names
proc cell_figures {figures} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set slvt 0
  set area 0.0
  set kinds {hold 0 clock 0}
  set kind_area {hold 0.0 clock 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    foreach {kind pattern} {hold hold* clock clkbuf_*} {
      if {[string match $pattern [$inst getName]]} {
        dict incr kinds $kind
        dict set kind_area $kind [expr {[dict get $kind_area $kind] + $cell_area}]
      }
    }
  }
  dict set figures cells $count
  dict set figures cell_area_um2 [format %.1f $area]
  dict set figures slvt_pct [format %.1f [expr {100.0 * $slvt / $count}]]
  foreach kind {hold clock} {
    dict set figures "${kind}_buffers" [dict get $kinds $kind]
    dict set figures "${kind}_buffer_area_pct" [format %.2f [expr {100.0 * [dict get $kind_area $kind] / $area}]]
  }
  return $figures
}

# latency of the registers and of the SRAMs, and the worst slew on the tree
proc clock_figures {figures} {
  set sinks [all_registers -clock_pins]
  set tree_pins $sinks
  foreach cell [get_cells clkbuf_*] {
    lappend tree_pins {*}[get_pins -of_objects $cell]
  }
  set gates {}
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match ICG* $master]} continue
    dict incr gates $master
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in {CLK GCLK}} {
        lappend tree_pins $pin
      }
    }
  }
  dict set figures clock_gates $gates

  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }

  # the timer's properties answer for the first scene only, so the latency of
  # each corner is read from its arrival report
  foreach scene {func_SS func_FF} {
    set registers {}
    set macros {}
    foreach pin $sinks {
      with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
      if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} continue
      if {[get_property [get_cells -of_objects $pin] ref_name] in $blocks} {
        lappend macros $arrival
      } else {
        lappend registers $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    dict set figures "latency_${scene}_ps" [format "%.1f to %.1f, mean %.1f" \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean]
    dict set figures "sram_latency_${scene}_ps" [format "%.1f to %.1f" \
      [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }

  set worst 0.0
  foreach pin $tree_pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  dict set figures tree_slew_SS_ps [format %.1f $worst]
  return $figures
}

# worst slack at a pin over every scene
proc pin_slack {pin side} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -to $pin -scenes $::scenes -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold repair can leave a load under the margin when its net also feeds a
# branch that misses setup, even where the load itself has setup slack to
# spare. Each endpoint so left gets cells of its own in front of its pin, one
# at a time, each the first of the list that keeps the pin's own setup slack
# at the setup margin. The cells are named like the repair's, so the
# hold-buffer figures count them.
proc mend_hold {hold_margin setup_margin cells} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -scenes $::scenes -slack_max $hold_margin \
                 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {![get_property $pin is_port] && $pin ni $pins} {
      lappend pins $pin
    }
  }

  set added 0
  foreach pin $pins {
    for {set step 0} {$step < 4} {incr step} {
      set hold [pin_slack $pin min]
      if {$hold >= $hold_margin} break
      set kept 0
      foreach cell $cells {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold -net_name hold]
        estimate_parasitics -global_routing
        if {[pin_slack $pin max] >= $setup_margin && [pin_slack $pin min] > $hold} {
          set kept 1
          incr added
          break
        }
        remove_buffers $buffer
        estimate_parasitics -global_routing
      }
      if {!$kept} break
    }
    puts [format "mend_hold: %s hold %.1f setup %.1f" [get_full_name $pin] [pin_slack $pin min] [pin_slack $pin max]]
  }
  estimate_parasitics -global_routing
  return $added
}
