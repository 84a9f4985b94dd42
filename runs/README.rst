Runs
====

Every placement run of either level has a row below. A run goes from synthesis
through floorplan, power grid, scan, global and detailed placement to the timing
report, which gives the setup and hold figures at SS in func mode with ideal
clocks. A route run goes on through the clock tree and global route, and where
its stage says so through detailed route, fill and the GDS. Its setup figure is
at SS and its hold figure at FF in func mode, on propagated clocks, from the
last stage that it reached, and its DRC count is the router's markers. Cells
are the placed standard cells without taps and fill, and the area is the die's.

============= ========== ======= ========== ============ ======== ========= ======== ======== ======= ====== ==========
Run           Date       Commit  Level      Stage        WNS (ps) TNS (ps)  Hold WNS Overflow DRC     Cells  Area (um2)
                                                                            (ps)
============= ========== ======= ========== ============ ======== ========= ======== ======== ======= ====== ==========
slice-w16-1   2026-12-25 0d1bafc dmap_slice placed       23.7     0.0       21.2     not run  not run 53,177 16,936
top-w16-1     2026-12-25 bc254ee dmap_top   placed       -95.0    -694.1    31.2     not run  not run 23,490 132,562
slice-w20-1   2026-12-25 e83f0e3 dmap_slice placed       10.5     0.0       20.7     not run  not run 61,606 18,371
slice-w20-2   2026-12-25 e83f0e3 dmap_slice placed       2.1      0.0       19.5     not run  not run 61,482 18,371
slice-w20-3   2026-12-25 e83f0e3 dmap_slice placed       10.5     0.0       19.5     not run  not run 61,637 18,371
top-w20-1     2026-12-25 d37c2cb dmap_top   global       none     none      none     not run  not run none   103,532
                                            placement
top-w20-2     2026-12-25 d37c2cb dmap_top   placed       -283.2   -4,318.8  31.6     not run  not run 21,094 103,532
top-sq-1      2026-12-25 d37c2cb dmap_top   placed       -405.8   -4,797.8  33.5     not run  not run 21,483 132,562
slice-w20-4   2026-12-25 3381347 dmap_slice placed,      10.5     0.0       19.5     not run  not run 61,637 18,371
                                            abstract
top-w20-3     2026-12-25 3381347 dmap_top   placed       -283.2   -4,318.8  31.6     not run  not run 21,094 103,532
top-ret-1     2026-12-25 d500b6d dmap_top   placed       -4.7     -4.7      32.9     not run  not run 21,466 103,532
top-ret-2     2026-12-25 fd910b5 dmap_top   placed       -105.6   -112.0    32.1     not run  not run 21,787 103,532
top-ret-3     2026-12-25 6220bf6 dmap_top   placed       10.5     0.0       30.6     not run  not run 21,634 103,532
top-ret-4     2026-12-25 6220bf6 dmap_top   placed       -16.9    -88.6     33.3     not run  not run 21,753 103,532
top-ret-5     2026-12-25 6220bf6 dmap_top   placed       -12.6    -36.9     32.1     not run  not run 22,141 103,532
top-ret-6     2026-12-25 7fb54c4 dmap_top   placed       -245.3   -2,496.8  23.5     not run  not run 22,596 103,532
top-ret-7     2026-12-25 2250038 dmap_top   placed       37.1     0.0       19.5     not run  not run 22,456 103,532
top-ret-8     2026-12-25 491fbb1 dmap_top   placed       37.1     0.0       19.5     not run  not run 22,456 103,532
top-route-1   2026-12-25 3e986ea dmap_top   global route 6.3      0.0       10.4     0        not run 26,060 103,532
top-route-2   2026-12-25 5b5ad0d dmap_top   global route -3.8     -6.0      10.2     0        not run 25,995 103,532
top-route-3   2026-12-25 5b5ad0d dmap_top   detailed     22.0     0.0       7.3      0        140     24,664 103,532
                                            route
top-route-4   2026-12-25 5b5ad0d dmap_top   detailed     19.6     0.0       12.6     0        0       25,956 103,532
                                            route
top-route-5   2026-12-25 3125f12 dmap_top   detailed     11.4     0.0       9.1      0        0       25,383 103,532
                                            route
top-route-6   2026-12-25 c356ac4 dmap_top   detailed     14.4     0.0       12.5     0        0       25,784 103,532
                                            route
top-route-7   2026-12-25 c356ac4 dmap_top   detailed     11.0     0.0       10.9     0        0       25,788 103,532
                                            route
top-route-8   2026-12-25 0ef8ab5 dmap_top   detailed     0.3      0.0       2.3      0        0       25,755 103,532
                                            route
top-route-9   2026-12-25 7a86f9a dmap_top   detailed     1.6      0.0       3.0      0        0       25,797 103,532
                                            route
top-route-10  2026-12-25 2c66692 dmap_top   detailed     1.6      0.0       3.0      0        0       25,797 103,532
                                            route
slice-route-1 2026-12-25 6e45a7e dmap_slice global route -19.6    -136.9    10.1     0        not run 62,982 18,371
slice-route-2 2026-12-25 6e45a7e dmap_slice detailed     -4.3     -5.0      11.8     0        0       67,431 18,371
                                            route
slice-route-3 2026-12-25 84414e9 dmap_slice detailed     -4.3     -5.0      11.8     0        0       67,431 18,371
                                            route
slice-route-4 2026-12-25 84414e9 dmap_slice detailed     2.2      0.0       11.0     0        0       66,649 18,371
                                            route
slice-route-5 2026-12-25 84414e9 dmap_slice detailed     -44.0    -1,953.5  11.1     0        0       66,965 18,371
                                            route
slice-route-6 2026-12-25 84414e9 dmap_slice detailed     -9.9     -54.9     11.1     0        0       66,757 18,371
                                            route
slice-route-7 2026-12-25 84414e9 dmap_slice detailed     -13.5    -36.8     11.4     0        0       66,327 18,371
                                            route
slice-route-8 2026-12-25 84414e9 dmap_slice detailed     -5.6     -22.8     11.6     0        0       67,654 18,371
                                            route
slice-route-9 2026-12-25 8b1ad18 dmap_slice detailed     5.5      0.0       11.9     0        0       64,970 18,371
                                            route
slice-hold0-1 2026-12-25 8b1ad18 dmap_slice detailed     9.1      0.0       6.9      0        0       63,265 18,371
                                            route
signoff-1     2026-12-25 1c5f36a dmap_slice GDS,         5.5      0.0       11.9     0        0       64,970 18,371
                                            sign-off
signoff-1     2026-12-25 1c5f36a dmap_top   GDS,         1.6      0.0       3.0      0        0       25,797 103,532
                                            sign-off
slice-vias-1  2026-12-25 0f7cd4b dmap_slice detailed     5.5      0.0       11.9     0        0       64,970 18,371
                                            route
top-vias-1    2026-12-25 0f7cd4b dmap_top   detailed     1.6      0.0       3.0      0        0       25,797 103,532
                                            route
top-margins-1 2026-12-25 d67eab3 dmap_top   GDS          8.6      0.0       12.2     0        0       25,841 103,532
slice-vt-1    2026-12-25 d67eab3 dmap_slice threshold    5.5      0.0       11.9     0        0       64,970 18,371
                                            recovery
revb-eco-1    2026-12-26 aecbfd2 dmap_slice ECO,         -2.0     -2.1      6.9      not read 0       65,018 18,371
                                            detailed
                                            route
revb-eco-1    2026-12-26 aecbfd2 dmap_top   ECO,         1.6      0.0       5.4      not read 0       25,799 103,532
                                            detailed
                                            route
signoff-2     2026-12-26 fd9758f dmap_slice GDS,         5.5      0.0       11.9     0        0       64,970 18,371
                                            sign-off
signoff-2     2026-12-26 fd9758f dmap_top   GDS,         8.6      0.0       12.2     0        0       25,841 103,532
                                            sign-off
revb-eco-2    2026-12-26 c14f047 dmap_slice ECO,         -23.3    not kept  4.7      not read 0       65,022 18,371
                                            detailed
                                            route
revb-eco-3    2026-12-26 7a04978 dmap_slice ECO,         -1.9     -3.2      5.7      not read 0       65,021 18,371
                                            detailed
                                            route
revb-eco-3    2026-12-26 7a04978 dmap_top   ECO,         8.6      0.0       6.4      not read 0       25,842 103,532
                                            detailed
                                            route
revb-so-1     2026-12-26 7a04978 dmap_slice sign-off     -1.3     -2.3      4.8      not read 0       65,021 18,371
revb-so-1     2026-12-26 7a04978 dmap_top   sign-off,    9.3      0.0       6.7      not read not run 25,842 103,532
                                            no drc
revb-eco-4    2026-12-26 6697140 dmap_slice ECO,         -1.0     -1.0      6.9      not read 0       65,023 18,371
                                            detailed
                                            route
signoff-3     2026-12-26 6697140 dmap_slice ECO,         -2.1     -2.7      6.8      not read 0       65,023 18,371
                                            sign-off
signoff-3     2026-12-26 6697140 dmap_top   ECO,         9.3      0.0       6.7      not read 0       25,842 103,532
                                            sign-off
shift-clock-1 2026-12-26 029221b dmap_slice shift timing 1,021.8  0.0       11.9     not run  not run 64,970 18,371
shift-clock-1 2026-12-26 029221b dmap_top   shift timing 788.5    0.0       -25.2    not run  not run 25,841 103,532
slice-fp-1    2026-12-26 029221b dmap_slice GDS          10.0     0.0       11.7     0        0       65,533 18,371
top-fp-1      2026-12-26 029221b dmap_top   GDS          10.3     0.0       12.4     0        0       24,941 103,532
slice-fp-2    2026-12-26 029221b dmap_slice GDS          10.0     0.0       11.7     0        0       65,595 18,371
top-fp-2      2026-12-26 029221b dmap_top   GDS          10.0     0.0       12.0     0        0       24,963 103,532
slice-fp-3    2026-12-26 07f21f8 dmap_slice GDS          10.0     0.0       7.6      0        0       63,837 18,371
top-fp-3      2026-12-26 07f21f8 dmap_top   GDS          10.0     0.0       11.7     0        0       25,332 103,532
signoff-4     2026-12-26 ed14ba1 dmap_slice GDS,         10.0     0.0       11.3     0        0       63,737 18,371
                                            sign-off
signoff-4     2026-12-26 ed14ba1 dmap_top   GDS,         10.2     0.0       7.2      0        0       25,822 103,532
                                            sign-off
signoff-4     2026-12-26 ed14ba1 dmap_slice ECO,         10.0     0.0       6.3      not read 0       63,737 18,371
                                            sign-off
signoff-4     2026-12-26 ed14ba1 dmap_top   ECO,         4.1      0.0       7.1      not read 0       25,823 103,532
                                            sign-off
flat-4        2026-12-26 35d3688 dmap_top   flat timing  11.9     0.0       9.1      not run  not run 280770 103,532
signoff-5     2026-12-26 0d6470a dmap_slice GDS,         10.0     0.0       11.3     0        0       63,737 18,371
                                            sign-off
signoff-5     2026-12-26 0d6470a dmap_top   GDS,         10.2     0.0       7.2      0        0       25,822 103,532
                                            sign-off
signoff-5     2026-12-26 0d6470a dmap_slice ECO,         10.0     0.0       6.3      not read 0       63,737 18,371
                                            sign-off
signoff-5     2026-12-26 0d6470a dmap_top   ECO,         4.1      0.0       7.1      not read 0       25,823 103,532
                                            sign-off
slice-pw-1    2026-12-27 ca0d8b5 dmap_slice GDS          -16.5    -534.6    9.0      0        0       67,467 18,371
slice-pw-2    2026-12-27 88a5409 dmap_slice GDS,         8.4      0.0       12.0     0        0       67,440 18,371
                                            abstract
top-pw-1      2026-12-27 88a5409 dmap_top   GDS          9.3      0.0       12.3     0        0       25,413 103,532
signoff-6     2026-12-27 d634c85 dmap_slice GDS,         8.4      0.0       12.0     0        0       67,440 18,371
                                            sign-off
signoff-6     2026-12-27 d634c85 dmap_top   GDS,         9.3      0.0       12.3     0        0       25,413 103,532
                                            sign-off
signoff-6     2026-12-27 d634c85 dmap_slice ECO,         8.4      0.0       7.0      not read 0       67,440 18,371
                                            sign-off
signoff-6     2026-12-27 d634c85 dmap_top   ECO, no      9.3      0.0       7.3      not read 0       25,413 103,532
                                            sign-off
signoff-7     2026-12-27 e75c832 dmap_slice GDS,         8.4      0.0       12.0     0        0       67,440 18,371
                                            sign-off
signoff-7     2026-12-27 e75c832 dmap_top   GDS,         8.4      0.0       11.6     0        0       25,029 103,532
                                            sign-off
signoff-7     2026-12-27 e75c832 dmap_slice ECO,         8.4      0.0       7.0      not read 0       67,440 18,371
                                            sign-off
signoff-7     2026-12-27 e75c832 dmap_top   ECO,         8.4      0.0       6.6      not read 0       25,029 103,532
                                            sign-off
signoff-8     2026-12-27 80802f0 dmap_slice GDS,         8.4      0.0       12.0     0        0       67,440 18,371
                                            sign-off
signoff-8     2026-12-27 80802f0 dmap_top   GDS,         8.4      0.0       11.6     0        0       25,029 103,532
                                            sign-off
signoff-8     2026-12-27 80802f0 dmap_slice ECO,         8.4      0.0       7.0      not read 0       67,440 18,371
                                            sign-off
signoff-8     2026-12-27 80802f0 dmap_top   ECO,         8.4      0.0       6.6      not read 0       25,029 103,532
                                            sign-off
signoff-9     2026-12-28 7c2ba46 dmap_slice GDS,         8.4      0.0       12.0     0        0       67,440 18,371
                                            sign-off
signoff-9     2026-12-28 7c2ba46 dmap_top   GDS,         8.4      0.0       11.6     0        0       25,029 103,532
                                            sign-off
signoff-9     2026-12-28 7c2ba46 dmap_slice ECO,         8.4      0.0       7.0      not read 0       67,440 18,371
                                            sign-off
signoff-9     2026-12-28 7c2ba46 dmap_top   ECO,         8.4      0.0       6.6      not read 0       25,029 103,532
                                            sign-off
============= ========== ======= ========== ============ ======== ========= ======== ======== ======= ====== ==========

The two WINDOW 16 runs are earlier runs. Each ran on the working tree of its
day, and the commit given is the last one before it. slice-w16-1 had the square
129.6 x 130.68 um outline, and top-w16-1 placed the top of that time in a
445.9 x 297.3 um die.

slice-w20-1 to slice-w20-3 were trial placements at WINDOW 20, given to
synthesis on the command line, with the new outline before it was committed.
slice-w20-1 stitched the chains with the earlier script. slice-w20-2 used the
new one and ended scan chain 3 on the output flop of llr_data[47], which the
floorplan check refused. slice-w20-3 has the fix, by which a chain never ends on
a flop that reaches a port.

top-w20-1 to top-sq-1 ran the top with the same uncommitted changes.
top-w20-1 stopped in global placement, at the trace of the slices' chains,
because the trace still counted the scan_in port itself as a load. top-sq-1
placed the present top around the earlier square WINDOW 16 slice abstract in
the earlier 445.9 x 297.3 um die, for comparison with top-w20-2.

slice-w20-4 and top-w20-3 are the runs of record for the sizing decision (see
Window size). Their working tree also held another change's edit to the
synthesis script, which writes the inner stages beside the reports and leaves
the netlist as it is. slice-w20-4 gave the same figures as slice-w20-3, and
top-w20-3 the same as top-w20-2.

top-w20-3 misses setup by 283.2 ps on 32 endpoints and reports 133 slew
violations. Every one of its ten worst paths runs from a spine register of
u_slice_0 or u_slice_2 (the west column) to u_reorder in the east strip, about
200 um in one cycle. top-sq-1 shows the same paths at -405.8 ps with the square
slice, so the wider slice does not cause them.

top-ret-1 to top-ret-7 placed the top with the placed-timing changes as they
were made, before they were committed, and top-ret-8 is the run of record of
the committed result. Each change and its figures are described in Placed
timing of the top. top-ret-6 tried one box for all s_fb port registers, which
the next run replaced.

top-route-1 to top-route-9 routed the top, each with the changes of its day
before they were committed, and the commit given is the last one before it.
top-route-1 and top-route-2 stopped at global route, top-route-3 was the first
detailed route, and top-route-9 is the run of record. The slice was routed again
in between, so the runs stand on four sets of slice views, and top-route-8 and
top-route-9 on those of slice-route-9. The changes, the failures that led to
them and the sign-off runs are described in First route of the top.

top-route-10 routed the top again on the slice views of slice-route-9 with the
slice's supply straps written into its LEF as pieces, before that change was
committed. Its cause and the trials are described in Static IR drop of the top.

signoff-1 is the run of ``make signoff`` on a clean checkout of its commit,
through both levels' flows, own checks and whole sign-off runs. Its record is
Make signoff. The flat timing check was then run again on the layouts of
top-route-10 and slice-route-9, before and after its port budget and shift
changes (flat-1 and flat-2), as described in Flat timing across the levels.

slice-vias-1 rebuilt the slice with its M4-M5 vias taken off the SRAM pin
columns, and top-vias-1 the top on its views, in a clean worktree of the
commit. Both repeat slice-route-9 and top-route-10 figure for figure, and the
top's drc lost its eight M4.S.2 markers, as described in M4.S.2 at the
slices' SRAM pins.

top-margins-1 routed the top on a copy of signoff-1's build folder with the
global-route changes that keep the setup repair and mend the hold ends that
the repair leaves, before they were committed. Its paths, causes and figures
are described in Hold and setup margins of the top.

slice-route-1 to slice-route-9 routed the slice, and slice-hold0-1 repeated
slice-route-9 with no hold margin, to price it. slice-route-1 and
slice-route-2 ran in a scratch checkout of 6e45a7e with the route stages before
they were committed. slice-route-1 stopped at fill, after its detailed route,
and its row gives the global route. slice-route-3 is the layout of the whole
sign-off run and slice-route-9 the run of record. The changes and the sign-off
failures that led to them are described in First route of the slice.

slice-vt-1 ran the slice to GDS and its abstract on a clean export of its
commit with the new threshold recovery stage, which took the SLVT share from
24.1% to 10.4% with the same slacks. The top was routed on its views, and the
stage and its trials are described in Threshold recovery.

revb-eco-1 is the first run of revision B's ECO on copies of the base layouts
of slice-route-9 and top-route-10, with revision B's constraints, in a scratch
folder and with the ECO scripts of the working tree after its commit. Its
setup and hold figures are the worst of func and shift. The slice stopped
after three rounds 2.0 ps short of setup with one pin over the 90 ps slew
limit, and the top met every limit in one round. Its record is Revision B ECO.

signoff-2 is the second run of ``make signoff`` on a clean checkout, of
fd9758f, with the vias off the SRAM pin columns, the top's margin fixes and the
threshold recovery stage. Its record is Make signoff. The build folder was
rebuilt from the same commit at the same thread count and gave the same final
DEFs, byte for byte, so the runs below and the further DRC draws stand on
signoff-2's layouts. handoff-2 built the base revision's hand-off views from
them (``make handoff REVISION=base``) and read every handed-over SDC in a plain
timer (``make check-handoff``): 12 of 12 sessions passed, with the worst setup
and hold slack within 0.001 ps of the committed SDC's.

revb-eco-2 and revb-eco-3 ran revision B's ECO on those layouts in the build
folder. revb-eco-2 sized cells alone, and revb-eco-3 let the setup repair
change a cell's threshold flavor too (the commit of revb-eco-3 holds that
change). The slice's rounds of revb-eco-2 were overwritten by revb-eco-3, so its
TNS was not kept. revb-so-1 is the sign-off command on revb-eco-3: the slice's
whole run, and the top's run of every group but drc, with its setup and hold
at SS and FF; the top's drc then passed in a run of its own. Both are described in Revision B ECO.

revb-eco-4 is the row of trial 4f, the ECO with the clock nets and the changed
nets bounded in length, on the build folder's copy of signoff-2's slice
layout; its thirteen other trials (4a to 4n) are in Revision B ECO with their
figures. signoff-3 is ``make signoff SIGNOFF_REVISIONS=revb`` on a clean
checkout of 6697140: it rebuilt the base layouts to signoff-2's final DEFs,
byte for byte, ran the ECO at both levels, repeating revb-eco-4 figure for
figure at the slice, and judged revision B; its rows give sign-off's setup,
TNS and hold, and the top's setup is its own paths', with the slice's minimum
period -1.0 ps. handoff-3 built revision B's hand-off views from signoff-3's
layouts and read every handed-over SDC in a plain timer, 12 of 12 sessions.
Both are described in Make signoff.

shift-clock-1 timed signoff-3's layouts in shift in plain timer sessions,
with the shift SDC before and after it stopped holding scan_en by case
analysis, on the working tree after 029221b. Its rows give the base layouts'
shift setup at SS and hold at FF with the new SDC, and its record, Shift
clocking, gives revision B's figures and the own checks run on it.

slice-fp-1 and slice-fp-2 ran the slice with the variance SRAMs back to back,
in a scratch checkout of 029221b with that change before it was committed, at a
routed slew target of 100 and 85 ps, and top-fp-1 and top-fp-2 routed the top
on their views. Both slices and top-fp-2 also ran revision B's ECO, which met
in one round without a change on slice-fp-2 and top-fp-2. slice-fp-3 and
top-fp-3 built both levels and the ECO again on the shift constraints of
07f21f8, at 8 threads. Their record is Slice floorplan and slew target.

signoff-4 is ``make signoff THREADS=8 RECORD=1`` on a clean checkout of
ed14ba1, release 1.1's run of both revisions. handoff-4 and handoff-5 built
the hand-off views of the base and of revision B from its layouts in the same
build folder, and eco-equiv-4 proved revision B's netlists equivalent to the
RTL with the netlist script of 1248a27. flat-4 ran the
corrected flat timing check of 35d3688 on copies of signoff-4's base layouts;
its cell count is that of both levels. Their record is Make signoff.

signoff-5 is ``make signoff THREADS=8 RECORD=1`` on a clean checkout of
0d6470a, the run of both revisions from the commit that release 1.1 hands
over. Its layouts are signoff-4's: the DEFs and netlists are equal byte for
byte, and the GDS files once their date stamps are set to zero. handoff-6 and
handoff-7 built the hand-off views of the base and of revision B from its
layouts in the same build folder. Their record is Make signoff; the top's
further drc draws on signoff-4's layouts are in DRC on further window draws.

slice-pw-1 ran ``make route abstract`` at 8 threads on the working tree that
became ca0d8b5, with a clock gate on every SRAM. slice-pw-2 ran the same build
from global route on with the second repair round of 88a5409, and top-pw-1
routed the top on its views, both at 8 threads in the main build folder. Their
record, with the sign-off command's power item on each, is Power recovery.

signoff-6 is ``make signoff THREADS=8 RECORD=1`` on a clean checkout of
d634c85. It was stopped before its end, after revision B's ECO at the top and
before that level's sign-off; its record is Make signoff, and its power
figures are in Power recovery. handoff-8 built the base's hand-off views from
its layouts in the same build folder.

signoff-7 is ``make signoff THREADS=8 RECORD=1`` on a clean checkout of
e75c832, which adds the ring admission rule to the top's RTL and the
utilization rule to the floorplan check; its record is Make signoff.
handoff-10 and handoff-11 built the hand-off views of the base and of revision
B from its layouts in the same build folder. signoff-8, the same on 80802f0,
whose sign-off bench list holds the case ring_exactly_full, rebuilt the same
layouts byte for byte and is the run of both revisions from which release 1.2
is handed over, with handoff-12 and handoff-13. signoff-9, the same on 7c2ba46,
whose bench list adds the case reciprocal_table, recorded the same figures at
all four levels; handoff-14 and handoff-15 built the hand-off views of both
revisions from its layouts in the same build folder. Their record is Make
signoff.
