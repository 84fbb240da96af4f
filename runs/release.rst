.. ----------------------------------------------------------------------------
.. release.rst   Release runs and their comparison
.. ----------------------------------------------------------------------------

============
Release Runs
============

Releases 1.0 and 1.1 build the same layout and the same chip GDS. Release 1.1
adds the testbench's capture runs that catch the last two open mutation
survivors, and the specification's rules for capture and for MBIST: a reset
after scan test, and an idle decoder when a march starts. Release 1.2 clears
the decoders under a march (design review finding F1) as a functional ECO on
release 1.1's routed layout (runs/eco.rst). Release 1.3 is a new layout
from the sources, with six RTL mends.

1. Release 1.3
==============

1.1 Run
-------

Release 1.3 carries the six RTL mends of its README, the scan chain ends
timed on the scan clocks, the static-drop check at the slow corner and a
new layout from the sources. Its release run started from a clean checkout
of commit 4dff636 into an empty build folder and ran ``make gds THREADS=8``,
then ``make signoff THREADS=8 OWN_CHECK_JOBS=4 SIGNOFF_FLAGS=--record``,
then ``make handoff`` and ``make check-handoff``. While the GDS was being
filled, the checkout was fast-forwarded to commit 7144765, which adds the
rtl pending row and run records and changes no input of the layout, so the
sign-off, the own checks and the hand-off ran at 7144765.
The run made layout route-13 (the final DEF, MD5 db83ecbb..., is the
working build's route-13 byte for byte), its whole sign-off (run full-12),
every own check (own-9) and the hand-off views with their read-back
(handoff-9). Nothing else ran on the machine during the sign-off once a
partial rtl run (rtl-3) was stopped, three minutes after the sign-off began.

.. table:: Release 1.3 run steps

   ===============================================  ===========  ==============
   Step                                             Time         Result
   ===============================================  ===========  ==============
   Synthesis to final database                      4.2 min      route-13
   GDS merge, seal ring and fill                    31.2 min     chip GDS
   Whole sign-off (full-12)                         124 min      SIGNOFF OPEN
   Own checks, four at a time (own-9)               66 min       all pass
   Hand-off views and read-back (handoff-9)         2.7 min      all pass
   ===============================================  ===========  ==============

Route-13 is route-11 up to the routed ECO round: the placed database, the
chain table, the global route and the filled routed database that the ECO
round starts from have the same MD5 in both runs. The ECO round then sizes
the three gates before the scan_out pads 0, 1 and 3 to drive 4 (commit
4dff636), for the reason given in section 1.3.

1.2 Verdict
-----------

The sign-off ends SIGNOFF OPEN. The one open item is the routing check's
top_layer, on its pending row that starts with 'tool:', as in every
release run. Its summary lines are quoted below.

.. code-block:: text

   PASS  design size structure antenna bench placement crossings equiv
         grid coverage parasitics electrical slack corners macros power
         exceptions clocks constrained sdc ir lvs drc goals
   OPEN  routing      5 of 6 items passed, 5233 s
         fail top_layer: 70 nets above Metal5: bist_en on TopMetal2 at
              481.000 105.000 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 5505 s
   PASS  rtl          7 of 7 items passed, 6565 s
         note: not a full proof: 354 of 50602 compare points rest on
              20000 random cycles (u_core.u_conceal.u_interp.product_high[10], ...)
         note: nothing fails under the pending row mantis_chip:rtl in
              signoff 1.6d: remove the row if its fault is mended
   PASS  gatesim      24 of 24 items passed, 7117 s
   PASS  mutants      2 of 2 items passed, 7405 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mantis_chip (not signed off): 27 passed; open: routing;
         not applicable: lock, frozen, rebuilt, levels, faults, record

Timing is non-negative in every mode and corner: setup +0.535 ns and hold
+0.161 ns at worst. The sign-off's power is 48.7 mW on the workload at the
typical corner, and synth_cells is 100,300.

The rtl check passed inside the whole run. The checkout carried a pending
row for it, added while the GDS was filled, because in full-11 on route-11
the check had spent 2 h 25 min on its first comparison, then read the RTL a
second time with optimization, which numbers two-dimensional arrays' registers
flat, and failed 4,909 registers on names alone; the same check alone on
the same files passed (rtl-2). In full-12, with nothing else on the
machine, it finished its first comparison and passed, and the row was
removed after the run. gatesim passed 24 of 24 with the chain probe of
4,000 shifts, as it had on route-11 in gs-2.

Every own check passed (own-9), and ``make signoff`` ended with exit 0
after 3 hours 10 minutes: the floorplan check with the utilization miss
reported as open on its pending row, hold cells 2.89% of the cell area,
TM2.bR, top layer, scan shift (six chains, 0 mismatches), MBIST (10,248
cycles, 0 fails), four-state reset, clock trees, port timing, static drop
at 1.08 V (worst 0.59% on VDD) and the strict antenna deck (0 markers in 31
rules, 68 minutes). ``make check-handoff`` read every view back
(handoff-9): the hand-off GDS has the same SHA-256 as the GDS that full-12
judged, and the timing views' 720 arc values are within 0.574% of flat
timing, worst at core_clk to scan_out[3] at the typical corner. The four
inputs bounded by set_max_delay were not compared, as before. The
checkout's fast-forward before the hand-off stopped on the run's own
runs/signoff.csv, so the hand-off also ran at 7144765.

1.3 The ECO round's pad drivers
-------------------------------

The hand-off read-back of release 1.3's first release run (handoff-8 on
route-11) failed on one arc: the typical timing view gave core_clk to
scan_out[3] 3.936 ns, the open timer's flat timing 3.980 ns (1.1%). The
view agrees with the router's own flat timing of the same netlist and
parasitics (3.9355 ns); the two timers part on the drive 1 inverter that
drives the 4 mA pad's 39 fF c2p pin (0.174 against 0.217 ns, run arcs-0).
With that inverter at drive 4 the gap is 22 ps.

Sizing the gates before the output pads in the global placement hook
(route-12) changed the placement and every later stage, and setup then
missed by 0.305 ns on a buffer macro's read path (se-15); that trial was
withdrawn. Sizing them in the routed ECO round (commit 4dff636) changed
three inverters, before scan_out 0, 1 and 3, and left slack as route-11's:
setup +0.535 ns, hold +0.161 ns (se-16). The read-back's arcs then passed
on the working build (arcs-1) before the release run.

1.4 Not checked
---------------

The kit's extra DRC rules have no verdict on release 1.3: the sign-off
leaves them out above 10,000 cells (``decks.extra_rules``), and no separate
run was made. The DSP output bounce estimate was not repeated (release
1.1's pads and ring), and the march parts were not run on release 1.1's
and release 1.2's RTL with release 1.3's bench.

2. Release 1.2
==============

2.1 Run
-------

Release 1.2 is commit d91beb3. Its release run was the same sequence as
those of releases 1.0 and 1.1: one ``make signoff THREADS=8
OWN_CHECK_JOBS=4 SIGNOFF_FLAGS=--record`` from a clean checkout into an
empty build folder, then ``make handoff`` and ``make check-handoff``, alone
on the machine. From the committed files it rebuilt release 1.1's routed
database (the ECO's start), the ECO stage and the release 1.2 chip GDS,
then ran the whole sign-off of the ECO configuration (run full-10), every
own check (own-7) and the hand-off views with their read-back (handoff-7).
It took 2 hours 48 minutes from the checkout to the end of the read-back.

.. table:: Release 1.2 run steps

   ===============================================  ===========  ==============
   Step                                             Time         Result
   ===============================================  ===========  ==============
   Release 1.1 synthesis to final database          2.2 min      start, route-7
   ECO: synthesis, compare, cones, patch, final     1.6 min      eco-14
   GDS merge, seal ring and fill                    24.2 min     chip GDS
   Whole sign-off (full-10)                         89 min       SIGNOFF OPEN
   Own checks, four at a time (own-7)               49 min       all pass
   Hand-off views and read-back (handoff-7)         1.5 min      all pass
   ===============================================  ===========  ==============

The start DEF has release 1.1's MD5 (9952b9a0...), and the ECO stage's
final DEF has eco-14's SHA-256 (1c6dbced...), byte for byte. The chip GDS
differs from the working build's eco-14 GDS, which full-9 judged, only in
the date stamps of its library and cell headers: with those 412 stamps
zeroed, the 29,197,936 records of both files have the same SHA-256. The
short script outside the project that release 1.1's comparison used made
this one too.

2.2 Verdict
-----------

The sign-off ends SIGNOFF OPEN. Two items are open, each on a pending row
that starts with 'tool:': the routing check's top_layer, as in every release
run, and the rtl check, which failed inside the whole run as it had in full-8
and full-9. Its summary lines are quoted below.

.. code-block:: text

   PASS  lock design size placement bench structure antenna grid crossings
         parasitics electrical coverage slack corners frozen equiv
         exceptions clocks constrained sdc power macros ir drc lvs mutants
         gatesim goals
   OPEN  routing      5 of 6 items passed, 3496 s
         fail top_layer: 70 nets above Metal5: bist_en on TopMetal2 at
              481.000 105.000 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 4060 s
   PASS  lvs          26 of 26 items passed, 4612 s
   PASS  gatesim      24 of 24 items passed, 5136 s
   OPEN  rtl          4 of 6 items passed, 5339 s
         fail registers: 3 of 13444 registers' next states differ from the
              RTL: u_core.u_readout.win_wdata[24], ...[25], ...[26]
              [open: tool: ...]
         error macros: 62 of 3176 macro inputs are undecided, with
              differences elsewhere: ... A_ADDR[2], ...
         note: 1 registers of the RTL have no partner:
              u_core.u_readout.u_queue.g_group[2].lane_data[17]
         note: 1 registers of the final netlist have no partner:
              u_core.u_readout.u_queue.g_group[2].lane_data[2][8]
   SIGNOFF OPEN mantis_chip (not signed off): 28 passed; open: rtl, routing;
         not applicable: rebuilt, levels, faults, record

The rtl failure is the one of full-9: the same unpaired register, the same
three registers and 62 macro inputs. The check's folder again shows a first
reading of the RTL (from 16:15 to 17:36) and a second, optimized one from
which the failure came. After the release run the check was run on eco-14
by itself three times (runs/eco.rst, section 6): beside extra load, beside
a four-thread DRC run, and alone on the machine (so-rtl-6). Each made the
second reading after about ten minutes and failed the same way within 15
minutes, so the failure belongs to this layout and not to the load of the
whole run. The equivalence checker proves the layout equal to the RTL
(eco-rtl-2, and in CI).

frozen, equiv (13,533 of 13,533 next states, 3,176 of 3,176 macro inputs)
and gatesim (24 of 24) pass, and timing is non-negative in every mode and
corner: setup +0.076 ns and hold +0.152 ns at worst. Every own check passed
(own-7), including the strict antenna deck, which found 0 markers in 31
rules on the release 1.2 GDS, and ``make signoff`` ended with exit 0.
``make check-handoff`` read every view back (handoff-7): the hand-off GDS
has the same SHA-256 as the GDS that full-10 judged, and the timing view's
720 arc values were within 0.262% of flat timing. The four inputs bounded
by set_max_delay were not compared, as before.

The done condition of release 1.2 asks for the rtl check to pass. It does
not pass in this run, so release 1.2 is not closed: the verdict is OPEN on
two 'tool:' rows, not on the routing row alone.

2.3 Comparison with the working build
-------------------------------------

Every figure of the README's table was compared with the working build's
runs (full-9, own-6, handoff-6). The sign-off's 15 recorded figures in
runs/signoff.csv are equal to full-9's, digit for digit, and the file is
unchanged. The figures that differ are listed below.

.. table:: Figures that moved

   ==============================  =====================  =====================
   Figure                          full-9, own-6          full-10, own-7
   ==============================  =====================  =====================
   Bench runs, all together        89 s                   54 s
   Whole sign-off time             119 min                89 min
   rtl check time                  7,117 s                5,339 s
   Strict antenna deck             stopped unfinished     0 markers in 31 rules
   ==============================  =====================  =====================

Every other figure, from slack, frozen counts, power and static drop to the
cell count, area, chains, hold cells, clock trees, port timing and the
hand-off arcs, came out the same.

2.4 Not checked
---------------

The kit's extra DRC rules have no verdict on release 1.2: the sign-off
leaves them out above 10,000 cells (``decks.extra_rules``), and the two
separate runs on the same GDS after the release run were stopped unfinished
(drc-5 after 31 minutes, drc-6 after 94 minutes with one deck left). The DSP output bounce estimate was not repeated; the ECO keeps
release 1.1's pads and ring.

3. Release 1.1
==============

3.1 Run
-------

Release 1.1 is commit 6b1fb7b. Its release run was the same sequence as
that of release 1.0, one ``make signoff THREADS=8 OWN_CHECK_JOBS=4
SIGNOFF_FLAGS=--record`` from a clean checkout into an empty build folder,
then ``make handoff`` and ``make check-handoff``, alone on the machine. It
ran the whole sign-off (run full-6), every own check (own-4) and the
hand-off views with their read-back (handoff-4). The steps and their times
are listed below.

.. table:: Release 1.1 run steps

   ==========================================  ===========  ============
   Step                                        Time         Result
   ==========================================  ===========  ============
   Synthesis to final database                 3.3 min      route-7
   GDS merge, seal ring and fill               40 min       chip GDS
   Whole sign-off (full-6)                     100 min      SIGNOFF OPEN
   Own checks, four at a time (own-4)          73 min       all pass
   Hand-off views and read-back (handoff-4)    2 min        all pass
   ==========================================  ===========  ============

The final DEF is the same file, byte for byte, as that of release 1.0. The
chip GDS differs from release 1.0's only in the date stamps of its library
and cell headers: with those 412 stamps zeroed, the 29,047,854 records of
both files have the same SHA-256. A short script outside the project made
that comparison, and gave another digest when one coordinate byte was
changed. The extra-rule DRC run drc-4 on release 1.0's GDS therefore holds
for this GDS too.

3.2 Verdict
-----------

The sign-off ends SIGNOFF OPEN, and the one open item is again the routing
check's top_layer, whose pending row starts with 'tool:'. Its summary lines
are quoted below.

.. code-block:: text

   PASS  lock design size bench placement structure antenna equiv crossings
         coverage grid parasitics electrical slack macros corners exceptions
         clocks constrained sdc power ir gatesim mutants drc lvs rtl goals
   OPEN  routing      5 of 6 items passed, 5398 s
         fail top_layer: 70 nets above Metal5: bist_en on TopMetal2 at
              481.000 105.000 um, ... [open: tool: ...]
   PASS  gatesim      24 of 24 items passed, 5065 s
   PASS  mutants      2 of 2 items passed, 5565 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mantis_chip (not signed off): 28 passed; open: routing;
         not applicable: frozen, rebuilt, levels, faults, record

The mbist run passed in gatesim on both netlists from all four starts. On
the synthesized netlist, which has no chains, it ran the two capture parts
with the scan clocks pulsed apart. On the final netlist the chain probe
found the chains and left both parts out, as it leaves out the stale-word
marches.

Every own check passed (own-4), and ``make signoff`` ended with exit 0 after
3 hours 40 minutes. Their output lines were the same as own-3's, apart from
times and paths. check-antenna again found 0 markers in 31 rules.
``make check-handoff`` read every view back (handoff-4). The hand-off GDS
has the same SHA-256 as the GDS that full-6 judged, and the timing view's
720 arc values were again within 0.262% of flat timing. The four inputs
bounded by set_max_delay were not compared, as before.

3.3 Comparison with release 1.0
-------------------------------

Every figure of the README's table was compared with release 1.0's run.
The sign-off's 15 recorded figures in runs/signoff.csv are equal to
full-5's, digit for digit, and the file is unchanged. The figures that
differ are listed below.

.. table:: Figures that moved

   ==============================  =====================  =====================
   Figure                          full-5, own-3          full-6, own-4
   ==============================  =====================  =====================
   Mutants caught, CI draw         27 of 30, 18 of 20     27 of 30, 20 of 20
   rtl points by random cycles     347 of 43,594          340 of 43,540
   Branch coverage                 98.8%                  98.9%
   Bench runs, all together        57 s                   63 s
   Whole sign-off time             95 min                 100 min
   ==============================  =====================  =====================

The mutation count follows the capture runs (runs/mutants.rst). The rtl
check settles most points by proof and the rest by 20,000 random cycles,
and its point count moved with the same netlists. Every other figure of
the README's table, from slack, power and static drop to the cell count,
area, chains, hold cells, clock trees, port timing and the hand-off arcs,
came out the same.

3.4 Not checked
---------------

The kit's extra DRC rules were not run in this release run, for the reason
given in section 3.1. The capture parts of the mbist run were not simulated
on the final netlist, whose scan groups follow the layout. The estimate of
the DSP outputs' bounce was not repeated, and the BIST precondition of
design review finding F1 stands as before.

4. Release 1.0
==============

4.1 Run
-------

Release 1.0 is commit 31470c5. The release run was one ``make signoff
THREADS=8 OWN_CHECK_JOBS=4 SIGNOFF_FLAGS=--record`` from a clean checkout of
that commit into an empty build folder, followed by ``make handoff`` and
``make check-handoff``, alone on the machine. It rebuilt synthesis, the
layout, the ECO round and the chip GDS, ran the whole sign-off with
``--record`` (run full-5), every own check (own-3) and the hand-off views
with their read-back (handoff-3). The steps and their times are listed
below.

.. table:: Release run steps

   ==========================================  ===========  ============
   Step                                        Time         Result
   ==========================================  ===========  ============
   Synthesis to final database                 2.5 min      route-7
   GDS merge, seal ring and fill               30.5 min     chip GDS
   Whole sign-off (full-5)                     95 min       SIGNOFF OPEN
   Own checks, four at a time (own-3)          75 min       all pass
   Hand-off views and read-back (handoff-3)    2 min        all pass
   ==========================================  ===========  ============

The final DEF is the same file, byte for byte, as that of route-7 in the
closure run full-4 and in se-10, so the pad table and the chain table in
doc/ stand. Both were generated again from the release build and differed
only in the run's label. The chip GDS differs from full-4's by the
fill spacing fix of commit 2b9c51e, which leaves 144 metal fill pieces
fewer, and by the Metal2 fill bars of commit 639fa26.

4.2 Verdict
-----------

The sign-off ends SIGNOFF OPEN, and the one open item is the routing
check's top_layer, whose pending row starts with 'tool:'. Its summary lines
are quoted below.

.. code-block:: text

   PASS  lock design size bench placement structure antenna equiv crossings
         coverage grid parasitics electrical slack macros corners exceptions
         clocks constrained sdc power ir gatesim mutants drc lvs rtl goals
   OPEN  routing      5 of 6 items passed, 3775 s
         fail top_layer: 70 nets above Metal5: bist_en on TopMetal2 at
              481.000 105.000 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 5268 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mantis_chip (not signed off): 28 passed; open: routing;
         not applicable: frozen, rebuilt, levels, faults, record

Every own check passed (own-3), and ``make signoff`` ended with exit 0.
``make check-handoff`` read every view back (handoff-3). The hand-off GDS
has the same SHA-256 as the GDS that the sign-off judged. Of the timing
view's arcs, 720 values at the three corners were within 0.262% of flat
timing, and the four inputs bounded by set_max_delay were not compared.

The project's own row ``dsp_bounce`` stays in signoff/pending. It is no
sign-off check, and its estimate (run dsp-1) was not repeated.

4.3 Comparison with the README
------------------------------

Every figure that the README took from full-4 and own-2 was compared with
the release run. The sign-off's 15 recorded figures in runs/signoff.csv are
equal to full-4's, digit for digit. The figures that differ are listed
below.

.. table:: Figures that moved

   =============================  =====================  =====================
   Figure                         full-4, own-2          full-5, own-3
   =============================  =====================  =====================
   DRC markers                    1 (M2Fil.h)            0
   rtl points by random cycles    344 of 43,594          347 of 43,594
   Whole sign-off time            103 min                95 min
   =============================  =====================  =====================

The rtl check settles most points by proof and the rest by 20,000 random
cycles, and three more points fell to the random part in this run. full-4
shared the machine from its last check (rtl) on, and full-5 ran alone.
Every other figure of the README's table, from setup, capture, shift and
hold slack to power, static drop, coverage, mutants, cell count, area, scan
chains, hold cells, clock trees and port timing, came out the same.

4.4 Not checked
---------------

The kit's extra DRC rules were not run in the release run. Their run on
route-7's GDS before the fill spacing fix (drc-3, runs/signoff.rst section 6)
found only filler spacing markers. They were run on the release GDS itself
afterwards (drc-4) and passed. The estimate of the DSP
outputs' bounce was not repeated, and the two open mutation survivors and
the BIST precondition of design review finding F1 stand as before.
