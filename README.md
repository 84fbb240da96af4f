# Mantis-ECC

Mantis-ECC is a DVD-Audio and SACD error-correction and concealment decoder
in IHP SG13G2. A disc front end sends Reed-Solomon product blocks of 208 rows
by 182 bytes with an erasure hint on every byte. The chip corrects each block
with its inner RS(182,172) and outer RS(208,192) codes, restores sector order,
descrambles, checks each sector's EDC, conceals flagged linear-PCM samples and
streams the payload to the audio DSP over a 32-bit valid/ready port. It runs
at 105 MHz with eleven SRAM macros inside an 86-pad ring.

![Routed layout, run route-5](doc/layout.png)

The specification is in `doc/` (design specification, interface
specification, design review, scan chain table, power and static drop).
Tool versions and which tool runs each step are in `tools/README.rst`.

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
`runs/runs.csv` and described in `runs/`. route-5 is the layout that
`make gds` builds from commit 4d3dad4 and later (the commits since change
documents, checks and records only); full-3 is the whole sign-off run on it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | OPEN: 28 checks pass, routing open on a tool finding (below) | full-3, 4d3dad4 |
| core_clk setup, slow corner, func and mbist | 105 MHz, WNS >= 0 | +0.715 ns | full-3, 4d3dad4 |
| Setup in capture and shift | WNS >= 0 | +3.281 ns, +6.630 ns | full-3, 4d3dad4 |
| Hold, every mode and corner | >= 0 | +0.147 ns | full-3, 4d3dad4 |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | pass | full-3, 4d3dad4 |
| Clock trees, func, slow corner | macros about 0.7 ns early | core_clk 2.12 to 2.33 ns from its pad, skew 0.207 ns, macros 0.57 to 0.79 ns ahead | own-1, 4d3dad4 |
| DRC with the kit's density rules, LVS | clean | pass (extra rules not run, as at a release) | full-3, 4d3dad4 |
| Metal2 density | 35% of the die, 25% a window | 37.4%, windows 26.1 to 54.9% | route-5, 4d3dad4 |
| Static drop, each rail | 2% at 1.25 x the heavier power | 0.20% VDD, 0.17% VSS at 1.25 x 37.6 mW (shift); sign-off 0.23% at the workload's 35.7 mW | own-1, full-3 |
| RTL against the final netlist, gate-level simulation | pass | pass (342 of 43,540 points by random runs) | full-3, 4d3dad4 |
| Block budget (`bench_block_cycles`) | 40,000 cycles | 38,820 | full-3, 4d3dad4 |
| MBIST length | about 10,300 cycles | 10,248 | full-3, 4d3dad4 |
| RTL coverage | 90% of lines and branches | 99.7%, 98.7% | full-3, 4d3dad4 |
| Mutants caught, CI draw | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | full-3, 4d3dad4 |
| Standard cells | about 31,000 (estimate); 93,000 at most after synthesis | 91,850 after synthesis (13,530 flops) | full-3, 4d3dad4 |
| Utilization at the floorplan | 54% | 54.0% | own-1, 4d3dad4 |
| Scan groups and chains | groups within 5%, chains within 2% | 3 x 4,510 flops, 6 chains of 2,255 | own-1, 4d3dad4 |
| Scan shift, MBIST, four-state reset on the final netlist | pass | pass | own-1, 4d3dad4 |
| Hold buffers | under 8% of cell area | 2.14% | own-1, 4d3dad4 |
| TopMetal2 spacing (TM2.bR) on the GDS | 5 um | no violation | own-1, 4d3dad4 |
| Routing | no violation, signals on Metal1 to Metal5 | 0 violations; no signal wire above Metal5 | full-3, own-1 |

## Status

The design is not signed off: the whole run full-3 ends SIGNOFF OPEN with
28 checks passing and one open item, listed in `signoff/pending`.

Open:

- The routing check's top-layer item counts the 70 signal ports as nets above
  Metal5. Each port pin is the TopMetal2 square of its bond pad, joined to the
  I/O cell by abutment, and the router draws nothing above Metal5. This is a
  finding on the check, so its pending row starts with 'tool:', and
  `check-top-layer` (checks/top_layer.py) stands in for it and passes.

Noted and not closed:

- The synthesized design is three times the 31,000-cell estimate, mostly in
  the outer decoder (about 47,000 cells); `runs/size.rst` gives the figures.
- The mutation draw of seed 3 catches 25 of 30, under the 26 that the check
  asks of a draw; CI runs the default draw (27 of 30). One survivor, a buffer
  macro's BIST fail flag that can never be set, needs a run with a faulty
  memory word, which the testbench lacks (`runs/mutants.rst`).
- The testbench's runs take 34 to 55 s together on a loaded machine, against
  the 40 s aim.
- The kit's extra DRC rules were not run, and the macros, pads and bond pads
  are black boxes to DRC and LVS. The stricter antenna deck for the SRAM
  edges was not run.
- The layout picture still shows the names of the abstract pad cells.

## Build

The project needs the machine's `signoff` command, which is the project's
sign-off, and the tools listed in `tools/README.rst`, OpenROAD-flow-scripts
in `$FLOW_HOME` and the ihp-sg13g2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the testbench with the mutation and coverage checks, synthesis, the
flow through placement, placed timing, the floorplan and scan check, the
early sign-off and equivalence of the placed netlist with the RTL, in about
15 minutes.

The rest of the build, outside CI:

    make gds          # clock trees, routing, ECO, final database, chip GDS
    make signoff      # the whole sign-off run, then the project's own checks
    make own-checks   # scan shift, MBIST, four-state reset, floorplan and hold
                      # area, TM2.bR, top layer, clock trees, clock slew, IR
    make chain-table  # doc/scan_chains.rst from the stitching stage
    make handoff      # GDS, LEF, Liberty and SPEF by corner, netlist, SDC

`make signoff` builds the chip GDS as needed (about 30 minutes, most of
it the fill), then runs the whole sign-off, which took 83 to 91 minutes and
up to 40 GB with eight jobs and must run alone, and then the own checks
(about 10 minutes). For route-5 and full-3 these steps were run one at a
time in one build folder, not as one `make signoff` from a clean checkout.
