First route of the slice
========================

The slice was taken from its placed database through the clock tree, global
route, detailed route, fill and the GDS merge by the route stages of the make
flow (``make route LEVEL=dmap_slice``), and its abstract views were written
from the routed layout. The whole sign-off ran first on slice-route-3. It
failed on setup by 0.8 ps, on the slew of the scan enable's buffer tree and on
the clock slew at ten registers, and could not record its figures. The fixes
went into the flow one run at a time, and slice-route-9 passed a whole run.

Runs
----

Each run is a row in Runs. Setup is at SS and hold at FF in func mode, on the
flow's own extraction of the routed wires, from the detailed route's report.
slice-route-1 and slice-route-2 ran in a scratch checkout of 6e45a7e with the
stage scripts before they were committed. The others ran in the project's
build folder, on the working tree of the time, and the commit given is the
last one of the slice's flow before the run.

============= =========================================== ====== ======== ===== ===== =====
Run           Change                                      Setup  TNS      Hold  SLVT  Hold
                                                          (ps)   (ps)     (ps)  (%)   bufs
                                                                                      (%)
============= =========================================== ====== ======== ===== ===== =====
slice-route-1 first stages, estimates by the extraction   -19.6  -136.9   10.1  19.8  2.03
              rules; stopped at fill
slice-route-2 fill of every threshold, repair on          -4.3   -5.0     11.8  22.5  3.12
              extracted wires, SRAM gap
slice-route-3 as slice-route-2, committed (84414e9)       -4.3   -5.0     11.8  22.5  3.12
slice-route-4 scan enable's tree repaired with its case   2.2    0.0      11.0  23.1  3.03
              lifted; leaf slew 60 ps; rounds for any
              gain after routing
slice-route-5 that repair moved after the timing repair   -44.0  -1,953.5 11.1  18.5  3.05
slice-route-6 that repair first again, its cells kept     -9.9   -54.9    11.1  19.1  3.00
slice-route-7 case lifted with its paths false, also      -13.5  -36.8    11.4  19.1  3.03
              after routing
slice-route-8 one buffer for the variance map's SRAMs     -5.6   -22.8    11.6  18.8  2.93
slice-route-9 that buffer kept from the tree builder      5.5    0.0      11.9  24.1  2.99
              (8b1ad18)
============= =========================================== ====== ======== ===== ===== =====

slice-route-1 shows global-route figures. Its detailed route ran, but fill
stopped because the fill list held only LVT fillers and the placer wanted them
for every threshold. Run again with all of them, the stage left four
M4 spacing markers where the two symbol-buffer SRAMs of a column abut: the VDD
stripe of the lower macro lies 48 nm from the VSS stripe of the upper one. The
upper SRAM now stands 0.432 um higher (see Slice in the specification), and no
later run has a marker.

In a trial of the first stage scripts on one placement, with wires estimated
from the placement's wire values, the tree stage ended 9.3 ps over setup and
global route found the same layout 256 ps short, 113.6 ps after its repair. On
those global routes the extraction rules read 104.0 ps short where the wire
values read 125.5 ps, so every route stage estimates by the rules. After
routing, sign-off's setup figure has come within 5.1 ps of the flow's own in
every run that both measured.

Sign-off of slice-route-3
-------------------------

``signoff run signoff/dmap_slice.toml -j 8 --out build/signoff/slice_full``
took 19 minutes. 24 checks passed, 6 had nothing to judge (frozen, antenna,
rebuilt, levels, goals, faults), and these failed::

   FAIL  electrical   7 of 13 items passed, 252 s
           fail slew/func/SS: 43 pins over; worst rebuffer115/A 0.3081 ns (at most 0.12), rebuffer726/A 0.3079 ns (at most 0.12)
           fail slew/func/TT: 8 pins over; worst rebuffer115/A 0.2089 ns (at most 0.12), rebuffer726/A 0.2087 ns (at most 0.12)
           fail slew/func/FF: 4 pins over; worst rebuffer115/A 0.1615 ns (at most 0.12), rebuffer726/A 0.1612 ns (at most 0.12)
           (the same three in shift)
   FAIL  slack        35 of 36 items passed, 262 s
           fail setup/func/SS: -0.000791 ns (at least 0), u_variance_map.g_bank[0].u_acc.u_macro/rd_out[7] to u_variance_map.g_bank[1].u_acc.u_macro/wd_in[1]; 1 of 14882 endpoints miss, by 0.000791 ns in all
   FAIL  clocks       8 of 10 items passed, 836 s
           fail slew/func/TT: 76.266 ps (at most 60), u_feedback.forward_f12$_SDFF_PP0_/CLK; 10 of 7267 pins over
           fail slew/shift/TT: 76.266 ps (at most 60), u_feedback.forward_f12$_SDFF_PP0_/CLK; 10 of 7267 pins over
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dmap_slice: run once with --record, and commit it

**Electrical.** Every pin over the limit lies on the buffer tree of scan_en.
Both modes hold scan_en by case analysis, and the flow's timer then passes no
slew along the tree, so no repair saw it. An INVx1 drove 88 um of wire there
(17 fF). The route stages now repair the tree with the case lifted and read
the constraints again after. In slice-route-4 that repair came ahead of the
timing repairs, which see no path through the tree, and 41 pins were over
again at the end of global route (6 at sign-off). Moved after them
(slice-route-5), the lifted repair, which works on every net, undid their work.
Put first again with the tree's cells kept from later repairs
(slice-route-6), 5 pins stayed over after routing. Since slice-route-7 the
paths from CASE_PORTS are made false while the case is lifted, so that a
repair sees only their slews, and the case is lifted during the repair on
extracted wires too. No pin has been over since.

**Clocks.** The ten pins are the registers behind clock gate 12 of the
feedback unit, which the tree builder left driving them directly, with the
leaves aimed at 81 ps at SS. A slew that a long wire makes is much the same
at every corner, so the leaves now aim below 60 ps at SS (CLOCK_SINK_SLEW).

**Slack.** The path reads the bank 0 accumulator, adds and saturates, and
writes bank 1's accumulator in one cycle (F12 and F13 of the feedback
pipeline, whose write data are shared by both banks). In slice-route-8's worst
path the SRAM takes 240 ps from its clock at SS with its 10% derate, and the
logic after it 391 ps. The tree clocked the two banks' macros 15.6 ps apart in
slice-route-7, and its worst paths all started in bank 0. One buffer inserted
ahead of the tree now drives the four variance-map SRAMs. The tree builder
copied it for each macro, and the copies hung on leaves about 10 ps apart in
slice-route-8, so the buffer is kept from the builder, which then builds one
small tree below it. In slice-route-9 the two accumulators are clocked at
254.7 and 247.3 ps at SS, with their clock path shared down to that buffer.

**Record.** runs/signoff.csv has no row for the slice. It is written by a run
with ``--record`` once the slice passes, which CI cannot do.

After the fixes
---------------

A sign-off run of slice-route-9 with the thirteen layout checks
(``--only placement,grid,macros,routing,drc,lvs,slack,electrical,clocks,corners,parasitics,power,ir``)
passed all of them, and a second with gatesim, structure, crossings, size, sdc,
constrained, exceptions, design and lock passed those too.

========================= ===================== =====================
Figure                    slice-route-3         slice-route-9
========================= ===================== =====================
Setup, func SS, TT, FF    -0.8, 64.7, 95.2 ps   3.8, 78.0, 110.5 ps
Setup, shift SS           2183.4 ps             2181.9 ps
Hold, func SS, TT, FF     25.3, 16.4, 11.3 ps   27.7, 18.0, 11.8 ps
Slew over 120 ps (SS)     43 pins               none
Clock slew at TT          76.3 ps               43.0 ps
Clock latency, skew (SS)  244.2 ps, 55.7 ps     220.1 ps, 52.2 ps
Port skew                 18.3 ps               28.7 ps
IR drop                   0.47% (3.3 mV)        0.46% (3.2 mV)
DRC, router markers       0, 0                  0, 0
LVS                       passed                passed
Placed cells, cell area   67,431, 8,622 um2     64,970, 8,475 um2
Utilisation               71.2%                 70.3%
Power                     73.2 mW               72.6 mW
========================= ===================== =====================

The deck ran on 41 of the die's 204 windows and left 15,510 markers in rules
that stock blocks break too, which are not judged.

Whole runs on slice-route-9
---------------------------

Two whole runs were made on the layout of slice-route-9, in the project's build
folder, the first at 2c66692 and the second at bf1a54c. The first, with
``--record``, passed every check but record, which failed only because
signoff/pending still listed the missing record row.
It wrote the slice's figures to runs/signoff.csv. The second, with that row
taken out, passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       17 of 17 items passed
   figures: ... setup_slack_ns=0.003774 hold_slack_ns=0.011825 ...
   SIGNOFF PASS dmap_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

The drc check ran on 41 of the die's 204 windows, which the sign-off command
draws, and the equivalence of the routed netlist with the RTL rests on
simulation for 1,731 of 22,327 compare points, as the rtl check states.

Hold margin
-----------

Hold is repaired to 10 ps at every stage: 5 ps for the hold uncertainty that
revision B raises from 5 to 10 ps, and 5 ps for flat timing at the top, which
on this kit has read hold inside a block 4 to 6 ps worse than the block alone. slice-hold0-1 ran the flow
of slice-route-9 with no margin, in a scratch folder:

================== ============= =============
Figure             slice-route-9 slice-hold0-1
================== ============= =============
Hold margin        10 ps         0
Hold at FF         11.9 ps       6.9 ps
Hold buffers       3,226 (2.99%) 1,527 (1.42%)
Setup at SS        5.5 ps        9.1 ps
SLVT cells         24.1%         21.0%
Cell area          8,475 um2     8,344 um2
================== ============= =============

The margin costs 1,699 buffers, 131 um2 (1.5% of the cell area), 3.6 ps of
setup and 3.1 points of SLVT cells.

Open items
----------

- Setup at SS has 3.8 ps to spare, on the accumulator paths of the feedback
  unit. Their logic takes 391 ps after a 240 ps SRAM read, so the RTL has the
  lever: a register after the accumulator read, or a write-data bus for each
  bank, which would also end the path from one bank's read to the other's
  write. Small changes to the flow moved setup by up to 15 ps between
  slice-route-4 and slice-route-9, so a change elsewhere can tip it.
- SLVT cells stand at 24.1%, above the 20% aimed at for the base revision and
  0.9 points under the bar. Setup repair at global route swaps thresholds on
  paths that meet as well. A trial with the swaps held back until sizing and
  buffering had run gave 21.2%, 2.6 ps short of setup and three scan-enable
  pins over the slew limit.
- The tree resizes the clock gates, from ICGx1 up to ICGx8DC, 28 of the 31 in
  SLVT. Each keeps its enable, and SE stays on the scan_en tree.
- The drc check samples windows of the die, and other draws of ``--seed``
  have not been run.
