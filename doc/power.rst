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

Power was taken on the final netlist of layout route-13 (release 1.3) with
its extracted parasitics. The workload figures come from the sustained
workload of the chip testbench at 105 MHz, which sends three blocks and
runs for 2,666 us. The sign-off's power check ran it on the netlist with
its own cell models at the typical corner (run full-12). The own IR check
runs the same test on the routed netlist in the simulator and takes the
router's power at the slow corner, 1.08 V and 125 C, for the whole run and
for five windows of it (run own-9). The shift figure comes from the scan
shift simulation of all six chains with 50 ns scan clocks (own-9). The pads'
own current flows from the I/O supplies and is not carried by the core
grid.

The power of each activity is listed below.

.. table:: Power on layout route-13

   ===================================  ==========  ==========  ==========  ========
   Activity                             Total       Core        Pads        Run
   ===================================  ==========  ==========  ==========  ========
   Sustained workload, sign-off         48.7 mW     39.5 mW     9.2 mW      full-12
   Sustained workload, router           -           24.8 mW     -           own-9
   Busiest window, 600 to 1200 us       -           27.6 mW     -           own-9
   Scan shift                           -           34.6 mW     -           own-9
   ===================================  ==========  ==========  ==========  ========

Of the sign-off's 48.7 mW, 32.5 mW is internal power, 16.0 mW switching and
0.2 mW leakage; the clock network takes 11.3 mW, the registers 21.4 mW and
the macros 4.8 mW (full-12).

For the same workload the router's core figure at the slow corner is 37%
below the sign-off's at the typical corner. On route-5 (runs ir-1 and
full-3, both at the typical corner) a cell-by-cell comparison placed nearly
all of a 21% gap in the scan flops' internal power; the comparison was not
repeated on route-13 or at the slow corner.

3. Static drop
==============

3.1 Method
----------

The static drop is limited to 2% of the supply on each rail at 1.25 times the
heavier of the functional and shift power, at the slow corner of the
requirements: 1.08 V and 125 C. The own IR check (make check-ir) simulates
the routed netlist under the scan shift bench and under the workload test,
and reads the sign-off's slow-corner parasitics
(``parasitics/slow_1p08V_125C.spef`` of the whole sign-off's folder). The
workload is recorded in five runs, each from a later start (0, 600, 1200,
1800 and 2400 us) to the end of the test, so that each window is the
difference of two runs and the first run is the whole test. The router sets
every net's toggles and high time on all its pins (at least 95% of the pins
must be covered), computes the power of each activity with the slow-corner
views and solves VDD and VSS at 1.08 V. Each rail is fed at every strap
piece that lies on a pad (103 points on VDD and 106 on VSS), with the pad
ring's rails taken as ideal, and the pads' power is set to zero in the
solution.

The drops scale with the currents, because the grid and the sources stay the
same. Each activity's solution is therefore scaled to 1.25 times the heavier
core power of all activities, where the whole workload counts with the higher
of the router's and the sign-off's figure. The check fails when a rail
exceeds the limit under any activity, and when an activity file, a power
figure, the sign-off report or a voltage file is missing or cannot be read.

3.2 Results
-----------

On layout route-13 (run own-9, release run of release 1.3) the sign-off's
core figure for the workload, 39.5 mW, is the heavier, so every drop is
given at 1.25 x 39.52 = 49.41 mW. The worst drop of each rail under each
activity is listed below, with the sign-off's own analysis of full-12 for
comparison, at the workload's power, at the typical corner and without the
margin.

.. table:: Static drop on layout route-13 at 1.08 V

   ==============================  ==========  ======  ================  ================
   Activity                        Core        Scale   VDD               VSS
   ==============================  ==========  ======  ================  ================
   Scan shift                      34.6 mW     1.428   2.79 mV, 0.26%    2.35 mV, 0.22%
   Workload, whole run             24.8 mW     1.995   5.19 mV, 0.48%    3.92 mV, 0.36%
   Workload, 0 to 600 us           19.8 mW     2.498   6.02 mV, 0.56%    4.51 mV, 0.42%
   Workload, 600 to 1200 us        27.6 mW     1.790   4.86 mV, 0.45%    3.68 mV, 0.34%
   Workload, 1200 to 1800 us       26.4 mW     1.870   5.00 mV, 0.46%    3.79 mV, 0.35%
   Workload, 1800 to 2400 us       24.8 mW     1.995   5.19 mV, 0.48%    3.92 mV, 0.36%
   Workload, 2400 to 2666 us       26.2 mW     1.886   6.38 mV, 0.59%    3.70 mV, 0.34%
   Workload, sign-off (full-12)    39.5 mW     -       3.64 mV, 0.30%    3.13 mV, 0.26%
   ==============================  ==========  ======  ================  ================

The worst drop is 6.38 mV (0.59%) on VDD in the last window, while the
output drains, and it lies on the VDD! pin of the window macro
(u_core.u_window.u_macro) at x = 2803.9 um, y = 1824.5 um, in the east
third of the die at the height of the middle logic band. The window macro
draws its most current in that window, and the router enters a macro's
current at one node a supply pin. Under every other activity the worst VDD
pin is the macro clock buffer sram_clock_4_head at (1868.4, 1764.8) um near
the centre, and the worst VSS pin its neighbour sram_clock_0_head or the
clock buffer clkbuf_4_0_0__000731_. Every rail keeps a factor of more than
three to the limit under every activity. Run own-8 on route-11 gave the same
figures to the digit.

.. figure:: ir_map.png
   :width: 400px

   VDD drop of layout route-13 at 1.08 V in the workload window from 2400
   to 2666 us, scaled to 49.41 mW (run own-9). Each pixel of about 9 um
   shows its worst pin, from dark blue (no drop) through green and yellow
   to red (6.38 mV), as the bar below the die shows. Each macro takes the
   colour of its worst supply pin, the pads are grey and the cross marks
   the worst pin. The map is drawn from the check's voltage files by make
   ir-map.

3.3 Limits of the analysis
--------------------------

The following points were not checked or are approximated:

* The windows use the router's power at the slow corner, which is below the
  sign-off's typical-corner figure for the whole workload (24.8 against
  39.5 mW). The scale to 1.25 times the sign-off's figure covers the whole
  workload; a window scaled by the same ratio (1.60) would draw up to
  44.1 mW, under the 49.41 mW at which every drop is given.
* A macro's current enters the grid at one node a supply pin, which
  concentrates it, so the window macro's figure is pessimistic. Metal of a
  macro supply pin that no wire or via joins is taken as joined to the pin's
  nearest metal; a sign-off may not count it.
* The pads' core-side share of their power is left out with the rest of the
  pads' power.
* Dynamic drop, electromigration and the drop inside the macros were not
  analysed.
