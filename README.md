# Mantis-ECC

Mantis-ECC is a DVD-Audio and SACD error-correction and concealment decoder
in IHP SG13G2. A disc front end sends Reed-Solomon product blocks of 208 rows
by 182 bytes with an erasure hint on every byte. The chip corrects each block
with its inner RS(182,172) and outer RS(208,192) codes, restores sector order,
descrambles, checks each sector's EDC, conceals flagged linear-PCM samples and
streams the payload to the audio DSP over a 32-bit valid/ready port. It runs
at 105 MHz with eleven SRAM macros inside an 86-pad ring.

![Layout eco-14, release 1.2: pads, bond pads, SRAM macros, standard cells and power grid](doc/layout.png)

The specification is in `doc/` (design specification, interface
specification, design review, integration notes with the pad table, scan
chain table, power and static drop). Tool versions and which tool runs each
step are in `tools/README.rst`.

## RTL freeze

The RTL was frozen at commit 77f21fe (a register stage for the status word
beside the `scan_out` pads, from the output budget miss of run se-6). Since
then an RTL change needs a reason from a report, a review or a failing test,
named in its commit message. One change followed: commit c9c9a8d drives the
35 DSP outputs with 16 mA pads instead of 30 mA, from the review of the
output drive (finding L2 of the design review, run dsp-1). CI runs the
coverage check with the testbench.

Release 1.2 changes the RTL for design review finding F1 and for findings
E1 and E5 of the review of its plan. Commits 9024c3c and 491995d clear both
decoders from the second cycle of a memory BIST march, report the dropped
block by status bit 2 and the next header's discontinuity bit, and keep a
word shown at the DSP port until it is taken. Commit 3c13544 adds the march
assertions, which only simulation reads. The change is made on release
1.1's routed layout as a functional ECO (`runs/eco.rst`), and
`release_1_1/rtl` keeps release 1.1's versions of the changed files, from
which the start of the ECO is rebuilt.

## Targets and results

Each figure names the run and the commit it comes from. Runs are listed in
`runs/runs.csv` and described in `runs/`. Release 1.2's figures come from
its release run from a clean checkout of commit d91beb3: the whole
sign-off of the ECO layout eco-14 (run full-10), the project's own checks
on it (own-7) and its hand-off views (handoff-7), in `runs/release.rst`.
Release 1.1's figures come from its release run (full-6, own-4 and
handoff-4 at commit 6b1fb7b).
`runs/eco.rst` compares the two releases check by check.

| Target | Limit | Release 1.2 (d91beb3), eco-14 | Release 1.1 (6b1fb7b), route-7 |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | OPEN: 28 checks pass; rtl and routing open on tool rows (see Status) (full-10) | OPEN: 28 checks pass, routing open on a tool finding (full-6) |
| core_clk setup, slow corner, func and mbist | 105 MHz, WNS >= 0 | +0.076 ns (full-10) | +0.249 ns (full-6) |
| Setup in capture and shift | WNS >= 0 | +1.572 ns, +5.674 ns (full-10) | +1.574 ns, +5.697 ns (full-6) |
| Hold, every mode and corner | >= 0 | +0.152 ns (full-10) | +0.162 ns (full-6) |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass (full-10) | pass (full-6) |
| Frozen against release 1.1 | ports, pins, pin order, outline, placement | pass: 963 cells added, 311 removed, 20 resized, 4 moved, 3,097 nets rerouted (full-10) | not applicable |
| Equivalence with the synthesized netlist | proved | pass, 13,533 of 13,533 next states (full-10) | pass (full-6) |
| RTL against the final netlist, gate-level simulation | pass | gate-level simulation passes 24 of 24 runs on both netlists (full-10); the rtl check is open on a tool row: it leaves one readout flag register without a partner under its two names and fails the 3 registers and 62 macro inputs behind it, in the whole run (full-10) and alone (so-rtl-6); the equivalence checker proves the layout equal to the RTL (eco-rtl-2, and in CI) | pass (full-6) |
| Clock trees, func, slow corner | macros about 0.7 ns early | core_clk 2.61 to 2.97 ns from its pad, skew 0.367 ns, macros 0.69 to 1.11 ns ahead (own-7) | 2.61 to 2.97 ns, skew 0.363 ns, macros 0.69 to 1.11 ns ahead (own-4) |
| DRC with the kit's density rules, LVS | clean | pass, 0 markers outside the kit's black boxes; LVS 428,423 instances and 116,311 nets (full-10) | pass (full-6) |
| DRC with the kit's extra rules | clean | no verdict on release 1.2: two runs stopped unfinished (drc-5, drc-6) | pass, 0 markers in 863 rules (drc-4) |
| Antennas, sign-off check | no violation | pass (full-10) | pass (full-6) |
| Antennas, strict copy of the kit's deck | no marker | 0 markers in 31 rules (own-7) | 0 markers in 31 rules (own-4) |
| Power and static drop | 2% at 1.25 x the heavier power | 0.51% VDD, 0.31% VSS own (shift at 1.25 x 38.2 mW and workload windows, own-7); sign-off 0.23% at 36.3 mW, the workload's 45.4 mW without the pads' 9.1 mW (full-10) | 0.51% VDD, 0.31% VSS own; sign-off 0.24% at 36.2 mW without the pads (own-4, full-6) |
| Block budget (`bench_block_cycles`) | 40,000 cycles | 38,820 (full-10) | 38,820 (full-6) |
| MBIST length | about 10,300 cycles | 10,248 (full-10) | 10,248 (full-6, own-4) |
| RTL coverage | 90% of lines and branches | 99.8%, 99.0% (full-10) | 99.8%, 98.9% (full-6) |
| Mutants caught, default draw | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (full-10) | 27 of 30, 20 of 20 (full-6) |
| Mutants caught, draws of seeds 2 and 3 | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20; 26 of 30, 20 of 20 (mut-14, mut-15) | 30 of 30, 20 of 20; 26 of 30, 20 of 20 (mut-10, mut-11) |
| March parts on both releases | 1.1 fails, 1.2 passes | march-1: on 1.1 the outer part fails by output and every part with a block in flight by assertion; all seven pass on 1.2 | not applicable |
| Standard cells | 184,000 | 91,807, the sign-off's synth_cells figure (13,533 flops) (full-10) | 91,850 (13,530 flops) (full-6) |
| Die area, utilization at the floorplan | 13,340,000 um2, 54% | 13,337,104 um2, 54.0% (own-7) | the same (full-6, own-4) |
| Scan groups and chains | groups within 5%, chains within 2% | 4,511, 4,512, 4,510 flops; chains of 2,255 to 2,257 (own-7) | 3 x 4,510; 6 x 2,255 (own-4) |
| Scan shift, MBIST, four-state reset on the final netlist | pass | pass (own-7) | pass (own-4) |
| Hold buffers | under 8% of cell area | 3.62% (own-7) | 3.63% (own-4) |
| Routing | no violation, signals on Metal1 to Metal5 | 0 violations; no signal wire above Metal5 (top-layer own check) (full-10, own-7) | 0 violations; no signal wire above Metal5 (full-6, own-4) |
| Hand-off views read back | Liberty arcs within 1% of flat timing | 720 values within 0.262% (handoff-7) | 720 values within 0.262% (handoff-4) |
| DSP output bounce (own margin) | 0.33 V on a quiet line | not run again; the pads and the ring are release 1.1's | 0.91 V at the fast corner (dsp-1) |

## Releases

Release 1.2 clears the decoders under a memory BIST march (design review
finding F1) as a functional ECO on release 1.1's routed layout. Its layout
is eco-14 (`runs/eco.rst`), which changes 108 compare points and copies the
new cones of five Galois-field registers, with 765 copied gates, 167
isolation buffers and 311 swept gates. A march may now start at any time.
Release 1.2 is commit d91beb3. Its release run from a clean checkout
rebuilt release 1.1's routed database, the ECO (the same DEF as eco-14,
byte for byte) and the chip GDS, and ended SIGNOFF OPEN with 28 checks
passing and two items open on 'tool:' rows: routing, as in every release,
and rtl (full-10). frozen, equiv and gatesim pass, timing is non-negative
in every mode and corner, every own check passes (own-7) and the hand-off
views read back (handoff-7). Release 1.2 is not closed: its done condition
asks for the rtl check to pass, and on this layout the check fails, alone
as well as in the whole run (see Status).

Release 1.1 is commit 6b1fb7b. It builds the same layout and the same chip
GDS as release 1.0, and adds the testbench's capture runs, which catch the
last two open mutation survivors, and the specification's rules for capture
and MBIST (a reset after scan test, an idle decoder when a march starts).
Its release run ends SIGNOFF OPEN with only the routing check's tool row
open, and every own check and the hand-off read-back pass (full-6, own-4,
handoff-4). The kit's extra DRC rules passed on the same GDS (drc-4).

Release 1.0 is commit 31470c5 (full-5, own-3, handoff-3). The three release
runs are described and compared in runs/release.rst.

## Status

The design is not signed off. The release runs of releases 1.1 and 1.2
both end OPEN; release 1.2's has the rtl check open as well as routing.

- On the release 1.2 layout the rtl check reads the RTL a second time with
  optimization and leaves one register of readout's queue without a
  partner under its two names: the RTL's `g_group[2].lane_data[17]` and
  the layout's `g_group[2].lane_data[2][8]`. It then fails the 3 registers
  and 62 macro inputs that the register's flag bit reaches. This happens
  in the whole sign-off (full-9, full-10) and with the check run alone
  (so-rtl-6, 15 minutes). The layout's name is element 2, bit 8 of
  `logic [8:0] lane_data [4]`, which sits at index 17 = (3-2)x9+8 when the
  array is flattened with element 0 at the top. eco-5's failure in full-8
  (`lane_data[26]` against `lane_data[1][8]`) follows the same rule. The
  flag bits are fed by an out-of-range read that the RTL leaves as X
  (`readout.sv` line 479). The equivalence checker proves the ECO layout
  equal to the current RTL (`make eco-rtl-equiv`, eco-rtl-2, and in CI),
  which stands in for the check. Listing the 16 flag bits under
  `[[retimed]]` made the check end in error, since its random cycles never
  move what the flags feed (so-rtl-3); the listing was withdrawn. On eco-5
  the check run alone made no second reading and passed (so-rtl-1,
  so-rtl-2). The item is open on a 'tool:' row. Declaring the array so that
  both namings agree (a packed array, or one register for each lane) might
  let the check pair it; that is an RTL change outside release 1.2's
  reasons (findings F1, E1 and E5), and it was not tried.

Three items stand in `signoff/pending`: the rtl row above and the two below.

- The routing check's top-layer item counts the 70 signal ports as nets above
  Metal5. Each port pin is the TopMetal2 square of its bond pad, joined to the
  I/O cell by abutment, and the router draws nothing above Metal5. Its pending
  row starts with 'tool:', and `check-top-layer` (checks/top_layer.py) stands
  in for it and passes. The same item failed again with the current sign-off
  version on route-5, route-7 and eco-14 (routing-2, routing-3, full-6,
  full-9, full-10).
- `dsp_bounce`: the 35 DSP outputs switch together on the ring's two IOVDD
  and two IOVSS pads. The 16 mA pads lower the quiet-line noise from 1.22 V
  to an estimated 0.91 V at the fast corner, against a 0.33 V margin. The
  86-pad ring holds two I/O supply pairs, and the package and board
  conditions are in the integration notes (`runs/dsp_drive.rst`).

Noted and not closed:

- The macros, pads and bond pads are black boxes to DRC and LVS.
- The mutation survivors left in the three draws are reasoned equivalent,
  not proved (`runs/mutants.rst`). The capture run that catches the ingest
  survivor is aligned to a measured cycle count and must be measured again
  after a change in the decoders' timing.
- Release 1.2 reports a block dropped by a march only when a buffer is
  busy or the concealment window holds words. Words that have left the
  window (the output FIFO and the DSP port's skid stage) are lost without
  the report, as the interface specification states.
- The march parts of the bench aim at decoder states by cycle counts. Inside
  the sign-off they check only the measured time from a block's last byte
  to its first header, and the covers of the aimed states count only in
  `tests/march_1_1/run.sh` (run march-1). They run the front end at 100 MHz,
  twice the specified rate, to save time.
- The testbench's runs took 63 s together in full-6 and 54 to 89 s with
  the march parts (full-8, full-9, full-10), against the sign-off's 40 s
  aim. Gate-level simulation of
  the mbist run takes about 16 minutes a start.
- Not run to the end on release 1.2: the kit's extra DRC rules (drc-5 was
  stopped to leave the machine to so-rtl-6, and drc-6 at the session's end
  with one deck unfinished; neither gave a verdict). The DSP bounce
  estimate was not run again. The ECO keeps release 1.1's pads and ring.
- `readout.sv` line 479 reads the 12-bit `out_rows` with a 4-bit index, so
  the RTL gives X for the byte flags at indices 12 to 15, and the netlist
  some value. Read from the source, no push reaches those indices: the
  request side asks for a sector's words up to row 11, word 20; the data
  side steps once for each word that returns and pushes only on such a
  step; a new sector is taken only after the writer has popped all 2,048
  bytes of the last one, and a clear empties the read pipeline. This is
  reasoning only, with no assertion or proof behind it. Under the RTL
  freeze the read stays as it is.
- The capture runs follow the RTL's scan groups, so they run on the RTL and
  the synthesized netlist but not on the final netlist, whose groups follow
  the layout.
- The paths of four inputs bounded by set_max_delay cannot be compared with
  a timing view.

## Build

The project needs the machine's `signoff` command, which is the project's
sign-off, and the tools listed in `tools/README.rst`, OpenROAD-flow-scripts
in `$FLOW_HOME`, the ihp-sg13g2 kit in `$PDK_ROOT`, and Yosys's ABC, which
proves the start nets that the ECO reuses.

The test command, which CI runs:

    make ci

It runs the testbench with the mutation and coverage checks, synthesis of
release 1.1's sources, the flow through placement, placed timing, the
floorplan and scan check, the early sign-off and equivalence of the placed
netlist with release 1.1's RTL, then the start's routed database, the ECO
and the equivalence of its layout with the new netlist and with the RTL,
and checks that the
committed frozen exceptions are the build's. It took 23 minutes from a clean
checkout of 5be7667, whose ECO DEF was the same file as eco-14's (SHA-256
1c6dbced...), with both equivalence runs of the ECO layout EQUIVALENT.

The rest of the build, outside CI:

    make gds            # release 1.1's layout: trees, routing, final database, chip GDS
    make eco-final      # release 1.2: new synthesis, changed points, patch, repair, route
    make eco-gds        # release 1.2's chip GDS with seal ring and fill
    make eco-equiv      # release 1.2's layout against the new netlist
    make eco-rtl-equiv  # release 1.2's layout against the current RTL
    make eco-except     # signoff/mantis_chip_eco_frozen.toml from the ECO's frozen list
    make signoff        # the whole sign-off of release 1.2, then the project's own checks
    make own-checks     # scan shift, MBIST, four-state reset, floorplan and hold
                        # area, TM2.bR, top layer, clock trees, clock slew, IR,
                        # strict antennas, port timing
    make handoff        # GDS, LEF, Liberty and SPEF by corner, netlist, SDC
    make check-handoff  # the views read back by other tools
    make chain-table    # doc/scan_chains.rst from the ECO's chains
    make pinout         # doc/pinout.rst from the ECO's final DEF
    tests/march_1_1/run.sh  # the bench's march parts on release 1.1's and the current RTL

`make signoff` builds the ECO's chip GDS as needed (about 45 minutes, most
of it the fill), then runs the whole sign-off, which took 95 to 103 minutes
and up to 40 GB with eight jobs and must run alone, and then the own checks,
of which the strict antenna deck takes over an hour. The kit's extra DRC
rules run with `signoff run signoff/mantis_chip_eco.toml -D decks=extra
--only drc`, which took 115 and 141 minutes and up to 37 GB in drc-3 and
drc-4 on release 1.1.
