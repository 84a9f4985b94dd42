DRC on further window draws
===========================

The sign-off command's drc check runs the kit's deck on a draw of the die's
10 um windows (41 of the slice's 204, 216 of the top's 1,080) and judges only
the rules that stock blocks never break. On the layouts of signoff-2, which
the build folder repeats figure for figure, it was run again with
``--seed 2`` and ``--seed 3``, each with its own ``--out`` and ``--only drc``
(3 cores each). The default draw is the one of the whole runs in signoff-2,
on 6 cores.

Every draw passed at both levels: no marker fell in a judged rule, and no
rule class beyond a stock block's appeared. The markers below all lie in
rules that stock blocks break too, which the check counts but does not judge.

Slice
-----

=================== ========== ========== ==========
Rule                default    seed 2     seed 3
=================== ========== ========== ==========
GATE.ACTIVE.S.4     4          4          6
GATE.S.1            11         0          0
LIG.LISD.S.7        122        120        110
LIG.S.4-5           2,024      1,823      1,984
M1.S.2              2,433      2,166      2,357
M4.S.3              35         23         21
M4.S.4              27         17         11
M4.S.5              975        960        1,144
V0.S.1              42         35         38
V2.M3.AUX.2         3,279      3,142      3,121
V4.M5.AUX.2         6,558      6,334      6,248
All, stock rules    15,510     14,624     15,040
Judged rules        0          0          0
Check time          1,180 s    897 s      860 s
=================== ========== ========== ==========

Top
---

=================== ========== ========== ==========
Rule                default    seed 2     seed 3
=================== ========== ========== ==========
GATE.ACTIVE.S.4     2          0          6
GATE.S.1            253        187        198
LIG.LISD.S.7        442        482        396
LIG.S.4-5           7,092      6,966      6,738
M1.S.2              8,353      8,164      7,889
M4.S.3              114        126        115
M4.S.4              56         60         53
M4.S.5              2,767      2,731      2,100
M5.S.5              202        218        226
V0.S.1              150        155        136
V2.M3.AUX.2         22,613     23,273     24,166
V4.M5.AUX.2         50,376     51,526     53,163
V5.M6.AUX.2         11,852     12,192     12,449
V6.M7.AUX.2         32,224     32,000     32,684
V7.M8.AUX.2         134,306    133,089    137,180
All, stock rules    270,802    271,169    277,499
Judged rules        0          0          0
Check time          2,312 s    3,377 s    3,347 s
=================== ========== ========== ==========

Revision B
----------

On signoff-3's revision B layouts the drc check ran on the default draw in
the whole runs (6 cores), and again with ``--seed 2`` at both levels and
``--seed 3`` in the slice, each with its own ``--out`` and ``--only drc`` (3
or 4 cores). Every draw passed, with markers only in the stock rules, and the
counts follow the base's: the ECO's changes add no rule class.

=================== ========== ========== ==========
Slice, revision B   default    seed 2     seed 3
=================== ========== ========== ==========
GATE.ACTIVE.S.4     4          4          6
GATE.S.1            11         0          0
LIG.LISD.S.7        122        120        110
LIG.S.4-5           2,009      1,823      1,984
M1.S.2              2,406      2,166      2,380
M4.S.3              35         23         23
M4.S.4              27         17         11
M4.S.5              959        920        1,160
V0.S.1              41         35         38
V2.M3.AUX.2         3,281      3,142      3,119
V4.M5.AUX.2         6,562      6,334      6,244
All, stock rules    15,457     14,584     15,075
Judged rules        0          0          0
Check time          1,246 s    789 s      951 s
=================== ========== ========== ==========

=================== ========== ==========
Top, revision B     default    seed 2
=================== ========== ==========
GATE.ACTIVE.S.4     2          0
GATE.S.1            253        187
LIG.LISD.S.7        442        482
LIG.S.4-5           7,092      6,966
M1.S.2              8,353      8,164
M4.S.3              115        126
M4.S.4              53         58
M4.S.5              2,863      2,725
M5.S.5              202        218
V0.S.1              150        155
V2.M3.AUX.2         22,613     23,273
V4.M5.AUX.2         50,376     51,526
V5.M6.AUX.2         11,852     12,192
V6.M7.AUX.2         32,224     32,000
V7.M8.AUX.2         134,306    133,089
All, stock rules    270,896    271,161
Judged rules        0          0
Check time          2,451 s    4,141 s
=================== ========== ==========

The counts were taken from each run's list of markers by rule name.

Release 1.1
-----------

On signoff-4's layouts (release 1.1), both levels of both revisions were drawn
twice more with ``signoff run ... --only drc --seed N`` (-j 6), from the
clean checkout of that run, one draw at a time. Every draw passed, with markers
only in the rules that stock blocks break too. signoff-5 rebuilt these layouts
from a clean checkout of a later commit: its DEFs and netlists are equal to
signoff-4's byte for byte, and its GDS files equal to them once the date stamps
of the library and structure records are set to zero, so the draws hold for
signoff-5's layouts too.

=================== ========== ========== ==========
Slice, release 1.1  default    seed 2     seed 3
=================== ========== ========== ==========
Base, stock rules   14,978 in  14,624 in  14,156 in
                    9 rules    9 rules    9 rules
Revision B, stock   14,978 in  14,624 in  14,156 in
rules               9 rules    9 rules    9 rules
Judged rules        0          0          0
Check time, base    1,094 s    474 s      475 s
=================== ========== ========== ==========

=================== ========== ========== ==========
Top, release 1.1    default    seed 2     seed 3
=================== ========== ========== ==========
Base, stock rules   269,359 in 270,023 in 276,861 in
                    15 rules   15 rules   15 rules
Revision B, stock   269,359 in 270,023 in 276,861 in
rules               15 rules   15 rules   15 rules
Judged rules        0          0          0
Check time, base    1,948 s    1,869 s    1,853 s
=================== ========== ========== ==========

The default draws are those of signoff-4's whole runs; the top draws 216 of
its 1,080 windows a run, the slice 41 of 204. The top's revision B has the
base's marker counts in every draw; its ECO added one hold buffer.

The variance pairs' gap
-----------------------

Each variance bank's two SRAMs stand back to back 0.28 um apart, where their
M4 supply pins meet end to end. ``runs/drc-gap-coverage.py`` reads, for each
drawn window of a run, its rectangle from the clip that the drc check wrote
(the extent of its M5 shapes in x and of its M4 shapes in y), and prints how
much of each gap's 42 um lies in a drawn window, mirrored copies at the top
mapped back to the slice's coordinates. It was run on signoff-5's default draws
and signoff-4's draws at seeds 2 and 3, of both levels, and on two more draws of
signoff-5's slice (seeds 4 and 5, which passed in 673 s and 602 s):

.. code-block:: text

   $PYTHON_EXE runs/drc-gap-coverage.py --slice-def build/dmap_slice/final.def \
       --gds build/dmap_slice/final.gds --top-def build/dmap_top/final.def \
       slice=DEFAULT slice=SEED2 ... slice=SEED5 top=DEFAULT top=SEED2 top=SEED3
   x 53.72-54.00: gap 0.280 um, M4 supply pins end 0.048 and 0.048 um from the SRAMs' edges, 0.376 um tip to tip across it
   x 107.72-108.00: gap 0.280 um, M4 supply pins end 0.048 and 0.048 um from the SRAMs' edges, 0.376 um tip to tip across it
   x 53.72-54.00 in final.gds: M3 0, V3 0, M4 0, V4 0, M5 1
   x 107.72-108.00 in final.gds: M3 0, V3 0, M4 0, V4 0, M5 0
   x 53.72-54.00: 24.3 of 42.0 um of the gap in a drawn window
   x 107.72-108.00: 42.0 of 42.0 um of the gap in a drawn window

The slice's five draws reached the gaps only in the top row of windows (y 37.2
to 42 um of bank 1's gap); every other window over a gap lies wholly on the
two SRAMs, and none of those was drawn. The top's draws cover the rest of
bank 1's gap and 24.3 um of bank 0's in one copy or another, but the top's
drc takes only its own SRAMs as their LEF pins (its note names
fakeram7_128x64 and fakeram_256x64), so at the top a window over the gap
holds the slice's wires and not the SRAMs' pins. The sign-off drc has
therefore not seen the two SRAMs' supply pins side by side below the top row.

What the layout shows there instead: both SRAMs of a pair are the same master,
one mirrored about its vertical axis, so each M4 supply pin meets a pin of the
same net on the same track. The SRAM's LEF ends every M4 supply pin 0.048 um
inside its edge, so the tips stand 0.376 um apart, against the deck's 40 nm
tip-to-tip and horizontal spacing rules for M4 (M4.S.2 to M4.S.4). In the
slice's GDS no routed shape on M3 or M4 and no V3 or V4 via touches either
gap; the one M5 shape at bank 0's gap is the slice's M5 supply strap above it.
This is read from the LEF, the DEF and the GDS, and is no run of the deck.
The script exits 1 on a run folder without window clips and on a DEF without
the two gaps (both tried, with an empty folder and with the top's DEF given
as the slice's).

What was not run
----------------

The top's three draws cover at most three fifths of its die, and the slice's
five draws overlap, so windows remain at both levels that no run has checked,
among them the slice's windows that lie wholly on the variance SRAMs (The
variance pairs' gap).
