Make signoff
============

signoff-1 is the first run of ``make signoff THREADS=6 RECORD=1`` on a clean
checkout of ``1c5f36a``, in a build folder of its own. It built both levels
from the RTL to GDS, ran the project's own checks on each final layout and the
sign-off command's whole run on each level, and wrote the sign-off figures to
runs/signoff.csv. It took 2 hours 38 minutes, 72 of them in the
top's own checks, most in flat timing.

Both layouts came out equal to the runs in the project's build folder: the
slice's sign-off figures equal those of its whole run on slice-route-9 to the
last digit, and the top's route report equals that of top-route-10.

Results
-------

========================== ========================== ==========================
Step                       dmap_slice                 dmap_top
========================== ========================== ==========================
Flow to GDS                passed, 0 router markers   passed, 0 router markers
Floorplan and scan check   passed                     passed
Routed check               passed                     passed
SLVT share                 24.1%                      6.5%
Hold-buffer area           2.99%                      5.91%
Clock-path slew (SS)       66.5 ps, no pin over 90    70.0 ps, no pin over 90
Scan shift                 4 of 4 chains              20 of 20 chains
Reset outputs              not run at this level      6 of 6 outputs known
Flat timing                not run at this level      1 of 4 sessions passed
Sign-off                   SIGNOFF PASS               SIGNOFF OPEN
========================== ========================== ==========================

The slice's whole run passed all 26 checks that apply to it. The top's passed
27, among them slack, electrical, clocks, ir (1.16% on VDD, 0.86% on VSS), lvs
and levels, and stayed open on drc:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2370 s
         fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at
         (91.33, 30.39) in dmap_top, (91.36, 30.39) in dmap_top, (257.68, 222.34)
         in dmap_top and 5 more; stock blocks have none [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN dmap_top (not signed off): 27 passed; open: drc; not
   applicable: lock, frozen, antenna, rebuilt, faults, record
   make signoff: failed: top-own-checks

============================ =============== ===============
Sign-off figure              dmap_slice      dmap_top
============================ =============== ===============
Setup slack, func SS         3.8 ps          3.6 ps
Hold slack, worst (FF)       11.8 ps         3.2 ps (shift)
Clock latency, skew (SS)     220.1, 52.2 ps  455.9, 23.5 ps
Static IR drop               0.46%           1.16%
Power                        72.6 mW         338.2 mW
Cells in the level           64,970          25,797
============================ =============== ===============

The lock check had nothing to compare in the separate checkout and is not
applicable there; the other runs in the project's folder compare it. The drc
check ran on 41 of the slice's 204 windows and 216 of the top's 1,080, as the
sign-off command draws them.

Flat timing
-----------

The flat sessions read both levels' routed netlists and SPEF, the slice's once
for each of the four instances.

============ ========== ========== ========================================
Session      Setup WNS  Hold WNS   Result
============ ========== ========== ========================================
SS func      4.9 ps     10.9 ps    passed
FF func      106.0 ps   -15.5 ps   failed on hold
SS shift     2567.1 ps  28.7 ps    stopped after 35 minutes, no result
FF shift     2754.9 ps  -0.2 ps    stopped, no result
============ ========== ========== ========================================

.. code-block:: text

   worst hold path -15.5 ps, m_llr_tready to u_reorder.g_lane[2].u_sram.u_macro/ce_in
   FAIL  hold slack                     WNS -15.5 ps, TNS -36.7 ps
   FAIL  cannot run                     the run ended with exit code 143 and no result

The shift sessions print their slack within minutes, then spend the rest in
the search for registers without a clock edge, since the shift constraints hold
scan_en at 1 and the timer passes no rising edge through the clock gates. Both
were stopped so that the top's sign-off could start, and the check counts each
as a failure. Their slack figures leave out every register behind a clock gate.

signoff-2
---------

signoff-2 is the second run of ``make signoff THREADS=6 RECORD=1``, on a clean
checkout of ``fd9758f`` in a build folder of its own, with the vias taken off
the SRAM pin columns, the top's margin fixes, the threshold recovery stage and
the corrected flat timing check. It built the base revision of both levels,
since revision B joined ``make signoff`` later, and took 2 hours 4 minutes.
Every step passed:

.. code-block:: text

   SIGNOFF PASS dmap_slice: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS dmap_top: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, faults, record
   make signoff: every level and every own check passed

========================== ========================== ==========================
Step                       dmap_slice                 dmap_top
========================== ========================== ==========================
Flow to GDS                passed, 0 router markers   passed, 0 router markers
Floorplan and scan check   passed                     passed
Routed check               passed                     passed
SLVT share                 10.4%                      3.9%
Hold-buffer area           2.99%                      5.92%
Clock-path slew (SS)       66.5 ps, no pin over 90    69.3 ps, no pin over 90
Scan shift                 4 of 4 chains              20 of 20 chains
Reset outputs              not run at this level      6 of 6 outputs known
Flat timing                not run at this level      4 of 4 sessions passed
Sign-off                   SIGNOFF PASS               SIGNOFF PASS
========================== ========================== ==========================

============================ =============== =============== ===============
Sign-off figure              dmap_slice      dmap_top        top, signoff-1
============================ =============== =============== ===============
Setup slack, func SS         3.7 ps          9.3 ps          3.6 ps
Hold slack, worst (FF)       11.8 ps         11.7 ps         3.2 ps
Clock latency, skew (SS)     220.1, 52.2 ps  456.9, 23.9 ps  455.9, 23.5 ps
Static IR drop               0.46%           1.16%           1.16%
Power                        72.3 mW         337.1 mW        338.2 mW
Cells in the level           64,970          25,841          25,797
drc                          pass, 41 of     pass, 216 of    8 M4.S.2
                             204 windows     1,080 windows
============================ =============== =============== ===============

The flat timing sessions read both levels' routed netlists and SPEF:

============ ========== ==========
Session      Setup WNS  Hold WNS
============ ========== ==========
SS func      5.8 ps     27.8 ps
FF func      106.2 ps   11.9 ps
SS shift     2465.1 ps  27.8 ps
FF shift     2707.2 ps  11.9 ps
============ ========== ==========

Both final DEFs equal those that the build folder made from the same commit
at the same thread count, byte for byte, so the further DRC draws and
revision B's ECO runs stand on these layouts. runs/signoff.csv holds
signoff-2's figures.

signoff-3
---------

signoff-3 is ``make signoff THREADS=6 RECORD=1 SIGNOFF_REVISIONS=revb`` on a
clean checkout of ``6697140`` in a build folder of its own. It rebuilt both
base layouts, which came out equal to signoff-2's final DEFs byte for byte,
ran revision B's ECO on them (the slice in four rounds, of which the third
stands, and the top in one), and judged revision B alone. It took 2 hours
17 minutes and ended ``make signoff: failed: slice-revb-signoff
top-revb-signoff``:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 390 s
         fail slew/func/SS: 1 pins over; worst rebuffer4197/A 0.1054 ns (at most 0.09)
   OPEN  slack        35 of 36 items passed, 393 s
         fail setup/func/SS: -0.00208 ns (at least 0),
         u_variance_map.g_bank[0].u_acc.u_macro/rd_out[6] to
         u_variance_map.g_bank[1].u_acc.u_macro/wd_in[15]; 2 of 14882 endpoints
         miss, by 0.002698 ns in all
   SIGNOFF FAIL dmap_slice_revb (not signed off): 26 passed; failed: record;
   open: slack, electrical

   OPEN  slack        35 of 36 items passed, 189 s
         fail min_period/func/SS: -0.000965 ns (at least 0), u_slice_0/clk
   PASS  drc          3 of 3 items passed, 2451 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL dmap_top_revb (not signed off): 27 passed; failed: record;
   open: slack, levels

The record items failed on the pending rows that said runs/signoff.csv held
no revision B figures: the run wrote them (``--record``), and the rows were
taken out after it, so a run on the later commits reads those items as
passed or failed on the figures alone. Every own check passed:

========================== ========================== ==========================
Step                       dmap_slice, revision B     dmap_top, revision B
========================== ========================== ==========================
ECO                        3 of 4 rounds, 548 s;      1 round, met
                           setup -1.0 ps, 1 slew pin
ECO check                  11 of 11                   11 of 11
Equivalence to RTL         equivalent                 equivalent
SLVT share                 10.5%                      3.9%
Hold-buffer area           2.99%                      5.92%
Clock-path slew (SS)       70.4 ps, no pin over 90    69.3 ps, no pin over 90
Scan shift                 4 of 4 chains              20 of 20 chains
Reset outputs              not run at this level      6 of 6 outputs known
Flat timing                not run at this level      4 of 4 sessions passed
Sign-off                   open: slack, electrical    open: slack, levels
========================== ========================== ==========================

============================ =============== ===============
Sign-off figure              dmap_slice      dmap_top
============================ =============== ===============
Setup slack, func SS         -2.1 ps         9.3 ps (the
                                             slice's minimum
                                             period -1.0 ps)
Hold slack, worst (FF)       6.8 ps          6.7 ps
Clock latency, skew (SS)     220.4, 53.9 ps  456.9, 23.9 ps
Static IR drop               0.46%           1.16%
Power                        72.4 mW         337.2 mW
Cells in the level           65,023          25,842
drc                          pass, default   pass, default
                             draw            draw
============================ =============== ===============

The flat timing sessions of revision B, with the 10 ps hold uncertainty:

============ ========== ==========
Session      Setup WNS  Hold WNS
============ ========== ==========
SS func      3.6 ps     22.8 ps
FF func      105.1 ps   6.9 ps
SS shift     2466.1 ps  22.8 ps
FF shift     2707.6 ps  6.9 ps
============ ========== ==========

Flat timing reads 3.6 ps at SS in func where the slice alone reads -1.0 ps in
the flow and -2.1 ps in sign-off: its worst path is another one
(``rd_out[28]`` of a symbol-buffer SRAM to ``addr_in[4]`` of a variance SRAM
in ``u_slice_0``), and the slice's failing path does not fail there. Why the
two analyses differ on that path was not examined; the slice's own sign-off
is the one that decides. handoff-3 then built
revision B's hand-off views from these layouts in the same build folder
(``make handoff REVISION=revb``, 12 minutes) and read each handed-over SDC in
a plain timer (``make check-handoff REVISION=revb``, 12 of 12 sessions, the
worst setup and hold slack equal to the committed SDC's). runs/signoff.csv
now holds signoff-2's base figures and signoff-3's revision B figures.

signoff-4
---------

signoff-4 is ``make signoff THREADS=8 RECORD=1`` on a clean checkout of
``ed14ba1``, the first on release 1.1's floorplan, RTL and constraints: the
variance SRAMs back to back, the per-bank write word of the ACC macros, the
routed repair to 85 ps at both levels, the shift constraints without a case on
scan_en, and each port's net kept to its port buffer. It started at 16:10, ran both
revisions in one build folder at 8 threads and took 3 hours 33 minutes. A first start on
``07f21f8`` was stopped after ten minutes, once slice-fp-3's sign-off groups had
shown the port buffer fault and the stale pending rows, and the first lines of
signoff-4's log are that run's last output.

Base
~~~~

Both levels of the base ended in SIGNOFF PASS, and every own check passed:

========================== ========================== ==========================
Step                       dmap_slice                 dmap_top
========================== ========================== ==========================
Flow to GDS                passed, 0 router markers   passed, 0 router markers
Floorplan and scan check   16 of 16                   passed
Routed check               passed                     passed
SLVT share                 10.7%                      2.9%
Hold-buffer area           3.06%                      5.73%
Clock-path slew            no pin over 90 ps, every   no pin over 90 ps, every
                           corner and mode            corner and mode
Clock pins clocked         0 of 7,275 without a rise  0 of 4,389 without a rise
Scan shift                 4 of 4 chains              20 of 20 chains
Reset outputs              not run at this level      6 of 6 outputs known
Flat timing                not run at this level      4 of 4 sessions passed
Sign-off                   SIGNOFF PASS, 27 checks    SIGNOFF PASS, 28 checks
========================== ========================== ==========================

============================ =============== ===============
Sign-off figure              dmap_slice      dmap_top
============================ =============== ===============
Setup slack, func SS         11.9 ps         12.3 ps
Hold slack, worst (FF)       10.9 ps         9.1 ps
Clock latency, skew (SS)     228.2, 47.7 ps  447.0, 20.7 ps
Static IR drop               0.36%           1.16%
Power                        72.7 mW         338.1 mW
Cells in the level           63,737          25,822
drc                          pass, default   pass, default
                             draw (41 of     draw (216 of
                             204 windows)    1,080 windows)
============================ =============== ===============

.. code-block:: text

   SIGNOFF PASS dmap_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmap_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The flat timing sessions of the base, with the check of ``ed14ba1`` (the
router's SPEF, no SRAM derate carried into the slices), and with the check of
``35d3688``, which extracts both layouts as sign-off does and carries the
slice's SRAM derate, run again on copies of the same layouts (flat-4):

============ ====================== ======================
Session      signoff-4, setup/hold  flat-4, setup/hold
============ ====================== ======================
SS func      10.1 / 22.5 ps         11.9 / 22.6 ps
SS shift     1,430.6 / 22.5 ps      1,450.8 / 22.6 ps
FF func      125.3 / 10.0 ps        128.7 / 10.0 ps
FF shift     2,158.4 / 9.1 ps       2,167.3 / 9.1 ps
============ ====================== ======================

With the fixed check, flat timing's setup at SS equals the slice's own
sign-off (11.9 ps). handoff-4 built the base's hand-off views from these
layouts in the same build folder while revision B ran (``make handoff
REVISION=base``) and read each handed-over SDC in a plain timer (``make
check-handoff REVISION=base``, 12 of 12 sessions).

Revision B
~~~~~~~~~~

Revision B's ECO met every limit in its first round at both levels. The
slice's base already met the 10 ps hold uncertainty and the 90 ps transition,
so the ECO changed no cell there; the top's put in one hold buffer and resized
none. Every own check on revision B passed except the equivalence of the ECO's
netlists, which stopped before it could run:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm scan_out[0] of dont_touch net scan_out[0]
   Error: write_netlist.tcl, 28 ODB-0372

The netlist script cuts the scan-out ports from a copy of the netlist for the
equivalence check, and the flow now holds every port's net as dont-touch from
placement on. The script lifts that first since ``1248a27``, and with it both
netlists of this run's revision B were proved equivalent to the RTL
(eco-equiv-4, ``make eco-equiv`` on copies of the layouts):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0

========================== ========================== ==========================
Step                       dmap_slice, revision B     dmap_top, revision B
========================== ========================== ==========================
ECO                        1 round, met, no change    1 round, met, 1 new buffer
ECO check                  11 of 11                   11 of 11
Equivalence to RTL         stopped (ODB-0372);        stopped (ODB-0372);
                           equivalent in eco-equiv-4  equivalent in eco-equiv-4
SLVT share                 10.7%                      2.9%
Hold-buffer area           3.06%                      5.73%
Clock-path slew            no pin over 90 ps          no pin over 90 ps
Scan shift                 4 of 4 chains              20 of 20 chains
Reset outputs              not run at this level      6 of 6 outputs known
Flat timing                not run at this level      4 of 4 sessions passed
Sign-off                   SIGNOFF PASS, 28 checks    SIGNOFF PASS, 29 checks
========================== ========================== ==========================

============================ =============== ===============
Sign-off figure              dmap_slice      dmap_top
============================ =============== ===============
Setup slack, func SS         11.9 ps         6.1 ps
Hold slack, worst (FF)       5.9 ps          7.1 ps
Static IR drop               0.36%           1.16%
Power                        72.7 mW         338.1 mW
Cells in the level           63,737          25,823
============================ =============== ===============

.. code-block:: text

   SIGNOFF PASS dmap_slice_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmap_top_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The flat timing sessions of revision B in this run used the check of
``ed14ba1`` (the router's SPEF, no SRAM derate in the slices): setup 7.2 ps at
SS in func, hold 6.3 ps at FF with the 10 ps uncertainty, and every session
passed. The corrected check of ``35d3688`` was run on the base's layouts
(flat-4) and not on revision B's. ``make signoff`` ended with the two
equivalence checks failed, and its verdict lines as follows:

.. code-block:: text

   make signoff: verdict of each level
     dmap_slice         SIGNOFF PASS
     dmap_top           SIGNOFF PASS
     dmap_slice_revb    SIGNOFF PASS
     dmap_top_revb      SIGNOFF PASS
   make signoff: not signed off, failed: slice-revb-own-checks top-revb-own-checks

handoff-4 built the base's hand-off views and handoff-5 revision B's, each
from this run's layouts in its build folder while the run went on, and read
every handed-over SDC in a plain timer (12 of 12 sessions each). runs/signoff.csv now
holds signoff-4's figures of both revisions.

Not run: the two further drc draws (``--seed``) at each level of each
revision, the corrected flat timing check on revision B, and TT in flat
timing.

signoff-5
---------

signoff-5 is ``make signoff THREADS=8 RECORD=1`` on a clean checkout of
``0d6470a``, the commit that release 1.1 hands over, in a build folder of its
own. It started at 20:31, ran both revisions at 8 threads and took 3 hours 43
minutes. It is the first run in which every own check and every level's
sign-off passed together, and it ended:

.. code-block:: text

   SIGNOFF PASS dmap_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmap_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dmap_slice_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmap_top_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   make signoff: verdict of each level
     dmap_slice         SIGNOFF PASS
     dmap_top           SIGNOFF PASS
     dmap_slice_revb    SIGNOFF PASS
     dmap_top_revb      SIGNOFF PASS
   make signoff: signed off, every level of base revb in SIGNOFF PASS and every own check passed

The lock check is not applicable in a separate checkout, which has no lock to
compare; the project's own folder compares it.

Its layouts are signoff-4's. The final DEFs and netlists of all four levels
are equal to signoff-4's byte for byte, and the GDS files are equal once the
date stamps of their library and structure records are set to zero. The
sign-off figures are therefore those of signoff-4, and runs/signoff.csv as
this run wrote it equals the committed file.

========================== ============== ============== ============== ==============
Step                       dmap_slice     dmap_top       dmap_slice,    dmap_top,
                                                         revision B     revision B
========================== ============== ============== ============== ==============
Flow to GDS or ECO         0 router       0 router       1 round, no    1 round, 1 new
                           markers        markers        change         buffer
Floorplan and scan check   16 of 16       22 of 22       not run (the   not run (the
                                                         base's)        base's)
Routed check               passed         passed         not run        not run
ECO check                  not run        not run        11 of 11       11 of 11
Equivalence to RTL         in sign-off    in sign-off    equivalent     equivalent
                                                         (eco-equiv)    (eco-equiv)
SLVT share                 10.7%          2.9%           10.7%          2.9%
Hold-buffer area           3.06%          5.73%          3.06%          5.73%
Clock-path slew            6 of 6         6 of 6         6 of 6         6 of 6
                           sessions       sessions       sessions       sessions
Scan shift                 4 of 4 chains  20 of 20       4 of 4 chains  20 of 20
                                          chains                        chains
Reset outputs              not run at     6 of 6         not run at     6 of 6
                           this level                    this level
Flat timing                not run at     4 of 4         not run at     4 of 4
                           this level     sessions       this level     sessions
Sign-off                   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
Setup slack, func SS       11.9 ps        12.3 ps        11.9 ps        6.1 ps
Hold slack, worst (FF)     10.9 ps        9.1 ps         5.9 ps         7.1 ps
========================== ============== ============== ============== ==============

Revision B's flat timing ran with the corrected check of ``35d3688`` for the
first time. Its setup at SS equals the top's revision B sign-off, and its hold
at FF the slice's:

============ ====================== ======================
Session      base, setup/hold       revision B, setup/hold
============ ====================== ======================
SS func      11.9 / 22.6 ps         6.1 / 17.6 ps
SS shift     1,450.8 / 22.6 ps      1,450.8 / 17.6 ps
FF func      128.7 / 10.0 ps        128.7 / 5.9 ps
FF shift     2,167.3 / 9.1 ps       2,167.3 / 5.9 ps
============ ====================== ======================

Revision B's worst flat setup path runs from the top's m_llr_tready port to a
reorder SRAM's ce_in, and its worst flat hold path lies inside
u_slice_0's metric unit, the same paths as the worst of the top's revision B
sign-off at SS and of the slice's at FF.

handoff-6 (``make handoff REVISION=base`` and ``make check-handoff
REVISION=base``) and handoff-7 (the same with ``REVISION=revb``) built the
hand-off views from this run's layouts in its build folder while the run went
on: 12 of 12 SDC sessions passed in each. Every file of both sets is equal to
handoff-4's and handoff-5's byte for byte, except the GDS files, which are
equal once their date stamps are set to zero, and the checksum lists, which
hold the GDS files' checksums.

Not run: TT in flat timing, and the scan capture cycle, which flat timing does
not time.

signoff-6
---------

signoff-6 is ``make signoff THREADS=8 RECORD=1`` on a clean checkout of
``d634c85``, the commit that is to make release 1.2, in a build folder of its
own. It started at 03:33 and ran at 8 threads. It was stopped at 07:50,
before its end, while revision B's top ran its flat timing (the SS func
session had passed), so revision B's top has no sign-off and the run printed
no verdict table. The three levels that ended printed:

.. code-block:: text

   SIGNOFF PASS dmap_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmap_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dmap_slice_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a separate checkout, which has no lock to
compare; the project's own folder compares it. The top's goals passed, the
power goal among them (220.53 mW, at most 304.3).

The base layouts are those of slice-pw-2 and top-pw-1: the final DEFs of
both levels are equal byte for byte to the ones built in the project's build
folder, from which the layout pictures were drawn.

========================== ============== ============== ============== ==============
Step                       dmap_slice     dmap_top       dmap_slice,    dmap_top,
                                                         revision B     revision B
========================== ============== ============== ============== ==============
Flow to GDS or ECO         0 router       0 router       1 round, no    1 round, no
                           markers        markers        change         change
Floorplan and scan check   passed         passed         not run (the   not run (the
                                                         base's)        base's)
Routed check               passed         passed         not run        not run
ECO check                  not run        not run        11 of 11       11 of 11
Equivalence to RTL         in sign-off    in sign-off    equivalent     not run
                                                         (eco-equiv)    (stopped)
SLVT share                 7.6%           3.3%           7.6%           3.3%
Hold-buffer area           3.11%          6.14%          3.11%          6.14%
Clock-path slew            6 of 6         6 of 6         6 of 6         6 of 6
                           sessions       sessions       sessions       sessions
Scan shift                 4 of 4 chains  20 of 20       4 of 4 chains  20 of 20
                                          chains                        chains
Reset outputs              not run at     6 of 6         not run at     6 of 6
                           this level                    this level
Flat timing                not run at     4 of 4         not run at     1 of 4
                           this level     sessions       this level     sessions
                                                                        (stopped)
Sign-off                   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   not run
Power, workload            48.43 mW       220.53 mW      48.43 mW       not run
Setup slack, func SS       11.3 ps        12.1 ps        11.3 ps        not run
Hold slack, worst (FF)     11.8 ps        12.1 ps        6.8 ps         not run
========================== ============== ============== ============== ==============

============ ====================== ======================
Session      base, setup/hold       revision B, setup/hold
============ ====================== ======================
SS func      11.3 / 23.3 ps         11.3 / 18.3 ps
SS shift     1,651.0 / 23.3 ps      not finished
FF func      129.1 / 11.8 ps        not run
FF shift     2,276.4 / 11.8 ps      not run
============ ====================== ======================

Every flat session that ended counted 105,311 data pins of registers, clock
gates and SRAMs, with none untimed that can switch (34,324 held constant in
func, 728 in shift).

handoff-8 (``make handoff REVISION=base`` and ``make check-handoff
REVISION=base``) built the base's hand-off views from this run's layouts in
its build folder while the run went on: 12 of 12 SDC sessions passed.
handoff-9, the same with ``REVISION=revb``, was stopped with the run.
runs/signoff.csv as this run wrote it holds its figures for the three levels
that ended, and signoff-5's for revision B's top.

Not run: revision B's top sign-off, its equivalence check and three of its
flat sessions; TT in flat timing; drc window draws beyond the default seed.

signoff-7
---------

signoff-7 is ``make signoff THREADS=8 RECORD=1`` on a clean checkout of
``e75c832``, the commit that release 1.2 hands over, in a build folder of its
own, at 8 threads. It started at 14:32 and ended at 16:41, 2 hours 9
minutes for both revisions. Against signoff-6 it carries two changes. The top's ingress keeps one ring slot free while the
oldest live block starts on an odd slot: the bench case ring_exactly_full
failed at pass 1 beat 0 of its long block, in all four lanes, on the RTL
before the change, and passes after it. The floorplan check holds the slice's
synthesized netlist to the starting utilization, and read 55.22% against the
band of 54.97 to 56.00%. The run printed:

.. code-block:: text

   SIGNOFF PASS dmap_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmap_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dmap_slice_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmap_top_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   make signoff: signed off, every level of base revb in SIGNOFF PASS and every own check passed

The lock check is not applicable in a separate checkout, which has no lock to
compare. The power goal passed at the top in both revisions (220.39 mW, at
most 304.3).

The slice's RTL did not change. Its placed floorplan picture is equal byte for
byte to signoff-6's and every sign-off figure of the slice is the same;
signoff-6's build folder was not kept, so the DEFs were not compared. The
top's netlist is new (25,029 routed cells, against 25,413), and its hold slack
at FF fell from 12.1 to 9.7 ps in the base and reads 4.7 ps in revision B,
whose ECO still had nothing to repair.

========================== ============== ============== ============== ==============
Step                       dmap_slice     dmap_top       dmap_slice,    dmap_top,
                                                         revision B     revision B
========================== ============== ============== ============== ==============
Flow to GDS or ECO         0 router       0 router       1 round, no    1 round, no
                           markers        markers        change         change
Floorplan and scan check   passed,        passed         not run (the   not run (the
                           utilization                   base's)        base's)
                           55.22%
Routed check               passed         passed         not run        not run
ECO check                  not run        not run        11 of 11       11 of 11
Equivalence to RTL         in sign-off    in sign-off    equivalent     equivalent
                                                         (eco-equiv)    (eco-equiv)
SLVT share                 7.6%           4.3%           7.6%           4.3%
Hold-buffer area           3.11%          6.01%          3.11%          6.01%
Clock-path slew            6 of 6         6 of 6         6 of 6         6 of 6
                           sessions       sessions       sessions       sessions
Scan shift                 4 of 4 chains  20 of 20       4 of 4 chains  20 of 20
                                          chains                        chains
Reset outputs              not run at     6 of 6         not run at     6 of 6
                           this level                    this level
Flat timing                not run at     4 of 4         not run at     4 of 4
                           this level     sessions       this level     sessions
Sign-off                   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
Power, workload            48.43 mW       220.39 mW      48.43 mW       220.39 mW
Setup slack, func SS       11.3 ps        6.4 ps         11.3 ps        6.4 ps
Hold slack, worst (FF)     11.8 ps        9.7 ps         6.8 ps         4.7 ps
Static IR drop             0.30%          0.56%          0.30%          0.56%
========================== ============== ============== ============== ==============

============ ====================== ======================
Session      base, setup/hold       revision B, setup/hold
============ ====================== ======================
SS func      6.4 / 23.3 ps          6.4 / 18.3 ps
SS shift     1,795.6 / 23.3 ps      1,795.6 / 18.3 ps
FF func      129.1 / 10.6 ps        129.1 / 5.6 ps
FF shift     2,339.7 / 9.7 ps       2,339.7 / 4.7 ps
============ ====================== ======================

Every flat session counted the data pins of registers, clock gates and SRAMs,
with none untimed that can switch (70,987 that can switch in func, 104,583 in
shift).

handoff-10 (``make handoff REVISION=base`` and ``make check-handoff
REVISION=base``) and handoff-11 (the same with ``REVISION=revb``) built the
hand-off views of both revisions from this run's layouts in its build folder
while the run went on: 12 of 12 SDC sessions passed in each, and the worst
setup and hold slack of every handed-over SDC agreed with the committed one's
within 0.001 ps. runs/signoff.csv holds this run's figures for all four
levels.

Not run: TT in flat timing; drc window draws beyond the default seed.

signoff-8
---------

signoff-8 is ``make signoff THREADS=8 RECORD=1`` on a clean checkout of
``80802f0``, at 8 threads, from 17:12 to 19:05. signoff-7's sign-off command
had run its bench, gate-level and mutant checks from design.json's list,
which lacked the case ring_exactly_full that ``make bench`` ran. A thirteenth
line then failed the command's design check in the landing test (``bench/runs:
13 runs (at most 12)``), so 80802f0 runs the case in the line of ring_room,
where it still fails on the RTL before the ring rule and passes with it, and
a test of the reference model's suite now fails when design.json's list and
``tb/runs.txt`` differ.

.. code-block:: text

   SIGNOFF PASS dmap_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmap_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dmap_slice_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmap_top_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   make signoff: signed off, every level of base revb in SIGNOFF PASS and every own check passed

The final DEFs and netlists of all four levels equal signoff-7's byte for
byte, and every sign-off figure is the same but the RTL simulation time, so
the tables of signoff-7 hold for this run. handoff-12 and handoff-13 built the
views of both revisions from its layouts (12 of 12 SDC sessions each).
runs/signoff.csv holds this run's figures.


signoff-9
---------

signoff-9 is ``make signoff THREADS=8 RECORD=1`` on a clean checkout of
``7c2ba46``, at 8 threads, from 03:47 to 06:39. ``7c2ba46`` adds the bench
case reciprocal_table to the line of ptrs_variants in design.json's list and
in ``tb/runs.txt``, and changes no input of a layout, so the sign-off
command's bench, gate-level, mutant and coverage checks of the top ran with
the new case. The slice's sign-off runs the bench list of
``designs/dmap_slice.json``, which does not hold it.

.. code-block:: text

   SIGNOFF PASS dmap_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmap_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dmap_slice_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmap_top_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   make signoff: signed off, every level of base revb in SIGNOFF PASS and every own check passed

The run rewrote runs/signoff.csv with the same content, so every figure that
it records equals signoff-8's at all four levels, and the router's figures in
the Runs table are the same too. The base's final DEFs and netlists equal byte
for byte those that a clean-clone run of the landing test built from the same
commit. signoff-8's build folder was no longer at hand, so signoff-9's DEFs
were not compared with signoff-8's. At the top the sign-off command reads 100%
of lines, 99.9% of branches and 30 of 30 and 20 of 20 mutants caught, as in
signoff-8. handoff-14 (``make handoff REVISION=base`` and ``make
check-handoff REVISION=base``) and handoff-15 (the same with
``REVISION=revb``) built the hand-off views of both revisions from this run's
layouts in its build folder while the run went on: 12 of 12 SDC sessions
passed in each.
