source $env(COMMON)/helpers.tcl
source $env(COMMON)/closing.tcl
source $env(PNR_HOOKS)

set in  $env(ECO_IN)
set out $env(ECO_OUT)
set started [clock seconds]
set step_start $started
set steps {}

proc eco_file {name} {
  return $::out/$name
}

proc step_done {name} {
  set now [clock seconds]
  lappend ::steps $name [expr {$now - $::step_start}]
  set ::step_start $now
}

# worst slacks and limit misses after each step, into the log and eco_steps.rpt
proc progress {name} {
  set line [format "%-14s setup %7.1f ps  hold %6.1f ps  slew %4d  cap %3d" $name \
    [worst_slack -max -scene func_SS] [expr {min([worst_slack -min -scene func_FF], [worst_slack -min -scene shift_FF])}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts "eco: $line"
  set file [open [eco_file eco_steps.rpt] a]
  puts $file $line
  close $file
}

proc report_paths {name} {
  set path [eco_file $name.rpt]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $path
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}

# the repairs aim below the constraints' slew limit
proc slew_target {} {
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
  }
  set_scene func_SS
}

# A slew miss on a wire that exists is mended first by a larger driver of the
# same function and threshold, which adds no net. The router leads some wires
# round the SRAMs' pin channels, and a buffer put on such a wire gets a detour
# of its own that the repair's estimate does not foresee.
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The kit's delay cells HB1 to HB4 are one family of buffers.
proc cell_family {name} {
  if {[regexp {^HB[0-9]xp67_ASAP7_75t_} $name]} {
    return HB
  }
  if {[regexp {^(.*)x[0-9p]+[A-Za-z]*_ASAP7_75t_} $name -> family]} {
    return $family
  }
  return ""
}

proc larger_cells {master} {
  set family [cell_family $master]
  if {$family eq "" || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set cells {}
  foreach lib_cell [get_lib_cells -quiet */${family}*x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {[dict exists $cells $name] || [get_property $lib_cell dont_use]} continue
    if {[cell_family $name] ne $family} continue
    set other_area [get_property $lib_cell area]
    if {$other_area > $area} {
      dict set cells $name $other_area
    }
  }
  return [lmap pair [lsort -real -index 1 [lmap {name area} $cells {list $name $area}]] {lindex $pair 0}]
}

proc upsize_driver {block net target} {
  set driver ""
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    return 0
  }
  set name [get_full_name [get_cells -of_objects $driver]]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  set best $master
  set best_slew [net_slew $net]
  foreach cell [larger_cells $master] {
    if {[catch {replace_cell $name $cell}]} continue
    set slew [net_slew $net]
    if {$slew < 0.95 * $best_slew} {
      set best $cell
      set best_slew $slew
    }
    if {$slew <= $target} break
  }
  if {[[$inst getMaster] getName] ne $best} {
    replace_cell $name $best
  }
  return [expr {$best ne $master}]
}

proc upsize_slew_drivers {target} {
  set block [ord::get_db_block]
  set total 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set seen {}
    set count 0
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      incr count [upsize_driver $block $net $target]
    }
    incr total $count
    if {$count == 0} break
  }
  puts "eco: $total drivers upsized for slew"
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    set driver ""
    if {$pin ne ""} {
      foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} {
          set driver "[get_full_name $other] [get_property [get_cells -of_objects $other] ref_name]"
        }
      }
    }
    puts [format "eco: slew left at %s %.1f ps, driven by %s" $name [get_property $pin slew_max] $driver]
  }
  return $total
}

# A wire that the router led round a crowded band keeps its slew miss with
# any driver. Its net gets a buffer at the far side of the detour, where the
# wire turns back, so that each half runs where the first one ran.
proc buffer_detours {block cell reach} {
  set count 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getWire] eq "NULL"} continue
    if {[dict exists $::buffered [$net getName]]} continue
    set pins [pin_box $net]
    if {$pins eq ""} continue
    lassign $pins x0 y0 x1 y1
    set wire [[$net getWire] getBBox]
    set sides [list \
      [expr {[$wire yMax] - $y1}] [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMax]] \
      [expr {$y0 - [$wire yMin]}] [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin]] \
      [expr {[$wire xMax] - $x1}] [list [$wire xMax] [expr {([$wire yMin] + [$wire yMax]) / 2}]] \
      [expr {$x0 - [$wire xMin]}] [list [$wire xMin] [expr {([$wire yMin] + [$wire yMax]) / 2}]]]
    set far 0
    foreach {extent point} $sides {
      if {$extent > $far} {
        set far $extent
        set apex $point
      }
    }
    if {$far < $reach} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double([lindex $apex 0]) / $dbu}] [expr {double([lindex $apex 1]) / $dbu}]]
    # registers and macros on the net are held, and let go for the insertion
    set held {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isDoNotTouch]} {
        [$iterm getInst] setDoNotTouch 0
        lappend held [$iterm getInst]
      }
    }
    set failed [catch {insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
                         -buffer_name eco_detour -net_name eco_detour} message]
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    if {$failed} {
      puts "eco: no buffer on [$net getName]: $message"
      continue
    }
    dict set ::buffered [$net getName] 1
    incr count
  }
  puts "eco: $count detoured nets buffered where they turn"
  return $count
}

proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc is_fill {master} {
  return [string match CORE_SPACER [$master getType]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The tree runs from the clocks' ports through buffers, inverters and muxes to
# the clock pins of registers, macros and blocks, and through each clock gate
# from CLK to GCLK.
proc clock_network {block} {
  set ports {}
  foreach mode {func shift} {
    set_mode $mode
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend ports [get_full_name $source]
      }
    }
  }
  set_scene func_SS
  set todo {}
  foreach port [lsort -unique $ports] {
    lappend todo [[$block findBTerm $port] getNet]
  }
  set nets {}
  set cells {}
  set sinks {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict set sinks [$inst getName] 1
        continue
      }
      set gate [$master findMTerm GCLK]
      if {$gate eq "NULL" && [$master findMTerm CLK] ne "NULL"} {
        dict set sinks [$inst getName] 1
        continue
      }
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return [list [dict keys $nets] [dict keys $cells] [dict keys $sinks]]
}

# The network is held for the repairs, dont_touch and locked in place, since
# the repairs move cells to make room, and let go before the database is
# written, so that it keeps the flags it had.
proc hold_clock_network {block network flag} {
  lassign $network nets cells sinks
  set held {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch] != $flag} {
      $net setDoNotTouch $flag
      lappend held $net
    }
  }
  foreach name [concat $cells $sinks] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[$inst isDoNotTouch] != $flag} {
      $inst setDoNotTouch $flag
      lappend held $inst
    }
    if {$flag && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held [list $inst PLACED]
    }
  }
  return $held
}

proc let_go {held} {
  foreach object $held {
    if {[llength $object] == 2} {
      [lindex $object 0] setPlacementStatus [lindex $object 1]
    } else {
      $object setDoNotTouch 0
    }
  }
}

# One line a cell, of the layout that the ECO started from, which every round
# is judged against.
proc write_start {path block network} {
  set file [open $path w]
  foreach inst [$block getInsts] {
    if {[is_fill [$inst getMaster]]} continue
    puts $file [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  lassign $network nets cells sinks
  foreach name $nets {
    puts $file [list clock_net $name [net_pins [$block findNet $name]]]
  }
  foreach name $cells {
    puts $file [list clock_cell $name]
  }
  foreach name $sinks {
    puts $file [list clock_sink $name]
  }
  close $file
}

proc read_start {path} {
  set file [open $path]
  set cells {}
  set nets {}
  set tree {}
  set sinks {}
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      cell       { dict set cells [lindex $line 1] [lrange $line 2 4] }
      clock_net  { dict set nets [lindex $line 1] [lindex $line 2] }
      clock_cell { lappend tree [lindex $line 1] }
      clock_sink { lappend sinks [lindex $line 1] }
    }
  }
  close $file
  return [list $cells $nets $tree $sinks]
}

# a round that leaves misses is judged by their sum, in ps and counts
proc misses {figures} {
  set sum 0.0
  foreach key [dict keys $figures *_ps] {
    if {[regexp {_(setup|hold)_ps$} $key]} {
      set sum [expr {$sum + max(0.0, -[dict get $figures $key])}]
    }
  }
  foreach key {slew_violations cap_violations case_tree_slew_violations} {
    set sum [expr {$sum + [dict get $figures $key]}]
  }
  return $sum
}

# start
read_libraries SS
read_libraries FF
read_db $in/final.odb
read_wire_values
set_dont_use $env(DONT_USE)
if {[string trim $env(ECO_FREE_CELLS)] ne ""} {
  unset_dont_use [get_lib_cells $env(ECO_FREE_CELLS)]
}
set clock_tree_built 1
read_scenes
read_spef $in/final.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round_figures [cell_figures [timing_figures {}]]
write_figures [eco_file eco_start.rpt] $round_figures
report_paths eco_start_paths
file delete [eco_file eco_steps.rpt]
progress start

if {![file exists $env(ECO_START)]} {
  write_start $env(ECO_START).new $block [clock_network $block]
  file rename -force $env(ECO_START).new $env(ECO_START)
}
lassign [read_start $env(ECO_START)] start network_pins tree_cells tree_sinks
set network [list [dict keys $network_pins] $tree_cells $tree_sinks]
set held [hold_clock_network $block $network 1]
puts "clock network: [dict size $network_pins] nets, [llength $tree_cells] cells, [llength $tree_sinks] sinks, all held"

# what the round starts from
set round_cells {}
foreach inst [$block getInsts] {
  if {[is_fill [$inst getMaster]]} continue
  dict set round_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set round_orients {}
foreach inst [$block getInsts] {
  dict set round_orients [$inst getName] [$inst getOrient]
}
set round_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set round_pins [$net getName] [net_pins $net]
}

step_done read

# repairs
remove_fillers
global_route -start_incremental

lift_case
slew_target
set buffered {}
upsize_slew_drivers $env(ECO_SLEW_TARGET)
if {[buffer_detours $block $env(ECO_DETOUR_BUFFER) [expr {round($env(ECO_DETOUR_REACH) * $dbu)}]]} {
  upsize_slew_drivers $env(ECO_SLEW_TARGET)
}
repair_design
read_scenes
progress slew
step_done slew

set hold_number 100000
# Hold buffers go in front of registers and macros, which hold repair leaves
# alone while they are dont_touch. They stay locked in place meanwhile.
foreach name $tree_sinks {
  [$block findInst $name] setDoNotTouch 0
}
repair_timing -hold -hold_margin $env(ECO_HOLD_MARGIN) -hold_missed_only -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_remap -skip_cell_moves -skip_last_gasp -copy_registers off
# Hold repair can leave a few ends short of the margin (RSZ-0064). Each then
# gets a delay cell in front of it, named like the repair's own.
for {set pass 0} {$pass < 3} {incr pass} {
  set ends {}
  foreach scene {func_FF shift_FF} {
    foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $env(ECO_HOLD_MARGIN) \
                    -group_path_count 100 -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  if {[dict size $ends] == 0} break
  foreach end [dict keys $ends] {
    set number [incr ::hold_number]
    while {[$block findInst hold$number] ne "NULL"} {
      set number [incr ::hold_number]
    }
    set inst [insert_buffer -buffer_cell $env(ECO_HOLD_CELL) -load_pins [get_pins $end] \
                -buffer_name hold -net_name hold]
    [$block findInst [get_full_name $inst]] rename hold$number
  }
  puts "eco: [dict size $ends] ends short of the hold margin got a delay cell"
}
foreach name $tree_sinks {
  [$block findInst $name] setDoNotTouch 1
}
progress hold
step_done hold

repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN) -sequence $env(ECO_SETUP_MOVES) -skip_last_gasp \
  -copy_registers off
# setup repair by sizing can break slew limits again
lift_case
slew_target
upsize_slew_drivers $env(ECO_SLEW_TARGET)
read_scenes
progress setup
step_done setup
report_paths eco_repaired_paths

# The repairs push neighbours aside to make room, without bound, so every cell
# of the round's start goes back to its place first. Only cells that are new or
# resized in this round may then move: the others are locked while the rows
# are legalized and placed again after.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $round_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  set place [lrange [dict get $round_cells $name] 1 2]
  if {[$inst getLocation] ne $place} {
    $inst setOrient [dict get $round_orients $name]
    $inst setLocation {*}$place
  }
}
proc legalize {block round_cells round_orients step} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $round_cells $name]} continue
    if {[lindex [dict get $round_cells $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement [list $step $step]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# A move counts its x and y distances together, so each may take half. A
# resized cell that finds no room so near takes back its old size and place.
set step [expr {max(1, int($env(ECO_MOVE_LIMIT) / 2))}]
set limit [expr {$env(ECO_MOVE_LIMIT) * $dbu}]
for {set pass 0} {$pass < 3} {incr pass} {
  legalize $block $round_cells $round_orients $step
  set undone 0
  dict for {name cell} $round_cells {
    if {![dict exists $start $name]} continue
    set inst [$block findInst $name]
    lassign [dict get $start $name] - x y
    lassign [$inst getLocation] nx ny
    if {abs($nx - $x) + abs($ny - $y) <= $limit || [[$inst getMaster] getName] eq [lindex $cell 0]} continue
    replace_cell $name [lindex $cell 0]
    $inst setOrient [dict get $round_orients $name]
    $inst setLocation {*}[lrange $cell 1 2]
    incr undone
  }
  puts "eco: $undone resized cells found no room within $env(ECO_MOVE_LIMIT) um and were put back"
  if {$undone == 0} break
}
check_placement -verbose
progress placement
step_done placement

# Nets whose pins changed or moved lose their wires. A cell resized in place
# keeps its nets' wires, which the router joins to the new pins.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill [$inst getMaster]]} continue
  if {[dict exists $round_cells $name] && [lrange [dict get $round_cells $name] 1 2] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $round_pins $name] || [dict get $round_pins $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: nets with changed pins: [dict size $touched], wires taken off: $rewired"

# The routers move wires that are already there to make way for the changed
# nets (the incremental global route takes parts of them off), and a clock net
# of the frozen tree that they lengthened broke the slew limit. The clock
# network's nets are therefore bounded at their length plus ECO_WIRE_GROWTH um,
# and the changed nets at the length that counts as a detour, so that they run
# where the repairs' estimate put them: both go first, and the nets without a
# bound make way.
proc wire_um {net} {
  expr {double([[$net getWire] getLength]) / [[$net getBlock] getDbUnitsPerMicron]}
}
set bounded {}
foreach name [dict keys $network_pins] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    dict set bounded $name [format %.3f [expr {[wire_um $net] + $env(ECO_WIRE_GROWTH)}]]
  }
}
set clock_bounded [dict size $bounded]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $bounded $name] || [set box [pin_box $net]] eq ""} continue
  lassign $box x0 y0 x1 y1
  dict set bounded $name [format %.3f [expr {(2.0 * ($x1 - $x0 + $y1 - $y0)) / $dbu + $env(ECO_DETOUR_REACH)}]]
}
bound_wire_lengths $bounded
puts "eco: $clock_bounded clock nets and [expr {[dict size $bounded] - $clock_bounded}] changed nets bounded in length"

set congestion [eco_file eco_congestion.rpt]
global_route -end_incremental -congestion_report_file $congestion
progress global_route
step_done global_route

set_routing_layers -signal $env(ROUTING_LAYERS) -clock [join $env(CLOCK_LAYERS) -]
lassign [split $env(ROUTING_LAYERS) -] bottom top

proc route {} {
  detailed_route -bottom_routing_layer $::bottom -top_routing_layer $::top \
    -output_drc [eco_file eco_route_drc.rpt]
}
route
step_done detailed_route

# nets of this round that the router led round, for the next round to see
set detours 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [set box [pin_box $net]] eq ""} continue
  lassign $box x0 y0 x1 y1
  if {[[$net getWire] getLength] > 2 * ($x1 - $x0 + $y1 - $y0) + 5 * $dbu} {
    incr detours
  }
}
step_done detours

# Rerouted long nets can break the antenna rules again, so repair and route
# again ahead of the fill.
set antenna_rounds 0
while {[set antennas [check_antennas -report_file [eco_file eco_antenna.rpt]]] > 0 && $antenna_rounds < 3} {
  repair_antennas -ratio_margin 10
  route
  incr antenna_rounds
}
step_done antennas

filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose

set markers [eco_file eco_drc.rpt]
drt::check_drc -output_file $markers
set file [open $markers]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
step_done fill

# The database and DEF are written before extraction, which drops the
# router's patches. The netlist leaves out taps and fill.
let_go $held
write_db $out/final.odb.new
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v

extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
write_spef $out/final.spef
read_spef $out/final.spef
report_paths eco_paths
progress extracted
step_done extraction

# what the change did since the start
set added 0
set added_other {}
set resized 0
set moved 0
set largest 0.0
set largest_name ""
set present {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_fill $master]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start $name]} {
    incr added
    set cell [get_lib_cells -quiet */[$master getName]]
    if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer]} {
      lappend added_other $name
    }
    continue
  }
  lassign [dict get $start $name] was x y
  lassign [$inst getLocation] nx ny
  if {$was ne [$master getName]} {
    incr resized
  }
  set distance [expr {double(abs($nx - $x) + abs($ny - $y)) / $dbu}]
  if {$distance > 0} {
    incr moved
  }
  if {$distance > $largest} {
    set largest $distance
    set largest_name $name
  }
}
set removed {}
foreach name [dict keys $start] {
  if {![dict exists $present $name]} {
    lappend removed $name
  }
}
set tree_changed {}
dict for {name pins} $network_pins {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne $pins} {
    lappend tree_changed $name
  }
}
foreach name [concat $tree_cells $tree_sinks] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation]] ne [dict get $start $name]} {
    lappend tree_changed $name
  }
}

set start_cells 0
dict for {name cell} $start {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [lindex $cell 0]] && ![[[ord::get_db] findMaster [lindex $cell 0]] isBlock]} {
    incr start_cells
  }
}
dict set figures drc_violations $violations
dict set figures antenna_violations $antennas
dict set figures start_cells $start_cells
dict set figures new_instances $added
dict set figures new_instances_pct [format %.2f [expr {100.0 * $added / $start_cells}]]
dict set figures resized_cells $resized
dict set figures moved_cells $moved
dict set figures largest_move_um [format %.3f $largest]
dict set figures largest_move_cell $largest_name
dict set figures removed_cells [llength $removed]
dict set figures new_other_than_buffers [llength $added_other]
dict set figures clock_network_changes [llength $tree_changed]
dict set figures rewired_nets $rewired
dict set figures detoured_nets $detours
set figures [clock_figures [cell_figures [timing_figures $figures]]]
dict set figures misses_before [format %.1f [misses $round_figures]]
dict set figures misses [format %.1f [misses $figures]]
dict for {name seconds} $steps {
  dict set figures "time_${name}_s" $seconds
}
dict set figures time_total_s [expr {[clock seconds] - $started}]

# The change may add buffers and resize cells, and nothing else.
set broken {}
if {[llength $removed]} {
  lappend broken "[llength $removed] cells removed, such as [lrange $removed 0 2]"
}
if {[llength $added_other]} {
  lappend broken "[llength $added_other] new cells are not buffers, such as [lrange $added_other 0 2]"
}
if {[llength $tree_changed]} {
  lappend broken "[llength $tree_changed] nets or cells of the clock network changed, such as [lrange $tree_changed 0 2]"
}
if {$largest > $env(ECO_MOVE_LIMIT)} {
  lappend broken [format "%s moved %.3f um, over %s um" $largest_name $largest $env(ECO_MOVE_LIMIT)]
}
if {100.0 * $added / $start_cells > $env(ECO_NEW_LIMIT_PCT)} {
  lappend broken [format "%d new instances, %.2f%% of %d cells, over %s%%" $added \
    [expr {100.0 * $added / $start_cells}] $start_cells $env(ECO_NEW_LIMIT_PCT)]
}

# A round is met with no miss at all, goes on while its misses fall, and
# does not converge otherwise.
if {[llength $broken]} {
  dict set figures verdict broken
} elseif {[dict get $figures misses] == 0} {
  dict set figures verdict met
} elseif {[dict get $figures misses] < [dict get $figures misses_before]} {
  dict set figures verdict improved
} else {
  dict set figures verdict not_converging
}
write_figures [eco_file eco.rpt] $figures
foreach line $broken {
  puts "eco: rule broken: $line"
}
puts "eco: verdict [dict get $figures verdict], misses [dict get $figures misses_before] before and [dict get $figures misses] after"
if {[llength $broken]} {
  exit 1
}
file rename -force $out/final.odb.new $out/final.odb
