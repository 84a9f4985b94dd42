Static IR drop of the top
=========================

The top's whole sign-off run on top-route-9 was the first to count the slices'
power (72.6 mW each, from the slice's own run). Its static drop was 3.35% on
VDD and 3.25% on VSS, against the top's 1.5%, with the worst node at a slice:

.. code-block:: text

   Worstcase voltage: 6.77e-01 V
   Worstcase IR drop: 2.35e-02 V
   Percentage drop  : 3.35 %
   u_slice_0,VDD,M1,113.6880,170.3290,0.676517

Cause
-----

The analysis takes a hardened block's current in at one node, which it joins
to the middle of each of the block's pin shapes. The slice's supply pins were
its M5 straps, each one shape 112.3 um long, so the 104 mA of a slice entered
the top's grid at mid-height of the slice only, through the few M6 straps that
cross there. A strap 0.12 um wide has about 3.9 ohm/um on M5, and the current
had to run along it to the next crossings. In the slice itself the rails draw
the current all along each strap.

Trials
------

The grid was changed on top-route-9's database (pdngen again on the routed
layout, the same analysis, no new routing), and the slice's LEF was written
with the straps cut into pieces, each piece a pin shape of its own.

=============================================== ========= =========
Trial                                           VDD (%)   VSS (%)
=============================================== ========= =========
top-route-9 as routed                           3.35      3.25
M7 straps every 4.32 um, not 8.64 um            2.93      not run
M9 straps 2.6 um wide, not 1.6 um               3.23      not run
both of the above                               2.84      not run
slice straps as 2.16 um pieces, grid unchanged  1.16      not run
=============================================== ========= =========

Denser or wider upper straps moved the figure little, because the current
still entered along one line across each slice. The pieces spread it along the
straps, and the worst node moved to the PT-RS SRAMs on the west edge (8.1 mV).

Fix
---

The slice's abstract writes every M5 supply strap as pieces of eight rows
(2.16 um), the same metal. The top was then routed again on the new LEF
(top-route-10), with no change to its signal routing (setup 1.6 ps, hold 3.0
ps, 25,797 cells, as in top-route-9). The same trial analysis on it read 1.16%
on VDD and 0.86% on VSS, and so did the sign-off command's ir check, first
in a run of drc and ir alone on top-route-10 and then in the whole run of
signoff-1:

.. code-block:: text

   Worstcase IR drop: 8.13e-03 V
   Percentage drop  : 1.16 %
   PASS  ir           2 of 2 items passed

The worst node is now the supply pin of u_ptrs.g_bank[0] on the west edge.
The slice's own drop is 0.46%, so the two levels together stay under the
2.5% of the requirements.
