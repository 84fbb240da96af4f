# Mantis-ECC

Mantis-ECC is a DVD-Audio and SACD error-correction and concealment decoder
in IHP SG13G2. A disc front end sends Reed-Solomon product blocks of 208 rows
by 182 bytes with an erasure hint on every byte. The chip corrects each block
with its inner RS(182,172) and outer RS(208,192) codes, restores sector order,
descrambles, checks each sector's EDC, conceals flagged linear-PCM samples and
streams the payload to the audio DSP over a 32-bit valid/ready port. It runs
at 105 MHz with eleven SRAM macros inside an 86-pad ring.

![Layout route-13, release 1.3: pads, bond pads, SRAM macros, standard cells and power grid](doc/layout.png)

The specification is in `doc/` (design specification, interface
specification, design review, integration notes with the pad table, scan
chain table, power and static drop). Tool versions and which tool runs each
step are in `tools/README.rst`.

## RTL changes

The RTL was frozen at commit 77f21fe. Since then an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message. CI runs the coverage check with the testbench.

Release 1.3 mends six defects that release 1.2 showed at its pins under
legal input, each with a part of the testbench that fails on release 1.2
and passes on release 1.3 (`tests/cases/README.rst`):

| Defect | Mend | Commits | Bench part |
|---|---|---|---|
| A block after a damaged last row was dropped at the full input rate | ingest keeps taking bytes while the previous block is handed over | 9a5af32 | `full_rate` |
| A byte after a configuration packet withdrew the configuration | the byte lies outside any packet and is discarded without status | 6597b21 | `config_stray` |
| `dsp_rst_n` dropped the block waiting in the other buffer | no readout starts while the DSP side is down | 498dd03 | `dsp_reset_waiting` |
| `dsp_rst_n` after a release dropped the block's last words without a report | words that the clear finds in the window set block lost and the next discontinuity bit | e7be33e | `dsp_reset_window` |
| Pass 2 delayed the readout past the block budget | pass 2 runs beside the readout, which starts a sector once pass 2 is past its rows | 3754e8d | `pass2_budget` |
| Concealment stalled the DSP stream | a 48-entry prefetch ahead of the head and eight look-ahead searches that start at the fetch | ae4c756, 3a00e66 | `conceal_rate`, `conceal_budget` |

Release 1.2 changed the RTL for design review finding F1 and findings E1
and E5 of the review of its plan (commits 9024c3c, 491995d and 3c13544),
and commit c9c9a8d drives the DSP outputs with 16 mA pads (finding L2).

## Targets and results

Each figure names the run and the commit it comes from. Runs are listed in
`runs/runs.csv` and described in `runs/`. Release 1.3's figures come from
its release run (`runs/release.rst`, section 1): a clean checkout of commit
4dff636, fast-forwarded during the GDS fill to commit 7144765, which
changes no input of the layout, built layout route-13 and its chip GDS,
then ran the whole sign-off (run full-12), the project's own checks (own-9)
and the hand-off views with their read-back (handoff-9). Release 1.2's
figures come from its release run (full-10, own-7 and handoff-7 at commit
d91beb3).

| Target | Limit | Release 1.3 (7144765), route-13 | Release 1.2 (d91beb3), eco-14 |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | OPEN: 27 checks pass; routing open on its tool row (full-12, see Status) | OPEN: 28 checks pass; rtl and routing open on tool rows (full-10) |
| core_clk setup, slow corner, func and mbist | 105 MHz, WNS >= 0 | +0.535 ns (full-12) | +0.076 ns (full-10) |
| Setup in capture and shift | WNS >= 0 | met (full-12, slack check 78 of 78) | +1.572 ns, +5.674 ns (full-10) |
| Hold, every mode and corner | >= 0 | +0.161 ns (full-12) | +0.152 ns (full-10) |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass, 37 of 37 (full-12) | pass (full-10) |
| Frozen against release 1.1 | ports, pins, pin order, outline, placement | not applicable: a new layout | pass: 963 cells added, 311 removed, 20 resized, 4 moved, 3,097 nets rerouted (full-10) |
| Equivalence with the synthesized netlist | proved | pass, 6 of 6 (full-12) | pass, 13,533 of 13,533 next states (full-10) |
| RTL against the final netlist | pass | pass, 7 of 7; 354 of 50,602 points rest on random cycles (full-12) | open on a tool row (full-10) |
| Gate-level simulation | pass | 24 of 24 (full-12) | 24 of 24 (full-10) |
| Clock trees, func, slow corner | macros about 0.7 ns early | core_clk 2.03 to 2.27 ns from its pad, skew 0.245 ns, 12 macros ahead by 0.62 to 0.78 ns (own-9) | core_clk 2.61 to 2.97 ns, skew 0.367 ns, macros 0.69 to 1.11 ns ahead (own-7) |
| DRC with the kit's density rules, LVS | clean | pass, 0 markers outside the kit's black boxes; LVS 26 of 26 (full-12) | pass; LVS pass (full-10) |
| DRC with the kit's extra rules | clean | not run on release 1.3 | no verdict: two runs stopped unfinished (drc-5, drc-6) |
| Antennas, sign-off check | no violation | pass (full-12) | pass (full-10) |
| Antennas, strict copy of the kit's deck | no marker | 0 markers in 31 rules (own-9) | 0 markers in 31 rules (own-7) |
| Power and static drop | 2% at 1.25 x the heavier power | own check at the slow corner, 1.08 V: worst 0.59% on VDD at the window macro, at 1.25 x 39.5 mW (own-9); sign-off power 48.7 mW, its drop 0.30% VDD at the typical corner (full-12) | 0.51% VDD, 0.31% VSS own at the typical corner (own-7); sign-off 0.23% at 36.3 mW (full-10) |
| Block budget (`bench_block_cycles`) | 40,000 cycles | 37,536 (full-12) | 38,820 (full-10) |
| MBIST length | about 10,300 cycles | 10,248 (full-12) | 10,248 (full-10) |
| RTL coverage | 90% of lines and branches | pass, 3 of 3 (full-12) | 99.8%, 99.0% (full-10) |
| Mutants caught, default draw | 26 of 30, 14 of 20 in control | pass, 2 of 2 items (full-12) | 27 of 30, 19 of 20 (full-10) |
| March parts on both releases | 1.1 fails, 1.2 passes | not run on release 1.3's bench | march-1 (release 1.2) |
| Standard cells | 184,000 | 100,300, the sign-off's synth_cells figure (full-12) | 91,807 (full-10) |
| Die area, utilization at the floorplan | 13,340,000 um2, 54% | 13,337,104 um2 (full-12); 56.4% at the floorplan, over the 54% start (own-9; pending row utilization) | 13,337,104 um2, 54.0% (own-7) |
| Scan groups and chains | groups within 5%, chains within 2% | 5,297, 5,297, 5,296 flops; chains of 2,648 to 2,649 (own-9) | 4,511, 4,512, 4,510 flops; chains of 2,255 to 2,257 (own-7) |
| Scan shift, MBIST, four-state reset on the final netlist | pass | pass: six chains shifted 2,949 cycles with 0 mismatches; MBIST done after 10,248 cycles, 0 fails; four-state reset, 0 unknown outputs in 271 samples (own-9) | pass (own-7) |
| Hold buffers | under 8% of cell area | 2.89% (own-9) | 3.62% (own-7) |
| Routing | no violation, signals on Metal1 to Metal5 | 0 violations; no signal wire above Metal5 (full-12, own-9) | 0 violations; no signal wire above Metal5 (full-10, own-7) |
| Hand-off views read back | Liberty arcs within 1% of flat timing | pass: 720 arc values within 0.574% (core_clk to scan_out[3]); the GDS, LEF, Liberty and SDC read back (handoff-9) | 720 values within 0.262% (handoff-7) |
| DSP output bounce (own margin) | 0.33 V on a quiet line | not run again; the pads and the ring are release 1.1's | not run again |

## Releases

Release 1.3 is commit 7144765. Its layout route-13 is a new run from the
sources, with release 1.2's floorplan, pad ring, die and flow settings. It
carries the six RTL mends above, the scan chain ends timed to `scan_out`
on the scan clocks in the layout's constraints, the own static-drop check
at the slow corner, and gates of drive 4 before the output pads, sized in
the routed ECO round so that the timing views agree with flat timing.
Route-13 is route-11 up to that ECO round. Its release run ended SIGNOFF
OPEN (full-12): 27 checks pass and routing is open on its tool row.

Release 1.2 (commit d91beb3) cleared the decoders under a memory BIST march
(design review finding F1) as a functional ECO on release 1.1's routed
layout (eco-14, `runs/eco.rst`). Its release run ended SIGNOFF OPEN with
28 checks passing and rtl and routing open on 'tool:' rows (full-10). The
ECO's rules, scripts and patches stay in the tree (`flow/eco.mk`,
`flow/eco_*`, `tools/eco.mk`, `tools/eco_*`, `release_1_1/rtl` and
`signoff/mantis_chip_eco*.toml`), outside the build and CI. They run at
commit d91beb3, whose Makefile includes them (`make eco-final`).

Release 1.1 is commit 6b1fb7b and release 1.0 commit 31470c5; both build
the same layout (route-7). The release runs are described and compared in
`runs/release.rst`.

## Status

The design is not signed off: release 1.3's release run (full-12) ended
SIGNOFF OPEN, with every check passing but the routing check's top-layer
item, which stands on a pending row that starts with 'tool:'. Three rows
stand in `signoff/pending`:

- The routing check's top-layer item counts the 70 signal ports as nets above
  Metal5. Each port pin is the TopMetal2 square of its bond pad, joined to the
  I/O cell by abutment, and the router draws nothing above Metal5. Its pending
  row starts with 'tool:', and `check-top-layer` (checks/top_layer.py) stands
  in for it and passed (own-9). The same item failed with the current
  sign-off version on every layout since route-5, last in full-12.
- `utilization`: 56.4% at the floorplan against the 54% start of the
  requirements. The die is held at 3,652 um (13,337,104 um2) since the RTL
  freeze, and the six mends of release 1.3 add 9,142 cells, mostly the
  concealment prefetch. The floorplan check reports the miss as open.
- `dsp_bounce`: the 35 DSP outputs switch together on the ring's two IOVDD
  and two IOVSS pads. The 16 mA pads lower the quiet-line noise from 1.22 V
  to an estimated 0.91 V at the fast corner, against a 0.33 V margin. The
  86-pad ring holds two I/O supply pairs, and the package and board
  conditions are in the integration notes (`runs/dsp_drive.rst`). The pads
  and ring of release 1.3 are those of release 1.1, and the estimate was not
  run again.

During the release run a fourth row listed the rtl check as failing inside
the whole sign-off, as it had in full-8, full-9 and full-11 while passing
alone on the same files (rtl-2). In full-12 it passed 7 of 7 inside the
whole run, so the row was removed after the run (commit 5dd7d7e).

Weaknesses found and not mended:

- Concealment holds a block's first entry until 44 entries are buffered
  behind it, which covers a long run among the first entries for one and
  two channels. With three or more channels a run's next sample can lie
  beyond those entries, and its search then waits for the readout, so a
  dsp_clk cycle without a word is still possible at a block's start. No
  bench part covers that case (design specification 3.5).
- The march parts of the bench take their header references inside the
  run, so a change that moves every block's header alike is not seen by
  the header checks, and the pass-2 aim (`PASS2_TAKE`, measured on the
  release 1.3 RTL) can go stale unnoticed. On this RTL the `scan_enable`
  part's pulse has no effect that a bench check sees: the block comes out
  the same with or without it. The capture-mode header of that block comes
  23 core cycles after the functional one, a lead that was measured and not
  explained.
- Words that a `dsp_rst_n` drops after they left the concealment window
  (out_fifo and the DSP port's skid stage) are not reported, as the
  interface specification states in section 7.
- The rtl check's result has depended on the machine's load: on route-11 it
  failed inside the whole run beside a CI run (full-11) and passed alone
  (rtl-2), on the same files. In full-12 it passed inside the whole run
  with nothing else running.
- The router's timer and the open timer part by up to 44 ps on a slow
  edge into a pad (run arcs-0). The routed ECO round sizes the gates before
  the output pads to drive 4, which brings the timing views within 0.6% of
  flat timing; other nets with a weak driver on a long wire may differ
  between the flow's timing and the sign-off's by a similar amount.
- The macros, pads and bond pads are black boxes to DRC and LVS.
- The mutation survivors left in the draws are reasoned equivalent, not
  proved (`runs/mutants.rst`).
- The testbench's runs took about 156 s, against the sign-off's 40 s aim.
  Gate-level simulation of the mbist run takes about 16 minutes a start.
- Not run on release 1.3: the kit's extra DRC rules, the DSP bounce
  estimate and `tests/march_1_1/run.sh`, which ran the bench's march parts
  on release 1.1's and release 1.2's RTL (march-1).
- `readout.sv` reads the 12-bit `out_rows` with a 4-bit index, so the RTL
  gives X for the byte flags at indices 12 to 15, and the netlist some
  value. Read from the source, no push reaches those indices. This is
  reasoning only, with no assertion or proof behind it.
- The capture runs follow the RTL's scan groups, so they run on the RTL and
  the synthesized netlist but not on the final netlist, whose groups follow
  the layout.
- The paths of four inputs bounded by set_max_delay cannot be compared with
  a timing view.

## Build

The project needs the machine's `signoff` command, which is the project's
sign-off, and the tools listed in `tools/README.rst`, OpenROAD-flow-scripts
in `$FLOW_HOME` and the ihp-sg13g2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the testbench with the mutation and coverage checks, synthesis,
the flow through placement, placed timing, the floorplan and scan check,
the early sign-off and the equivalence of the placed netlist with the RTL.
It took 20.8 minutes from a clean checkout of 4dff636 with an empty HOME
(run ci-5).

The rest of the build, outside CI:

    make gds            # trees, routing, ECO round, final database, chip GDS
    make signoff-timing # slack and electrical checks of the final database
    make signoff        # the whole sign-off, then the project's own checks
    make own-checks     # scan shift, MBIST, four-state reset, floorplan and hold
                        # area, TM2.bR, top layer, clock trees, clock slew, IR,
                        # strict antennas, port timing
    make handoff        # GDS, LEF, Liberty and SPEF by corner, netlist, SDC
    make check-handoff  # the views read back by other tools
    make chain-table    # doc/scan_chains.rst from the stitched chains
    make pinout         # doc/pinout.rst from the final DEF
    make picture        # doc/layout.png from the final DEF

The stages from synthesis to the final database take about three minutes
on eight threads and repeat exactly at a fixed thread count (`THREADS`,
8 by default). `make signoff` builds the chip GDS as needed (35 minutes in the release
run, most of it the fill), then runs the whole sign-off, which took
124 minutes with eight jobs in full-12 and must run alone, and then the own checks, of which the
strict antenna deck takes over half an hour. The kit's extra DRC rules run
with `signoff run signoff/mantis_chip.toml -D decks=extra --only drc`,
which took 115 and 141 minutes and up to 37 GB in drc-3 and drc-4 on
release 1.1.
