.. ----------------------------------------------------------------------------
.. signoff.rst   Whole sign-off run on the chip GDS
.. ----------------------------------------------------------------------------

===============================
Whole Sign-off on the Chip GDS
===============================

1. Run
======

``signoff run signoff/mantis_chip.toml --out build/signoff/full`` judged the
layout that ``make gds`` built: the ECO round with delay cells behind the
front-end and chain inputs, the flow's GDS merge, the kit's seal ring and
the metal and active fill of flow/chip_gds.py. The run was stopped by the
kernel for want of memory after 20 minutes (16 GB in the sign-off process,
with a second timing run beside it), while the decks, routing trace and
extraction were running. Its judged checks are listed below.

.. table:: Checks judged before the run stopped

   ==============================================  ============================================
   Result                                          Checks
   ==============================================  ============================================
   pass                                            lock, design, size, bench, coverage, sdc,
                                                   constrained, exceptions
   pass, pending row stale                         placement, antenna, grid, equiv, parasitics,
                                                   corners, macros, clocks, power
   fail                                            structure, crossings, slack, electrical
   not reached                                     rtl, gatesim, routing, ir, drc, lvs
   ==============================================  ============================================

2. Failures
===========

The report's lines are quoted below.

::

   fail setup/func/slow_1p08V_125C: -0.064611 ns, u_core.u_outer_dec.issue_b[6]$_DFFE_PN0P_/Q
        to u_core.u_buf_ctrl.gen_macro[0].u_sram.u_macro/A_ADDR[8]; 2 of 29376 endpoints miss
   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_pad_dsp_valid.u_pad/c2p 0.4913 ns (at most 0.2)
   fail latch: 2 latches not listed under [[allow]]: scan_lockup_0_0, scan_lockup_4_1
   fail unlisted/capture: 146891 crossings with no [[crossing]] entry

Hold is met in every mode at every corner. The setup misses are the price of
the early macro clock on macro 0's address pins, which the layout's own
extraction does not show. The slew misses come from DSP port flops that
drive their pad and their own logic directly. The lockup latches are now
listed under ``[[allow]]``. In capture the layout's moves of clock units
between the three group muxes turn functional paths into crossings between
the scan clocks, which no entry covers.

3. Not checked
==============

DRC with density, LVS, the routing trace, static drop, the RTL comparison and
gate-level simulation were not reached. The main rules alone now run
(``extra_rules = false``). The fill script reports its share of each layer:
with the existing metal Metal2 comes to about 30% of the die, under the 35%
global minimum, so M2Fil and M2.j are expected to fail.
