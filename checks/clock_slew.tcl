source [file dirname [info script]]/own_helpers.tcl

set check "check-clock-slew $env(CHECK_CORNER) $env(CHECK_MODE)"
set limit $env(CLOCK_SLEW_LIMIT_PS)
set sdc $env(SDC_[string toupper $env(CHECK_MODE)])

read_corner $check $env(CHECK_CORNER)
read_layout $check $env(CHECK_DEF)
need_file $check $sdc SDC
read_sdc $sdc

# clock network of the mode's clocks
set pins {}
set tree_cells 0
set buffered 0
set unbuffered 0
set ports [clock_ports]
foreach port $ports {
  set network [clock_network $port]
  set pins [dict merge $pins [dict get $network pins]]
  incr tree_cells [dict get $network tree_cells]
  incr buffered [dict get $network sinks buffered]
  incr unbuffered [dict get $network sinks unbuffered]
}

puts "clock-path slew of $env(LEVEL), [file tail $env(CHECK_DEF)], corner $env(CHECK_CORNER), mode $env(CHECK_MODE)"
if {[dict size $pins] == 0} {
  cannot_run $check "no clock network behind [join $ports {, }]"
}
if {$buffered == 0} {
  cannot_run $check "no clock tree exists in [file tail $env(CHECK_DEF)]: all $unbuffered clock pins hang on [join $ports {, }] without a tree buffer"
}
puts "parasitics [load_parasitics $check $env(CHECK_SPEF)]"
set_propagated_clock [all_clocks]

# worst slew by kind of pin
set worst {}
set over {}
set sinks 0
set no_rise {}
foreach {name kind} $pins {
  set pin [get_pins $name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$kind in {"register clock" "SRAM clock" "block clock"}} {
    incr sinks
    if {![finite [get_property $pin arrival_max_rise]]} {
      lappend no_rise $name
    }
  }
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 1]} {
    dict set worst $kind [list $name $slew]
  }
  dict lappend counts $kind $name
  if {$slew > $limit} {
    lappend over [list $name $slew]
  }
}
puts [format "%-22s %6s %10s  %s" "pin kind" pins "worst ps" "worst pin"]
foreach kind [lsort [dict keys $worst]] {
  lassign [dict get $worst $kind] name slew
  puts [format "%-22s %6d %10.1f  %s" $kind [llength [dict get $counts $kind]] $slew $name]
}
set over [lsort -real -decreasing -index 1 $over]
foreach entry [lrange $over 0 9] {
  puts [format "over the limit: %-50s %.1f ps" {*}$entry]
}
rule "clock-path slew" [expr {[llength $over] == 0}] \
  "[llength $over] of [dict size $pins] pins over $limit ps, $tree_cells tree cells"
if {$unbuffered} {
  puts "clock pins without a tree buffer on their way: $unbuffered"
}

# a clock pin without a rising edge has no setup or hold check, and no rising slew
rule "clock pins clocked" [expr {[llength $no_rise] == 0}] \
  "[llength $no_rise] of $sinks register, SRAM and slice clock pins without a rising edge[expr {[llength $no_rise] ? ", first [lindex $no_rise 0]" : ""}]"

# clock arrival at the registers on port paths
set arrivals {}
set unclocked {}
foreach register [port_registers [concat $ports $env(CASE_PORTS) test_mode]] {
  set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
  if {[finite $arrival]} {
    lappend arrivals $arrival
  } else {
    lappend unclocked $register
  }
}
if {[llength $arrivals]} {
  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "port registers %d: clock arrival min %.1f, max %.1f, mean %.1f ps, skew %.1f ps" \
          [llength $arrivals] $least $most $mean [expr {$most - $least}]]
} else {
  puts "port registers: none with a clock arrival"
}
if {[llength $unclocked]} {
  puts "port registers without a rising clock arrival: [llength $unclocked], first [lindex $unclocked 0]"
}
finish $check
