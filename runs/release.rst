.. ----------------------------------------------------------------------------
.. release.rst   Release 1.0 run and its comparison
.. ----------------------------------------------------------------------------

====================
Release 1.0 Run
====================

1. Run
======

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

2. Verdict
==========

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

3. Comparison with the README
=============================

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

4. Not checked
==============

The kit's extra DRC rules were not run on the release GDS. Their run on
route-7's GDS before the fill spacing fix (drc-3, runs/signoff.rst section 6)
found only filler spacing markers, and a layout script outside the project
found none of those on the GDS with the fix. The estimate of the DSP
outputs' bounce was not repeated, and the two open mutation survivors and
the BIST precondition of design review finding F1 stand as before.
