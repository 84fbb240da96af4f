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
   ======  ======  ==========  ==========  =============  =============

The figure in brackets is the number of failing endpoints. se-5 and se-6
judge the full-1 layout with a new ECO round, se-7 the layout route-4
(commit 0bfe248), which was built from the sources with all of the fixes
below, and se-8 the layout route-5 (commit 4d3dad4), whose back-to-back
macros stand 2.4 um apart. There the worst setup path in func moved from
macro 0's address (+0.073 ns) to macro 6's (+0.715 ns); the exceptions check
passed too.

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
