Demapper integration
====================

The demapper is handed over as one hard macro, ``dmap_top``, which places
four copies of the hardened ``dmap_slice``. Both levels come with their own
views, so that the SoC can place the top as a block and can also time or check
either level on its own netlist. Ports, stream rules and formats are given in
the Demapper interface and the Soft demapper specification. This document gives
what chip integration needs beyond them: the views, the pins, clocks and
budgets, reset and scan, the power feed, the keep-out, revision B, and which
figures are estimates.

Figures name the run that made them. signoff-8 is the make signoff run of
both revisions from a clean checkout of the commit that release 1.2 hands
over, and is described in the Runs table in ``runs/``. handoff-12 is a run of
``make handoff REVISION=base`` and ``make check-handoff REVISION=base`` on
signoff-8's layouts, in its build folder, and handoff-13 the same with
``REVISION=revb``. Release 1.2 puts a clock gate in front of every SRAM and
moves no macro and no pin, so slice and top pin positions are those of
release 1.1. Figures of earlier runs are named as such.

Hand-off views
--------------

``make handoff REVISION=base`` (or ``revb``, or ``make handoff-all`` for both)
writes the views of each level into ``build/handoff/REVISION/LEVEL/``. Where the
base revision is read from the flow's own build folders, the flow's rules first
bring every stale stage up to date. Revision B's folders are taken as its ECO
left them, and the target stops with a list of the missing files when any is
absent. ``SHA256SUMS`` beside the views gives each file's sum.

====================== ======================================================
File                   Content
====================== ======================================================
LEVEL.gds              Routed layout with the kit's cells merged in. The top
                       holds the slice's GDS. The SRAMs are empty cells,
                       because the kit has no layout for them.
LEVEL.lef              Abstract. The slice's supply pins are its M5 straps in
                       pieces of eight rows (2.16 um).
LEVEL.v                Routed netlist without taps and fill cells. The top's
                       instantiates ``dmap_slice``.
LEVEL_CORNER.lib       Timing model at SS, TT and FF, each written in a session
                       of its own corner from the func SDC
LEVEL_CORNER.spef      Parasitics of the routed database at each corner
LEVEL_MODE_CORNER.sdc  Constraints of each mode (func, shift) at each corner,
                       which read in a plain timer
====================== ======================================================

The kit has one set of RC rules, and sign-off extracts every corner with it, so
the SPEF of each corner is the same extraction of the routed database with the
kit's rules file, as the flow extracts it. It is written once and
copied under each corner's name. Corners differ in the Liberty views alone.

Each corner's Liberty view of the slice is written in a session that loads
that corner alone, since with several corners loaded the fast view would take
the slow corner's clock-to-output and hide hold misses at the top. In the
views of signoff-8's base slice (handoff-12), read from the 116 arcs on the
rising clock edge (first entry of each cell_rise table), the clock-to-output
runs from 183 to 244 ps at FF, 232 to 308 ps at TT and 321 to 422 ps at SS.

The committed SDC counts every port budget from the clock arrival at the
register nearest the mean arrival of the level's own registers, which the
sign-off command's helper finds as the SDC is read. That register and its
arrival differ between corners, so the handed-over SDC is written for each
mode and corner. Each budget is given as a plain number with
``-network_latency_included``: an input delay gains the reference register's
late arrival for ``-max`` and its early arrival for ``-min``, and an output
delay loses them. The reference is found in a session of OpenSTA, as sign-off
times the layout, because the place-and-route tool's own timer put the top's
mean 0.4 ps later at SS and chose another register, in a trial session on the
layout of top-route-10. Each file ends with ``set_propagated_clock
[all_clocks]``, because it times the routed netlist. Everything else in it is
the committed SDC line for line.

``make check-handoff REVISION=...`` reads every handed-over SDC in ``sta`` with
the level's netlist, Liberty and SPEF, where no file may be sourced, and holds
it to a session of the committed SDC with the helper. Every object must match,
no endpoint that the committed SDC constrains may be left unconstrained, every
register clock pin must get a rising clock edge, and the worst setup and hold
slack must agree within 1 ps. ``make
check-handoff-bad`` shows it failing on the committed SDC, which sources the
helper, and on a port name that matches nothing.

Outline and placement
---------------------

=============== ===================== ====================================
Item            Size or place (um)    Note
=============== ===================== ====================================
dmap_top        394.092 x 262.710     Origin at the south-west corner
dmap_slice      162.000 x 113.400     Pins on the north edge
u_slice_0       (32.832, 149.310) FS  North row, west, mirrored about x
u_slice_1       (199.152, 149.310) FS North row, east
u_slice_2       (32.832, 0) N         South row, west
u_slice_3       (199.152, 0) N        South row, east
Spine           y 113.400 to 149.310  Between the slice rows
Keep-out        (118.854, 118.800) to See Keep-out
                (143.910, 143.910)
=============== ===================== ====================================

The top routes up to M7, with its M8 and M9 supply mesh above, and the slices
route M2 to M5. Positions are those of the routed DEF of top-route-10.

Pins
----

Every pin of the top lies on its west or east edge, on M4 or M6, and every
signal pin of the slice on its north edge, on M5. The ranges below are the pin
centres in the routed DEFs of top-route-10 and slice-route-9.

============================================= ====== ==========================
Top pins                                      Edge   y (um)
============================================= ====== ==========================
clk, scan_clk, test_mode                      west   124.5 to 124.7
rst_n, scan_en                                west   131.3 to 133.0
s_sym_*                                       west   129.2 to 140.9
s_ptrs_*                                      west   139.4 to 146.7
scan_in[19:0], scan_out[19:0]                 west   113.4 to 149.3
s_fb_*                                        east   34.7 to 227.6
m_llr_*                                       east   40.2 to 221.6
============================================= ====== ==========================

The scan ports of the top's own chains 0 to 3 are fixed on the spine's stretch
of the west edge in chain order from the south, scan_in below scan_out. The
east pins lie in the gaps of the reorder SRAM column and beyond its ends.

============================================= =============================
Slice pins, north edge                        x (um) from the west end
============================================= =============================
rst_n, scan_en, scan_in[3:0], scan_out[3:0]   1.3 to 6.5
work_*                                        7.1 to 48.5
fb_valid, fb_lane_valid, fb_slot, fb_bank,    49.1 to 84.8
fb_mod, fb_llr
(free of pins, under the top's keep-out)      85.0 to 112.1
clk                                           113.1
llr_valid, llr_lane_valid, llr_tag, llr_data  114.5 to 159.7
fb_busy                                       160.6
============================================= =============================

Clocks and modes
----------------

======== ======== ======= ========= ======= ======================================
Clock    Port     Period  test_mode scan_en Mode
======== ======== ======= ========= ======= ======================================
core_clk clk      709 ps  0         0       func
scan_clk scan_clk 5.0 ns  1         1       shift
======== ======== ======= ========= ======= ======================================

The clock mux at the root of the top's tree selects scan_clk while test_mode
is 1. Setup uncertainty is 21 ps and hold uncertainty 5 ps on both clocks, with
5% derates early and late on cells and nets and 10% on the SRAMs. Every pin of
the trees is held to 90 ps of transition and data pins to 120 ps. The trees are
built to 85 ps at SS. Clock latency at SS in sign-off is 226.8 ps at the slice
and 458.0 ps at the top, with 38.2 ps and 16.6 ps of skew (signoff-8).

Port budgets
------------

The SoC's share of each top port is given below, at SS and in func, and hold
is closed with a share of 0 at every corner. Each share counts from the mean
clock arrival at the level's own registers, which the SDC of each corner gives
as the arrival at the register nearest that mean. The table after the slice's
budget gives that register's arrival in handoff-12. Each handed-over SDC names
its register in a comment.

=============================== ======================== =====================
Ports                           Outside share, func      Shift
=============================== ======================== =====================
s_sym_* inputs and s_sym_tready 285 ps                   2.0 ns
s_ptrs_* and s_ptrs_ready       355 ps                   2.0 ns
s_fb_* and s_fb_tready          320 ps                   2.0 ns
m_llr_* and m_llr_tready        320 ps                   2.0 ns
scan_in, scan_out               100 ps                   2.0 ns
rst_n                           at most 709 ps, no hold  2.0 ns
scan_en                         held at 0, no budget     2.0 ns
=============================== ======================== =====================

Every port of the slice has 354.5 ps outside in func and 2.5 ns in shift,
because each is registered inside the slice and the top keeps a register near
each pin group.

================ ====== ============ ===========
Level and mode   Corner Early (ps)   Late (ps)
================ ====== ============ ===========
dmap_top func    SS     400.1        465.0
dmap_top func    TT     309.5        356.6
dmap_top func    FF     258.6        296.5
dmap_top shift   SS     420.9        488.4
dmap_top shift   TT     323.6        372.2
dmap_top shift   FF     268.7        307.5
dmap_slice func  SS     208.3        246.4
dmap_slice func  TT     158.3        184.7
dmap_slice func  FF     129.9        151.2
dmap_slice shift SS     208.3        246.4
dmap_slice shift TT     158.3        184.7
dmap_slice shift FF     129.9        151.2
================ ====== ============ ===========

In the check of handoff-12 (12 of 12 sessions passed) the worst setup and hold
slack of every handed-over SDC agreed with the committed one's within 0.001 ps,
at both levels, in both modes and at every corner.

Reset
-----

rst_n is active low. It may be asserted asynchronously and is released through
a two-flop synchronizer, whose first stage is the only register that the port
reaches. The path is held to 709 ps without clock latency and has no hold
check. rst_n must stay low for at least 4 core_clk cycles. The outputs
s_sym_tready, s_ptrs_ready, s_fb_tready and m_llr_tvalid are low from the fourth
rising edge with rst_n low until at least the second rising edge after its
release. Memory contents are not cleared.

Scan
----

Scan uses the kit's mux-D flip-flops, which have only an inverted output, so
every chain inverts. Shift runs at scan_clk with test_mode and scan_en at 1.
The 20 chains at the top's ports are these (netlists of flat-2):

============= =================== ==============================================
Chains        Flops               Path
============= =================== ==============================================
0 to 3        1,094 to 1,095 each The top's own flops, east from the west edge
                                  and back
4i+4 to 4i+7  1,816 to 1,817 each Chains 0 to 3 of u_slice_i
============= =================== ==============================================

The shift SDC holds test_mode at 1 and leaves scan_en free, so that every
register gets a rising edge of scan_clk through the clock gates and every scan
flop is timed on both its SI and D inputs, a superset of the shift paths.
scan_en takes the shift budget like every other input. The SRAMs are in no
chain, and each takes its clock through a gate that its chip enable opens, in
shift as in func. The earlier shift SDC
held scan_en at 1 by case analysis, with which the timer drops the gates'
only rising arc from CLK to GCLK, and left 13,840 endpoints of the slice and
4,636 of the top unclocked (handoff-2).

The layouts from signoff-4 on were built with the present SDC, and the flow's
hold repair closed the top's paths from scan_en that the earlier SDC had
hidden (shift-clock-1 read them at -26.1 ps on signoff-3's layouts). The top's
sign-off in signoff-8 meets hold in shift as in func.

Power feed
----------

The top is fed from the SoC's bumps through its redistribution layer onto the
M9 mesh. Each rail has a bump every 43.2 um in x and y, and the VSS array is
set off from the VDD array by 21.6 um in each direction. No bump stands over
the keep-out, which leaves 53 VDD and 49 VSS bumps. A bump is modelled as three
feed points 6 um apart along its M9 strap (``signoff/dmap_top.toml``,
``[power]``). The first VDD bump lies at (29.2, 21.6) um and the first VSS bump
at (4.0, 43.2) um.

Static IR drop is budgeted at 2.5% of the supply in all, 1.0% inside a slice
and 1.5% in the top, because the drops add. The analysis runs at TT in func,
with each slice counted at its own run's power.

=========== ============ ================= ======================== =========
Level       Power        Budget            Static drop              Run
=========== ============ ================= ======================== =========
dmap_slice  48.4 mW      1.0%              0.30%                    signoff-8
dmap_top    220.4 mW     1.5%              0.56%                    signoff-8
=========== ============ ================= ======================== =========

The top's worst node is the supply pin of the PT-RS SRAM u_ptrs.g_bank[0] on
the west edge, 3.95 mV below the supply in signoff-8 (8.13 mV in release 1.1,
Static IR drop of the top, in ``runs/``).

Keep-out
--------

A 25 x 25 um area for the SoC's thermal sensor and process monitor is centred
on the spine at one third of the die width, grown to the site and row grid:
x 118.854 to 143.910 um and y 118.800 to 143.910 um. The top holds no cell
there and no wire on any layer from M1 to M9 or on Pad, and its buses detour
over the slices on M6 and M7. Every slice leaves the stretch of its north edge
under it free of pins, with 1 um more on each side.

Revision B
----------

Revision B is an ECO on the signed-off routed databases of both levels. Its
views have the same names in ``build/handoff/revb/``, and it differs from the
base as follows.

- The hold uncertainty is 10 ps on both clocks in both modes, and the
  transition limit on data pins is 90 ps. The clock-path limit stays at 90 ps,
  and the setup uncertainty and the 709 ps period are unchanged.
- Only buffers are added and cells resized (a change of Vt flavor counts as a
  resize). Function, clock trees, floorplan, pins and power grid are those of
  the base, so the slice's LEF and the top's outline and pins do not change.
- New instances are at most 3% of each level's cells, and no cell moves more
  than 2 um.
- SLVT cells stay at most 25% of each level's cells and hold buffers under 7%
  of its cell area, and the netlist is proved equivalent to the unchanged RTL.

Its SDC is the base's with these two values changed, written by the ECO beside
each level's layout. On signoff-8's layouts the base already meets revision
B's limits at both levels, so neither ECO changes a cell. In signoff-8
revision B ended in SIGNOFF PASS at both levels: setup +11.3 ps in the slice
and +6.4 ps at the top at SS, hold +6.8 ps and +4.7 ps at FF with the 10 ps
uncertainty, and flat hold +4.7 ps (FF shift). Its views are handoff-13.
Revision B's views from release 1.1's layouts (handoff-7) do not hold the SRAM
clock gates or the ring admission rule and are not to be used with release
1.2.

Estimates
---------

The SRAMs (fakeram_256x64, fakeram7_256x32 and fakeram7_128x64) have a typical
view only, which every corner takes with a 10% derate, and a fixed power.
These figures rest on those models and are estimates:

- every setup and hold slack on a path that starts or ends at an SRAM pin, at
  SS and FF, among them the margins from m_llr_tready to the reorder SRAMs'
  enables and to their clock gates' enables;
- the arcs of m_llr_tready in the top's Liberty views, the one port of the top
  whose paths end at the reorder SRAMs' ce_in and at the enables of their
  clock gates, and not at a register;
- the power of both levels and the static IR drop, in which each
  fakeram_256x64 counts 2.5 mW and each fakeram7_256x32 or fakeram7_128x64
  1.5 mW;
- the DRC and LVS of the GDS, in which the SRAMs are empty cells.

The slice's Liberty views need no such caveat for their arcs, because every
slice port is registered inside the slice.
