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

Power was taken on the final netlist of layout route-5 with its extracted
parasitics at the typical corner. The workload figures come from the
sustained workload of the chip testbench at 105 MHz, which sends three blocks
and runs for 2,666 us. The sign-off's power check ran it on the netlist with
its own cell models (run full-3). The own IR check runs the same test on the
routed netlist in the simulator and takes the router's power for the whole
run and for five windows of it (run ir-1). The shift figure comes from the
scan shift simulation of all six chains with 50 ns scan clocks (runs own-1
and ir-1). The pads' own current flows from the I/O supplies and is not
carried by the core grid.

The power of each activity is listed below.

.. table:: Power on layout route-5

   ===================================  ==========  ==========  ==========  ========
   Activity                             Total       Core        Pads        Run
   ===================================  ==========  ==========  ==========  ========
   Sustained workload, sign-off         47.3 mW     35.7 mW     11.7 mW     full-3
   Sustained workload, router           -           28.1 mW     -           ir-1
   Busiest window, 600 to 1200 us       -           31.6 mW     -           ir-1
   Scan shift                           -           37.6 mW     -           ir-1
   ===================================  ==========  ==========  ==========  ========

For the same workload the router's core figure is 21% below the sign-off's.
A spot check of one scan flop found the same pin activities in both. A
cell-by-cell comparison with the sign-off's instance table of full-3 places
nearly all of the gap in the scan flops, which draw 10.6 mW in the router's
figure and 18.2 mW in the sign-off's, mostly as internal power. The macros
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

The worst drop of each rail under each activity at 47.0 mW is listed below
(run ir-1). The sign-off's own analysis of full-3 is given for comparison, at
the workload's power and without the margin.

.. table:: Static drop on layout route-5

   ==============================  ==========  ======  ================  ================
   Activity                        Core        Scale   VDD               VSS
   ==============================  ==========  ======  ================  ================
   Scan shift                      37.6 mW     1.250   2.34 mV, 0.20%    2.09 mV, 0.17%
   Workload, whole run             28.1 mW     1.673   3.48 mV, 0.29%    2.84 mV, 0.24%
   Workload, 0 to 600 us           22.1 mW     2.129   3.75 mV, 0.31%    3.26 mV, 0.27%
   Workload, 600 to 1200 us        31.6 mW     1.487   4.00 mV, 0.33%    2.68 mV, 0.22%
   Workload, 1200 to 1800 us       29.9 mW     1.572   3.42 mV, 0.28%    2.71 mV, 0.23%
   Workload, 1800 to 2400 us       28.2 mW     1.668   3.32 mV, 0.28%    2.88 mV, 0.24%
   Workload, 2400 to 2666 us       29.7 mW     1.583   6.06 mV, 0.51%    2.83 mV, 0.24%
   Workload, sign-off (full-3)     35.7 mW     -       2.72 mV, 0.23%    2.35 mV, 0.20%
   ==============================  ==========  ======  ================  ================

The worst drop is 6.06 mV (0.51%) on VDD in the last window, while the
output drains, and it lies on the VDD! pin of the window macro
(u_core.u_window.u_macro) at x = 2803.9 um, y = 1824.5 um. That is the east
third of the die, at the height of the middle logic band. The window macro
draws its most current in that window, and the router enters a macro's
current at one node a supply pin. The worst standard-cell pin in the same
window is clkbuf_4_1_0__000732_ at (1594.3, 2165.4) um near the centre, at
3.10 mV (0.26%). The worst VSS figure, 3.26 mV (0.27%), is at
sram_clock_4_head at (1599.1, 2169.3) um near the centre, in the first
window, whose clock-dominated 22.1 mW is scaled by 2.13. Every rail keeps a
factor of about four to the limit under every activity.

.. figure:: ir_map.png
   :width: 400px

   VDD drop of layout route-5 in the workload window from 2400 to 2666 us,
   scaled to 47.0 mW (run ir-1). Each pixel of about 9 um shows its worst
   pin, from dark blue (no drop) through green and yellow to red (6.06 mV),
   as the bar below the die shows. Each macro takes the colour of its worst
   supply pin, the pads are grey and the cross marks the worst pin. The map
   is drawn from the check's voltage files by make ir-map.

3.3 Limits of the analysis
--------------------------

The following points were not checked or are approximated:

* The windows use the router's power, which is below the sign-off's for the
  whole workload. Scaled by the same ratio (1.27) the busiest window would
  draw 40.1 mW, the common power would rise to 50.2 mW and every drop by 7%,
  so the worst would be 0.55%.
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
