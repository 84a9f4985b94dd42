set passes 0
set failures 0

proc rule {name ok detail} {
  incr ::[expr {$ok ? "passes" : "failures"}]
  puts [format "%s  %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# A session that cannot finish fails, and a check's closing line counts it.
proc session_fail {reason} {
  rule "cannot run" 0 $reason
  if {[info exists ::check]} {
    finish
  }
  exit 1
}

proc finish {} {
  puts "$::check: $::passes passed, $::failures failed"
  exit [expr {$::failures > 0}]
}

proc need_file {path what} {
  if {$path eq "" || ![file exists $path]} {
    session_fail "no $what at '$path'"
  }
}

proc read_level {} {
  # the kit's cell libraries give timing groups on some output pins, which the timer skips
  suppress_msg 1212
  foreach lib $::env(HANDOFF_LIBS) {
    need_file $lib Liberty
    read_liberty $lib
  }
  need_file $::env(HANDOFF_NETLIST) netlist
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
  need_file $::env(HANDOFF_SPEF) SPEF
  read_spef $::env(HANDOFF_SPEF)
}

# Warnings of the SDC (an object that matches nothing among them) are kept
# apart from the rest of the log.
proc read_constraints {sdc} {
  need_file $sdc SDC
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    session_fail "$sdc does not read: $message"
  }
  set_propagated_clock [all_clocks]
  # port loads are timed rightly only once the wires are read again
  read_spef $::env(HANDOFF_SPEF)
  return [regexp -all -inline -line {^Warning.*$} $text]
}

# Endpoints that check_setup finds unconstrained, but for those that a path
# delay exception times (the reset synchronizer's first stage).
proc unconstrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  if {![regexp {There (?:is|are) \d+ unconstrained endpoints?\.?\n(.*)$} $text -> names]} {
    return {}
  }
  set loose {}
  foreach name [regexp -all -inline {\S+} $names] {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
      lappend loose $name
    }
  }
  return $loose
}

# register clock pins that the timer gives no rising edge
proc unclocked_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e30} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc write_figures {path figures} {
  set file [open $path w]
  dict for {key value} $figures {
    puts $file "$key $value"
  }
  close $file
}

proc read_figures {path} {
  need_file $path figures
  set file [open $path]
  set figures {}
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $file
  return $figures
}

proc timing_figures {} {
  set ::loose [unconstrained_endpoints]
  dict create setup_ps [format %.3f [worst_slack -max]] hold_ps [format %.3f [worst_slack -min]] \
    unconstrained [llength $::loose]
}
