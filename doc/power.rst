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
parasitics at the typical corner. The functional figure comes from the
sustained workload of the testbench at 105 MHz (the sign-off power check of
run full-3). The shift figure comes from the scan shift simulation of all
six chains with 50 ns scan clocks (the own IR check). The pads' own current
flows from the I/O supplies and is not carried by the core grid.

.. table:: Power on layout route-5

   =========================  ==============  ==============  =================
   Activity                   Total           Core            Pads
   =========================  ==============  ==============  =================
   Sustained workload         47.3 mW         35.7 mW         11.7 mW
   Scan shift                 -               37.6 mW         -
   =========================  ==============  ==============  =================

3. Static drop
==============

The static drop is limited to 2% of the supply on each rail at 1.25 times the
heavier of the functional and shift power. Both analyses below feed each rail
at the supply pads and solve the grid with the kit's resistances.

.. table:: Static drop on layout route-5

   ==============================  ==============  ==============  ============
   Analysis                        Core power      VDD             VSS
   ==============================  ==============  ==============  ============
   Workload, sign-off (full-3)     35.7 mW         0.23%           0.20%
   Shift, 1.25 x (own check)       47.0 mW         0.20%           0.17%
   ==============================  ==============  ==============  ============

The sign-off analysis feeds each rail over the supply pads' TopMetal2 pin
shapes and limits the drop to 1.6% at the workload's power, which is 2% at
1.25 times that power. The own check feeds the rings at every strap piece
that lies on a pad (103 points on VDD and 106 on VSS), and therefore reads a
little less at a higher power. Both leave a margin of about a factor of
eight to the limit on each rail. The kit's resistances were used in both,
with the pads' current left out.
