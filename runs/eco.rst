.. ----------------------------------------------------------------------------
.. eco.rst   Functional ECO of release 1.2 on the release 1.1 layout
.. ----------------------------------------------------------------------------

==========
ECO Runs
==========

Release 1.2 clears both decoders under a memory BIST march (finding F1 of
the design review, with findings E1 to E5 on its plan). The change is made
on the routed database of release 1.1 by the scripted stage ``make
eco-final`` and ``make eco-gds``. The stage rebuilds its start from
``release_1_1/rtl``, checks that the start's final DEF is release 1.1's
(MD5 9952b9a0...), synthesizes the new RTL with the release script, and
patches, repairs and reroutes the start. Runs eco-1 to eco-5 were made on
this machine with eight threads. Each run's figures are in ``runs.csv``.

1. Stage
========

The stage runs the following steps. The times are those of run eco-5.

.. table:: ECO steps of run eco-5

   ==============================================  ===================================  ========
   Step                                            Result                               Time
   ==============================================  ===================================  ========
   Synthesis of the new RTL                        13,533 registers, 3 of them new      32 s
   Register pairs by name                          13,530 paired, 0 renamed, 3 added    12 s
   Changed points, start netlist against new       108 points, 0 undecided              12 s
   Cones of the changed points                     571 gates copied, 372 start nets     50 s
                                                   reused, 2 matches refused
   Patch, repair and incremental route             574 cells added, 243 swept, 1,397    27 s
                                                   nets routed again, 0 violations
   Final database                                  6_final.def                          13 s
   Layout netlist against the new netlist          EQUIVALENT                           46 s
   GDS merge, seal ring and fill                   chip GDS                             40 min
   ==============================================  ===================================  ========

The 108 changed points are the next-state functions of the control
registers that the clear overrides, the three new flops (one clear register
beside each decoder and the buffer controller's march-lost pulse), and the
clock of the outer search flag, which moved to the search block's own
clock. No macro input, clock-gate enable or output changed, because the
clear acts on registers and the grants and macro enables already carry the
inverted march flag.

A start net is used in place of a copy only where its function equals the
new net's. Random simulation on the layout's own netlist proposes the
match, and ABC must prove the miter of the two cones unsatisfiable. The new
cells are placed at the centre of their loads with every unchanged start
cell locked, and each new flop is stitched into the chain of the nearest
flop on the same clock tree, ahead of the next cell so that the hold delays
of the shift path stay in place. Repair then runs with the release's ECO
margins (setup 0.3 ns) and no cell moves, and hold repair pads only the
ends that miss. Every net whose pins changed or whose cells were resized or
moved loses its wires and is routed again.

2. Runs
=======

The first four runs found faults in the RTL change and in the patch, which
the table lists with their fixes.

.. table:: ECO runs

   ======  ===========================================  ==================================================
   Run     Result                                       Cause and fix
   ======  ===========================================  ==================================================
   eco-1   3,406 changed points, 23,200 gates copied;   The clear was the first branch of procedures that
           global route stops (GRT-0232)                also update data registers, so 2,281 ring and read
                                                        data registers held under it. The clear became a
                                                        last override of the control registers alone
                                                        (commit 491995d).
   eco-2   108 points, 4,566 gates copied; global       Cones were reused only where gate structure
           route stops with an overflow of 52,718       matched. Start nets are now matched by function.
   eco-3   546 gates copied, routed clean; equivalence  Repair's inverter pairs had moved functions
           finds 8 registers' next states differ        between gates of the start, so the synthesized
                                                        netlist gave wrong functions for layout nets. The
                                                        layout's own netlist is now simulated.
   eco-4   538 gates copied; equivalence finds          A random match was false on rare input values.
           ``lost_pending`` differs                     Every match is now proved before use.
   eco-5   571 gates copied, 0 routing and antenna      (release 1.2 layout)
           violations, EQUIVALENT
   eco-6   765 gates copied, 311 swept; the sign-off's  The whole sign-off of eco-5 (full-7) left five
           equiv passes, but setup misses by 4.51 ns    Galois-field registers undecided (section 6).
           and 68 pins break the slew limit             eco-6 copied their new cones too, and the copies
                                                        loaded start nets of the inner search by up to
                                                        180 fF. A repair round on the routed wires left
                                                        -2.23 ns. Not adopted (commit c8ade0d).
   ======  ===========================================  ==================================================

The changes of eco-1 to eco-4 never reached the sign-off. Run eco-5 was
repeated after the march assertions joined the RTL, with the same netlist,
and its final DEF was the same file (SHA-256 2b027188...). CI built it once
more from a clean checkout of commit bc91ca5, start included, and its final
DEF was again the same file. Run eco-6 was made in a separate build folder
at commit 383c045 and judged with ``--only equiv`` (run so-eqtry, 6 of 6
items) and ``--only frozen,slack,electrical`` (run so-eco-6).

3. Frozen Figures
=================

The frozen check of the sign-off compares the ECO's final DEF with the start
(run so-eco-2, below). Its figures and the stage's own count follow.

.. table:: Frozen figures of eco-5

   ====================  ==========  =====================================================
   Figure                Count       Cells
   ====================  ==========  =====================================================
   cells_added           607         3 new flops, 571 copied gates, 33 repair buffers
   cells_removed         243         gates swept because they drove only replaced logic
   cells_resized         43          sized by setup repair, start cells of paths that
                                     were within the 0.3 ns margin
   cells_moved           14          resized cells moved by legalization to fit
   nets_rerouted         1,983       1,741 by the stage's own count of changed wiring
   ====================  ==========  =====================================================

The 243 swept and 14 moved cells are the exceptions of ``[frozen]``, which
``flow/eco_except.py`` writes into ``signoff/mantis_chip_eco_frozen.toml``.
Resized cells that did not move are no placement change. Ports, pins, pin
order and outline are unchanged. Filler and decap cells were removed, added
or moved in 4,284 places by the stage's refill.

4. Timing
=========

Run so-eco-2 judged the ECO layout with ``signoff run
signoff/mantis_chip_eco.toml --only frozen,slack,electrical``. Every slack
and electrical item passed. The worst slack of each mode is compared with
release 1.1's whole sign-off (run full-6) below.

.. table:: Worst slack, release 1.1 and the ECO (ns)

   ================================  ==========  ==========
   Mode and check                    full-6      so-eco-2
   ================================  ==========  ==========
   func setup, slow corner           +0.249      +0.073
   func hold, fast corner            +0.162      +0.130
   capture setup, slow corner        +1.574      +1.574
   shift setup, slow corner          +5.697      +5.648
   ================================  ==========  ==========

The worst setup path runs through the new logic. It starts at the inner
solver's ``lambda[45]`` register and ends at the inner search's ``state[0]``
through two copied gates (``eco_cell_111``, ``eco_cell_112``). A start net
(``_148032_``) that it reuses drives 190 fF through a repair buffer
(``load_slew31770``) to the copied gates, which stand at their loads.

.. code-block:: text

   _148032_/Y (sg13g2_nand4_1)          10.966
   load_slew31770/X (sg13g2_buf_4)      11.246
   eco_cell_111/Y (sg13g2_a22oi_1)      11.748
   eco_cell_112/Y (sg13g2_a21oi_1)      11.938
   u_core.u_inner_dec.u_chien.state[0]$_DFFE_PN0P_/D
   data required 12.011, slack 0.0725 (MET)

5. Checks of the Stage
======================

Each check of the stage was seen to fail. ``make eco-start-check`` with a
wrong checksum reports that the start is not the release 1.1 layout. The
report reader of the changed points fails on a report without its list of
points. ``flow/eco_except.py`` fails on a list without exceptions, and
``make eco-except-check`` fails when one committed name differs from the
build's. The final equivalence check failed on runs eco-3 and eco-4 (above).
In eco-5 the proof refused 2 of the matches that random simulation had
proposed. The check of the whole patch against a second draw of random
values failed, as it should, on a copy of ``flow/eco_cone.py`` that turned
the first copied OR gate into an AND gate.

6. Whole Sign-off of Release 1.2
================================

Run full-8 is ``make signoff THREADS=8 OWN_CHECK_JOBS=5
SIGNOFF_FLAGS=--record`` on eco-5 in the working build with the sources of commit 263820e,
after the first attempt (full-7) had been stopped by the memory limit
while other runs shared the machine. Only the lighter own checks and the
hand-off views ran beside full-8. It took 126 minutes and ended SIGNOFF FAIL: 27 checks
pass, rtl fails, and equiv and routing are open on 'tool:' rows. The own
checks of run own-5 were run beside and after it, and the hand-off views
in run handoff-5. The table compares release 1.2 with release 1.1's
release run check by check.

.. table:: Release 1.1 (full-6, own-4, handoff-4) against release 1.2 (full-8, own-5, handoff-5)

   ===============================  ==================================  ==================================================
   Check or figure                  Release 1.1                         Release 1.2
   ===============================  ==================================  ==================================================
   Verdict                          OPEN, 28 pass                       FAIL, 27 pass, rtl fails, equiv and routing open
   frozen                           not applicable                      pass, 257 listed exceptions
   equiv                            pass                                open: 5 of 13,533 next states undecided
   rtl                              pass, 340 points by random runs     fail: 5 readout registers, 59 macro inputs
   gatesim                          24 of 24                            24 of 24
   bench, coverage                  pass, 99.8% and 98.9%               pass, 99.8% and 99.0%
   mutants, default draw            27 of 30, 20 of 20                  27 of 30, 19 of 20
   setup, func, slow corner         +0.249 ns                           +0.073 ns
   hold, worst mode and corner      +0.162 ns                           +0.130 ns
   electrical                       pass                                pass
   drc, lvs                         pass                                pass
   power, workload                  45.3 mW                             45.4 mW
   ir, sign-off                     0.24%                               0.23%
   routing                          open (tool row)                     open (tool row)
   own checks                       all pass (own-4)                    pass as run, IR 0.51% VDD and 0.32% VSS;
                                                                        strict antennas not run (own-5)
   hand-off read-back               pass, 0.262%                        pass, 0.262%
   ===============================  ==================================  ==================================================

The rtl failure lies in readout, which the ECO did not touch and whose RTL
and layout are release 1.1's. The check also found one register of
readout's queue without a partner (``lane_data[26]`` in the RTL against
``lane_data[1][8]`` in the layout), where release 1.1's check paired every
register. Gate-level simulation of every bench run passes on the final
netlist, and the equivalence checker proves the layout equal to the new
synthesized netlist, so the failure is not explained yet and must be found
before release 1.2's release run.
