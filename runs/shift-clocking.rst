Shift clocking
==============

The shift SDC of both levels held scan_en at 1 by case analysis, and the timer
then gave no rising edge of scan_clk to any register behind a clock gate. In
signoff-3's layouts that is 7,091 of the slice's 7,275 register and SRAM clock
pins and 2,592 of the top's 4,389, which left 13,840 endpoints of the slice
and 4,636 of the top without a check in the shift sessions that read the SDC
with the kit's libraries: the flow's repairs, the hand-off's SDC check and the
clock-path slew check. The flat timing check timed them only because it
lifted the case after the SDC.

The sign-off command was not blind to them. It times with its own copies of
the kit's sequential libraries, in which the first falling arc of every gate
has no condition, so no condition of the gate becomes 1 and the rising arc
stays. Its shift figures of signoff-3 already hold gated paths: the slice's
revision B hold in shift at FF, 6.8 ps from u_datapath.minc_column[63] to
minc_row[54], is the figure that the new SDC gives in the plain sessions
below, where the old one gives 9.8 ps on another path.

Cause
-----

Every clock gate of the kit (ICGx1 to ICGx8DC, in every flavour and corner)
gives CLK to GCLK three arcs. Two are falling arcs with a condition on ENA and
SE, and the third carries the rising edge and has no condition. From the
kit's SEQ library, RVT at SS, cell ICGx1_ASAP7_75t_R, pin GCLK:

.. code-block:: text

   timing () {
     related_pin : "CLK";
     sdf_cond : "(ENA) | (~ENA & SE)";
     timing_sense : positive_unate;
     timing_type : combinational_fall;
     when : "(ENA) + (!ENA * SE)";
   ...
   timing () {
     related_pin : "CLK";
     sdf_cond : "(~ENA & ~SE)";
     timing_sense : positive_unate;
     timing_type : combinational_fall;
     when : "(!ENA * !SE)";
   ...
   timing () {
     related_pin : "CLK";
     timing_sense : positive_unate;
     cell_rise (delay_template_7x7) {

The timer takes an arc without a condition as the default of the pin pair and
disables it as soon as the condition of another arc between the same pins
evaluates to 1. With SE held at 1, ``(ENA) + (!ENA * SE)`` is 1, so only the
first falling arc is left. Every clock pin that the sessions below count as
unclocked has a falling arrival and no rising one, and the timer's list of
disabled arcs (report_disabled_edges, top at SS with the old SDC) names both
the default arc and the other falling one at each of the top's 25 gates:

.. code-block:: text

   u_work_arbiter.u_work_gate.u_icg CLK GCLK constant SE=1
   u_work_arbiter.u_work_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1

With the new SDC the list holds no arc of a gate. In func SE is 0 and ENA is
not constant, no condition is 1, and the default arc stays.

Change
------

Both shift SDCs now leave scan_en without a case, with a comment that gives
the reason. The top still holds test_mode at 1, which selects scan_clk at the
clock mux (an AO22 that takes test_mode and its inverse) and reaches nothing
else. scan_en takes the shift port budget like every other input (2.0 ns at
the top, 2.5 ns at the slice). Every scan flop is timed on both its SI and D
inputs at the scan clock, a superset of the shift paths, and so are the
gates' enable checks, which the case had disabled. No timing exception was added. Revision B's
SDCs are written from these by the ECO's script, which needs no change.

The flow lifts the case on scan_en before some repairs and sets a false path
from the port, which reading the constraints again does not take back. It now
does so only in a mode that holds the port constant, so func is handled as
before and shift keeps its scan_en paths. A trial session on the top's routed
database of signoff-3 showed the false path kept in shift after the constraints
were read again with the old procedure, and the shift paths from scan_en kept
with the new one (shift_FF hold -26.5 ps from scan_en to
u_ptrs.u_square.product[27]$_DFF_P_/SE in the flow's own timer).

The flat timing check no longer lifts the case in shift and keeps its
registers clocked rule. The clock-path slew check and the hand-off check each
gained a rule that fails on any register clock pin without a rising edge.
The reference arrivals of the shift budgets change, since the mean is now
taken over every register. The Demapper integration document gives the new
ones.

Results
-------

shift-clock-1 is a set of plain ``sta`` sessions, one for each level, revision,
SDC and corner, on signoff-3's layouts. The base sessions read each level's
final.v and final.spef, and revision B's read its final.v with the sign-off
command's parasitics of signoff-3 at that corner. The top reads the slice
Liberty views of the same revision. Each reads the SPEF, then the SDC with
clock_tree_built set, then the SPEF again. Old is the SDC of 029221b, and new
the one of this change, both put through the ECO's script for revision B.
Setup is at SS and hold at FF, with the hold at SS in parentheses where it is
worse.

========== ======== === ================= =========== ========== ============
Level      Revision SDC Clock pins        Unclocked   Setup (ps) Hold (ps)
                        without a rise    endpoints
========== ======== === ================= =========== ========== ============
dmap_slice base     old 7,091 of 7,275    13,840      2,170.4    16.5
dmap_slice base     new 0 of 7,275        0           1,021.8    11.9
dmap_slice revb     old 7,091 of 7,275    13,840      2,176.0    9.8
dmap_slice revb     new 0 of 7,275        0           1,059.6    6.8
dmap_top   base     old 2,592 of 4,389    4,636       2,447.5    12.2
dmap_top   base     new 0 of 4,389        0           788.5      -25.2 (-26.1)
dmap_top   revb     old 2,592 of 4,389    4,636       2,450.6    6.7
dmap_top   revb     new 0 of 4,389        0           832.2      -30.9 (-33.4)
========== ======== === ================= =========== ========== ============

The worst setup path in shift is now from scan_en at every level, far inside
its budget. The slice's hold is now set by paths inside the slice that the old
SDC left unclocked (u_datapath.minc_column[63] to minc_row[54] at SI, 6.8 ps
in revision B). The top misses hold from scan_en at three to five flops on the
first branch of scan_en's buffer tree, whose clocks arrive about 40 ps after
the reference register's:

.. code-block:: text

   dmap_top base new FF
   -25.2  scan_en -> u_ptrs.u_square.product[27]$_DFF_P_/SE
   -25.1  scan_en -> u_ptrs.u_square.product[28]$_DFF_P_/SE
   -25.1  scan_en -> u_ptrs.u_square.product[29]$_DFF_P_/SE
    -2.3  scan_en -> u_ptrs.u_square.product[30]$_DFF_P_/SE
    -1.5  scan_en -> u_ptrs.u_square.partial_low[23]$_DFF_P_/SE

      0.0  261.9 v input external delay
     12.1  274.5 v scan_en_port5367/Y (HB1xp67_ASAP7_75t_R)
     14.1  288.6 v rebuffer9/Y (BUFx2_ASAP7_75t_L)
      0.6  289.2 v u_ptrs.u_square.product[27]$_DFF_P_/SE (SDFHx2_ASAP7_75t_R)
      2.8  302.5 ^ u_ptrs.u_square.product[27]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
      6.9  314.4   library hold time
          -25.2   slack (VIOLATED)

In revision B the same five miss at FF, by up to 30.9 ps. These are the
paths that the flat timing check found when it first lifted the case, and then
set false (Flat timing across the levels). They are now constrained, because
scan_en switches between shift and capture and the SoC is given its budget.
The layouts were built with the old SDC, whose case hid them from the flow's
hold repair, and they are expected to close when the flow and the ECO run
again with the new SDC.

Checks
------

The checks ran on signoff-3's base layouts, in a worktree whose build folder
was signoff-3's, with the changed files copied in and their outputs in a
scratch folder.

============================= ==================================================
Check                         Result
============================= ==================================================
check-clock-slew, slice,      6 of 6 sessions pass, 0 of 7,275 clock pins
func and shift                without a rising edge
check-clock-slew, top, func   6 of 6 sessions pass, 0 of 4,389
and shift
check-clock-slew, old SDC,    fails on clock pins clocked, 7,091 of 7,275 at the
SS shift                      slice and 2,592 of 4,389 at the top
check-flat-timing, shift      registers clocked passes at SS and FF (0 of
                              33,485 without a rising edge), hold fails from
                              scan_en to u_ptrs.u_square.product[27] by 26.8
                              ps at SS and 25.9 ps at FF, setup 680.0 ps
check-flat-timing, old SDC,   fails on registers clocked alone, 30,956 of
SS shift                      33,485
hand-off SDC, shift, both     12 of 12 sessions pass, 0 unconstrained endpoints
revisions                     and every slack within 0.001 ps of the helper's
hand-off SDC, old SDC         fails on registers clocked alone, 7,091 of 7,275
                              and 2,592 of 4,389
hand-off SDC, old case put    fails on every endpoint constrained, registers
back into a new one           clocked and both slacks
============================= ==================================================

The sign-off command's timing group (``signoff run signoff/LEVEL.toml --only
timing``, in the same worktree, base layouts) passed every item at the slice
with the new SDC, with shift setup at 1,050.2 ps at SS from scan_en and shift
hold at 11.8 ps at FF from minc_column[63] to minc_row[54]. At the top it
passed parasitics, corners, clocks, electrical, sdc, constrained and
exceptions, and failed slack on hold in shift alone, at every corner, from
scan_en to u_ptrs.u_square.product[27]$_DFF_P_/SE:

.. code-block:: text

   fail hold/shift/SS: -0.027205 ns (at least 0), scan_en to u_ptrs.u_square.product[27]$_DFF_P_/SE; 3 of 14139 endpoints miss
   fail hold/shift/TT: -0.024017 ns (at least 0), scan_en to u_ptrs.u_square.product[27]$_DFF_P_/SE; 3 of 14139 endpoints miss
   fail hold/shift/FF: -0.026545 ns (at least 0), scan_en to u_ptrs.u_square.product[27]$_DFF_P_/SE; 5 of 14139 endpoints miss

The hand-off sessions ran the hand-off scripts by hand on the base layouts
with final.v and final.spef, and on revision B's hand-off views of handoff-3.
With the old SDC they gave the reference arrivals of handoff-2 to the tenth of
a picosecond. They give each session's hold slack as the helper's, so the
top's hold miss shows there as well (-26.1 ps at SS in the base).

Not run
-------

- The flow and the ECO with the new SDC. The figures above are of layouts
  built with the old one, and the top's hold miss from scan_en is open until
  they are built again.
- Flat timing of revision B, and the TT corner outside the hand-off
  sessions.
- The capture cycle of scan test (scan_en at 0 on scan_clk), which no SDC
  describes.
