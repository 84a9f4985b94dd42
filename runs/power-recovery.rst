Power recovery
==============

signoff-5 reads 338.1 mW for dmap_top under the saturated workload, and the
specification's limits now hold a goal of at most 304.3 mW, 10% less, on both
revisions. Power is measured as in release 1.1: the sign-off command's power
item on the routed and extracted layout, the run test=workload,case=workload
as its whole window, the typical corner, func mode, and the SRAM figures of
the limits (2.5 mW a fakeram_256x64, 1.5 mW a fakeram7_256x32 or
fakeram7_128x64, added to each instance). Every figure below is that item's,
or its power table broken down by ``runs/power-breakdown.py``.

Breakdown of signoff-5
----------------------

The script maps every instance of the sign-off power table to a unit by its
hierarchical name. The synthesized cells have no hierarchy in their names, and
each of them takes the unit of the registers, SRAMs or ports that it reaches
first going forward. At both levels the parts add up to power_mw, and the
clock, sequential, combinational and macro groups equal the sign-off
command's own figures. At the top each slice counts with its own run's
72.68 mW.

.. table:: dmap_slice in signoff-5, 72.68 mW (mW)

   ===================== ========= ========= ======= ===== =====
   Unit                  Internal  Switching Leakage Fixed Total
   ===================== ========= ========= ======= ===== =====
   symbol buffer         15.158    0.376     0.516   10.0  26.05
   variance map          15.077    0.131     0.517   6.0   21.73
   metric array          8.649     4.816     0.088         13.55
   clock network         1.695     2.568     0.002         4.27
   minimum trees         0.971     0.785     0.012         1.77
   slicer and distances  0.930     0.471     0.007         1.41
   LLR scaling           0.741     0.378     0.005         1.13
   noise used            0.630     0.162     0.011         0.80
   feedback unit         0.420     0.157     0.006         0.58
   item pipeline         0.411     0.076     0.002         0.49
   hold buffers          0.348     0.114     0.000         0.46
   input stages          0.231     0.058     0.000         0.29
   clock gates           0.083     0.067     0.002         0.15
   ===================== ========= ========= ======= ===== =====

.. table:: dmap_top in signoff-5, 338.1 mW (mW)

   ===================== ========= ========= ======= ===== ======
   Unit                  Internal  Switching Leakage Fixed Total
   ===================== ========= ========= ======= ===== ======
   slices (4)                                              290.72
   reorder               16.149    0.549     0.517   10.0  27.22
   PT-RS                 9.319     0.114     0.266   3.0   12.70
   clock network         1.413     1.868     0.002         3.28
   spine                 1.120     0.489     0.001         1.61
   ingress               0.466     0.100     0.001         0.57
   work arbiter          0.381     0.168     0.001         0.55
   variance writer       0.449     0.068     0.001         0.52
   block tracker         0.330     0.006     0.003         0.34
   feedback ingress      0.195     0.077     0.002         0.27
   hold buffers          0.121     0.079     0.000         0.20
   clock gates           0.091     0.053     0.002         0.15
   ===================== ========= ========= ======= ===== ======

By the sign-off command's groups, the slice's macros took 47.20 mW, its
sequential cells 10.17, its combinational cells 10.89 and its clock network
4.42, with 1.17 mW of leakage in all. The top's own cells took 3.43 mW of clock,
5.50 of sequential and 2.16 of combinational power.

The SRAMs stand out. Each of the 38 macros took 3.89 mW beyond its fixed
figure, and 3.757 mW of that is the internal power of its clock pin: the
Liberty view gives 1.345 pJ for each edge of clk with no condition on ce_in,
and the clock toggles every cycle. The macros' clock pins thus took 142.8 mW
of the 338.1 (30.1 mW in each slice and 22.5 at the top), while ce_in was high
in 16% of the cycles in a symbol buffer bank, 10 to 52% in a variance macro,
7 and 20% in the PT-RS banks and 5% in each reorder lane. This is the one
source of the 34 mW asked for. The next ones are far smaller: the clock
networks took 20.3 mW in all, the hold buffers 2.0, leakage 5.5, and a
register that is loaded without need takes its share of the 40.7 mW of
sequential power of the four slices only where the workload leaves its stage
idle, which at the saturated workload it seldom does.

Attempt 1: a clock gate for every SRAM
--------------------------------------

Each SRAM wrapper now clocks its macro through a clock gate (the kit's ICG
behind dmap_clock_gate) opened by the macro's ce (RTL freeze, and Clocks and
modes, in the specification). The macro writes nothing and holds rd_out while
ce is low, so the result is unchanged, and the twelve bench runs pass. The
gate's enable is timed at the gate's CLK pin and needs 40 to 60 ps more than
ce_in did, and the slice's variance clock buffer now feeds the four gates.

slice-pw-1 built the slice from synthesis to GDS at 8 threads with the new RTL
and the flow of 4624bdd. Synthesis gave 49,398 cells against 48,403 and fewer
SLVT cells (17.5% after the tree against 22.7%), and the setup repair at global
route, which reached +8.3 ps, was taken back whole by the router because it
cost 1.3 ps of hold at one input register::

   [INFO RSZ-9930] The repair is taken back (WNS 8.299, TNS -2.4, area -1.4%): it cost hold slack.

The slice went to the detailed route at -159.9 ps and ended at -16.5 ps. Its
power item read 49.46 mW. The global-route stage now repairs setup and hold a
second time when setup still fails after the first round (88a5409).
slice-pw-2, the same build from global route on, kept the second round's gains
and ended at +8.4 ps at SS and 12.0 ps hold at FF in the flow. The sign-off
command's slack, clocks, electrical and power items on it all passed: setup
+11.3 ps at SS, hold +11.8 ps at FF, and 48.43 mW. top-pw-1 routed the top on
slice-pw-2's views at 8 threads: setup +9.3 ps and hold +12.3 ps in the flow,
hold buffers 6.14% of the cell area, and the power item read 26.80 mW for the
top's own cells and SRAMs. That partial run did not count the slices, because
the sign-off command counts a hardened block only with a whole run of its own
that passed. With four slices at 48.43 mW the block comes to about 220.5 mW,
the figure that release 1.2's make signoff is to measure.

.. table:: dmap_slice, signoff-5 and slice-pw-2 (mW)

   ===================== ========= ==========
   Unit                  signoff-5 slice-pw-2
   ===================== ========= ==========
   symbol buffer         26.05     13.43
   variance map          21.73     10.23
   metric array          13.55     13.64
   clock network         4.27      3.97
   other units           7.09      7.17
   total                 72.68     48.43
   ===================== ========= ==========

The symbol buffer's macros now take 0.60 mW each for their clock pins and the
variance macros 0.38 to 1.98 mW, in proportion to ce. The clock network fell by
0.3 mW because the tree no longer drives the macros' clock pins directly.

Release 1.2
-----------

signoff-6, the make signoff from a clean checkout of d634c85 (stopped before
revision B's top had its sign-off, Make signoff), rebuilt slice-pw-2 and
top-pw-1 (their DEFs equal byte for byte) and signed both levels of the base
off, and revision B's slice, which reads the same 48.43 mW. With each slice at its own run's 48.43 mW, the top's power
item read 220.53 mW, 117.6 mW or 34.8% under signoff-5, and the goal of
304.3 mW passed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 646 s
           note: each dmap_slice counts with the 48.43 mW of its own run
   goals/power_mw pass 220.53 (at most 304.3)

.. table:: dmap_top, signoff-5 and signoff-6 (mW)

   ===================== ========= =========
   Unit                  signoff-5 signoff-6
   ===================== ========= =========
   slices (4)            290.72    193.73
   reorder               27.22     12.87
   PT-RS                 12.70     6.22
   clock network         3.28      3.41
   spine                 1.61      1.65
   other units           2.61      2.65
   total                 338.14    220.53
   ===================== ========= =========

The top's own cells and SRAMs fell from 47.41 to 26.80 mW, all of it in the
reorder and PT-RS macros, whose enables are high in 5 to 20% of the cycles.
By the sign-off command's groups the top's macros (the slices among them)
took 209.26 mW, its clock network 3.58, sequential cells 5.55 and
combinational cells 2.15. The static IR drop at the top fell from 1.16% to
0.57% and in the slice from 0.36% to 0.30%. The goal was met by the first
attempt, so no other candidate of the breakdown was tried: the clock networks
(20.3 mW in signoff-5) and the hold buffers (2.0 mW) stay as they were.

signoff-7, the make signoff of release 1.2 from a clean checkout of e75c832,
which adds the ring admission rule to the top, signed off both revisions. Its
slice reads the same 48.43 mW, and the top's power item read 220.39 mW in
both revisions, where revision B's ECO changed no cell: the top's own cells
and SRAMs take 26.66 mW (reorder 12.90, PT-RS 6.22, clock network 3.28, spine
1.64). The static IR drop is 0.56% at the top and 0.30% in the slice.
signoff-8 rebuilt the same layouts and read the same figures.

Limits
------

The saving rests on the kit's SRAM views, which charge the clock pin on every
edge whatever ce does. A compiled memory that stops its own clock while its
enable is low would show less of the clock power to begin with, and the gates
would then save less on it. Glitch power is left out, as the sign-off command
says of its activity, and the fixed SRAM figures (77 mW of the block) are not
changed by any gate.
