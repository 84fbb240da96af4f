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
patches, repairs and reroutes the start. Runs eco-1 to eco-14 were made on
this machine with eight threads; eco-14 is the release 1.2 layout. Each
run's figures are in ``runs.csv``.

1. Stage
========

The stage runs the following steps. The times are those of run eco-14 in
the working build (synthesis from run eco-5, whose netlist it reused).

.. table:: ECO steps of run eco-14

   ==============================================  ===================================  ========
   Step                                            Result                               Time
   ==============================================  ===================================  ========
   Synthesis of the new RTL                        13,533 registers, 3 of them new      32 s
   Register pairs by name                          13,530 paired, 0 renamed, 3 added    6 s
   Changed points, start netlist against new       108 points, 0 undecided              7 s
   Cones of the changed points and of five         765 gates copied, 504 start nets     55 s
   restructured registers                          reused, 2 matches refused, 167
                                                   isolation buffers
   Patch, spreading, repair, incremental route,    935 cells added, 311 swept, 1,908    34 s
   sizing on the routed wires, second route        nets routed, 19 new cells sized
                                                   up, 60 nets routed again, 0
                                                   violations
   Final database                                  6_final.def                          13 s
   Layout netlist against the new netlist          EQUIVALENT                           11 s
   GDS merge, seal ring and fill                   chip GDS                             46 min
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
match, and ABC must prove the miter of the two cones unsatisfiable.

Five registers whose logic did not change are copied as well:
``root_omega[3]`` of the inner search and ``pair_gamma_low[2]``, ``[3]``,
``[5]`` and ``[6]`` of the outer search (``flow/eco_restructure.txt``).
Synthesis of the new RTL rebuilt their Galois-field sums in another order,
and the sign-off's equivalence check, with its bounded SAT effort, left
their next states undecided between the start's cones and the new
netlist's (runs full-7 and full-8). Their data nets are always copied;
below them a start net serves where the proof allows. Every start net that
these cones read feeds them through one buffer placed at the net's driver,
so that the start net gains one input pin and no wire. The patched netlist,
buffers included, is checked once more against a second draw of random
values.

The new cells are first placed at the centre of their loads. Each copied
gate then moves, in 50 passes, to the mean place of the cells that drive
its inputs and of its loads, with start cells, new flops and isolation
buffers held, so that a cone spreads between the cells it reads and the
register it feeds. Legalization keeps every unchanged start cell locked,
and each new flop is stitched into the chain of the nearest flop on the
same clock tree, ahead of the next cell so that the hold delays of the
shift path stay in place. Repair then runs with the release's ECO margins
(setup 0.3 ns) and no cell moves, and hold repair pads only the ends that
miss. Every net whose pins changed or whose cells were resized or moved
loses its wires and is routed again.

Repair before routing sees the new nets without wires. After the route the
stage extracts the wires and sizes the new cells on the worst paths up,
one step at a time, keeping a step only where the slack of the ends under
0.6 ns gains (``flow/eco_size.tcl``); start cells, places and clock trees
stay. The nets of the cells that changed are routed again, and the wires
are extracted once more.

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
   eco-5   571 gates copied, 0 routing and antenna      Judged by the whole sign-off full-8 (section 6):
           violations, EQUIVALENT                       equiv left five Galois-field registers
                                                        undecided.
   eco-6   765 gates copied, 311 swept; the sign-off's  The whole sign-off of eco-5 (full-7) left five
           equiv passes, but setup misses by 4.51 ns    Galois-field registers undecided (section 6).
           and 68 pins break the slew limit             eco-6 copied their new cones too, and the copies
                                                        loaded start nets of the inner search by up to
                                                        180 fF. A repair round on the routed wires left
                                                        -2.23 ns. Not adopted (commit c8ade0d).
   eco-7   eco-6 with 167 isolation buffers; equiv      Start nets now feed the copies through a buffer
           passes, setup misses by 0.29 ns at           at their driver. The copies still piled up at
           ``root_omega[3]``, 3 pins over the slew      their register: a buffer drove 175 fF to them.
           limit (so-eco-7)                             Copied gates are now spread between their
                                                        drivers and loads.
   eco-8   slew limits met; setup misses by 0.37 ns at  The copied cone joins seven start gates with
           ``root_omega[3]`` (so-eco-8)                 thirteen copies of size 1.
   eco-9   the five cones copied whole down to their    Not routable: 2,812 gates and 301 isolation
           registers; global route overflow 15,668,     buffers. Reverted to copies that reuse proved
           over 20,000 routing violations               start nets.
   eco-10  start nets deeper than the new net refused,  Lost setup: -0.50 ns with the rule on the five
           in the five cones (10a) or in all (10b)      cones, -0.62 ns and 70 ends with it everywhere.
                                                        Dropped.
   eco-11  eco-8 with the router's setup repair on the  Every sizing step was priced above its gain and
           routed wires; nothing sized                  taken back; the same at a lower price of area
                                                        (eco-12) and with start cells free (eco-13).
   eco-14  eco-8 with the stage's own sizing of new     (release 1.2 layout) Equiv 6 of 6, slack 78 of
           cells on the routed wires: 19 cells sized    78 (setup +0.076 ns, hold +0.152 ns),
           up, 60 nets routed again, 0 violations,      electrical 37 of 37 (so-eco-14).
           EQUIVALENT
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

The stage's own count of the changes of eco-14 follows (``build/eco/
frozen.txt``, written by ``flow/eco_frozen.py`` from the two DEF files). The
sign-off's frozen figures of the whole run are in section 6.

.. table:: Frozen figures of eco-14, by the stage's count

   ====================  ==========  =====================================================
   Figure                Count       Cells
   ====================  ==========  =====================================================
   cells_added           963         3 new flops, 765 copied gates, 167 isolation
                                     buffers, 28 repair and hold buffers
   cells_removed         311         gates swept because they drove only replaced logic
   cells_resized         20          start cells sized by setup repair before routing
   cells_moved           4           resized cells moved by legalization to fit
   nets_rerouted         2,786       963 of them new, 311 start nets gone
   ====================  ==========  =====================================================

The 311 swept and 4 moved cells are the exceptions of ``[frozen]``, which
``flow/eco_except.py`` writes into ``signoff/mantis_chip_eco_frozen.toml``.
Resized cells that did not move are no placement change. Ports, pins, pin
order and outline are unchanged. Filler and decap cells were removed, added
or moved in 6,293 places by the stage's refill. Of the 19 cells that the
sizing on the routed wires changed, all are new cells.

4. Timing
=========

Run so-eco-14 judged eco-14 with ``signoff run signoff/mantis_chip_eco.toml
--only slack,electrical,equiv``, and every item passed. The worst slack of
each mode is compared with release 1.1's whole sign-off (run full-6) and
with eco-5 (run so-eco-2) below.

.. table:: Worst slack, release 1.1 and the ECO runs (ns)

   ================================  ==========  ==========  ==========
   Mode and check                    full-6      so-eco-2    so-eco-14
   ================================  ==========  ==========  ==========
   func setup, slow corner           +0.249      +0.073      +0.076
   func hold, fast corner            +0.162      +0.130      +0.152
   capture setup, slow corner        +1.574      +1.574      +1.572
   shift setup, slow corner          +5.697      +5.648      +5.674
   ================================  ==========  ==========  ==========

The worst setup path of eco-14 runs through a restructured cone. It starts
at the inner solver's ``lambda[31]`` register, passes fourteen start gates
to 8.38 ns, then an isolation buffer and eight copied gates, three of them
sized up on the routed wires, and ends at the inner search's
``root_omega[3]``.

.. code-block:: text

   _095973_/Y (sg13g2_xnor2_1)           8.382
   eco_isolation_147/X (sg13g2_buf_2)    8.554
   eco_cell_572/Y (sg13g2_nor2_2)        8.657
   eco_cell_630/Y (sg13g2_a21oi_2)       9.652
   eco_cell_632/Y (sg13g2_nand3_1)      10.952
   eco_cell_662/X (sg13g2_or3_2)        12.000
   u_core.u_inner_dec.u_chien.root_omega[3]$_DFF_PN0_/D
   data required 12.080, slack 0.0763 (MET)

Run eco-5's worst end, the inner search's ``state[0]``, is not among the
five worst ends of core_clk that the report lists for eco-14 (the fifth is
at +0.305 ns).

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
the first copied OR gate into an AND gate. The same check after the
isolation buffers are added failed, naming 5 targets, on a copy that fed
every isolation buffer from the first one's start net. ``make
eco-rtl-equiv`` compares the ECO layout with the current RTL by the
release's equivalence job. Given release 1.1's layout in place of the ECO's
(run eco-rtl-bad), it ended INCONCLUSIVE with exit 2, reporting that the
designs differ from some power-up state but that it found no difference
after a reset, and the target failed. It ends EQUIVALENT on eco-5 and
eco-14 (runs eco-rtl-1 and eco-rtl-2).

6. Whole Sign-off of Release 1.2
================================

Two whole sign-offs of the ECO configuration were made in the working build,
each with ``make signoff THREADS=8 OWN_CHECK_JOBS=4 SIGNOFF_FLAGS=--record``.
Run full-8 judged eco-5 with the sources of commit 263820e, after the
first attempt (full-7) had been stopped by the memory limit while other
runs shared the machine; the lighter own checks and the hand-off views ran
beside it. Run full-9 judged eco-14 with the sources of commit 34203f7 and
patience 8, with nothing beside it; it took 119 minutes and ended SIGNOFF
FAIL: 28 checks pass, rtl fails, and routing is open on its 'tool:' row.
The own checks of eco-14 ran beside the GDS build and after full-9 (run
own-6), and the hand-off views in run handoff-6. The table compares the
runs check by check with release 1.1's release run.

.. table:: Release 1.1 (full-6, own-4, handoff-4) against release 1.2 (eco-5 in full-8; eco-14 in full-9, own-6, handoff-6)

   ===============================  ===========================  ==============================  ==============================
   Check or figure                  Release 1.1                  eco-5 (full-8)                  eco-14 (full-9)
   ===============================  ===========================  ==============================  ==============================
   Verdict                          OPEN, 28 pass                FAIL, 27 pass, rtl fails,       FAIL, 28 pass, rtl fails,
                                                                 equiv and routing open          routing open
   frozen                           not applicable               pass, 257 listed exceptions     pass, 315 listed exceptions
   equiv                            pass                         open: 5 of 13,533 next states   pass
                                                                 undecided
   rtl                              pass, 340 points by random   fail: 5 readout registers, 59   fail: 3 readout registers, 62
                                    runs                         macro inputs                    macro inputs
   gatesim                          24 of 24                     24 of 24                        24 of 24
   bench, coverage                  pass, 99.8% and 98.9%        pass, 99.8% and 99.0%           pass, 99.8% and 99.0%
   mutants, default draw            27 of 30, 20 of 20           27 of 30, 19 of 20              27 of 30, 19 of 20
   setup, func, slow corner         +0.249 ns                    +0.073 ns                       +0.076 ns
   hold, worst mode and corner      +0.162 ns                    +0.130 ns                       +0.152 ns
   electrical                       pass                         pass                            pass
   drc, lvs                         pass                         pass                            pass
   power, workload                  45.3 mW                      45.4 mW                         45.4 mW
   ir, sign-off                     0.24%                        0.23%                           0.23%
   routing                          open (tool row)              open (tool row)                 open (tool row)
   own checks                       all pass (own-4)             pass as run; strict antennas    pass as run; strict antennas
                                                                 not run (own-5)                 stopped unfinished (own-6)
   hand-off read-back               pass, 0.262%                 pass, 0.262%                    pass, 0.262% (handoff-6)
   ===============================  ===========================  ==============================  ==============================

Frozen figures of full-9: 963 cells added, 311 removed, 20 resized, 4
moved and 3,097 nets rerouted. The stage's own count is 2,786. A short
script outside the project compared the NETS sections of the start DEF and
eco-14's DEF net by net: 963 nets are new (the outputs of the new cells),
311 are gone (the outputs of the swept gates), and 1,823 nets present in
both differ in pins or wiring. The stage's count is 1,823 + 963; the
sign-off's equals that plus the 311 nets that are gone. That the sign-off
counts removed nets is read from this sum, not from the check.

The release run of release 1.2 from a clean checkout of commit d91beb3
(full-10, own-7 and handoff-7; runs/release.rst) rebuilt eco-14 byte for
byte and repeated every figure of full-9, the rtl failure included. Its
strict antenna deck ran to the end and found 0 markers in 31 rules.

Both rtl failures lie in readout, which the ECO did not touch and whose RTL
and layout are release 1.1's. In each, one byte-flag register of readout's
queue had no partner, a different one in each run: ``lane_data[26]`` of the
RTL against ``lane_data[1][8]`` of the layout in full-8, ``lane_data[17]``
against ``lane_data[2][8]`` in full-9. The differing registers are those
that the flag feeds. The check's folder shows two readings of the RTL in
both runs: the first compared for 115 and 102 minutes, and a second one with
optimization followed, from which the failure came. The byte flags are fed
by an out-of-range read (``readout.sv`` line 479 reads ``out_rows``, 12
bits, with a 4-bit index), which the RTL leaves as X and which the
equivalence checker's reference read warns of. Run alone on eco-5 and the
same RTL, the check passes 7 of 7 in 31 minutes with patience 4 and with
patience 8 (runs so-rtl-1 and so-rtl-2), and no second reading is made.
The equivalence checker proves both ECO layouts equal to the current RTL
(``make eco-rtl-equiv``, runs eco-rtl-1 and eco-rtl-2), which CI now runs.
Eight times the tools' time-outs (full-9) did not change the outcome, so
patience is back at 4. The rtl item is open on a 'tool:' row in
``signoff/pending``.

The check's note in full-9 offers ``[[retimed]]`` for registers that
synthesis moved or recoded. Run so-rtl-3 listed the 16 flag bits of the
queue (bit 8 of each lane, ``lane_data[8]``, ``[17]``, ``[26]`` and
``[35]`` of the four groups) there and ran the check alone on eco-14 at
patience 4. It ended in error after 1,523 s: nothing behind the listed
registers (``win_wdata[24]`` to ``[26]``) changed in the check's random
cycles, which rarely set a byte flag. The listing was withdrawn, and the
sign-off configuration has no ``[[retimed]]`` entry.

Whether the load of the whole run caused the second reading was then
tested on eco-14, after the release run, with the check by itself at
patience 4 and eight jobs:

.. table:: The rtl check by itself on eco-14

   =========  ====================================  ===============  ========
   Run        Beside it                             Second reading   Result
   =========  ====================================  ===============  ========
   so-rtl-4   eight, then five busy loops, and a    after 10 min     fails
              four-job DRC run from minute 2
   so-rtl-5   a four-job DRC run, cores to spare    after 9 min      fails
   so-rtl-6   nothing                               after 9 min      fails
   =========  ====================================  ===============  ========

All three fail as the whole runs did, within 15 minutes, on the same pair:
the RTL's ``g_group[2].lane_data[17]`` without a partner, and the layout's
``g_group[2].lane_data[2][8]``. So on eco-14 the failure does not depend on
load; on eco-5 the check alone made no second reading and passed. The two
names are one register: the layout's is element 2, bit 8 of the RTL's
``logic [8:0] lane_data [4]``, which sits at index 17 = (3-2) x 9 + 8 when
the array is flattened with element 0 at the top. full-8's pair on eco-5
(``lane_data[26]`` against ``lane_data[1][8]``) fits the same rule. Why
the check takes a second reading on eco-14 and not on eco-5 was not
found. The two netlists differ in the cones of five Galois-field
registers, which eco-14 copies from the new synthesized netlist, and in
eco-14's isolation buffers and sized cells. A packed array or one register per lane might let both
namings agree, but that is an RTL change outside release 1.2's reasons, and
it was not tried.
