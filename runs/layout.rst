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
