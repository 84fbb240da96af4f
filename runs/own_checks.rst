..
   --------------------------------------------------------------------------
   own_checks.rst   Project checks on the placed and routed layouts
   --------------------------------------------------------------------------

Project checks on the layout
============================

The checks of ``checks/checks.mk`` cover the targets that the sign-off command
does not measure. ``make own-checks`` runs them on the final layout
(``6_final``), and ``make signoff`` runs them after the whole sign-off run,
whose report gives the functional power. Before the layout was routed they
were run on the placed database with ``make own-checks CHECK_STAGE=3_place``.
Each check was also run once on a bad input, to see it fail.

1. Results on the routed layout
-------------------------------

The closure run (own-2, in the same ``make signoff`` as full-4) ran every
check on layout route-7 (commit ac21c14), four at a time. The results are
listed below.

====================  ===========================================  ==============
Check                 Figure                                       Verdict
====================  ===========================================  ==============
check-scan            six chains of 2,255 flops, delay 2,255,      pass
                      0 mismatches in 300 bits each
check-mbist           done after 10,248 core cycles, fail 0        pass
check-xprop           271 samples from 45 ns, none unknown         pass
check-implementation  utilization 54.0%, chains 6 x 2,255, pads    pass
                      on their sides
check-implementation  hold cells 7,276, 68,566 um2 of 1,889,168    pass
                      um2, 3.63%
check-tm2             0 violations on the chip GDS                 pass
check-top-layer       0 signal wires above Metal5, 86 ports on     pass
                      bond pads
check-clock-tree      core_clk 2.61 to 2.97 ns, skew 0.363 ns,     measured
                      macros 0.69 to 1.11 ns ahead (func, slow)
check-clock-slew      no clock-path limit in the SDC               not required
check-ir              VDD 0.51%, VSS 0.31% at 1.25 x 38.1 mW       pass
                      (shift), worst in the workload's last window
check-antenna         0 markers in 31 rules of the strict deck         pass
check-port-timing     every interface met, worst +0.323 ns         pass
                      (scan_in in func), DSP outputs 7.809 ns
                      of 14
====================  ===========================================  ==============

The clock-tree figures moved against own-1 for two reasons. The own checks
now read the pads' own Liberty (commit b04eb71), where the kit's
placeholder had timed every clock pad at a fixed 1 ns, and the 16 mA pads
moved the placement and with it the tree. The hold cells grew from 5,047 to
7,276 with the new placement.

The release run (own-3, in the same ``make signoff`` as full-5, commit
31470c5) ran every check again on route-7, with the chip GDS of the fill
spacing fix. Every figure of the table above came out the same, and
check-antenna again found 0 markers in 31 rules.

The release run of release 1.1 (own-4, in the same ``make signoff`` as
full-6, commit 6b1fb7b) ran every check again on the same layout and GDS.
Every check's output lines were equal to own-3's apart from times and
paths, and check-antenna again found 0 markers in 31 rules.

The checks were run earlier on layout route-5 (commit 4d3dad4), the layout of the
whole sign-off run full-3, with ``make own-checks``. The results
are listed below.

====================  ===========================================  ==============
Check                 Figure                                       Verdict
====================  ===========================================  ==============
check-scan            six chains of 2,255 flops, delay 2,255,      pass
                      0 mismatches in 300 bits each
check-mbist           done after 10,248 core cycles, fail 0        pass
check-xprop           271 samples from 45 ns, none unknown         pass
check-implementation  utilization 54.0%, chains 6 x 2,255, pads    pass
                      on their sides
check-implementation  hold cells 5,047, 39,973 um2 of 1,865,786    pass
                      um2, 2.14%
check-tm2             0 violations on the chip GDS                 pass
check-top-layer       0 signal wires above Metal5 in 2.12          pass
                      million segments, 86 ports on bond pads
check-clock-tree      core_clk 2.12 to 2.33 ns, skew 0.207 ns,     measured
                      macros 0.57 to 0.79 ns ahead (func, slow)
check-clock-slew      no clock-path limit in the SDC               not required
check-ir              VDD 0.20%, VSS 0.17% at 1.25 x 37.6 mW       pass
                      of shift, over the workload's 35.7 mW
====================  ===========================================  ==============

The clock-tree figures of every clock, mode and corner are in section 9.

2. Results on the placed layout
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
tree. The TopMetal2 finding was fixed in the grid script (section 6), and
the drop estimate, made without a clock tree or extracted wires, did not
hold on the routed layout (section 8).

3. Scan shift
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

4. Memory BIST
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

5. Floorplan and hold-repair area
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

6. TopMetal2 spacing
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

The links came from the core ring's corner, whose two rings stood 5 um apart
and landed 4.95 um apart on the manufacturing grid. The rings now stand 6 um
apart (flow/pdn.tcl), and the chip GDS of route-5 has no violation. The
check was also run on ``tests/cases/tm2_spacing_case.py``, a layout with two
violations and four legal pairs (short run, narrow lines, exactly 5 um space,
exactly 5 um width). It reported exactly the two violations.

7. Clock-path slew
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

8. Static drop in shift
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

On the routed layout route-5 the check read the SPEF of the layout, the
shift activity of its final netlist and the workload power of run full-3.
Shift draws a little more than the workload, so the drop is scaled by 1.25:

.. code-block:: text

   power: shift 37.60 mW (extracted), functional 35.68 mW (sign-off workload), analysed at 1.25 x shift
   ir VDD: 103 sources, 428564 pins, worst 1.87 mV at shift power, 2.34 mV (0.20%) scaled, limit 2.0%
   ir VSS: 106 sources, 428553 pins, worst 1.67 mV at shift power, 2.09 mV (0.17%) scaled, limit 2.0%
   ir_shift: PASS

The placed estimate had no clock tree and took the estimated wires and a
functional power of 103 mW, about three times the workload's, and counted
1,401 cells that draw no current from VSS. The routed figures are those of
record; doc/power.rst lists them beside sign-off's own drop.


9. Clock trees
--------------

``checks/clock_tree.tcl`` reads the final DEF with the layout's SPEF in each
mode's SDC at the slow, typical and fast corners. For every clock it takes
the arrival at the clock pin of every register and macro, less the arrival
at the core side of the clock's pad. The port nets carry the bond pads'
metal, which the layout's extraction counts and sign-off's does not. The
figures of route-5 are listed below (ns). mbist and shift repeat func and
capture.

.. table:: Insertion delay from the clock pad and skew, route-5

   =======  ======  ===========  =========  ===============  ======  ============
   Mode     Corner  Clock        Registers  Insertion        Skew    Macros ahead
   =======  ======  ===========  =========  ===============  ======  ============
   func     slow    core_clk     13,208     2.124 to 2.331   0.207   0.568 to 0.791
   func     slow    fe_clk       197        1.009 to 1.082   0.072   none
   func     slow    dsp_clk      127        1.401 to 1.477   0.076   none
   func     typ     core_clk     13,208     1.403 to 1.525   0.123   0.306 to 0.486
   func     fast    core_clk     13,208     0.990 to 1.063   0.073   0.160 to 0.329
   capture  slow    scan_clk_a   4,511      2.007 to 2.194   0.187   none
   capture  slow    scan_clk_b   4,510      2.061 to 2.202   0.141   0.600 to 0.823
   capture  slow    scan_clk_c   4,511      1.638 to 2.035   0.398   0.714
   capture  fast    scan_clk_c   4,511      0.777 to 0.925   0.148   0.301
   =======  ======  ===========  =========  ===============  ======  ============

The three core sub-trees are balanced as one clock in func, at 0.207 ns of
skew at the slow corner. The macros lead their flops by about 0.7 ns at the
slow corner, as the specification asks, and by less at the faster corners,
where every delay shrinks. In capture scan_clk_c spreads most, because it
carries the DSP port flops on their short tree beside the east pads as well
as the group's core flops. The check fails where a clock of the SDC reaches
no register. It was seen to fail on a copy of ``func.sdc`` with an extra
clock on ``fe_erase``:

.. code-block:: text

   clock_tree: FAIL, dead_clk reaches no register in func
   check-clock-tree: FAIL (logs in /work/main/build/clock_tree_bad)

10. Four-state run from reset
-----------------------------

``check-xprop`` runs ``tests/xcheck/reset_x_tb.sv`` on the final netlist from
X, with the kit's cell models, asserts both resets and samples every output
at every edge from 45 ns on. Every output must be known. On route-5 it took
271 samples with none unknown. It was seen to fail on a copy of the netlist
in which the ``dsp_valid`` pad's input was tied to X:

.. code-block:: text

   checked 271 samples from 45.0 ns, 271 with unknown outputs
   XCHECK FAIL

11. Top routing layer
---------------------

Sign-off's routing check counts the 70 signal ports as nets above Metal5,
because each port pin is the TopMetal2 square of its bond pad. That item
stands in signoff/pending, and ``checks/top_layer.py`` stands in for it. It
reads the final DEF and fails on any signal wire or via above Metal5, and on
any port pin above Metal5 that does not lie on a bond pad. On route-5 it
found 2.12 million wire segments, none above Metal5, and 86 port pins on 86
bond pads. It was seen to fail on two copies of the route-4 DEF, one with a
single Metal5 wire moved to TopMetal1 and one with a port pin moved off its
bond pad:

.. code-block:: text

   net _000005_ wire on TopMetal1 (line 576669)
   top_layer: FAIL, 1 shapes above Metal5 outside the bond pads
   pin dsp_data[0] on TopMetal2 off every bond pad (line 430111)
   top_layer: FAIL, 1 shapes above Metal5 outside the bond pads
