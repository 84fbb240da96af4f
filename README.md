# Mantis-ECC

Mantis-ECC is a DVD-Audio and SACD error-correction and concealment decoder
in IHP SG13G2. A disc front end sends Reed-Solomon product blocks of 208 rows
by 182 bytes with an erasure hint on every byte. The chip corrects each block
with its inner RS(182,172) and outer RS(208,192) codes, restores sector order,
descrambles, checks each sector's EDC, conceals flagged linear-PCM samples and
streams the payload to the audio DSP over a 32-bit valid/ready port. It runs
at 105 MHz with eleven SRAM macros inside an 86-pad ring.

![Layout route-7: pads, bond pads, SRAM macros, standard cells and power grid](doc/layout.png)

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

## Targets and results

Each figure names the run and the commit it comes from. Runs are listed in
`runs/runs.csv` and described in `runs/`. The release run of release 1.1 is
one `make signoff` from a clean checkout of commit 6b1fb7b, followed by
`make handoff` and `make check-handoff` (runs/release.rst). It built layout
route-7 again and ran the whole sign-off (full-6), the project's own checks
(own-4) and the hand-off views with their read-back (handoff-4).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | OPEN: 28 checks pass, routing open on a tool finding (below) | full-6, 6b1fb7b |
| core_clk setup, slow corner, func and mbist | 105 MHz, WNS >= 0 | +0.249 ns | full-6, 6b1fb7b |
| Setup in capture and shift | WNS >= 0 | +1.574 ns, +5.697 ns | full-6, 6b1fb7b |
| Hold, every mode and corner | >= 0 | +0.162 ns | full-6, 6b1fb7b |
| DSP port, dsp_clk pad to loaded output pad | 14 ns of 40 ns | 7.809 ns used, setup +4.991 ns (slow), hold +2.297 ns (fast) | own-4, 6b1fb7b |
| Port timing of every interface and mode | >= 0 | pass, worst +0.323 ns (scan_in in func) | own-4, 6b1fb7b |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass | full-6, 6b1fb7b |
| Clock trees, func, slow corner | macros about 0.7 ns early | core_clk 2.61 to 2.97 ns from its pad, skew 0.363 ns, macros 0.69 to 1.11 ns ahead | own-4, 6b1fb7b |
| DRC with the kit's density rules, LVS | clean | pass, 0 markers outside the kit's black boxes | full-6, 6b1fb7b |
| DRC with the kit's extra rules | clean | pass, 0 markers in 863 rules outside the kit's black boxes (245 filler spacing markers before commit 2b9c51e, drc-3) | drc-4, 31470c5 |
| Antennas, strict copy of the kit's deck | no marker | 0 markers in 31 rules | own-4, 6b1fb7b |
| Static drop, each rail | 2% at 1.25 x the heavier power | 0.51% VDD, 0.31% VSS (workload windows and shift at 1.25 x 38.1 mW); sign-off 0.24% at the workload's 36.2 mW in the core | own-4, full-6 |
| RTL against the final netlist, gate-level simulation | pass | pass (340 of 43,540 points by random runs) | full-6, 6b1fb7b |
| Block budget (`bench_block_cycles`) | 40,000 cycles | 38,820 | full-6, 6b1fb7b |
| MBIST length | about 10,300 cycles | 10,248 (RTL and final netlist) | full-6, own-4 |
| RTL coverage | 90% of lines and branches | 99.8%, 98.9% | full-6, 6b1fb7b |
| Mutants caught, CI draw | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | full-6, 6b1fb7b |
| Mutants caught, draws of seeds 2 and 3 | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20; 26 of 30, 20 of 20 | mut-10, mut-11, 27f8778 |
| Standard cells | 184,000 (twice the 92,000 planned) | 91,850 after synthesis (13,530 flops) | full-6, 6b1fb7b |
| Die area | 13,340,000 um2 | 13,337,104 um2 (3,652 um square) | full-6, 6b1fb7b |
| Utilization at the floorplan | 54% | 54.0% | own-4, 6b1fb7b |
| Scan groups and chains | groups within 5%, chains within 2% | 3 x 4,510 flops, 6 chains of 2,255 | own-4, 6b1fb7b |
| Scan shift, MBIST, four-state reset on the final netlist | pass | pass | own-4, 6b1fb7b |
| Hold buffers | under 8% of cell area | 3.63% | own-4, 6b1fb7b |
| TopMetal2 spacing (TM2.bR) on the GDS | 5 um | no violation | own-4, 6b1fb7b |
| Routing | no violation, signals on Metal1 to Metal5 | 0 violations; no signal wire above Metal5 | full-6, own-4 |
| Hand-off views read back | Liberty arcs within 1% of flat timing | 720 values within 0.262%; GDS identical to the judged one | handoff-4, 6b1fb7b |
| DSP output bounce (own margin) | 0.33 V on a quiet line | 0.91 V at the fast corner with two I/O supply pairs (estimate, assumed 5 nH a lead) | dsp-1, 4d3dad4 |

## Releases

Release 1.1 is commit 6b1fb7b. It builds the same layout and the same chip
GDS as release 1.0, and adds the testbench's capture runs, which catch the
last two open mutation survivors, and the specification's rules for capture
and MBIST (a reset after scan test, an idle decoder when a march starts).
Its release run ends SIGNOFF OPEN with only the routing check's tool row
open, and every own check and the hand-off read-back pass (full-6, own-4,
handoff-4). The kit's extra DRC rules passed on the same GDS (drc-4).

Release 1.0 is commit 31470c5 (full-5, own-3, handoff-3). Both release runs
are compared in runs/release.rst.

## Status

The design is not signed off: the sign-off ends OPEN, not PASS. Two items
stand in `signoff/pending`.

- The routing check's top-layer item counts the 70 signal ports as nets above
  Metal5. Each port pin is the TopMetal2 square of its bond pad, joined to the
  I/O cell by abutment, and the router draws nothing above Metal5. Its pending
  row starts with 'tool:', and `check-top-layer` (checks/top_layer.py) stands
  in for it and passes. The same item failed again with the current sign-off
  version on route-5 and route-7 (routing-2, routing-3, full-6).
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
- A BIST march started during a block's outer pass leaves the outer
  decoder's job running, and it corrupts the next block if that arrives
  within about 4,700 cycles (run bist-1, design review finding F1). The RTL
  is not changed. The specification and the integration notes require the
  decoder to be idle when a march starts.
- The testbench's runs took 63 s together in full-6, against the sign-off's
  40 s aim.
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

It runs the testbench with the mutation and coverage checks, synthesis, the
flow through placement, placed timing, the floorplan and scan check, the
early sign-off and equivalence of the placed netlist with the RTL, in about
16 minutes.

The rest of the build, outside CI:

    make gds            # clock trees, routing, ECO, final database, chip GDS
    make signoff        # the whole sign-off run, then the project's own checks
    make own-checks     # scan shift, MBIST, four-state reset, floorplan and hold
                        # area, TM2.bR, top layer, clock trees, clock slew, IR,
                        # strict antennas, port timing
    make handoff        # GDS, LEF, Liberty and SPEF by corner, netlist, SDC
    make check-handoff  # the views read back by other tools
    make chain-table    # doc/scan_chains.rst from the stitching stage
    make pinout         # doc/pinout.rst from the final DEF

`make signoff` builds the chip GDS as needed (about 33 minutes, most of it
the fill), then runs the whole sign-off, which took 95 to 103 minutes and up
to 40 GB with eight jobs and must run alone, and then the own checks, of
which the strict antenna deck takes over an hour. In the release run it ran
as `make signoff THREADS=8 OWN_CHECK_JOBS=4 SIGNOFF_FLAGS=--record`. The
kit's extra DRC rules run with `signoff run signoff/mantis_chip.toml -D
decks=extra --only drc`, which took 115 and 141 minutes and up to 37 GB in
drc-3 and drc-4.
