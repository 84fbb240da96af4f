.. ----------------------------------------------------------------------------
.. signoff.rst   Whole sign-off runs on the chip GDS
.. ----------------------------------------------------------------------------

===============================
Whole Sign-off on the Chip GDS
===============================

1. Runs
=======

Each run is ``signoff run signoff/mantis_chip.toml`` on the chip GDS that
``make gds`` builds: routed layout, ECO round, the flow's GDS merge, the
kit's seal ring and the fill of flow/chip_gds.py. The runs are listed below.

.. table:: Whole sign-off runs

   ======  ===========================  =========  ====================================
   Run     Layout                       Time       Result
   ======  ===========================  =========  ====================================
   full-1  route-3 (after 54499a2)      20 min     stopped for want of memory
   full-2  route-4 (0bfe248)            91 min     26 checks pass, 4 fail
   full-3  route-5 (4d3dad4)            83 min     28 checks pass, routing open
   full-4  route-7 (ac21c14), closure   103 min    27 checks pass, drc fails (M2Fil.h),
                                                   routing open
   full-5  route-7 (31470c5), release   95 min     28 checks pass, routing open
           1.0
   full-6  route-7 (6b1fb7b), release   100 min    28 checks pass, routing open
           1.1
   ======  ===========================  =========  ====================================

full-1 ran beside a second timing run and was stopped by the kernel after
20 minutes. It found the lockup latches unlisted, 146,891 crossings between
the scan clocks in capture, two SRAM address paths at -0.065 ns and six DSP
pad inputs over a 0.2 ns slew limit. Its fixes are described in the timing
record and below.

2. full-2
=========

full-2 ran alone with eight jobs and peaked at about 40 GB with the DRC,
LVS and routing trace side by side. Its summary lines are quoted below.

.. code-block:: text

   PASS  lock design size bench structure placement antenna crossings coverage
         grid equiv parasitics electrical slack corners macros clocks
         constrained sdc power gatesim ir mutants lvs rtl goals
   FAIL  exceptions   2 of 3 items passed, 1062 s
         fail paths: 1 of 24 exceptions match no path in any mode:
              set_false_path at constraints/ports_func.tcl:34
   FAIL  routing      5 of 6 items passed, 4094 s
         fail top_layer: 70 nets above Metal5: bist_en on TopMetal2 at 481.000 105.000 um,
              core_clk on TopMetal2 at 105.000 404.000 um, ... and 65 more
   FAIL  drc          3 of 9 items passed, 4211 s
         fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
         fail rule/M2Fil.h: 9, M3Fil.h: 7, M4Fil.h: 3, M5Fil.h: 2 (800 um windows under 25%)
         fail rule/NW.b1: 3521 of '5.1.NW.b1 : Min. PWell width between NWell regions
              (different net) is 1.8 um' at (2258.91, 3105.51) ...
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for mantis_chip: run once with --record
   SIGNOFF FAIL mantis_chip (not signed off): 26 passed; failed: routing, drc, exceptions, record

The main figures of the run are listed below.

.. table:: full-2 figures

   ==============================  ====================
   Figure                          Value
   ==============================  ====================
   Setup slack, every mode         +0.073 ns
   Hold slack, every mode          +0.150 ns
   Synthesized cells               91,850
   Placed cells                    112,754
   Utilization (cells and macros)  56.2%
   Wire length                     8.39 m
   Workload power                  47.0 mW (11.7 mW in the pads)
   Static drop                     0.23%
   Lines and branches covered      99.7%, 98.7%
   Mutants caught                  90%, 90% in control
   ==============================  ====================

3. Diagnosis
============

**exceptions.** The status register added before route-4 changed how the
scan_out mux is mapped. Its select now comes from gates that the case
analysis follows, so in func and mbist the chain ends no longer reach
``scan_out`` and the false path named no path. The exception moved to the
layout SDC, which leaves test_mode free.

**routing.** The 70 nets are the signal ports. Each port pin is the 70 um
TopMetal2 square of its bond pad, joined to its I/O cell by abutment, and the
check counts it as a signal net above Metal5. The router draws no wire above
Metal5. This is a finding on the check rather than on the layout, so it
stands in signoff/pending with a reason that starts with 'tool:', and
``check-top-layer`` (checks/top_layer.py) stands in. It reads the final DEF
and passes only if every signal wire and via lies on Metal1 to Metal5 and
every port above Metal5 lies on a bond pad. On route-4 it counted 2.09
million wire segments, none above Metal5, and 86 port pins on 86 bond pads.

**drc, density.** The fill placed squares on one fixed grid. Between the
routed wires of the middle band only a few fit, so eight 800 um windows held
19 to 23% of Metal2 against the 25% minimum, and Metal2 reached 33.7% of the
die against 35%. flow/chip_gds.py now fills those gaps with bars along each
layer's routing direction, each column aligned to its own gap. On the route-4
layout Metal2 rose to 37.5% with every window between 26.1% and 54.7%, and
the upper layers stayed under their 60% and 75% maxima.

**drc, NW.b1.** The markers lie inside the two pairs of buffer macros that
stand back to back, one site apart. Each macro's n-well reaches its edge, so
the p-well between two macros was 0.5 um wide against 1.8 um. The back-to-back
columns now stand 2.4 um apart (flow/macro_place.tcl).

**record.** The project had no recorded figures. full-3 recorded them with
``--record``.

4. full-3
=========

full-3 ran on layout route-5, built from commit 4d3dad4 with the fixes
above, with ``--record``, which wrote the run's main figures to
runs/signoff.csv (a file that the command generates). Its summary lines are
quoted below.

.. code-block:: text

   PASS  lock design size bench placement structure antenna crossings coverage
         equiv grid parasitics electrical slack corners macros exceptions
         constrained clocks sdc power gatesim ir rtl drc mutants lvs goals
   OPEN  routing      5 of 6 items passed, 4179 s
         fail top_layer: 70 nets above Metal5: bist_en on TopMetal2 at 481.000 105.000 um,
              core_clk on TopMetal2 at 105.000 404.000 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3691 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mantis_chip (not signed off): 28 passed; open: routing

Every check but one passes, DRC with the kit's density rules and LVS
included. The routing item is the bond-pad finding of full-2, which stands in
signoff/pending as a tool finding; check-top-layer passes on the same layout.
The main figures are listed below.

.. table:: full-3 figures

   ==============================  ======================================
   Figure                          Value
   ==============================  ======================================
   Setup slack, func and mbist     +0.715 ns (macro 6 address, slow)
   Setup slack, capture and shift  +3.281 ns, +6.630 ns
   Hold slack                      +0.147 ns (func, fast)
   Clock latency, skew             2.65 ns, 0.64 ns (sign-off's figures)
   Port skew                       0.283 ns
   Clock-pin slew                  55.6 ps at the typical corner
   Placed cells                    113,837 (86,782 logic, 13,530 registers)
   Utilization (cells and macros)  56.3%
   Wire length, vias               8.39 m, 878,652
   Workload power                  47.3 mW (11.7 mW in the pads)
   Static drop                     0.23% (VDD)
   Lines and branches covered      99.7%, 98.7%
   Mutants caught                  90%, 90% in control
   ==============================  ======================================

The own checks ran on the same layout after the run (own_checks.rst); all
pass.

5. full-4, the closure run
==========================

full-4 is one ``make signoff THREADS=8 OWN_CHECK_JOBS=4
SIGNOFF_FLAGS=--record`` from a clean checkout of commit ac21c14 into an
empty build folder. It rebuilt synthesis, the layout, the ECO round and the
chip GDS (35 minutes, most of it the fill), ran the whole sign-off with
``--record`` (103 minutes) and then every own check. The layout it built is
route-7, whose final DEF is the same file, byte for byte, as the one that
se-10 judged. The run was alone on the machine until the sign-off's last
check (rtl); from there on the chip GDS with the fill fix below was built
beside it. Its summary lines are quoted below.

.. code-block:: text

   PASS  lock design size bench placement structure antenna crossings equiv
         grid coverage parasitics electrical slack corners macros exceptions
         clocks constrained sdc power ir gatesim lvs mutants rtl goals
   FAIL  drc          3 of 4 items passed, 4131 s
         fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
              coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
              at (1200.00, 2000.00) in mantis_chip
   OPEN  routing      5 of 6 items passed, 5063 s
         fail top_layer: 70 nets above Metal5: ... [open: tool: ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mantis_chip (not signed off): 27 passed; failed: drc; open: routing

The figures that moved against full-3 are listed below.

.. table:: full-3 against full-4

   ==============================  =====================  =====================
   Figure                          full-3 (route-5)       full-4 (route-7)
   ==============================  =====================  =====================
   Setup slack, func and mbist     +0.715 ns              +0.249 ns
   Setup slack, capture and shift  +3.281 ns, +6.630 ns   +1.574 ns, +5.697 ns
   Hold slack                      +0.147 ns              +0.162 ns
   Clock latency, skew             2.65 ns, 0.64 ns       3.25 ns, 0.66 ns
   Clock-pin slew                  55.6 ps                55.4 ps
   Placed cells                    113,837                114,871
   Utilization (cells and macros)  56.3%                  56.6%
   Wire length, vias               8.39 m, 878,652        8.72 m, 905,883
   Workload power                  47.3 mW                45.3 mW (9.1 mW pads)
   Static drop                     0.23% (VDD)            0.24% (VDD)
   Lines and branches covered      99.7%, 98.7%           99.8%, 98.8%
   Mutants caught                  90%, 90% in control    90%, 90% in control
   DRC markers                     0                      1 (M2Fil.h)
   ==============================  =====================  =====================

The 16 mA DSP pads (commit c9c9a8d) moved the placement, which shifted setup
in func from macro 6's address to the outer decoder's key equation ring and
lowered the pads' share of the workload power from 11.7 to 9.1 mW. The
window at x 800 to 1,600 um and y 1,600 to 2,400 um of the west middle band
held 24.2% of Metal2 against the kit's 25%. The fill's own log, which steps
its windows from the die edge rather than from the kit's offset, had read
24.2% there too. Metal2 now gets a pass of 1.0 x 2.0 um bars after the
4.55 um ones (commit 639fa26): the same window then reads 28.1% and the die
38.9%. ``signoff run signoff/mantis_chip.toml --only drc`` on route-7's GDS
rebuilt with the fix (run drc-2, 44 minutes, beside the own checks of
full-4) passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2612 s

A whole ``make signoff`` from a clean checkout with the fix is the next
closure run.

full-5 is the release run, one ``make signoff`` from a clean checkout of
commit 31470c5 with the fill fixes of sections 5 and 6. It built route-7
again and ends SIGNOFF OPEN with routing's tool row alone, drc passing. Its
record and comparison are in runs/release.rst.

full-6 is the release run of release 1.1 (commit 6b1fb7b), with the same
layout and the testbench's capture runs. It ends as full-5 did, with the
same 15 recorded figures, and the default mutation draw now catches 20 of
20 in control logic (runs/release.rst).

6. The kit's extra rules
========================

``-D decks=extra`` sets the configuration's extra_rules, which adds the
kit's recommended rules, latch-up and filler rules to the drc check. Their
first run, drc-1 on route-5's GDS, was stopped after 95 minutes at 30 GB to
leave the machine to the closure run. drc-3 ran them to the end on route-7's
GDS with the Metal2 fill fix (commit 639fa26), beside the routing check
routing-3 and nothing else, in 115 minutes. The two runs together used up
to 41 GB. Its summary
lines are quoted below.

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 6878 s
         fail rule/M2Fil.b: 160 of 'Min. Metal2:filler space = 0.42' ...
         fail rule/M3Fil.b: 48 of 'Min. Metal3:filler space = 0.42' ...
         fail rule/M4Fil.b: 27 of 'Min. Metal4:filler space = 0.42' ...
         fail rule/M5Fil.b: 10 of 'Min. Metal5:filler space = 0.42' ...
         note: not counted: 993 markers inside black boxes, where a bond pad
               meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)

Every other extra rule had no marker: the latch-up rules, the recommended
front-end, seal-ring, pad and Activ and GatPoly filler rules, and the
recommended metal rules. The 245 markers are pairs of fill bars 0.26 to
0.36 um apart. The bar passes align their pattern to each piece of the free
area on its own, so columns in two neighbouring pieces kept the 0.45 um gap
from the wires but not from each other. The main rule set has no filler
spacing rule and passed the same GDS (drc-2).

flow/chip_gds.py now drops one bar of every pair closer than 0.42 um, and
any bar that close to the fill of an earlier pass (commit 2b9c51e). On
route-7's GDS rebuilt with it, 138 Metal2, 41 Metal3, 23 Metal4 and 10 Metal5
bars were dropped. The later passes put bars into some of that room, so the
fill holds 144 pieces fewer, and every density figure of the fill's log
stayed within 0.1%. A short layout script outside the project, which counted 160,
48, 27 and 10 pairs under 0.42 um on the GDS of drc-3, counted none on the
rebuilt GDS.

drc-4 ran the extra rules on the GDS of the release run full-5, which holds
this fix (SHA-256 0658c329, the file that full-5 judged). It ran from the
release checkout of commit 31470c5, beside the mutation runs of the bench,
in 141 minutes, and its largest process peaked at 16 GB. Every rule passed.
Its summary lines and the deck item of its report are quoted below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8481 s
         note: not counted: 993 markers inside black boxes, where a bond pad
               meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   deck  pass  ran 863 KLayout rules, density

The before-and-after counts of the extra rules are listed below.

.. table:: Extra rules on the chip GDS

   ===========  ==============================  ==============================
   Rule         drc-3, route-7 before 2b9c51e   drc-4, release GDS of full-5
   ===========  ==============================  ==============================
   M2Fil.b      160                             0
   M3Fil.b      48                              0
   M4Fil.b      27                              0
   M5Fil.b      10                              0
   Any other    0                               0
   ===========  ==============================  ==============================

7. Not checked
==============

The macros, pads and bond pads are black boxes to DRC and LVS. The rtl check compared 349 of 43,540 points in
full-2, 342 in full-3 and 344 of 43,594 in full-4 by 20,000 random cycles
and not by proof (the interpolator's product registers). The sign-off's
antenna check reads the LEF's antenna values only, and the pads' core inputs
have none. The strict copy of the kit's antenna deck, an own check since
full-4, reads the pads' and macros' own layout instead (runs/antenna.rst).
