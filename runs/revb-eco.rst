Revision B ECO
==============

Revision B is made by an ECO on each level's routed database
(``make eco LEVEL=...``, then ``make eco-abstract LEVEL=dmap_slice`` for the
slice's views). Its constraints are the base's, written by make into the
revision B folder with a hold uncertainty of 10 ps on every clock and a design
slew limit of 90 ps. A round reads the routed database with its extraction,
repairs slew to 85 ps, hold to 5 ps over the new uncertainty and setup by
sizing, legalizes the new and resized cells, routes the changed nets (since
revb-eco-4 with the clock network's nets and the changed nets bounded in
length), fills and extracts again. Rounds follow each other on the last one's layout until
one meets every limit, or until a round's misses stop falling, when the round
before it stands.

The first runs below were made on copies of the base layouts that stood in the
build folder at the start of the work, whose figures match slice-route-9 and
top-route-10, with ``ECO_BASE_DIR`` and ``ECO_DIR`` in a scratch folder and 4
threads. The base has been rebuilt since with the threshold recovery stage,
so the figures are those of the older base. Setup is at SS and hold at FF, on
the flow's own extraction with revision B's constraints.

Runs
----

========== ========== ======= ========== ====== ===== ===== ===== ===== ===== ======
Run        Level      Rounds  Setup      Hold   Slew  New   Sized Move  SLVT  Hold
                              (ps)       (ps)   pins  cells cells (um)  (%)   bufs
                                                                              (%)
========== ========== ======= ========== ====== ===== ===== ===== ===== ===== ======
base       dmap_slice         5.5        6.9    99                      24.1  2.99
revb-eco-1 dmap_slice 3 of 4  -2.0       6.9    1     48    99    1.998 24.1  2.99
base       dmap_top           1.6        -2.8   8                       6.5   5.91
revb-eco-1 dmap_top   1       1.6        5.4    0     2     5     1.134 6.5   5.91
========== ========== ======= ========== ====== ===== ===== ===== ===== ===== ======

The base rows are the base layouts timed with revision B's constraints. The
hold figure is the worse of func and shift. A move is the sum of the x and y
distances of a base cell's origin. No base cell was removed, every new cell is
a buffer, the clock network kept its cells, places and connections, and the
router left no marker and no antenna violation at either level. New cells are
0.07% of the slice's 64,970 cells and 0.01% of the top's 25,797.

Slice
-----

The slice met hold already: the base repaired hold 10 ps past its own 5 ps
uncertainty. Its misses were 99 pins over 90 ps (109 with the scan enable's
case lifted) and a setup slack of 5.5 ps with nothing to spare for them.

The first trial repaired slew with the timer's usual buffering and routed the
changed nets. The estimate before routing gave 0.4 ps of setup, the extraction
after it -34.6 ps and 25 pins still over. The failing paths run along the band
above the variance SRAMs' pin channels, where the channels' wires hold every
horizontal track on M2 and M4. The base's own wires there already run two to
four times their pin distance (net25909: 25.8 um between pins, 69 um of wire),
and every buffer put on such a wire got a detour of its own, up to 100 um for
20 um between pins:

.. code-block:: text

   load_slew34335/Y (BUFx2_ASAP7_75t_R)   16.9 fF  106.8 ps slew   new
   load_slew26783/Y (BUFx2_ASAP7_75t_SL)            82.0 ps delay

Three changes made the rounds converge. A slew miss is first mended by a
larger driver of the same function and threshold, which adds no net and keeps
the wire that the extraction has measured (81 drivers in the first round). A
net whose wire still misses and runs more than 3 um past its pins gets a
buffer at the far side of the detour, where the wire turns back (22 nets), and
the timer's repair buffers the rest. A cell resized in place keeps its nets'
wires, which the router joins to the new pins, since taking them off had the
router lead them round the band again (-58.4 ps in that trial). Routing the
neighbours of each detoured net again with it was also tried: setup went from
-54.7 to -5.8 ps in one trial, but each such round took 7 minutes and moved
the misses elsewhere, so it was dropped.

The move rule then cost some of that gain. The repairs push neighbours aside
without bound, and one cell moved 2.48 um (1.98 um in a straight line) in the
round that met every limit with 1.1 ps of setup. Every base cell now goes back
to its place before legalization, only new and resized cells may move, by at
most 1 um in x and in y, and a resized cell that finds no room so near takes
back its size. With that rule the slice stops after its third round:

============ ======= ========= ===== ====== ===== ==================================
Round        Setup   TNS (ps)  Slew  New    Sized Steps
             (ps)              pins  cells  cells
============ ======= ========= ===== ====== ===== ==================================
start        5.5     0.0       99
1            -17.4             7     41     87    81 drivers, 22 detours, 141 s
2            -2.7              4     42     98    12 drivers, 1 detour, 104 s
3            -2.0    -2.1      1     48     99    4 drivers, 2 detours, 80 s
4            -2.0              1     48     100   no gain, stopped, 64 s
============ ======= ========= ===== ====== ===== ==================================

The pin left over is ``rebuffer4197/A`` at 112.9 ps, in the same band, and the
two setup misses (-2.0 and -0.1 ps) end at ``vsum_zeros`` of metric unit
(3, 3), from ``u_datapath.mul2_ici[4]`` through the band. The worst slew on the
clock tree rose from 66.6 to 75.7 ps at SS although the tree's cells and
connections did not change, because the router moves neighbouring wires,
clock wires too, to make way. It stays under the 90 ps limit.

The LEF written from the revision B slice equals the base's in every line but
the comment (``eco/same_lef.sh``), and the Liberty of each corner was written
in a session of its own from revision B's SDC.

Top
---

The top ran on the revision B slice's views and merged its GDS. It missed hold
at two ends, the enables of the reorder SRAMs of lanes 1 and 2 from
m_llr_tready, by up to 2.8 ps, and had 8 pins over 90 ps. The slew repair sized
four cells. Hold repair could not insert a buffer in front of the SRAMs while
they were held dont_touch with the clock network, and once let go it still
left both ends short (RSZ-0064), so each got an ``HB1xp67_ASAP7_75t_R`` named
like the repair's own hold buffers. That cost 43 ps of setup on the estimate,
which sizing took back. One round met every limit in 42 s: setup 1.6 ps, hold
6.2 ps in func and 5.4 ps in shift. The two new cells leave the hold-buffer
share at 5.91%.

On the rebuilt base
-------------------

The base was then rebuilt with the vias taken off the SRAM pin columns, the
top's margin fixes and the threshold recovery stage (the layouts of
``make signoff`` on fd9758f, signoff-2, which the build folder repeats figure
for figure). The ECO ran on them in the build folder's own revision B folders,
4 threads.

============ ========== ======= ======== ====== ===== ===== ===== ===== =====
Run          Level      Rounds  Setup    Hold   Slew  New   Sized SLVT  Hold
                                (ps)     (ps)   pins  cells cells (%)   bufs
                                                                        (%)
============ ========== ======= ======== ====== ===== ===== ===== ===== =====
base         dmap_slice         5.5      6.9    99                10.4  2.99
revb-eco-2   dmap_slice 4 of 5  -23.3    4.7    4     52          10.4  2.99
revb-eco-3   dmap_slice 2 of 3  -1.9     5.7    5     51    325   10.7  2.99
revb-eco-3   dmap_top   1       8.6      6.4    0     1     4     3.9   5.92
============ ========== ======= ======== ====== ===== ===== ===== ===== =====

revb-eco-2 sized cells as revb-eco-1 did. The base's threshold recovery had
left its near-critical paths on LVT, so the first slew repair took setup to
-118.5 ps and sizing alone brought it back only to -23.3 ps, round after
round. The round's setup repair was then allowed to change a cell's flavor
as well as its size (7a04978), which the ECO rules count as a resize:
revb-eco-3 reached -1.9 ps in its second round, and its third round, at
-27.8 ps, did not converge and was dropped. SLVT rose from 10.4% to 10.7%.

Two misses of revb-eco-3 have their cause in the routing of the band above
the variance SRAMs, not in the repairs. The worst setup path runs from
``rd_out[5]`` of ``u_variance_map.g_bank[0].u_acc.u_macro`` to ``wd_in[15]``
of the same SRAM through that band. And one pin of the clock tree went over
the limit although no tree cell or connection changed:
``clkbuf_leaf_4__007666_/A`` reads 116.3 ps at SS in the own clock-path slew
check, because the router, making room for the ECO's wires, rerouted the net
``clknet_2_1__f__007666_`` from 135.0 um to 164.7 um of wire. The ECO holds
the clock network's cells but cannot hold its wires, and the only mend allowed
(a stronger tree driver) would change the frozen tree.

The top met every limit in one round, on revision B's slice views: its hold
at FF is 7.2 ps in func and 6.4 ps in shift with the 10 ps uncertainty, the
room that the margin fixes of the base left.

Checks on revb-eco-3, in the build folder:

============================ ======================================================
Check                        Result
============================ ======================================================
ECO check, slice             11 of 11 pass: 51 new cells of at most 1,949, 325
                             resized, largest move 1.998 um, clock tree, grid,
                             pins and outline unchanged
SLVT share, slice            10.7%, pass
Hold-buffer area, slice      2.99%, pass
Clock-path slew, slice       fail in all six corners and modes: 1 of 8,345 pins
                             over 90 ps (clkbuf_leaf_4__007666_/A, 116.3 ps at SS)
Scan shift, slice            4 of 4 chains pass
Equivalence to RTL, slice    equivalent (``make eco-equiv``)
ECO check, top               11 of 11 pass: 1 new cell of at most 775, 4 resized,
                             no move
SLVT share, top              3.9%, pass
Hold-buffer area, top        5.92%, pass
Clock-path slew, top         pass at every corner and mode, no pin over 90 ps
Equivalence to RTL, top      equivalent (``make eco-equiv``)
Scan shift, top              20 of 20 chains pass
Reset outputs, top           6 of 6 outputs known after reset
Flat timing, top             SS func fails on setup, -0.5 ps (TNS -1.9 ps) inside
                             the slice; SS shift passes; FF func passes with hold
                             5.7 ps; FF shift passes with hold 5.7 ps
drc, top                     pass on the default draw of 216 windows, stock rules
                             only (1,865 s)
============================ ======================================================

The sign-off command ran on revb-eco-3 as revb-so-1: the slice's whole run,
and at the top every group but drc, which ran after in a run of its own and
passed.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 780 s
         fail slew/func/SS: 4 pins over; worst clkbuf_leaf_4__007666_/A 0.118 ns
         (at most 0.09), rebuffer4197/A 0.1049 ns (at most 0.09)
   FAIL  slack        35 of 36 items passed, 785 s
         fail setup/func/SS: -0.001282 ns (at least 0),
         u_variance_map.g_bank[0].u_acc.u_macro/rd_out[5] to
         u_variance_map.g_bank[0].u_acc.u_macro/wd_in[15]; 2 of 14882 endpoints
         miss, by 0.002271 ns in all
   SIGNOFF FAIL dmap_slice_revb (not signed off): 26 passed; failed: slack,
   electrical, record

   FAIL  slack        35 of 36 items passed, 396 s
         fail min_period/func/SS: -0.001905 ns (at least 0), u_slice_0/clk
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL dmap_top_revb (not signed off): 26 passed; failed: slack,
   levels, record; not run: drc

The slice passed frozen, equiv, lvs, drc, ir and the rest, with hold at FF
+4.8 ps under the 10 ps uncertainty. The top's own paths meet setup with
9.3 ps and hold with 6.7 ps; it fails only on the slice's minimum period,
which its view carries, and on levels, which needs the slice's run to pass.
The record items fail because runs/signoff.csv holds no revision B figures
yet. Each miss stands in ``signoff/pending``.


Bounded wires (revb-eco-4)
--------------------------

revb-eco-3 showed the routers moving wires that were already there to make
way for the ECO's new ones: the frozen clock net ``clknet_2_1__f__007666_``
went from 135.0 to 164.7 um. The ECO's log names the step: the incremental
global route takes parts of wires off unchanged nets (167 nets in the first
round, against the 92 whose wires the ECO took off itself), and the detailed
route then routes them again. The router's own bound on a net's length
(``bound_wire_lengths`` in ``tools/``) makes a net go first and give way last.
revb-eco-4 tried bounds on three sets of nets, each set before the
incremental global route ends: the clock network's 536 nets at their length
plus 0.5 um, the changed nets at the length that counts as a detour (twice
their pins' half perimeter plus 3 um), and the unchanged nets of paths within
a few ps of the setup limit at their length plus 0.5 um. The trials ran on the
build folder's copies of signoff-2's layouts at 4 threads, in scratch
folders, with the ECO scripts of the working tree; 4f's scripts are those of
6697140.

======= ============================================ ======== ===== ====== ==========
Trial   Change                                       Setup    Slew  Tree   Outcome
                                                     (ps)     pins  slew
                                                                    (ps)
======= ============================================ ======== ===== ====== ==========
4a      clock and near nets (10 ps), bounded after   -20.6    10    117.7  stopped
        the incremental global route                                       after 1
4b      clock and near nets (10 ps), bounded before  -9.7     9     70.2   round 2
                                                                           stands
4c      clock nets alone                             -5.6     9     70.0   round 1
                                                                           stands
4d      clock nets, setup margin 5 ps                -15.3    16    68.1   stopped
                                                                           after 1
4e      clock and near nets (10 ps), setup margin    -11.8    14    66.9   stopped
        5 ps                                                               after 1
4f      clock and changed nets                       -1.0     1     70.5   round 3
                                                                           stands,
                                                                           committed
4g      clock, changed and near nets (10 ps)         -22.7    21    68.8   stopped
                                                                           after 1
4h      4f, and a buffer in the middle of a wire     -1.0     1     70.5   same as 4f
        that winds inside its pins' box
4i      4f, and buffering in the setup repair        -1.1     1     70.3   same as 4f,
                                                                           stopped
                                                                           after 2
4j      4f, and a buffer on each net whose upsized   -1.1     1     70.3   round 3
        driver found no room                                               -23.6 ps,
                                                                           round 2
                                                                           stands
4k      4f, and a second try for each cell put       0.4      15    68.2   round 1
        back, alone, along its row                                         stands
4l      4k with a setup margin of 3 ps               -3.0     9     80.6   round 2
                                                                           stands
4m      4f and near nets (3 ps, 514 nets)            -0.9     4     69.1   round 2
                                                                           stands
4n      4f and near nets (5 ps, 901 nets)            -0.9     1     68.6   round 3,
                                                                           stopped
                                                                           in 4
======= ============================================ ======== ===== ====== ==========

Setup is the flow's at SS after extraction, slew pins those over 90 ps at SS,
and tree slew the worst pin of the clock network at SS, all of the round that
stands. A trial stopped by hand was stopped once it was clearly worse than 4f,
or once its rounds repeated 4f's.

Bounding the clock nets before the global route ends holds the tree: the net
keeps 134.4 um in 4f, and the worst tree pin stays between 66.9 and 70.5 ps
in every trial from 4b on but 4l (80.6 ps), against 117.7 ps when the bound
came after it (4a). Bounding the
near nets costs the changed nets, which then detour (4b, 4e, 4g); bounding
the changed nets at a detour's length keeps the new wires where the repairs'
estimate put them (4f: 0.1 ps and 11 pins after the first round, against
-5.6 ps and 9 pins in 4c). Setup margin, buffering in the setup repair, a
second place for cells put back and bounds on fewer near nets gave nothing
better than 4f.

4f ran in ``make signoff`` as signoff-3 and repeats figure for figure at the
ECO's own thread count (``ECO_THREADS``, 4). Rounds:

======= ======== ===== ====== ====== ============================================
Round   Setup    Slew  New    Sized  Steps
        (ps)     pins  cells  cells
======= ======== ===== ====== ====== ============================================
start   5.5      99
1       0.1      11    45     167    116 drivers, 24 detours, 165 nets changed
2       -1.1     1     53     191    19 drivers, 3 detours, 31 nets changed
3       -1.0     1     53     196    6 drivers, 2 nets changed
4       -1.0     1     53     196    no gain, stopped
======= ======== ===== ====== ====== ============================================

Two misses are left, both in the band above the variance SRAMs' pin channels:

- Setup at SS, -1.0 ps in the flow and -2.1 ps in sign-off (signoff-3), from
  ``rd_out[6]`` of ``u_variance_map.g_bank[0].u_acc.u_macro`` to ``wd_in[15]``
  of ``g_bank[1]``. On signoff-2's layout the same path has 8.2 ps with
  revision B's constraints. Of the 9.2 ps lost, 8.5 ps are in the wire from
  ``rd_out[6]`` to ``remap29813/A1``: the net ``_007594_`` kept its pins, but
  its wire changed (97.5 um before, 97.4 um after), because the routers move
  unbounded wires to make way. Every cell on the path is SLVT already.
- One pin over 90 ps, ``rebuffer4197/A`` at 105.4 ps in sign-off, on the net
  ``net24111``, whose 87.5 um of wire between pins 35 um apart is the base's
  and was not changed. Its driver, upsized, finds no room within 2 um and is
  put back; a buffer on the net (4j) sent the next round's new wires round
  the band, at -23.6 ps.

Against revb-eco-3 (sign-off setup -1.3 ps, four pins over, the clock-path
check failing), 4f gives up 0.8 ps of setup and gains the frozen tree's slew,
which its own check passes at every corner and mode (70.4 ps at SS), and
three of the four slew pins. It is committed for the tree, whose limit holds
on its own.

What was not checked
--------------------

- The layouts of revb-eco-1 have not been through the sign-off command, the
  ECO check or the own checks; those of revb-eco-3 have, as above, and those
  of revb-eco-4's trial 4f have, in signoff-3 (Make signoff). The other trials
  of revb-eco-4 were judged on the flow's extraction alone, and only 4f had a
  sign-off run of slack and electrical before signoff-3, with the same
  figures. Sign-off's extraction has read up to 4 ps more slew than the
  flow's, which the 85 ps slew target allows for, and 1.1 ps less setup on
  4f's worst path.
- The equivalence check of revb-eco-1's netlists did not finish; revb-eco-3's
  and signoff-3's are equivalent at both levels.
- Revision B's drc ran on three draws of windows in the slice and two at the
  top (DRC on further window draws); other windows were not checked.
- The slice's revision B is not signed off: revb-eco-1's slice was 2.0 ps
  short of setup in the flow with one pin at 112.9 ps, revb-eco-3's 1.3 ps
  short in sign-off with four pins over 90 ps, and revb-eco-4's (signoff-3)
  2.1 ps short with one pin at 105.4 ps.
- The routers' bound on a net's length is a request that they keep to as far
  as they can. The ECO does not check afterwards that a bounded net kept its
  bound; the clock-path slew check and the ECO check, which compares the
  clock network's cells and connections, are what judge the tree.
