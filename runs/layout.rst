.. ----------------------------------------------------------------------------
.. layout.rst   Clock tree, global and detailed routing runs
.. ----------------------------------------------------------------------------

=============================
Clock Tree and Routing Runs
=============================

1. Runs
=======

The runs took the placed database through the clock tree with the early
macro branches, repair at the slow and fast corners, global routing, decaps,
detailed routing, fill cells and the ECO round. Each run below changed one
setting or script, and all ran on 8 threads from the same netlist (about
92,000 cells, 13,524 flops).

.. table:: Runs from the clock tree to the routed database

   ========  ==========================================  ==================================================
   Run       Change                                      Result
   ========  ==========================================  ==================================================
   cts-1     CTS_BUF_DISTANCE 100, cluster size 8        55 levels, latency 4.13 to 4.27 ns, WNS -2.34 ns
   cts-2     no buffer distance                          14 levels, latency 2.89 to 3.02 ns, skew 131 ps
   cts-3     early macro branches                        macros 0.53 to 0.83 ns ahead of their leaves
   grt-1     layer adjustments 0.65, 0.5, 0.15, 0.15     1,036 tracks over on 922 gcell edges, 485 left
   grt-2     adjustments 0.3, 0.3, 0.1, 0.1              12 edges over the adjusted capacity, all with room
   route-1   macro columns off the 5 nm grid             DRT-0073, 1,400 macro pins without access
   route-2   columns on the site grid, 0.02 um apart     6,224 Metal2 and Metal4 spacing markers
   route-3   back-to-back columns one site apart         0 violations after 14 rounds, 19 to 60 s
   ========  ==========================================  ==================================================

2. Diagnosis and fixes
======================

A buffer distance of 100 um (stretched to 151 um by the tree builder) made
the core_clk tree 55 levels deep, since every gated branch was padded to
the longest one. Without it the tree builder spaces its own buffers, and
the latency dropped by 1.2 ns. What remains is 1.0 ns from the pad to the
three group muxes and 1.5 ns below them.

The worst path after cts-1 ran from the last flop of chain 5 through its
scan tap to ``scan_out[5]`` in the functional mode. The mapped output mux
hides the test_mode select from the case analysis, so the chain ends are
now false paths to ``scan_out`` in ``func`` and ``mbist`` (ports_func.tcl).

The macros get their lead by a branch of their own: a tail buffer beside
the macro's clock pins and a head buffer on the lowest tree net from which
the macro is clocked 0.7 ns before its leaf (flow/macro_clock.tcl). On the
estimated wires the read path of macro 4 went from +1.02 ns to +1.45 ns.
Heads that drove every macro from the mux net slowed the whole group b tree
by 0.2 ns, so a head now takes at most three tails.

At grt-1 the overflow sat in the middle band at (1460, 1335) to (1745, 1440)
um, where the channels' buses meet the decoder logic. The plain-block
adjustments took 65% of Metal2, which carries most of the buses there. The
adjustments are now set again at global route (PRE_GLOBAL_ROUTE_TCL),
because those of the floorplan travel in the database.

Macro columns 3 and 4 stood at x = 2066.919 and 2403.379 um, off the
manufacturing grid, which left their pins without router access. Snapped
to the site grid, columns 1 and 2 (and 3 and 4), which stand back to back,
came 0.02 um apart, and their edge metal broke the spacing rules. They are
now at least one site apart (flow/macro_place.tcl).

3. Not checked
==============

The congestion picture shows cells only: the router's congestion map cannot
be drawn from a DEF. The overflow positions come from the report. The
tracks on the cells' grid (0.48 by 0.42 um) were left out, because macro
access failed with both those and the platform's tracks, and the cause was
found only later.

4. Layout from the current RTL
==============================

Release 1.3 builds its layout from the sources again, with the floorplan,
pad ring, die and settings of route-7. The runs below went from synthesis
to the final database on 8 threads in 2.5 to 3.3 minutes each, and each
was judged by the sign-off's slack and electrical checks.

.. table:: Layout runs from the current RTL

   ========  ===========================================  ====================================================
   Run       Change                                       Result (slack and electrical check)
   ========  ===========================================  ====================================================
   route-8   release 1.2's RTL, chain ends timed on the   setup -0.423 ns in func and mbist, scan_in[4] to a
             scan clocks in flow.sdc (se-11)              DSP port flop; hold +0.162 ns
   route-9   hold delay only behind pads that need it,    setup +0.595 ns, hold +0.155 ns
             the DSP-reset mends (se-12)
   route-10  every RTL mend: 100,949 cells, 15,883 flops  setup +0.462 ns, hold +0.141 ns; die 3,719 um
             (se-13)
   route-11  concealment hold at a block's start; the     setup +0.535 ns, hold +0.161 ns
             outline fixed again (se-14)
   ========  ===========================================  ====================================================

The setup miss of route-8 was a chain input. Chain 4 starts at a DSP port
flop, whose path from ``scan_in[4]`` carries the hold buffers that the
scan clock's tree needs in shift, and the routed round's ECO had put one
more delay cell (1.2 ns at the slow corner) behind every input pad,
blind to setup, which broke the input's one-cycle bound in func:

.. code-block:: text

   2.0000    2.0000 v input external delay
   1.1522    4.1911 v fe_hold_delay30148/X (sg13g2_dlygate4sd3_1)
   ...       9.5972 v u_core.u_dsp_port.dsp_data[23]$_DFFE_PN0P_/SCD
   9.5230    9.5230   max_delay
                     -0.4231   slack (VIOLATED)

The cell now goes only behind a pad whose path has at most 0.5 ns of hold
slack in the routed round (flow/eco.tcl); on route-9 three chain pads
were left without it. The mends of release 1.3 add 9,142 cells, mostly
the concealment prefetch (48 entries of 32 bits) and the stores of
ingest. On route-10 the sign-off's size, placement, structure, equivalence,
crossings, macros, exceptions, clocks, constrained, sdc and rtl checks
passed (part-1), rtl in 47 minutes beside other runs. Its figures showed a
die of 13,831,000 um2, because the core was still sized from each netlist
at 54%. The outline is fixed again at release 1.2's die of 3,652 um and
core of 2,911.2 by 2,910.6 um (flow/size_core.tcl), which the netlist of
release 1.3 fills to 56.5%. route-11 routed with 0 violations and 21
gcell edges over the adjusted capacity, all with free tracks, and the flow
took 3.2 minutes to the final database.

