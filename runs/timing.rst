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
   ======  ======  ==========  ==========  =============  =============

The figure in brackets is the number of failing endpoints.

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

3. Not checked
==============

Port skew and clock slew were judged in se-2 only. The typical corner is
judged by the sign-off alone; the layout repairs the slow and fast corners.
