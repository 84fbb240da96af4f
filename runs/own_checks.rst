..
   --------------------------------------------------------------------------
   own_checks.rst   Project checks on the placed layout
   --------------------------------------------------------------------------

Project checks on the placed layout
===================================

The checks of ``checks/checks.mk`` cover the targets that the sign-off command
does not measure. ``make own-checks`` runs them on the final layout
(``6_final``). Until the layout is routed they were run on the placed database
with ``make own-checks CHECK_STAGE=3_place``, which writes the netlist of
``3_place.odb`` and reads ``placed.def``, ``chains.csv`` and
``2_floorplan.def``. Each check was also run once on a bad input, to see it
fail.

1. Results on the placed layout
-------------------------------

The results of the run on the placed database are listed below.

====================  ===========================================  ==============
Check                 Figure                                       Verdict
====================  ===========================================  ==============
check-scan            six chains of 2,254 flops, delay 2,254,      pass
                      0 mismatches in 300 bits each
check-mbist           done after 10,247 core cycles, fail 0        pass
check-implementation  utilization 54.1%, chains 6 x 2,254, pads    pass
                      on their sides
check-implementation  hold cells 27, 414 um2 of 1,764,589 um2,     pass
                      0.02%
check-tm2             1 violation, 4.95 um over 50.2 um            fail
check-clock-slew      no clock-path limit in the SDC               not required
check-ir              VDD 3.02%, VSS 2.90% at 1.25 x 103 mW        fail (estimate)
====================  ===========================================  ==============

The hold figure is that of placement only. Hold is repaired with the clock
tree, so the figure means something only on the final layout. With the
default ``CHECK_STAGE`` every check failed with a "not found" line, because
there is no final layout yet.

2. Scan shift
-------------

The simulator runs the netlist from X, with the kit's cell models at zero
delay, in shift mode (``test_mode`` and ``scan_en`` high). The three scan
clocks have a 50 ns period and rise at 0, 16.667 and 33.333 ns. Each chain
receives a 32-bit marker and a PRBS-23 stream, 300 bits longer than the
chain, and ``scan_out`` must repeat it after exactly as many cycles as the
chain holds flops in the chain table. The lockup latches add no cycle. The
bench also reports the delay at which the stream matches best, which names a
lost or an added bit.

The check was seen to fail on a chain table with one flop of chain 2
removed:

.. code-block:: text

   chain 2  group 1  length  2253  compared   301  mismatches   161  unknown     0  best delay 2254
   SCAN FAIL

3. Memory BIST
--------------

With ``test_mode`` low, ``bist_en`` is raised 20 core cycles after the reset
is released. ``scan_out[0]`` (done) must rise between 10,240 and 11,500 core
cycles later, ``scan_out[1]`` (fail) must stay low, ``scan_out[5:2]`` must be 0
and no output may be unknown. The macros are the kit's models, read from the
PDK. The check was seen to fail on a netlist in which bit 63 of macro 3's read
data was disconnected and tied low:

.. code-block:: text

   BIST done after 10247 core cycles, fail 1
   ERROR: mbist_tb.sv:114: BIST reports a failing macro at 97896.440 ns (cycle 10247): scan_out 000011
   MBIST FAIL

4. Floorplan and hold-repair area
---------------------------------

``check-implementation`` runs the CI floorplan check (utilization at the
floorplan, keep-outs, pin sides, macro orientation, chain and group balance,
routing layers) on the stage's DEF, and then ``checks/hold_area.tcl``. Hold
repair names its cells ``holdN``, and delay cells serve hold alone, so both
count as hold cells against all standard cells except fill, decap and taps.

The check was seen to fail on a copy of ``placed.def`` in which every buffer
was changed into a delay cell. The wider cells also moved into the macro
keep-outs:

.. code-block:: text

   FAIL  313 standard cells inside macro keep-outs
   hold cells 13679, 223364 um2 of 1875426 um2 standard-cell area, 11.91% (limit 8.0%)
   hold_area: FAIL

5. TopMetal2 spacing
--------------------

``checks/tm2_spacing.py`` reads TopMetal2 (134/0 and its fill, 134/22),
selects the parts wider than 5 um by an opening of 2.5 um, and reports every
space under 5 um with a parallel run over 50 um that has a wide part on one
side. Before the GDS exists it reads the DEF with the LEF views, so only the
grid and the pads' pins are seen.

On the placed DEF it finds one violation at the south-east corner of the
core ring. Two 13.33 um connections from the ring towards the east pads run
4.95 um apart over 50.2 um:

.. code-block:: text

   space 4.950 um at (3300.800, 369.040) to (3351.000, 373.990)
   TM2.bR: 1 violations (space < 5.0 um, width > 5.0 um, parallel run > 50.0 um)

This is a finding on the power grid and is left to the grid script. The
check was also run on ``tests/cases/tm2_spacing_case.py``, a layout with two
violations and four legal pairs (short run, narrow lines, exactly 5 um space,
exactly 5 um width). It reported exactly the two violations.

6. Clock-path slew
------------------

``checks/clock_slew.py`` reads the SDC of every mode, with the files that it
sources. None sets ``set_max_transition -clock_path``, so the check reports
that no clock-path limit applies and is not required. Where a limit is set,
it reads the slew at every pin of the limited clocks' networks (buffers,
gates, muxes and clock pins) at the slow, typical and fast corners, with the
stage's SPEF or, without one, parasitics estimated from placement, and fails
on any pin over the limit. It was seen to fail on copies of the SDC in which
``shift.sdc`` sets 0.5 ns on the scan clocks. The placed layout has no clock
tree, so the unbuffered scan clock nets reach 97.7 ns at the slow corner:

.. code-block:: text

   clock slew: corner slow, shift.sdc, estimated from placement: 13588 pins, worst 97.717 ns
   at u_core.u_buf_ctrl.gen_macro[0].u_sram.u_macro/A_CLK, 13588 over 0.500 ns
   clock_slew: FAIL, 3 of 3 runs

7. Static drop in shift
-----------------------

The shift testbench dumps the nets of the netlist once the longest chain
holds only pattern bits, for the last 300 shift cycles. ``checks/ir_shift.tcl``
reads that activity at the typical corner, the corner of the sign-off power
figure, and takes the core power without the pads. It compares it with the
functional power of the sign-off report (``power_mw`` less
``pad_power_mw``), solves VDD and VSS with the shift activity, and scales the
drop by 1.25 times the heavier power over the shift power. Static drop is
linear in the currents, so the scaled drop is the drop at that power. The
limit is 2% of 1.2 V on each rail.

The pad ring's supply rails are not in the database. They are taken as ideal,
with a source on every strap piece of the net that lies on a pad (103 on VDD,
106 on VSS).

The placed layout has no workload run, so the functional power was an
estimate, 103 mW of core power with an activity of 0.2 on every input
(``FUNCTIONAL_MW_ESTIMATE=103``). The parasitics were estimated from
placement and there is no clock tree. The figures are estimates:

.. code-block:: text

   power: shift 80.70 mW (estimated from placement), functional 103.00 mW (estimate), analysed at 1.60 x shift
   ir VDD: 103 sources, 102831 pins, worst 22.73 mV at shift power, 36.27 mV (3.02%) scaled, limit 2.0%
   ir VSS: 106 sources, 102820 pins, worst 21.85 mV at shift power, 34.86 mV (2.90%) scaled, limit 2.0%
   ir_shift: FAIL

The grid as placed misses the limit by about half. This run is the check's
failing case. Without the sign-off report's ``power_mw`` and without an
estimate, the check fails with a line that names the missing figure.

8. Not yet checked
------------------

The final netlist, final DEF, GDS and SPEF do not exist yet, so no check has
run on the final layout. The drop figures must be repeated on the routed
database with extracted parasitics and the sign-off workload's power.
