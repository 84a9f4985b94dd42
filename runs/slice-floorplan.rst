Slice floorplan and slew target
===============================

Revision B's slice missed setup by 2.1 ps and had one pin over 90 ps in
signoff-3, after four ECO attempts, all in the band above the variance SRAMs'
pin channels. Each bank's VAR and ACC macros faced each other across an
8.64 um channel, so about 150 nets left each channel northward and turned east
or west in the band above it, where only M2 and M4 run horizontally. The routed
wires there ran two to four times their pins' distance, and every buffer that
the ECO put there got a detour of its own. The base also left 99 pins between
90 and 120 ps under revision B's constraints, because the slice's routed
repair aimed at the constraints' 120 ps, and mending them in the band moved
the unchanged wires.

Three changes were made to the base, each judged on the routed and extracted
slice under revision B's constraints, and then by one round of the ECO.

- The write word of the ACC macros is split by bank in the RTL (RTL freeze, in
  the specification), so that no path leads from bank 0's read data to bank
  1's write data. That path was revision B's worst in signoff-3.
- The two macros of each bank stand back to back, with both pin columns facing
  open core and both ACC columns facing the stretch between the pairs
  (Floorplan, in the specification). The channel's soft blockage is gone with
  the channel.
- Both levels repair data nets on the routed wires to a target of their own
  (ROUTED_SLEW), which the threshold recovery keeps. The top had a 100 ps
  target in a hook of its own, and the slice had none.

Runs
----

slice-fp-1 and slice-fp-2 ran the slice from synthesis to GDS and its views,
at 4 threads, in a scratch checkout of 029221b with the floorplan change before
it was committed (b84b514). slice-fp-1 repaired to 100 ps. slice-fp-2 reran
from the detailed route with a target of 85 ps in the routed repair and the
threshold recovery, given on the command line. Each then ran revision B's ECO
(``make eco``), and top-fp-1 and top-fp-2 routed the top on their views, the
second with its own ECO. The base row is signoff-3's slice, the layout of
signoff-2. The figures under revision B come from ``runs/slice-band.tcl`` on
each final layout with the flow's extraction and revision B's func SDC, read
at SS, and the ECO's from its own report.

.. table:: The slice's routed base under revision B's constraints

   =============================== ============ ============ ============
   Figure                          signoff-3    slice-fp-1   slice-fp-2
                                   base         (100 ps)     (85 ps)
   =============================== ============ ============ ============
   Setup at SS, flow               5.5 ps       10.0 ps      10.0 ps
   Endpoints within 20 ps          1,013        946          958
   Pins over 90 ps                 99           18           0
   ACC nets, wire / pin distance   11,324 /     3,426 /      3,426 /
                                   3,793 um     3,344 um     3,344 um
                                   (2.99)       (1.02)       (1.02)
   ACC nets over twice their       90 of 148    0 of 148     0 of 148
   distance
   VAR nets, wire / pin distance   10,150 /     11,917 /     11,725 /
                                   2,981 um     3,508 um     3,441 um
                                   (3.40)       (3.40)       (3.41)
   Wire length, all nets           331,787 um   312,786 um   312,694 um
   Cells                           64,970       65,533       65,595
   SLVT share                      10.4%        8.3%         8.4%
   Router DRC markers              0            0            0
   =============================== ============ ============ ============

.. table:: One ECO run on each base, revision B's constraints, flow extraction

   =============================== ============ ============ ============
   Figure                          signoff-3    slice-fp-1   slice-fp-2
   =============================== ============ ============ ============
   Rounds, verdict                 3 of 4       2 of 3,      1, met
                                   stand        improved
   New cells, resized cells        53, 196      9, 70        0, 0
   Setup at SS                     -1.0 ps      1.5 ps       10.0 ps
   Hold at FF                      6.9 ps       6.7 ps       6.7 ps
   Pins over 90 ps                 1            1            0
   =============================== ============ ============ ============

The ACC nets now run as long as their pins' distance. The paths through them
are among the slice's tightest in slice-fp-1 (10.5 ps from bank 0's rd_out,
10.3 ps at bank 1's addr_in, against 10.0 ps for the worst path, which lies in
the datapath), so the ACC columns face the logic. The
VAR nets are still led round the pairs to the demap read mux between them, but
every path through a VAR macro's rd_out has more than 250 ps to spare.

In slice-fp-1 the ECO's first round upsized 49 drivers and buffered four
detoured nets for the 18 pins between 90 and 100 ps. Setup fell to -79.0 ps
before the setup repair and ended the round at 1.7 ps, with three pins over
90 ps again after extraction. The later rounds did no better, and one pin at
90.95 ps was left. With the 85 ps target, slice-fp-2 has no pin over 90 ps and
no hold miss under revision B's constraints, so its ECO round met every limit
without a change. The top's ECO on slice-fp-2's views also met in one round
without a change (top-fp-2: setup 10.0 ps, hold 7.0 ps at FF under the 10 ps
uncertainty). An empty ECO is within revision B's rules, and the ECO check
passed all 11 rules on slice-fp-2.

The pairs stand 0.28 um apart, on the 0.432 um grid, and their M4 supply
stripes meet end to end on the same nets. The router read no marker there, and
the sign-off command's drc on slice-fp-2's GDS (``--only drc``, default draw of
41 of 204 windows) passed with markers only in the 11 rules that stock blocks
break too:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 790 s
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
           note: 15006 markers lie in 11 rules that stock blocks break too, and are not judged

That draw held no window over either pair's gap, and the later draws reached
only part of it; what the drc draws and the layout show there is in DRC on
further window draws (The variance pairs' gap). The top's drc around the new
slice is part of the make signoff run that follows.

.. figure:: slice-floorplan-base.png
   :width: 600
   :alt: slice floorplan of signoff-3, variance SRAMs facing across pin channels

   The slice placed in signoff-3 (drawn by ``make picture LEVEL=dmap_slice
   PICTURE_KIND=floorplan`` from its placed DEF): the variance SRAMs on the
   south edge as two facing pairs across their pin channels.

.. figure:: slice-floorplan-new.png
   :width: 600
   :alt: slice floorplan of release 1.2, variance SRAMs back to back

   The placed slice of release 1.2 (signoff-6; signoff-7 draws the same
   picture byte for byte), drawn the same way, on the
   floorplan that slice-fp-2 brought in: each bank's two variance SRAMs back
   to back, bank 0 at a third and bank 1 at two thirds of the width, with the
   standard cells filling the former channels.

slice-fp-3 and top-fp-3 built both levels and revision B's ECO at each in a
scratch checkout of 07f21f8, which adds the shift constraints that clock every
register (Shift clocking), at 8 threads, the count that make signoff uses. The
slice came out at setup 10.0 ps and hold 7.6 ps at FF in the flow, since the
routed repair took back its first round of hold buffers, and revision B's ECO
then put in 6 buffers and resized 3 cells (setup 9.9 ps, hold 5.5 ps under the
10 ps uncertainty, no pin over 90 ps). The top's ECO met without a change. The
sign-off command's slack and electrical groups on slice-fp-3's revision B
(``--only slack,electrical``) read setup +10.9 ps at SS and hold +4.8 ps at FF,
with no pin over 90 ps:

.. code-block:: text

   FAIL  electrical   12 of 14 items passed, 507 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
           fail pending/slew/*: nothing fails under the pending row dmap_slice_revb:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 508 s
           fail pending/setup/*: nothing fails under the pending row dmap_slice_revb:slack:setup/*: remove the row

The pending rows of revision B were taken out after this. The setup repair at
global placement had moved an AND gate in front of rst_n's port buffer in every
build on the new netlist (slice-fp-1 to slice-fp-3 alike), so the flow now keeps
each port's net to its port buffer alone (dont-touch on that net), and rst_n
meets one buffer in the next build.

Not run here: the whole sign-off command on these layouts, and the flat timing
check. The figures are the flow's extraction, which read 1.8 ps more setup
than sign-off's on signoff-2's slice.
