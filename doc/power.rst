.. ----------------------------------------------------------------------------
.. power.rst   Mantis-ECC power and static drop
.. ----------------------------------------------------------------------------

==============================
Mantis-ECC Power and IR Drop
==============================

1. Supply grid
==============

The core runs from one 1.2 V supply, fed by six VDD and six VSS pads. A ring
of 10 um lines on TopMetal1 and TopMetal2 circles the core and is joined to
each supply pad. Straps of 4 um on TopMetal1 (upright) and TopMetal2 run at
a 75 um pitch, Metal5 pairs of 1.2 um at a 60.48 um pitch, and the cell rails
on Metal1 are joined to TopMetal1 at every crossing. TopMetal1 straps cross
the SRAMs' Metal4 supply pins and drop a via stack at each crossing.

2. Power
========

Power was taken on the final netlist of the closure layout route-7 with its
extracted parasitics at the typical corner. The workload figures come from
the sustained workload of the chip testbench at 105 MHz, which sends three
blocks and runs for 2,666 us. The sign-off's power check ran it on the
netlist with its own cell models (run full-4). The own IR check runs the
same test on the routed netlist in the simulator and takes the router's
power for the whole run and for five windows of it (run own-2). The shift
figure comes from the scan shift simulation of all six chains with 50 ns
scan clocks (own-2). The pads' own current flows from the I/O supplies and
is not carried by the core grid.

The power of each activity is listed below.

.. table:: Power on layout route-7

   ===================================  ==========  ==========  ==========  ========
   Activity                             Total       Core        Pads        Run
   ===================================  ==========  ==========  ==========  ========
   Sustained workload, sign-off         45.3 mW     36.2 mW     9.1 mW      full-4
   Sustained workload, router           -           28.6 mW     -           own-2
   Busiest window, 600 to 1200 us       -           32.1 mW     -           own-2
   Scan shift                           -           38.1 mW     -           own-2
   ===================================  ==========  ==========  ==========  ========

The pads draw 9.1 mW of the workload's power with the 16 mA DSP pads,
against 11.7 mW with the 30 mA pads of route-5 (full-3).

For the same workload the router's core figure is 21% below the sign-off's.
A spot check of one scan flop found the same pin activities in both. A
cell-by-cell comparison of run ir-1 with the sign-off's instance table of
full-3, both on route-5, places nearly all of the gap in the scan flops,
which draw 10.6 mW in the router's figure and 18.2 mW in the sign-off's,
mostly as internal power. The macros
and clock buffers agree within a few percent.

3. Static drop
==============

3.1 Method
----------

The static drop is limited to 2% of the supply on each rail at 1.25 times the
heavier of the functional and shift power. The own IR check (make check-ir)
simulates the routed netlist under the scan shift bench and under the
workload test. The workload is recorded in five runs, each from a later start
(0, 600, 1200, 1800 and 2400 us) to the end of the test, so that each window
is the difference of two runs and the first run is the whole test. The
router sets every net's toggles and high time on all its pins (at least 95%
of the pins must be covered), computes the power of each activity and solves
VDD and VSS. Each rail is fed at every strap piece that lies on a pad (103
points on VDD and 106 on VSS), with the pad ring's rails taken as ideal, and
the pads' power is set to zero in the solution.

The drops scale with the currents, because the grid and the sources stay the
same. Each activity's solution is therefore scaled to 1.25 times the heavier
core power of all activities, where the whole workload counts with the higher
of the router's and the sign-off's figure. On route-5 the shift is the
heavier (37.6 mW), so every drop is given at 47.0 mW. The check fails when
a rail exceeds the limit under any activity, and when an activity file, a
power figure, the sign-off report or a voltage file is missing or cannot be
read.

3.2 Results
-----------

The closure run (own-2, layout route-7, commit ac21c14) is the layout that
is handed over. The shift is the heavier activity there at 38.1 mW of core
power, so every drop is given at 1.25 x 38.1 = 47.6 mW. The worst drop of
each rail under each activity is listed below, with the sign-off's own
analysis of full-4 for comparison, at the workload's power and without the
margin.

.. table:: Static drop on layout route-7

   ==============================  ==========  ======  ================  ================
   Activity                        Core        Scale   VDD               VSS
   ==============================  ==========  ======  ================  ================
   Scan shift                      38.1 mW     1.250   2.50 mV, 0.21%    2.21 mV, 0.18%
   Workload, whole run             28.6 mW     1.665   3.67 mV, 0.31%    3.22 mV, 0.27%
   Workload, 0 to 600 us           22.5 mW     2.119   4.23 mV, 0.35%    3.73 mV, 0.31%
   Workload, 600 to 1200 us        32.1 mW     1.484   4.02 mV, 0.34%    3.03 mV, 0.25%
   Workload, 1200 to 1800 us       30.4 mW     1.567   3.56 mV, 0.30%    3.12 mV, 0.26%
   Workload, 1800 to 2400 us       28.8 mW     1.657   3.69 mV, 0.31%    3.24 mV, 0.27%
   Workload, 2400 to 2666 us       30.2 mW     1.577   6.08 mV, 0.51%    2.98 mV, 0.25%
   Workload, sign-off (full-4)     36.2 mW     -       2.91 mV, 0.24%    2.40 mV, 0.20%
   ==============================  ==========  ======  ================  ================

The worst drop is 6.08 mV (0.51%) on VDD in the last window, while the
output drains, and it lies on the VDD! pin of the window macro
(u_core.u_window.u_macro) at x = 2803.9 um, y = 1824.5 um. That is the east
third of the die, at the height of the middle logic band. The window macro
draws its most current in that window, and the router enters a macro's
current at one node a supply pin. Under every other activity the worst VDD
pin is the clock leaf buffer clkbuf_leaf_0__000732_ at (1617.4, 1878.2) um
near the centre, and the worst VSS pin is the macro clock buffer
sram_clock_7_head beside it, at 3.73 mV (0.31%) in the first window, whose
clock-dominated 22.5 mW is scaled by 2.12. Every rail keeps a factor of
about four to the limit under every activity. Run ir-1 on layout route-5
gave the same picture (0.51% VDD, 0.27% VSS).

.. figure:: ir_map.png
   :width: 400px

   VDD drop of layout route-7 in the workload window from 2400 to 2666 us,
   scaled to 47.6 mW (run own-2). Each pixel of about 9 um shows its worst
   pin, from dark blue (no drop) through green and yellow to red (6.08 mV),
   as the bar below the die shows. Each macro takes the colour of its worst
   supply pin, the pads are grey and the cross marks the worst pin. The map
   is drawn from the check's voltage files by make ir-map.

3.3 Limits of the analysis
--------------------------

The following points were not checked or are approximated:

* The windows use the router's power, which is below the sign-off's for the
  whole workload (28.6 against 36.2 mW in own-2). Scaled by the same ratio
  (1.27) the busiest window would draw 40.6 mW, the common power would rise
  to 50.8 mW and every drop by 7%, so the worst would be 0.55%.
* A macro's current enters the grid at one node a supply pin, which
  concentrates it, so the window macro's figure is pessimistic. The router
  warns that five macro supply pins have metal that no wire or via joins,
  most of all VDD! of buffer macro 2 (65% of its area), and takes that metal
  as joined to the pin's nearest metal. A sign-off may not count it.
* The pads' core-side share of their power is left out with the rest of the
  pads' power. In own-1 the solution still carried the pads' power, which
  moved the worst drop by less than 0.01 mV, because the pads lie on the
  sources.
* Only the typical corner was solved. Dynamic drop, electromigration and the
  drop inside the macros were not analysed.
