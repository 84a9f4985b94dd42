# The variance map's four SRAMs take their clock through one buffer, put in
# ahead of the tree. Each bank's accumulator is read, added to and written
# back in one cycle, and the data cross between the banks, so skew between
# the banks' macros comes straight off those paths. Left to the tree, the two
# banks were clocked 15.6 ps apart at SS. Each macro's clock passes its own
# memory clock gate, so the buffer feeds the four gates' CLK pins, through one
# buffer that the tree builder adds behind it.
set pins {}
foreach bank {0 1} {
  foreach macro {var acc} {
    lappend pins [get_pins "u_variance_map.g_bank\[$bank\].u_$macro.u_gate.u_icg/CLK"]
  }
}
set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -buffer_name variance_clock \
  -net_name variance_clock]
set_dont_touch $buffer
