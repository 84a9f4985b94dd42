# laypnr's own limits for the tree builder: the slew to aim at on every pin of
# the tree and on the registers' clock pins, and the skew that it may leave
proc clock_tree_limits {slew sink_slew skew} {
  list -max_slew $slew -max_sink_slew $sink_slew -max_skew $skew
}

# laypnr's estimates foretell extraction once they have its rules file
proc estimate_like_extraction {rules} {
  set_extraction_rules_file $rules
}

# laypnr's repair on extracted wires: in rounds it repairs, routes the changed
# nets again and extracts again, and takes back a round that loses. With
# -all_gains a narrow miss also gets rounds that move late registers' clocks.
proc repair_routed {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
    -extract_args [list -ext_model_file $rules]
}

# laypnr's own bound on a net's wire: routed first, it gives way last and
# runs at most this many um. Takes a dict of net names and lengths.
proc bound_wire_lengths {lengths} {
  dict for {name um} $lengths {
    set_net_routing -max_length $um [get_nets $name]
  }
}
