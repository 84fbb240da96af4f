.. ----------------------------------------------------------------------------
.. design_review.rst   Plan review findings and their coverage
.. ----------------------------------------------------------------------------

========================
Mantis-ECC Design Review
========================

1. Scope
========

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it: pad and area counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second review of the plan added cases D1 to D3,
and a review of the release 1.2 plan added cases E1 to E5 (section 5).
The review confirmed the pad count and sides, the core size at 54%, the band
heights, the buffer address map, the MBIST length, the static
drop limit and hold across the staggered scan groups. It worked the ring on
the planned die of about 3.3 mm, which was estimated from 31,000 cells. The
die is now 3,652 um square, sized at 54% from the 92,000 cells that synthesis
gives (Mantis-ECC Design Specification, section 7.1), and the pad count and
sides hold on it unchanged.

2. Findings
===========

Each finding is listed below with its failing case, its severity, the fix now
in the specification and the test or run that covers it. Bench runs are the
plusargs runs of the top-level testbench (``+test=NAME``).

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A registered dsp_ready acts on the previous edge's ready: with ready high at two edges and low at the next, one word is sent twice and the next is lost
     - dsp_ready runs from its pad to the output registers' load enables and the skid select in the same cycle
     - bench ready_toggle; setup and hold of the ready path in func at both corners
   * - R2
     - high
     - No output pad's Liberty limit admits 10 pF (30 mA: 2.63 pF and 2.5 ns at slow), so every DSP output fails capacitance and slew
     - output pads with tables to 15 pF (16 mA since finding L2), each loaded pad pin listed as a board load and held to the pad tables' range
     - sign-off electrical and slack in func and mbist at every corner, passing on layout route-4 in runs se-7 and full-2
   * - R3
     - medium
     - The plan's grid directions contradict the kit, so the turned macros' Metal4 supply pins get no via
     - kit directions; vertical TopMetal1 straps cross the macro pins over the bands
     - flow through global placement (unconnected supply fails, CI); sign-off macros, grid and ir, passing on layout route-4 in run full-2
   * - R4
     - high
     - One configuration served two blocks in flight: a packet for DSD after a 16-bit block changed the earlier block's format during its readout
     - per-buffer descriptor takes the configuration at the block's first byte; sample assembly on the window's write side; a run ends at a change of descriptor
     - bench formats
   * - R5
     - high
     - A macro has 350 signal pins on one edge, 143 of them BIST; a 120 um channel offers 500 tracks for 700 pins
     - local BIST data in each wrapper (about 20 BIST nets per channel); channels of 180 um and 100 um, east strip of 350 um
     - global route runs grt-1 and grt-2 in the routing record (12 edges over the adjusted capacity, all with room), detailed route with no violation in runs route-3 and route-4, sign-off routing in run full-2
   * - R6
     - high
     - A sector's EDC result came after its bytes had left, so about 240 words of a failed sector went untagged
     - EDC pass one sector ahead of the output pass; the sector bit is set before the sector's first byte enters the window
     - bench edc (failures in sectors 0, 15 and two adjacent sectors)
   * - R7
     - medium
     - A single-port window and a one-row outer pass left 2% of the block budget
     - two-port window; outer pass folds two rows a cycle (estimate 35,700 cycles)
     - bench workload, figure block_cycles against 40,000
   * - R8
     - low
     - At 16 lanes a row's two words share a macro, so the outer pass is no faster than at 8 lanes
     - at 16 lanes, lanes 8 to 15 run one row behind
     - outer-pass cycle count at 8 and 16 lanes in the unit figures of the cell-count record
   * - R9
     - low
     - Flags reach the DSP per word, so a DSD word with one flagged byte is tagged whole
     - none in the pins; a word is tagged when any byte is flagged, and the interface specification says why
     - bench passthrough
   * - R10
     - medium
     - A chain leaving its group's clock loses or adds a bit at the 33.3 ns stagger
     - whole fe_clk side in group a, every flop in exactly one group, no chain leaves its group, lockup latches only within one scan clock
     - the own scan shift simulation through all six chains, passing on the final netlist of layout route-4; the chain table of that layout (scan chain table); sign-off structure with the two lockup latches listed, run full-2
   * - R11
     - medium
     - A reset carried across a FIFO cleared the far side's pointer while the skid stage kept running
     - the carried reset clears every far-side flop fed by the FIFO's flags; see also D2
     - bench resets (each reset alone and both, at every phase offset, access after release)
   * - R12
     - medium
     - Groups fixed by unit cannot be balanced: outer_dec grows from about 3,000 to 5,000 flops with its lanes
     - groups drawn by location and balanced by flop count after placement
     - the scan stitching script and the floorplan check fail outside 5% of the mean and 2% of the longest chain (CI run ci-1: three groups of 4,508 flops; layout route-4: three groups of 4,510 flops, six chains of 2,255)
   * - R13
     - medium
     - The SRAM read path leaves about 1.0 ns, and the macros' 1.0 ns input hold needs about 1,400 delay cells
     - every macro clocked about 0.7 ns ahead of its flops
     - clock-tree run cts-3 (macros clocked 0.53 to 0.83 ns ahead of their leaves); setup and hold at every macro pin in func and mbist and the clocks check, passing in run full-2; the own hold-buffer area check on layout route-4 (2.29% of cell area)
   * - D1
     - high
     - The EDC rule flagged whole sectors: a few isolated row-and-column flags also fail the EDC, so all 2,048 bytes were muted instead of interpolating a few samples
     - whole-sector flags only when the EDC fails and the row and column rule flags no byte of the sector
     - bench workload (isolated flags interpolated in sectors that fail EDC); bench edc
   * - D2
     - high
     - dsp_rst_n cleared the window writer's state asynchronously while buffer control and the macros kept running, so ownership could settle wrongly
     - the core synchronizes the DSP side's state and clears readout, concealment and the FIFO write side synchronously, releasing the buffer in the same step
     - bench resets (dsp_rst_n alone in mid-block)
   * - D3
     - medium
     - Sample alignment across sectors and lost blocks was undefined: 18-byte frames split at sector and block boundaries, and a lost block shifted later samples
     - phase recomputed at every sector from its sector number; samples cut by a block boundary are fragments, muted when flagged
     - bench formats (24-bit six-channel frames split at sector and block boundaries); bench cut_short

3. Findings on the layout
=========================

The layout of route-5 was reviewed for what the sign-off command does not
see. The findings are listed below with their case, fix and covering run.

.. list-table:: Findings on the layout
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - medium
     - Long channel routes into the macros' inputs, and the nets from their outputs to the gates they drive, are judged only by the antenna values of the macro views, and the kit's deck takes any driver as a diode even where only a higher metal joins it, so a wire joined too late passes both
     - The kit's views of both macros carry gate area on every input and diffusion area on every output, so the router's repair after global routing protects these nets (eight repairs on route-5) and no diode is added. A strict copy of the kit's deck, in which a diode counts only where it joins at or below the layer, is an own check of make signoff (check-antenna)
     - run antenna-1 (route-5: no marker in 31 rules; the test layout with a diode joined through Metal3 fails the strict deck and passes the kit's); check-antenna in the closure run own-2 (route-7: no marker)
   * - L2
     - high
     - The 35 DSP outputs on 30 mA pads switch together into 10 pF on two IOVDD and two IOVSS pads, and the sign-off does not see that current. At an assumed 5 nH a supply lead a quiet line reaches 1.22 V at the fast corner (0.88 V typical), over the DSP's 0.8 V input low level, and the ring swings by about 1.3 V
     - 16 mA pads, the weakest that keep setup (+4.16 ns at the DSP's levels, slow) and hold (+2.03 ns, fast) with their margins. The quiet line falls to 0.91 V (fast) and settles within 11 ns, long before the DSP samples. The ring's two pairs still exceed the 0.33 V bounce margin, which stays open (signoff/pending, dsp_bounce) with the board and package conditions in the integration notes
     - run dsp-1 (checks/dsp_drive.tcl at slow, typical and fast with each pad on route-5, and a circuit simulation of one pad with the shared supply inductance); check-port-timing in the closure run own-2 (route-7: 7.809 ns of 14 used, setup +4.991 ns, hold +2.297 ns)

4. Findings in simulation
=========================

Simulation of the RTL outside the bench's plan found the case below. It is
listed with its cause, the fix of release 1.2 and the runs that show the case
and cover the fix.

.. list-table:: Findings in simulation
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - medium
     - A march started during a block's outer pass on buffer 0. buf_ctrl frees both buffers and withholds every grant, and ingest, readout, concealment and out_fifo are cleared, but outer_dec keeps its phase, group counter and patch state and resumes the job when ``bist_en`` falls. If the next block has been placed in that buffer by then, the old job overwrites its rows and marks columns failed. The busy bit reads 0 meanwhile
     - Fixed in release 1.2, an ECO of release 1.1's layout. Releases 1.0 and 1.1 required the decoder to be idle when a march starts. In release 1.2 each decoder has its own clear register beside it, loaded from the synchronized ``bist_en``, which holds inner_dec and outer_dec idle with no request, launch or strobe from the second march cycle, so a march may start at any time. The blocks in flight are dropped and reported (E1)
     - run bist-1 (a copy of the bench with a march at chosen points of a stream). Idle, ingest, readout, pass 2 and buffer 1 passed. Marches 500 to 3,500 cycles into the outer pass of buffer 0, with the next block sent 200 cycles after ``bist_en`` fell, gave 1 to 53 wrong words, and none with that block 5,000 cycles later. A copy of outer_dec cleared during the march passed every case. The fix is covered by the bench's march parts in the mbist run, with the RTL's assertions that both decoders are idle with no request, strobe or launch one cycle after ``bist_active`` rises and one cycle after it falls. In run march-1 the outer-pass part failed on release 1.1's RTL by its output and passed on release 1.2's. The ECO layout eco-5 was proved equivalent to release 1.2's synthesized netlist by the equivalence checker, and the sign-off's equiv check leaves five unchanged Galois-field registers undecided (a tool item of the pending list, run full-8)

5. Findings on the release 1.2 plan
===================================

The plan of release 1.2 was reviewed against the requirements and the
released design for faults at mode changes, limits and errors. The findings
are listed below with their case, fix and covering check.

.. list-table:: Findings on the release 1.2 plan
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - Block A is 1,000 cycles into its outer pass, a march runs and block C arrives 200 cycles after ``bist_en`` falls. A is dropped, but status bit 2 stays 0 and C's first header has discontinuity bit 4 at 0, because the lost-block state was set only by a readout abort during a read, and the march ends the read on the same edge
     - buf_ctrl sets its lost-block state when ``bist_active`` rises while a buffer is not free or the window holds words. The interface specification says so and drops its idle-decoder rule. Words that have already left the window (out_fifo and the DSP port's skid stage) are not covered, so a march with both buffers free and the window empty cuts the end of the last block without the report
     - every march part of the bench's mbist run checks status bit 2 and discontinuity bit 4. In run march-1 the outer-pass and pass-2 parts failed on release 1.1's RTL by a missing block-lost report, and every part passed on release 1.2's. The idle part checks that a march on an idle chip reports nothing
   * - E2
     - medium
     - Marches during ingest, pass 2, readout and on buffer 1 already pass on release 1.1, and only a march 500 to 3,500 cycles into buffer 0's outer pass gives wrong words. A resumed inner job touches only rows that are rewritten, so a missing inner clear shows at no output and its mutants survive
     - only the outer-pass march on buffer 0 must fail on release 1.1 by its output. Every march asserts, one cycle after ``bist_active`` rises and one cycle after it falls, that both decoders are idle with no request, strobe or launch
     - run march-1: on release 1.1's RTL the assertions failed in every part with a block in flight (the arrival and idle parts start with both decoders idle and cannot fail so), and only the outer-pass part failed by its output. The mutation check drops assertions, so a mutant of the inner clear survived the default draw (mut-13) until the early march part made its effect reach an output (mut-16)
   * - E3
     - high
     - The clear cones hang about a hundred loads on the ``bist_active`` net, which already feeds a repaired tree to eleven macros, and some copied cones carry unsized grant logic, so slew, capacitance and fanout fail and slow-corner setup is at risk
     - each decoder's clear comes from its own register beside it. The patched layout gets electrical repair and setup and hold repair with the unchanged cells locked before the incremental route
     - the sign-off's electrical, slack and frozen checks on eco-5 passed (runs so-eco-2 and full-8), with 243 swept and 14 resized and moved cells listed as exceptions. The release 1.2 layout eco-14 passed the electrical, slack and equiv checks (run so-eco-14), with 311 swept and 4 resized and moved cells listed
   * - E4
     - medium
     - Gating the decoders' requests with ``bist_active`` in the first march cycle changes the buffer macros' functional inputs (A_ADDR, A_WEN, A_REN, A_DIN, A_BM) outside the copied register cones, which equiv and rtl compare
     - the registered clear idles the requests and strobes from the second march cycle, and the first cycle is covered by the inverted march flag already in the grants and macro enables. Every compare point whose logic changed, macro inputs included, has its cone copied
     - the changed-point search of eco-5 found no macro input or clock-gate enable changed, and the layout was proved equivalent to the new netlist; the sign-off's equiv and rtl checks on eco-5 ran in full-8. On eco-14 the equivalence checker proves the layout equal to the new netlist and to the RTL (runs eco-14 and eco-rtl-2), and the sign-off's equiv check passes (so-eco-14)
   * - E5
     - medium
     - The DSP holds ``dsp_ready`` low on a shown word and a march starts during readout. Two dsp_clk edges after the core side goes down, dsp_port drops ``dsp_valid`` without a transfer, which the interface forbids
     - dsp_port never withdraws a shown word. The stream stops after the DSP takes it, and the lost block is reported as in E1
     - the readout march of the bench's mbist run, which holds ``dsp_ready`` low and checks that ``dsp_valid`` never falls without a transfer. In run march-1 it failed on release 1.1's RTL (the held word withdrawn) and passed on release 1.2's
