.. ----------------------------------------------------------------------------
.. timing.rst   Sign-off timing of the routed layouts
.. ----------------------------------------------------------------------------

==================================
Sign-off Timing of Routed Layouts
==================================

1. Runs
=======

Each run is ``signoff run signoff/mantis_chip.toml --only slack,electrical``
on the final DEF of a routed layout, with parasitics extracted afresh and
the four modes timed at the slow, typical and fast corners. The worst slack
of each mode is listed below (ns, slow corner for setup and the worse of
the two corners for hold).

.. table:: Worst slack by run and mode

   ======  ======  ==========  ==========  =============  =============
   Run     Check   func        mbist       capture        shift
   ======  ======  ==========  ==========  =============  =============
   se-1    setup   +0.097      +0.097      +0.052         +6.849
   se-1    hold    -0.058      -0.058      -2.052 (1828)  -1.427 (130)
   se-2    setup   -0.065      -0.065      met            met
   se-2    hold    met         met         -0.092 (3)     -0.092 (3)
   se-3    setup   -0.065      -0.065      met            met
   se-3    hold    -0.048 (1)  -0.048 (1)  met            met
   se-5    setup   -0.416 (7)  -0.416 (7)  +1.149         +6.463
   se-5    hold    +0.164      +0.164      +0.164         +0.164
   se-6    setup   -0.416 (6)  -0.416 (6)  +1.010         +6.461
   se-6    hold    +0.164      +0.164      +0.164         +0.164
   se-7    setup   +0.073      +0.073      +0.579         +5.775
   se-7    hold    +0.150      +0.150      +0.150         +0.150
   se-8    setup   +0.715      +0.715      +3.281         +6.630
   se-8    hold    +0.147      +0.147      +0.161         +0.161
   se-9    setup   +0.249      +0.249      -0.255 (1)     +5.697
   se-9    hold    +0.162      +0.162      +0.162         +0.162
   se-10   setup   +0.249      +0.249      +1.574         +5.697
   se-10   hold    +0.162      +0.162      +0.162         +0.162
   ======  ======  ==========  ==========  =============  =============

The figure in brackets is the number of failing endpoints. se-5 and se-6
judge the full-1 layout with a new ECO round, se-7 the layout route-4
(commit 0bfe248), which was built from the sources with all of the fixes
below, and se-8 the layout route-5 (commit 4d3dad4), whose back-to-back
macros stand 2.4 um apart. There the worst setup path in func moved from
macro 0's address (+0.073 ns) to macro 6's (+0.715 ns); the exceptions check
passed too.

se-9 judges layout route-6 (commit c9c9a8d), the first with the 16 mA DSP
pads. The new pads moved the placement, and in capture at the slow corner
scan_en reached buffer macro 1's A_BIST_MEN 0.255 ns late:

.. code-block:: text

   fail setup/capture/slow_1p08V_125C: -0.25484 ns (at least 0), scan_en to
        u_core.u_buf_ctrl.gen_macro[1].u_sram.u_macro/A_BIST_MEN

The path starts 5 ns after the group a edge and must reach the group b
macro by 16.667 ns. Hold repair had put six delay cells (4.3 ns) on the
shared part of the scan_en tree, for the group a flops, and the ECO round
left every input port out of its setup repair. scan_en has no pad budget on
which the round and sign-off could disagree, so the round now repairs it
(commit 8fd1a98). Its own view went from -0.65 ns, with its 0.3 ns margin,
to met by resizing two cells. se-10 judges the rebuilt layout route-7:
every mode meets setup and hold at every corner, and the worst setup path
in func is now in the outer decoder (+0.249 ns, erasure locator to the key
equation ring).

2. Diagnosis and fixes
======================

In se-1 the layout's SDC held test_mode at 0 and named no scan clock, so no
path of the two scan modes had been repaired. scan_en reached the flops'
scan enables 2.05 ns before their clock in ``capture``, the first flop of
chain 4 (``u_dsp_reset_sync``) missed hold from ``scan_in[4]`` by 1.43 ns,
and ``dsp_ready``, held 2 ns in ``func`` but 0 ns by the tester, missed by
1.01 ns in ``shift``. constraints/flow.sdc now leaves test_mode, scan_en and
bist_en free and adds the three scan clocks, exclusive with the functional
ones, and the tester's port timing. Status and BIST registers reach
``scan_out`` only on the functional clocks there.

In se-2 two endpoints missed setup by 0.065 ns, from the outer decoder's
issue register to address pins of buffer macro 0, whose clock runs 0.64 ns
early. Three front-end capture flops missed hold at the fast corner by up to
0.092 ns in the scan modes, although the layout's own extraction showed
them met with the 0.15 ns margin. Six DSP output pads had an input slew of up
to 0.49 ns against their 0.2 ns limit. The ECO round (flow/eco.tcl) now runs
repair_design, puts a delay cell behind each front-end input pad and repairs
setup a few cells at a time before hold. The clocks check passed in se-2
(44 of 45 items, the last being the stale pending row).

In se-3 the front-end inputs met hold. The first flop of chain 5 then missed
hold at the fast corner by 0.048 ns from ``scan_in[5]`` in ``func``, the same
kind of pad-input path, and the repairs had neither touched the two macro
address paths nor the six pad slews. The ECO round now also delays the six
``scan_in`` inputs and repairs setup down to a margin of 0.15 ns; whole-run
results follow in signoff.rst. A buffer of its own before each output pad
(se-4, not kept) left 10 pads over the slew limit and setup at -0.33 ns,
because the legal places for those buffers lie inside the core, far from
the pads.

The ECO round's own timing had read no wires at all: the router's
extraction reaches the timer only through a SPEF, which the round never
wrote. With the SPEF written and read at both corners (se-5) the address
paths of macro 0 came within 0.003 ns, but the round's view of the ports was
now far from sign-off's. It counted the bond pad's metal into the clock
port (1.86 pF), read scan_out 3 ns short, and the earlier repairs had left
a chain of four large inverters in front of the 4 mA pads. Sign-off then
showed the status outputs 0.42 ns short of their 2 ns budget:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.41587 ns (at least 0),
        u_core.u_mbist.bist_active$_DFF_PN0_/Q to scan_out[0]; 6 of 41 endpoints miss

The round now leaves port paths to sign-off and repairs setup to a 0.3 ns
margin (se-6: every register path met). The status word gained a register
stage of its own, and a placement step puts every output pad's register
and the gates between beside its pad. In se-7 every mode meets setup and
hold at every corner, and the electrical check passes. Its only failures
were the two stale pending rows, since removed.

The six DSP pad inputs that failed at 0.49 ns against 0.2 ns in se-2 and
se-3 were held to limits of the kit's placeholder pad library, loaded for
the ring's corner cells. The pads' own Liberty allows 2.5 ns; the ring's
arc-less cells now have a view of their own (signoff/pad_ring_cells.lib).

3. Not checked
==============

Port skew and clock slew were judged in se-2 only. The typical corner is
judged by the sign-off alone; the layout repairs the slow and fast corners.

4. Port Timing by Interface
===========================

Run ports-1 times each interface of the chip on its own, on the final
database of layout route-5 (commit 4d3dad4). The check
(checks/port_timing.tcl) runs in the router's timer, one session for each
mode and corner, and reads the mode's SDC with the parasitics that the
sign-off run full-3 extracted from the same layout. Setup and recovery are
timed at the slow corner with its maximum RC, hold at the fast corner with
its minimum RC. Clocks are propagated and the analysis is on-chip variation,
as in the sign-off.

The port entries of the sign-off configuration are bounds on the drivers,
loads and port delays of the SDCs, and the mode SDCs already set them to
those values (sg13g2_buf_4 on every input, 10 pF on the DSP outputs, 0.5 pF
on ``scan_out``, the tester's delays in capture and shift). The check
therefore reads the SDCs as they stand. The constraints held by the timer
in each of the eight sessions, written back as SDC, equal those that full-3
timed for the same mode and corner, apart from units and rounding.

4.1 Results
-----------

Each row of the table below is the worst path from or to the ports of one
interface in one mode. A mode that times an interface but yields no path
fails the check, as does a path in a mode that the check does not list for
the interface, and a negative slack. The table was generated from the eight
logs by checks/port_table.py.

.. table:: Worst path of each interface, run ports-1 (ns)

   ===========  =======  ======  ============  ==========  ================  ==============================================================  ==================================================================
   Interface    Mode     Corner  Check         Slack (ns)  Window used (ns)  Startpoint                                                      Endpoint
   ===========  =======  ======  ============  ==========  ================  ==============================================================  ==================================================================
   fe_inputs    func     slow    setup         +4.914      -                 ``fe_data[7]``                                                  ``u_core.u_fe_capture.data_reg[7]$_DFF_PN0_/D``
   fe_inputs    func     fast    hold          +0.770      -                 ``fe_data[6]``                                                  ``u_core.u_fe_capture.data_reg[6]$_DFF_PN0_/D``
   fe_inputs    mbist    slow    setup         +4.914      -                 ``fe_data[7]``                                                  ``u_core.u_fe_capture.data_reg[7]$_DFF_PN0_/D``
   fe_inputs    mbist    fast    hold          +0.770      -                 ``fe_data[6]``                                                  ``u_core.u_fe_capture.data_reg[6]$_DFF_PN0_/D``
   fe_inputs    capture  slow    setup         +33.993     -                 ``fe_data[7]``                                                  ``u_core.u_fe_capture.data_reg[7]$_DFF_PN0_/D``
   fe_inputs    capture  fast    hold          +0.315      -                 ``fe_data[6]``                                                  ``u_core.u_fe_capture.data_reg[6]$_DFF_PN0_/D``
   fe_inputs    shift    slow    setup         +33.993     -                 ``fe_data[7]``                                                  ``u_core.u_fe_capture.data_reg[7]$_DFF_PN0_/D``
   fe_inputs    shift    fast    hold          +0.315      -                 ``fe_data[6]``                                                  ``u_core.u_fe_capture.data_reg[6]$_DFF_PN0_/D``
   dsp_ready    func     slow    setup         +7.249      -                 ``dsp_ready``                                                   ``u_core.u_dsp_port.dsp_data[1]$_DFFE_PN0P_/D``
   dsp_ready    func     fast    hold          +2.366      -                 ``dsp_ready``                                                   ``u_core.u_dsp_port.skid_count[1]$_DFFE_PN0P_/D``
   dsp_ready    mbist    slow    setup         +7.249      -                 ``dsp_ready``                                                   ``u_core.u_dsp_port.dsp_data[1]$_DFFE_PN0P_/D``
   dsp_ready    mbist    fast    hold          +2.366      -                 ``dsp_ready``                                                   ``u_core.u_dsp_port.skid_count[1]$_DFFE_PN0P_/D``
   dsp_ready    capture  slow    setup         +33.183     -                 ``dsp_ready``                                                   ``u_core.u_dsp_port.dsp_data[1]$_DFFE_PN0P_/D``
   dsp_ready    capture  fast    hold          +0.226      -                 ``dsp_ready``                                                   ``u_core.u_dsp_port.skid_count[1]$_DFFE_PN0P_/D``
   dsp_ready    shift    slow    setup         +33.183     -                 ``dsp_ready``                                                   ``u_core.u_dsp_port.dsp_data[1]$_DFFE_PN0P_/D``
   dsp_ready    shift    fast    hold          +0.226      -                 ``dsp_ready``                                                   ``u_core.u_dsp_port.skid_count[1]$_DFFE_PN0P_/D``
   dsp_outputs  func     slow    output setup  +5.106      7.694 of 14       ``u_core.u_dsp_port.dsp_data[19]$_DFFE_PN0P_/Q``                ``dsp_data[19]``
   dsp_outputs  func     fast    output hold   +2.261      -                 ``u_core.u_dsp_port.dsp_data[14]$_DFFE_PN0P_/Q``                ``dsp_data[14]``
   dsp_outputs  mbist    slow    output setup  +5.106      7.694 of 14       ``u_core.u_dsp_port.dsp_data[19]$_DFFE_PN0P_/Q``                ``dsp_data[19]``
   dsp_outputs  mbist    fast    output hold   +2.261      -                 ``u_core.u_dsp_port.dsp_data[14]$_DFFE_PN0P_/Q``                ``dsp_data[14]``
   dsp_outputs  capture  slow    output setup  +30.547     7.953 of 40       ``u_core.u_dsp_port.dsp_data[19]$_DFFE_PN0P_/Q``                ``dsp_data[19]``
   dsp_outputs  capture  fast    output hold   +2.387      -                 ``u_core.u_dsp_port.dsp_data[14]$_DFFE_PN0P_/Q``                ``dsp_data[14]``
   dsp_outputs  shift    slow    output setup  +30.547     7.953 of 40       ``u_core.u_dsp_port.dsp_data[19]$_DFFE_PN0P_/Q``                ``dsp_data[19]``
   dsp_outputs  shift    fast    output hold   +2.387      -                 ``u_core.u_dsp_port.dsp_data[14]$_DFFE_PN0P_/Q``                ``dsp_data[14]``
   status       func     slow    output setup  +0.860      -                 ``u_core.status_out[2]$_DFF_PN0_/Q``                            ``scan_out[2]``
   status       func     fast    output hold   +1.938      -                 ``u_core.status_out[1]$_DFF_PN0_/Q``                            ``scan_out[1]``
   status       mbist    slow    output setup  +0.860      -                 ``u_core.status_out[2]$_DFF_PN0_/Q``                            ``scan_out[2]``
   status       mbist    fast    output hold   +1.938      -                 ``u_core.status_out[1]$_DFF_PN0_/Q``                            ``scan_out[1]``
   scan_in      func     slow    setup         +1.286      -                 ``scan_in[4]``                                                  ``u_core.u_dsp_port.dsp_data[23]$_DFFE_PN0P_/SCD``
   scan_in      func     fast    hold          +0.431      -                 ``scan_in[5]``                                                  ``u_core.u_conceal.u_packer.of_data[33]$_DFFE_PN0P_/SCD``
   scan_in      mbist    slow    setup         +1.286      -                 ``scan_in[4]``                                                  ``u_core.u_dsp_port.dsp_data[23]$_DFFE_PN0P_/SCD``
   scan_in      mbist    fast    hold          +0.431      -                 ``scan_in[5]``                                                  ``u_core.u_conceal.u_packer.of_data[33]$_DFFE_PN0P_/SCD``
   scan_in      capture  slow    setup         +34.177     -                 ``scan_in[4]``                                                  ``u_core.u_dsp_port.dsp_data[23]$_DFFE_PN0P_/SCD``
   scan_in      capture  fast    hold          +0.574      -                 ``scan_in[5]``                                                  ``u_core.u_conceal.u_packer.of_data[33]$_DFFE_PN0P_/SCD``
   scan_in      shift    slow    setup         +34.177     -                 ``scan_in[4]``                                                  ``u_core.u_dsp_port.dsp_data[23]$_DFFE_PN0P_/SCD``
   scan_in      shift    fast    hold          +0.574      -                 ``scan_in[5]``                                                  ``u_core.u_conceal.u_packer.of_data[33]$_DFFE_PN0P_/SCD``
   scan_out     capture  slow    output setup  +29.323     -                 ``u_core.u_buf_ctrl.gen_macro[3].u_sram.rdata[2]$_DFF_PN0_/Q``  ``scan_out[5]``
   scan_out     capture  fast    output hold   +2.180      -                 ``u_core.u_outer_dec.u_check.omega_out[361]$_DFF_PN0_/Q``       ``scan_out[0]``
   scan_out     shift    slow    output setup  +29.323     -                 ``u_core.u_buf_ctrl.gen_macro[3].u_sram.rdata[2]$_DFF_PN0_/Q``  ``scan_out[5]``
   scan_out     shift    fast    output hold   +2.180      -                 ``u_core.u_outer_dec.u_check.omega_out[361]$_DFF_PN0_/Q``       ``scan_out[0]``
   scan_en      capture  slow    setup         +3.281      -                 ``scan_en``                                                     ``u_core.u_outer_dec.u_chien.omega_term[1012]$_DFF_PN0_/SCE``
   scan_en      capture  fast    hold          +0.460      -                 ``scan_en``                                                     ``u_core.u_outer_dec.u_ring.slot[4][242]$_DFF_PN0_/SCE``
   rst_n        func     slow    recovery      +6.024      -                 ``rst_n``                                                       ``u_core.u_dsp_reset_sync.u_release.stage1_reg$_DFF_PN0_/RESET_B``
   rst_n        mbist    slow    recovery      +6.024      -                 ``rst_n``                                                       ``u_core.u_dsp_reset_sync.u_release.stage1_reg$_DFF_PN0_/RESET_B``
   rst_n        capture  slow    recovery      +17.769     -                 ``rst_n``                                                       ``u_core.u_outer_dec.u_chien.sigma_term[512]$_DFF_PN0_/RESET_B``
   rst_n        shift    slow    recovery      +17.769     -                 ``rst_n``                                                       ``u_core.u_outer_dec.u_chien.sigma_term[512]$_DFF_PN0_/RESET_B``
   dsp_rst_n    func     slow    recovery      +7.566      -                 ``dsp_rst_n``                                                   ``u_core.u_dsp_reset_sync.u_release.stage1_reg$_DFF_PN0_/RESET_B``
   dsp_rst_n    mbist    slow    recovery      +7.566      -                 ``dsp_rst_n``                                                   ``u_core.u_dsp_reset_sync.u_release.stage1_reg$_DFF_PN0_/RESET_B``
   dsp_rst_n    capture  slow    recovery      +20.952     -                 ``dsp_rst_n``                                                   ``u_core.u_dsp_port.dsp_data[31]$_DFFE_PN0P_/RESET_B``
   dsp_rst_n    shift    slow    recovery      +20.952     -                 ``dsp_rst_n``                                                   ``u_core.u_dsp_port.dsp_data[31]$_DFFE_PN0P_/RESET_B``
   ===========  =======  ======  ============  ==========  ================  ==============================================================  ==================================================================

Every interface is met in every mode that times it. The closest are the
status outputs on ``scan_out`` (0.860 ns at the slow corner, behind the
4 mA pad) and the hold of ``dsp_ready`` and the front-end inputs in the
scan modes, where the tester holds them 0 ns (0.226 and 0.315 ns).

The DSP outputs use 7.694 ns of the 14 ns window at the slow corner, from
the edge at the ``dsp_clk`` pad to the loaded ``dsp_data[19]`` pad, which
leaves 5.106 ns after the 1.2 ns clock uncertainty. The clock reaches the
output register 1.954 ns after the edge, the register takes 0.918 ns and
the 30 mA pad into 10 pF takes 4.822 ns. In capture and shift the tester strobes
the same outputs on ``scan_clk_c`` 10 ns before the next edge, which leaves
a 40 ns window. route-5 was built with the 30 mA pads. The DSP outputs have
since moved to 16 mA pads (commit c9c9a8d), so these figures change with
the next layout.

Two bounds on the pad resets are not in the table. The SDCs set a false
path for hold from ``rst_n`` and ``dsp_rst_n``, so no removal check is
timed. Their max-delay bound also ends at the bypass input of each reset
synchronizer (``u_bypass/A1``), which test_mode cuts off by case analysis in
func and mbist, so no clock captures there. The check skips such ends
(full-3 lists the worst at 5.839 ns from ``rst_n``).

4.2 Agreement with the sign-off
-------------------------------

full-3 records the worst path to each endpoint. Where that path starts at
the same port or register as a row above (44 of the 50 rows), the two slacks
differ by at most 0.003 ns. A sample of them is compared below.

.. table:: Port slacks of ports-1 and full-3 on route-5 (ns)

   ===========  =======  ======  ==================================================================  =======  =======
   Interface    Mode     Corner  Endpoint                                                            ports-1  full-3
   ===========  =======  ======  ==================================================================  =======  =======
   dsp_outputs  func     slow    ``dsp_data[19]``                                                    +5.106   +5.106
   dsp_outputs  func     fast    ``dsp_data[14]``                                                    +2.261   +2.260
   fe_inputs    func     slow    ``u_core.u_fe_capture.data_reg[7]$_DFF_PN0_/D``                     +4.914   +4.913
   dsp_ready    func     slow    ``u_core.u_dsp_port.dsp_data[1]$_DFFE_PN0P_/D``                     +7.249   +7.250
   dsp_ready    capture  fast    ``u_core.u_dsp_port.skid_count[1]$_DFFE_PN0P_/D``                   +0.226   +0.226
   status       func     slow    ``scan_out[2]``                                                     +0.860   +0.857
   scan_in      func     fast    ``u_core.u_conceal.u_packer.of_data[33]$_DFFE_PN0P_/SCD``           +0.431   +0.431
   scan_en      capture  slow    ``u_core.u_outer_dec.u_chien.omega_term[1012]$_DFF_PN0_/SCE``       +3.281   +3.281
   scan_out     shift    slow    ``scan_out[5]``                                                     +29.323  +29.320
   rst_n        func     slow    ``u_core.u_dsp_reset_sync.u_release.stage1_reg$_DFF_PN0_/RESET_B``  +6.024   +6.025
   ===========  =======  ======  ==================================================================  =======  =======

For the other six rows full-3's worst path to the same endpoint starts
elsewhere, so it holds no figure for the port's own path. ``rst_n`` reaches
the registers of the ``dsp_rst_n`` rows later than ``dsp_rst_n`` does
(full-3: 6.025 ns in func and mbist, 19.410 ns in capture and shift), and
the hold of ``skid_count[1]`` in func and mbist is set by the counter's own
feedback (0.300 ns).

4.3 Failures and limits
-----------------------

The first version of the check listed the front-end inputs and
``dsp_ready`` as untimed in shift and failed there, because the scan flops
keep the checks on their data pins with scan_en high. On bad inputs the
check fails: a missing mode SDC, a func SDC without the DSP output delays
("dsp_outputs has no timed path in func (max)") and a port pattern that
matches nothing (``dsp_tags[*]``) each ended with exit status 1, and the
formatter refused the failed log.

The typical corner, hold at the slow corner and setup at the fast corner
were not timed. The timer finds 70 nets without parasitics in full-3's
SPEF, the port nets from the bond pads among them; the sign-off reads the
same file. The clock ports, test_mode and bist_en are not timed as
interfaces.
