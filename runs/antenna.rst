.. ----------------------------------------------------------------------------
.. antenna.rst   Antennas at the macro edges and the strict deck
.. ----------------------------------------------------------------------------

=====================================
Antennas at the Macro Edges
=====================================

1. Case
=======

The ten buffer macros and the window macro are reached through long channel
routes, and their outputs drive gates across the core. The router's antenna
check and repair see only the antenna values of the LEF views, and the
kit's antenna deck counts a net as protected once any diffusion joins it,
even a driver that only a higher metal reaches. A long lower-metal wire into
a macro input, or into a gate that a macro drives, could therefore pass both
and still charge its gate while it is etched.

2. Views of the macros
======================

The layout reads the kit's LEF views of both macros, and these carry the
antenna values that the router needs. The counts are listed below.

.. table:: Antenna values in the macro views

   ================================  ======  ===============  =======  ===============
   Macro                             Inputs  ANTENNAGATEAREA  Outputs  ANTENNADIFFAREA
   ================================  ======  ===============  =======  ===============
   RM_IHPSG13_1P_1024x64_c2_bm_bist  286     on every input   64       on every output
   RM_IHPSG13_2P_1024x32_c2_bm_bist  316     on every input   64       on every output
   ================================  ======  ===============  =======  ===============

A data input carries 0.20 um2 of gate (A_DIN[0]) and an output 0.99 um2 of
diffusion (A_DOUT[0]). The router's repair after global routing therefore
already protects the nets at the macro edges: on route-5 it found eight
violations and repaired them, and the check after detailed routing found
none. No diode is added beside the macros, and no copy of their views is
made. The router warns about 111 input pins without antenna values: these
are the 41 output pads' core inputs and the 70 bond pad pins, which the
strict deck below reads from the pads' own layout.

3. Strict deck
==============

``checks/strict_antenna.py`` writes a copy of the kit's antenna deck into the
check folder. In the copy each metal's and via's ratio counts unless a
diode already joins the gate at that layer or below, and the ratio without
a diode (200) applies to every gate. Each edit must match the kit's deck
exactly once, or the generator stops. ``make check-antenna`` runs the copy
on the chip GDS, with the macros' and pads' own layout merged in, and
``checks/antenna_markers.py`` fails on any marker or on a report without
the antenna rules. It is part of the own checks that ``make signoff`` runs.

The test layout ``tests/cases/antenna_case.py`` holds a 0.1 um2 gate with
80 um2 of Metal2, a ratio of 800, and a 1 um2 diode at the line's far end.
The results of both decks on its two variants are listed below (run
antenna-1).

.. table:: Decks on the test layout

   ============================  ==========  ===============================
   Variant                       Kit deck    Strict deck
   ============================  ==========  ===============================
   diode joined on Metal1        0 markers   0 markers
   diode joined through Metal3   0 markers   6 markers, Ant.b_Metal2 to
                                             Ant.b_TopMetal2, check fails
   ============================  ==========  ===============================

4. Results
==========

The strict deck was run on the chip GDS of route-5 (run antenna-1, commit
4d3dad4) in 73 minutes on four threads, with 7.9 GB at its peak. It found no
marker in any of its 31 rules, so no net at the macro edges or elsewhere is
joined to its driver too late. The closure run gave the same count on
route-7 (own-2, check-antenna within make signoff, 60 minutes on eight
threads).

.. table:: Strict antenna markers

   ============  ==========  =======
   Layout        Run         Markers
   ============  ==========  =======
   route-5       antenna-1   0
   route-7       own-2       0
   ============  ==========  =======

The kit's antenna rules that the sign-off runs passed on route-5 as well (run
full-3). The ratio bound of 200 is applied without the margin that a
partial ratio up to 220 may take, so the check is stricter than needed.
