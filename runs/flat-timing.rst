Flat timing across the levels
=============================

The flat timing check (make check-flat-timing) was run at dmap_top on copies of
the routed layouts of both levels, taken before the runs because the top was
being built again. The top is the one routed at 17:31 from commit d0ef9bc, with
the figures of top-route-10, and the slice is that of slice-route-9, with its
views written again at 17:26 by d0ef9bc. The SDC files are those of d0ef9bc.
Every run below reads the same netlists, written from these layouts, and the
routers' SPEF files of both levels.

flat-1 is the check as committed before this change, and flat-2 the check after
it. In flat-1 only SS func ran through make. Its SS shift session was stopped
after 40 minutes, more than 35 of them in the search for the
register-to-register slack, so the other three sessions ran a copy of the check
that skips that search in shift, with the same rules. top-alone-1 is a session
of the same order (wires, SDC, wires again) on the top alone, with the slices'
Liberty views in place of their netlists.

Port budgets at FF
------------------

flat-1 missed hold at FF in func by 15.5 ps, from m_llr_tready to ce_in of the
reorder SRAM of lane 2, where top-alone-1 meets it by 6.6 ps. The data path is
the same cell for cell in both sessions, and the SRAM's clock arrives at 288.0
ps in both. Only the launch differs. The SDC counts the input delay from a
reference pin, the register nearest the mean clock arrival when the SDC is
read. In flat-1 that mean was taken over all 33,485 register clock pins, most of
them inside the slices, whose flops are clocked ahead of the top's registers.
The mean was 248.9 ps, against 270.6 ps at the top alone, and the reference pin
moved into a slice:

.. code-block:: text

   top-alone-1, FF func
          9.0    0.8  251.9 ^ u_work_arbiter.work_data[104]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                 0.0  251.9 v input external delay
          9.5    0.7  349.6 v u_reorder.g_lane[2].u_sram.u_macro/ce_in (fakeram_256x64)
         14.2    2.3  288.0 ^ u_reorder.g_lane[2].u_sram.u_macro/clk (fakeram_256x64)
                50.0  343.0   library hold time
                        6.6   slack (MET)

   flat-1, FF func
          8.0    0.4  229.8 ^ u_slice_3/u_datapath.llr_data[9]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                 0.0  229.8 v input external delay
          9.5    0.7  327.5 v u_reorder.g_lane[2].u_sram.u_macro/ce_in (fakeram_256x64)
         14.2    2.3  288.0 ^ u_reorder.g_lane[2].u_sram.u_macro/clk (fakeram_256x64)
                50.0  343.0   library hold time
                      -15.5   slack (VIOLATED)

The miss therefore came from the check, not from the layout. The top's
sign-off leaves the slices' registers out of the mean, since each slice is a
block there, and the SoC is given the top's budgets. The check now holds each
slice's clock entry at 0 by case analysis while the SDC is read and lifts the
case before timing, so the mean is taken over the top's own registers and the
SDC picks the same reference pin as top-alone-1 (270.6 ps at FF, 429.4 ps at
SS). The rule is now stated under Budgets in the specification. In shift the
same happened at FF (u_slice_0/data_s1[21] as reference, hold -0.2 ps on the
same path against 5.4 ps in top-alone-1).

A first version cut the entries with set_disable_timing and lifted the cut with
unset_disable_timing. The timer then kept wrong slews in the slices (98.4 ps
instead of 60.5 ps at u_slice_0/clkbuf_leaf_22_clk/A at SS), and setup at SS
fell to -246.8 ps inside u_slice_0. With the case held and lifted, flat-2 gives
the register-to-register slack of flat-1 in func at both corners, to the tenth
of a picosecond.

Shift through the clock gates
-----------------------------

The shift SDC holds scan_en at 1, and the timer then passes no rising edge
through a clock gate, so flat-1 left 30,956 of the 33,485 register clock pins
unclocked in shift. The check now lifts that case after the SDC, while
test_mode stays at 1. Every register is then clocked by scan_clk, and each scan
flop is timed on both its SI and D inputs, a superset of the shift paths. A
first FF session so run missed hold by 26.0 ps from the scan_en port itself:

.. code-block:: text

   u_ptrs.u_square.product[28]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  315.0  288.9  -26.0 (VIOLATED)
   u_ptrs.u_square.product[29]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  315.0  289.0  -26.0 (VIOLATED)
   u_ptrs.u_square.product[27]$_DFF_P_/SE (SDFHx2_ASAP7_75t_R)  314.4  288.9  -25.6 (VIOLATED)
   u_ptrs.u_square.product[30]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  313.8  311.7   -2.1 (VIOLATED)

scan_en stays at 1 through the shift, so these are no shift paths, and the
check now sets a false path from that port in shift. The register-to-register
search now runs in func only.

Results
-------

WNS in ps, from each session's table. The hold of top-alone-1 is given beside
them.

====== ===== ============ ============ ============ ============ ===========
Corner Mode  flat-1 setup flat-1 hold  flat-2 setup flat-2 hold  top-alone-1
                                                                 hold
====== ===== ============ ============ ============ ============ ===========
SS     func  4.9          10.9         4.9          27.8         28.7
SS     shift 2,567.1      28.7         2,432.5      27.8         28.7
FF     func  106.0        -15.5        106.0        6.6          6.6
FF     shift 2,754.9      -0.2         2,699.8      5.4          5.4
====== ===== ============ ============ ============ ============ ===========

flat-1 failed registers clocked in both shift sessions and hold slack at FF in
func and shift. flat-2 passes every rule in all four sessions.
check-flat-timing-bad, with the scan clock at 300 ps, still fails on setup
slack, by 2,267.5 ps at SS, with every register clocked. A run with
FLAT_BLOCK_CLOCK naming no port of the slice stopped with ``FAIL  cannot run
0 clock entries found in 4 dmap_slice netlists``.

The path from m_llr_tready to the reorder SRAMs keeps 6.6 ps in func and 5.4 ps
in shift at FF, less than the 10 ps to which both levels repair hold. Revision
B's 5 ps of added hold uncertainty would leave 1.6 and 0.4 ps.

Not checked
-----------

- Paths from scan_en in shift, and the capture cycle of scan test (scan_en at 0
  on scan_clk), which no SDC describes.
- The TT corner, and parasitics from sign-off's own extraction. Every session
  here reads the routers' SPEF files, so top-alone-1 is not a sign-off figure.
- 1,335 drivers without parasitics, 0.47% of the cells.
- The register-to-register slack in shift.
