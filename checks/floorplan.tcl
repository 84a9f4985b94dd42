# Holds a placed level to the floorplan and scan targets of the specification.
# Reads the level's DEF in a fresh session and prints one line a rule; any FAIL
# or an error ends the session with exit code 1.

set failures 0
set results {}

proc rule {name ok detail} {
  global failures results
  if {$ok} {
    lappend results [format "PASS  %-28s %s" $name $detail]
  } else {
    incr failures
    lappend results [format "FAIL  %-28s %s" $name $detail]
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# design
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set level $env(LEVEL)

proc insts_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Every SRAM stands upright, R0 or MY (DEF N or FN), so that its M4 supply
# stripes cross the straps above. Its pins lie on its west edge in R0.
proc check_sram_column {label insts pins_face} {
  set bad {}
  foreach inst $insts {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      lappend bad "[$inst getName] $orient"
      continue
    }
    set faces [expr {$orient eq "R0" ? "west" : "east"}]
    if {$pins_face ne "" && $faces ne $pins_face} {
      lappend bad "[$inst getName] pins face $faces"
    }
  }
  rule "$label orientation" [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : "[llength $insts] upright"}]
}

# signal pins and the edge they lie on
proc pin_edges {} {
  global die_x0 die_y0 die_x1 die_y1
  set edges {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set edge inside
    if {[near $y $die_y1 0.3]} {
      set edge north
    } elseif {[near $y $die_y0 0.3]} {
      set edge south
    } elseif {[near $x $die_x0 0.3]} {
      set edge west
    } elseif {[near $x $die_x1 0.3]} {
      set edge east
    }
    dict set edges [$bterm getName] [list $edge $x $y]
  }
  return $edges
}

proc pins_on_edge {edges patterns edge} {
  set bad {}
  set count 0
  dict for {name where} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        if {[lindex $where 0] ne $edge} {
          lappend bad "$name [lindex $where 0]"
        }
        break
      }
    }
  }
  return [list $count $bad]
}

# highest metal of the signal pins and of the supply shapes
proc layer_number {name} {
  return [string range $name 1 end]
}

proc highest_pin_layer {} {
  set highest 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[string match M* $layer]} {
          set highest [expr {max($highest, [layer_number $layer])}]
        }
      }
    }
  }
  return $highest
}

proc highest_supply_layer {} {
  set highest 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [string match M* [$layer getName]]} {
          set highest [expr {max($highest, [layer_number [$layer getName]])}]
        }
      }
    }
  }
  return $highest
}

# Follows a chain from a scan input port through scan flops (SI to QN) to a
# port or a block pin, and returns its length and its end. Where a net has no
# chain load of its own, the buffers and inverters on it are followed on every
# branch, since repair and port buffering put them on chain nets.
proc chain_loads {net through_buffers} {
  set found {}
  set nets [list $net]
  set visited {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        # only a block's scan inputs carry a chain on; its other inputs are functional loads
        if {[string match scan_in* [[$iterm getMTerm] getName]]} {
          lappend found [list block "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [$master getName]]} {
        lappend found [list flop $inst]
      } elseif {$through_buffers && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

proc trace_chain {start_net} {
  set net $start_net
  set length 0
  set seen {}
  while {1} {
    set loads [chain_loads $net 0]
    if {[llength $loads] == 0} {
      set loads [chain_loads $net 1]
    }
    if {[llength $loads] != 1} {
      return [list $length "[llength $loads] chain loads after [$net getName]"]
    }
    lassign [lindex $loads 0] kind what
    if {$kind ne "flop"} {
      return [list $length $what]
    }
    if {[dict exists $seen [$what getName]]} {
      return [list $length "loop at [$what getName]"]
    }
    dict set seen [$what getName] 1
    incr length
    set out [$what findITerm QN]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      return [list $length "open at [$what getName]"]
    }
    set net [$out getNet]
  }
}

proc check_chains {ports expected_count} {
  set block [ord::get_db_block]
  set lengths {}
  set bad {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend bad "$port unconnected"
      continue
    }
    lassign [trace_chain [$bterm getNet]] length end
    set index [string range $port [expr {[string first {[} $port] + 1}] end-1]
    if {$end ne "scan_out\[$index\]"} {
      lappend bad "$port ends at $end"
    }
    lappend lengths $length
  }
  set flops [llength [insts_of SDF*]]
  set plain [llength [insts_of DFF*]]
  set total [expr [join [concat 0 $lengths] +]]
  rule "scan chains" [expr {[llength $bad] == 0 && [llength $lengths] == $expected_count}] \
    [expr {[llength $bad] ? [join $bad ", "] : "[llength $lengths] chains of $lengths flops"}]
  if {[llength $lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    rule "scan chain balance" [expr {$longest <= 1.1 * $shortest + 2}] "$shortest to $longest flops"
  }
  rule "every flop on a chain" [expr {$total == $flops && $plain == 0}] "$total chained, $flops scan flops, $plain plain flops"
}

# Standard-cell area of a synthesized netlist, each plain flop counted as the
# scan flop that replaces it. Every instance must be a known cell.
proc netlist_cell_area {path} {
  set db [ord::get_db]
  set file [open $path]
  set area 0.0
  set count 0
  set flops 0
  set module_seen 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
      if {$module_seen} {
        error "$path holds more than one module"
      }
      set module_seen 1
      continue
    }
    if {![regexp {\(\s*$} $line]} {
      continue
    }
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(\s*$} $line -> cell name]} {
      error "$path: unparsed line: $line"
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $cell -> size vt]} {
      set cell SDFHx${size}_ASAP7_75t_$vt
      incr flops
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "$path: instance $name of $cell, which no LEF holds"
    }
    incr count
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  close $file
  if {$count == 0} {
    error "$path: no cell instance"
  }
  return [list $area $count $flops]
}

# area of the core that SRAMs and their halos take, each box grown by the halo
# and clipped to the core, overlaps counted once
proc blocked_area {insts halo core} {
  lassign $core cx0 cy0 cx1 cy1
  set boxes {}
  set xs [list $cx0 $cx1]
  set ys [list $cy0 $cy1]
  foreach inst $insts {
    lassign [box_of $inst] x0 y0 x1 y1
    set box [list [expr {max($cx0, $x0 - $halo)}] [expr {max($cy0, $y0 - $halo)}] \
                  [expr {min($cx1, $x1 + $halo)}] [expr {min($cy1, $y1 + $halo)}]]
    lappend boxes $box
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      set x [expr {($xa + $xb) / 2.0}]
      set y [expr {($ya + $yb) / 2.0}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# Starting utilization: the synthesized cells over the core less the SRAMs and
# their halos. The outline's width is the least multiple of the 2.16 um grid
# that holds the cells at 56%, so the figure lies at most one grid step of
# width below 56%.
proc utilization_rule {netlist srams halo} {
  set target 0.56
  set grid 2.16
  if {![file readable $netlist]} {
    rule "starting utilization" 0 "no netlist $netlist"
    return
  }
  lassign [netlist_cell_area $netlist] cell_area count flops
  set core [[ord::get_db_block] getCoreArea]
  set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set free [expr {$core_area - [blocked_area $srams $halo $core_box]}]
  set step [expr {$grid * [um [$core dy]]}]
  set needed [expr {$cell_area / $target}]
  set low [expr {100.0 * $cell_area / ($needed + $step)}]
  set figure [expr {100.0 * $cell_area / $free}]
  rule "starting utilization" [expr {$free >= $needed && $free < $needed + $step}] \
    [format "%.2f%%: %.1f um2 of %d cells (%d flops as scan flops) over %.1f um2, allowed %.2f to 56.00%%" \
       $figure $cell_area $count $flops $free $low]
}

# the level's own rules
if {$level eq "dmap_slice"} {
  set width $env(SLICE_WIDTH)
  set height $env(SLICE_HEIGHT)
  rule "outline" [expr {[near $die_width $width 0.01] && [near $die_height $height 0.01]}] \
    [format "%.3f x %.3f um, settings %.3f x %.3f" $die_width $die_height $width $height]

  set buffer [insts_of fakeram_256x64]
  set variance [insts_of fakeram7_256x32]
  utilization_rule $env(CHECK_NETLIST) [concat $buffer $variance] $env(MACRO_HALO)
  rule "SRAM count" [expr {[llength $buffer] == 4 && [llength $variance] == 4}] \
    "[llength $buffer] fakeram_256x64, [llength $variance] fakeram7_256x32"

  # symbol buffer: two on each side, pins towards the core
  set west {}
  set east {}
  foreach inst $buffer {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 - $die_x0 < $die_x1 - $x1} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  rule "symbol buffer sides" [expr {[llength $west] == 2 && [llength $east] == 2}] "[llength $west] west, [llength $east] east"
  check_sram_column "west buffer SRAMs" $west east
  check_sram_column "east buffer SRAMs" $east west

  # variance map: on the south edge, as two pairs back to back, with the ACC
  # pin columns facing each other across the logic between the pairs
  set south_ok 1
  set xs {}
  foreach inst $variance {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$y0 - $die_y0 > 3.0} {
      set south_ok 0
    }
    regexp {g_bank\\?\[([01])\\?\]\.u_(var|acc)\.} [$inst getName] -> bank kind
    lappend xs [list $x0 $x1 [$inst getOrient] "$kind$bank"]
  }
  set xs [lsort -real -index 0 $xs]
  set orients {}
  set names {}
  foreach entry $xs {
    lappend orients [lindex $entry 2]
    lappend names [lindex $entry 3]
  }
  set gaps {}
  foreach {west east} $xs {
    lappend gaps [format %.2f [expr {[lindex $east 0] - [lindex $west 1]}]]
  }
  set abutted [expr {[llength $gaps] == 2 && max(abs([lindex $gaps 0]), abs([lindex $gaps 1])) <= 0.5
                     && min([lindex $gaps 0], [lindex $gaps 1]) >= 0}]
  rule "variance SRAMs on south edge" $south_ok "lowest edges within 3 um of the die"
  check_sram_column "variance SRAMs" $variance ""
  rule "variance SRAMs back to back" [expr {$orients eq {R0 MY R0 MY} && $abutted}] \
    "west to east: $orients, gaps within pairs $gaps um"
  rule "variance ACC pins face inward" [expr {$names eq {var0 acc0 acc1 var1}}] "west to east: $names"

  # pins on the north edge, none under the keep-out span
  set edges [pin_edges]
  set free_from [expr {$width * $env(PIN_FREE_FROM)}]
  set free_to [expr {$width * $env(PIN_FREE_TO)}]
  lassign [pins_on_edge $edges {*} north] count bad
  rule "pins on north edge" [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 4] ", "] : "$count pins"}]
  set under {}
  set misplaced {}
  dict for {name where} $edges {
    set x [expr {[lindex $where 1] - $die_x0}]
    if {$x > $free_from && $x < $free_to} {
      lappend under $name
    }
    if {[string match work_* $name] || [string match fb_* $name] && $name ne "fb_busy"} {
      if {$x >= $free_from} {
        lappend misplaced $name
      }
    }
    if {[string match llr_* $name] || $name eq "fb_busy"} {
      if {$x <= $free_to} {
        lappend misplaced $name
      }
    }
  }
  rule "keep-out span free of pins" [expr {[llength $under] == 0}] \
    [format "%.2f to %.2f um: %s" $free_from $free_to [expr {[llength $under] ? [join [lrange $under 0 4] ", "] : "none"}]]
  rule "pin groups beside the span" [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "work and feedback west, LLR east"}]

  rule "routing layers" [expr {[highest_pin_layer] <= 5 && [highest_supply_layer] <= 5}] \
    "pins up to M[highest_pin_layer], supplies up to M[highest_supply_layer], limit M5"

  check_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} 4
}

if {$level eq "dmap_top"} {
  rule "die 3:2" [expr {abs($die_width / $die_height - 1.5) < 0.01}] [format "%.3f x %.3f um" $die_width $die_height]

  # slices: north row mirrored about the x axis, south row upright
  set slices {}
  foreach name {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      rule "slice $name" 0 "missing"
      continue
    }
    dict set slices $name [box_of $inst]
    set expected [expr {$name in {u_slice_0 u_slice_1} ? "MX" : "R0"}]
    rule "slice $name orientation" [expr {[$inst getOrient] eq $expected}] "[$inst getOrient], expected $expected"
  }
  if {[dict size $slices] == 4} {
    lassign [dict get $slices u_slice_0] n0x0 n0y0 n0x1 n0y1
    lassign [dict get $slices u_slice_1] n1x0 n1y0 n1x1 n1y1
    lassign [dict get $slices u_slice_2] s0x0 s0y0 s0x1 s0y1
    lassign [dict get $slices u_slice_3] s1x0 s1y0 s1x1 s1y1
    set rows_ok [expr {$n0y0 > $s0y1 && $n1y0 > $s1y1 && $n0x1 <= $n1x0 && $s0x1 <= $s1x0}]
    rule "slice rows" $rows_ok "0 and 1 north, 2 and 3 south, west to east"
    set channel [expr {max($n1x0 - $n0x1, $s1x0 - $s0x1)}]
    rule "channel between slices" [expr {$channel <= 12.0}] [format "%.2f um, limit 12" $channel]
    set spine_y0 [expr {max($s0y1, $s1y1)}]
    set spine_y1 [expr {min($n0y0, $n1y0)}]
    set west_x [expr {min($n0x0, $s0x0)}]
    set east_x [expr {max($n1x1, $s1x1)}]
  }

  # keep-out: 25 x 25 um, centred on the spine at a third of the die width
  set kx [expr {$die_x0 + $die_width / 3}]
  set ky [expr {($spine_y0 + $spine_y1) / 2}]
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [list [um [[$blockage getBBox] xMin]] [um [[$blockage getBBox] yMin]] [um [[$blockage getBBox] xMax]] [um [[$blockage getBBox] yMax]]] x0 y0 x1 y1
    if {$x0 <= $kx - 12.5 + 0.1 && $x1 >= $kx + 12.5 - 0.1 && $y0 <= $ky - 12.5 + 0.1 && $y1 >= $ky + 12.5 - 0.1 && $x1 - $x0 <= 27 && $y1 - $y0 <= 27} {
      set covered 1
    }
  }
  rule "keep-out placement blockage" $covered [format "25 x 25 um at %.2f, %.2f" $kx $ky]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    if {$x0 <= $kx - 12.5 + 0.1 && $x1 >= $kx + 12.5 - 0.1 && $y0 <= $ky - 12.5 + 0.1 && $y1 >= $ky + 12.5 - 0.1} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $layers} {
      lappend missing [$layer getName]
    }
  }
  rule "keep-out routing blockage" [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "missing on [join $missing {, }]" : "every routing layer"}]
  set inside {}
  foreach inst [$block getInsts] {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x1 > $kx - 12.5 && $x0 < $kx + 12.5 && $y1 > $ky - 12.5 && $y0 < $ky + 12.5} {
      lappend inside [$inst getName]
    }
  }
  rule "keep-out empty" [expr {[llength $inside] == 0}] [expr {[llength $inside] ? [join [lrange $inside 0 4] ", "] : "no cell"}]

  # SRAMs: PT-RS store in the west strip, reorder store in a column in the east strip
  set ptrs [insts_of fakeram7_128x64]
  set reorder [insts_of fakeram_256x64]
  rule "SRAM count" [expr {[llength $ptrs] == 2 && [llength $reorder] == 4}] \
    "[llength $ptrs] fakeram7_128x64, [llength $reorder] fakeram_256x64"
  set strip_ok 1
  foreach inst $ptrs {
    if {[lindex [box_of $inst] 2] > $west_x} {
      set strip_ok 0
    }
  }
  set columns {}
  foreach inst $reorder {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < $east_x} {
      set strip_ok 0
    }
    lappend columns [format %.3f $x0]
  }
  rule "SRAMs in their strips" $strip_ok "PT-RS west of the slices, reorder east of them"
  rule "reorder SRAMs in a column" [expr {[llength [lsort -unique $columns]] == 1}] "x at [lsort -unique $columns] um"
  check_sram_column "PT-RS SRAMs" $ptrs east
  check_sram_column "reorder SRAMs" $reorder west

  # ports: symbols, PT-RS, clocks and test on the west edge, decoder links on the east
  set edges [pin_edges]
  lassign [pins_on_edge $edges {s_sym_* s_ptrs_* clk scan_clk rst_n test_mode scan_en scan_in* scan_out*} west] count bad
  rule "west edge ports" [expr {[llength $bad] == 0 && $count > 0}] [expr {[llength $bad] ? [join [lrange $bad 0 4] ", "] : "$count ports"}]
  lassign [pins_on_edge $edges {s_fb_* m_llr_*} east] count bad
  rule "east edge ports" [expr {[llength $bad] == 0 && $count > 0}] [expr {[llength $bad] ? [join [lrange $bad 0 4] ", "] : "$count ports"}]

  rule "routing layers" [expr {[highest_pin_layer] <= 7}] "pins up to M[highest_pin_layer], limit M7"

  # the top's own chains; the others run through the slices
  check_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} 4
  set through {}
  for {set slice 0} {$slice < 4} {incr slice} {
    for {set chain 0} {$chain < 4} {incr chain} {
      set port [expr {4 * $slice + 4 + $chain}]
      set in_bterm [$block findBTerm "scan_in\[$port\]"]
      set loads {}
      if {$in_bterm ne "NULL" && [$in_bterm getNet] ne "NULL"} {
        set loads [chain_loads [$in_bterm getNet] 1]
      }
      if {$loads ne [list [list block "u_slice_$slice/scan_in\[$chain\]"]]} {
        lappend through "scan_in\[$port\] reaches $loads"
      }
      set pin_out [[$block findInst u_slice_$slice] findITerm "scan_out\[$chain\]"]
      set loads {}
      if {$pin_out ne "NULL" && [$pin_out getNet] ne "NULL"} {
        set loads [chain_loads [$pin_out getNet] 1]
      }
      if {$loads ne [list [list port "scan_out\[$port\]"]]} {
        lappend through "u_slice_$slice/scan_out\[$chain\] reaches $loads"
      }
    }
  }
  rule "slice chains at the ports" [expr {[llength $through] == 0}] \
    [expr {[llength $through] ? [join [lrange $through 0 4] ", "] : "16 chains through the slices"}]
}

puts "floorplan check of $level, [file tail $env(CHECK_DEF)]"
foreach line $results {
  puts $line
}
puts "floorplan: [expr {[llength $results] - $failures}] passed, $failures failed"
if {$failures > 0} {
  exit 1
}
