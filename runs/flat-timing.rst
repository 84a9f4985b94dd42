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

Flat timing against the slice's own
-----------------------------------

On signoff-3's layouts of revision B, flat timing passed setup at SS in func
with 3.6 ps, while the slice's own sign-off missed it by 2.1 ps from
``rd_out[6]`` of bank 0's ACC SRAM to ``wd_in[15]`` of bank 1's ACC SRAM
(``u_variance_map.g_bank[0].u_acc.u_macro`` to ``g_bank[1]``). Flat timing
gave that path 10.1 ps in each of the four slices. The slice's own figure
holds. Flat timing timed the inside of the slice with a smaller derate on its
variance SRAMs and with other wires than the slice's sign-off, and with both
set as in sign-off it reads -2.1 ps on the same path in every slice.

The runs below read signoff-3's routed layouts in OpenSTA sessions of their
own. slice-alone-1 and slice-alone-2 read the database that sign-off wrote of
the slice as sign-off reads it, with sign-off's Liberty files, revision B's
slice SDC and the wires read before and after it. cmp-1 to cmp-4 follow the order of the flat check with the
top's SDC, and report the path in each slice. flat-3 is the check as it stood
from 6697140 to b4bb4c3, run by make in a worktree on signoff-3's layouts
linked into a build folder of its own, and flat-4 the same check with the two changes described below,
before they were committed. flat-5 is flat-4's check on signoff-3's base
layouts, which are signoff-2's.

============= =========================== ========== ======== ========== =====
Run           Session                     Wires      VAR and  Path slack WNS
                                                     ACC      (ps)       (ps)
                                                     derate
============= =========================== ========== ======== ========== =====
signoff-3     slice's own sign-off        sign-off's 10%      -2.1       -2.1
slice-alone-1 slice, as sign-off reads it sign-off's 10%      -2.1       -2.1
slice-alone-2 slice, as sign-off reads it router's   10%      -0.8       -0.8
cmp-1         flat, as the check          router's   5%       10.1       3.6
cmp-2         flat                        sign-off's 5%       8.8        0.0
cmp-3         flat                        router's   10%      -0.8       -0.8
cmp-4         flat                        sign-off's 10%      -2.1       -2.1
============= =========================== ========== ======== ========== =====

The path in slice-alone-1, which repeats sign-off's report to the tenth, and
in u_slice_0 of cmp-1:

.. code-block:: text

   slice-alone-1, SS func
            27.2    3.3  255.2 ^ u_variance_map.g_bank[0].u_acc.u_macro/clk (fakeram7_256x32)
     18.9   15.1  239.8  495.0 v u_variance_map.g_bank[0].u_acc.u_macro/rd_out[6] (fakeram7_256x32)
                                 _007594_ (net)
            20.2   35.4  530.5 v remap29813/A1 (AOI21x1_ASAP7_75t_SL)
            52.0   17.9  881.7 ^ u_variance_map.g_bank[1].u_acc.u_macro/wd_in[15] (fakeram7_256x32)
            26.8    3.0  921.2 ^ u_variance_map.g_bank[1].u_acc.u_macro/clk (fakeram7_256x32)
                  -21.0  900.2   clock uncertainty
                   29.4  929.6   clock reconvergence pessimism
                  -50.0  879.6   library setup time
                          -2.1   slack (VIOLATED)

   cmp-1, SS func
            27.2    3.2  433.0 ^ u_slice_0/u_variance_map.g_bank[0].u_acc.u_macro/clk (fakeram7_256x32)
     19.2   15.3  228.9  661.9 v u_slice_0/u_variance_map.g_bank[0].u_acc.u_macro/rd_out[6] (fakeram7_256x32)
                                 u_slice_0/_007594_ (net)
            20.4   31.0  692.9 v u_slice_0/remap29813/A1 (AOI21x1_ASAP7_75t_SL)
            51.3   17.4 1047.5 ^ u_slice_0/u_variance_map.g_bank[1].u_acc.u_macro/wd_in[15] (fakeram7_256x32)
            26.8    3.0 1077.5 ^ u_slice_0/u_variance_map.g_bank[1].u_acc.u_macro/clk (fakeram7_256x32)
                  -21.0 1056.5   clock uncertainty
                   51.1 1107.6   clock reconvergence pessimism
                  -50.0 1057.6   library setup time
                          10.1   slack (MET)

The 12.2 ps between the two divide as follows:

=================================================== ==========
Contributor                                         Slack (ps)
=================================================== ==========
Derate on the ACC SRAM's read, 5% against 10%       10.9
Wires, the router's SPEF against sign-off's         1.3
extraction
Clock arrival, source latency and reconvergence     0.0
pessimism
Uncertainty (21 ps) and the SRAM's setup (50.0 ps)  0.0
Liberty files and corner                            0.0
Total                                               12.2
=================================================== ==========

The derate is the larger part. The slice's SDC derates fakeram_256x64 and
fakeram7_256x32 by 10%, early and late, because they have a typical view
only. The top's SDC names its own SRAMs, fakeram_256x64 and fakeram7_128x64.
It cannot name fakeram7_256x32, which only the slice holds, because the top's
sign-off, where each slice is a block, refuses a name that matches nothing.
Flat timing read the top's SDC alone, so the slices' VAR and ACC SRAMs kept
the 5% of every cell, and the read took 228.9 ps in place of 239.8 ps
(218.0 ps in the SRAM's view). The symbol-buffer SRAMs are fakeram_256x64 and
kept their 10%.

The wires are the smaller part. Flat timing read the router's SPEF of each
level, while sign-off extracts the routed DEF afresh with the kit's rules and
via resistances. The two differ net by net. On the slice, sign-off's
extraction gives the nets 13% less capacitance at the median, but it makes the
read data net ``_007594_`` slower (35.4 against 31.0 ps). On this path the
launch clock arrives 1.1 ps earlier with sign-off's wires, the data take
1.2 ps longer, the capture clock arrives 1.0 ps earlier and the pessimism
removed is 0.2 ps smaller. The worst path of cmp-1, from ``rd_out[28]`` of
symbol-buffer bank 2 to ``addr_in[4]`` of bank 0's ACC SRAM, starts at a
fakeram_256x64 and has the same derate in both SDCs. There the wires alone are
worth 3.5 ps: 3.6 ps in cmp-1, and 0.0 ps in cmp-2 and in sign-off.

The clock makes no difference. In flat timing the slice's clock pin is
reached through the top's tree, so both SRAM clock pins are 176.7 ps later
than in slice-alone-2, and the slice's tree is driven by the top's leaf buffer
in place of the SDC's driving cell. Both SRAMs hang from the slice's tree up
to ``variance_clock15687``, so nearly all of that is common to launch and
capture, and the pessimism removed grows from 29.6 to 51.1 ps with it. cmp-3
gives slice-alone-2's -0.8 ps. Port budgets are not on the path, and the
uncertainty and the SRAM's 50.0 ps setup arc are the same in both. Sign-off
reads its own copies of the kit's sequential Liberty files, which differ in
the conditions of the clock gates' arcs, and cmp-4, with the kit's files,
gives sign-off's figure to the tenth.

Changes to the check
~~~~~~~~~~~~~~~~~~~~

Two changes make flat timing time the slices as their own sign-off does:

- Each derate that the slice's SDC of the mode sets on library cells is set
  on the slices' own instances of those cells, after the top's SDC. The top's
  cells keep the top's derates. A derate whose cells have no instance in the
  slices stops the session as unable to run, which a copy of the slice's SDC
  that derates fakeram7_128x64 showed.
- Each routed level is extracted from its DEF with the kit's rules and via
  resistances in the open timer, and the sessions read these extractions in
  place of the router's SPEF. On signoff-3's layouts both extractions equal
  sign-off's SPEF files byte for byte below their headers. They take about a
  minute for the two levels.

WNS in ps, from each session's table. The base revision's figures before the
changes are signoff-2's, on the same layouts.

====== ===== ============== ============== ============== ==============
Corner Mode  Revision B,    Revision B,    Base,          Base,
             flat-3         flat-4         signoff-2      flat-5
             setup / hold   setup / hold   setup / hold   setup / hold
====== ===== ============== ============== ============== ==============
SS     func  3.6 / 22.8     -2.1 / 22.7    5.8 / 27.8     3.7 / 27.7
SS     shift 2,466.1 / 22.8 2,468.1 / 22.7 2,465.1 / 27.8 2,467.2 / 27.7
FF     func  105.1 / 6.9    109.6 / 6.7    106.2 / 11.9   110.7 / 11.7
FF     shift 2,707.6 / 6.9  2,708.6 / 6.7  2,707.2 / 11.9 2,708.3 / 11.7
====== ===== ============== ============== ============== ==============

flat-3 repeats signoff-3's flat timing figure for figure. flat-4 fails setup
at SS in func by 2.1 ps (TNS -10.8 ps, the slice's -2.7 ps in each of the four
slices) on the slice's own failing path, and passes the other three sessions.
Its port budgets count from a mean arrival of 435.2 ps at SS in func, against
429.5 ps with the router's SPEF. Its worst hold at FF is the top's own
(``u_ptrs.d2_sumsq[8]`` to ``[7]``) with 6.7 ps, the top's sign-off figure.
flat-5 passes all four sessions. Its setup at SS, 3.7 ps from bank 0's ACC
SRAM to bank 1's, equals the base slice's own sign-off setup in signoff-2.

Revision B therefore fails flat timing on signoff-3's layouts, with the
slice's own setup miss in every slice. The base revision still passes, with
2.1 ps less setup margin than signoff-2 gave.

Not checked
~~~~~~~~~~~

- The TT corner.
- The changes on the check of 8f0bf14, whose shift sessions read the shift
  constraints as they are, except at SS in func, where they gave flat-4's
  -2.1 ps. flat-4 and flat-5 ran the check of b4bb4c3 with the changes.
- Derates that a level's SDC sets by instance or by net, of which the slice's
  SDC has none beside the global 5%.
- The hand-off views' SPEF, which the router's extraction writes.

Data pins in shift
------------------

Since the shift constraints leave scan_en free (Shift clocking), each shift
session times every scan flop's D input at scan_clk as well as SI and SE, and
so times the capture cycle of scan test at the scan clock too. The check now
counts the data pins of every register, clock gate (ENA and SE) and SRAM (all
inputs but clk), and fails if a pin that can switch has no check. A pin that
case analysis or a tie cell holds at a constant is counted apart.

On the layouts of slice-pw-2 and top-pw-1, flat timing at SS gave:

===== ============ ============= =========
Mode  Data pins    Held constant Untimed
===== ============ ============= =========
func  105,311      34,324        0
shift 105,311      728           0
===== ============ ============= =========

In func the constants are chiefly the SE pins under scan_en at 0. In shift
they are 588 register inputs that synthesis ties to 0 or 1 in the slices (147
D pins in each) and 140 pins at the top held by tie cells or by test_mode's
case. A session of the
open timer with the slice's shift constraints on signoff-5's slice gave the
same picture for the slice alone: 7,120 of 7,267 D pins timed, the other 147
driven by tie cells, and every SI, SE, clock-gate enable and SRAM input timed.

So in shift only constant pins go untimed. What the sessions do not time is
scan test at any clock but scan_clk (there is no at-speed capture) and the TT
corner. The check fails on a copy of the shift constraints that makes every
register input a false path (``check-flat-timing-bad``).
