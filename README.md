# Mantis-ECC

Mantis-ECC is a DVD-Audio and SACD error-correction and concealment decoder
in IHP SG13G2. A disc front end sends Reed-Solomon product blocks of 208 rows
by 182 bytes with an erasure hint on every byte. The chip corrects each block
with its inner RS(182,172) and outer RS(208,192) codes, restores sector order,
descrambles, checks each sector's EDC, conceals flagged linear-PCM samples and
streams the payload to the audio DSP over a 32-bit valid/ready port. It runs
at 105 MHz with eleven SRAM macros inside an 86-pad ring.

![Routed layout, run full-1](doc/layout.png)

The specification is in `doc/` (design specification, interface
specification, design review). Tool versions and which tool runs each step
are in `tools/README.rst`.

## Targets and results

Each figure names the run and the commit it comes from. Runs are listed in
`runs/runs.csv` and described in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup, slow corner, func and mbist | 105 MHz, WNS >= 0 | -0.065 ns on the routed layout (2 endpoints, SRAM address pins) | se-3, after 54499a2 |
| Setup in capture and shift, all corners | WNS >= 0 | met | se-3, after 54499a2 |
| Hold, slow and fast corners, every mode | >= 0 | met in the whole run; -0.048 ns at one chain input in se-3 before its ECO | full-1, se-3 |
| Placed timing within 5% of the period | WNS >= -0.48 ns, func and mbist | +0.99 ns after placement, ideal clocks | ci-1, c433d97 |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 6 DSP pad inputs at 0.49 ns slew against 0.2 ns (fails) | full-1, after 54499a2 |
| Block budget (`bench_block_cycles`) | 40,000 cycles | 38,821 | bench workload, 02fffcc |
| MBIST length | about 10,300 cycles | 10,247 | bench mbist, 02fffcc |
| Mutants caught, CI draw | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | ci-1, c433d97 |
| RTL coverage | 90% of lines and branches | passes | coverage run, c433d97 |
| Standard cells | about 31,000 (estimate); 93,000 at most after synthesis | 91,928 after synthesis (13,524 flops) | ci-1, c433d97 |
| Utilization at the floorplan | 54% | 54.1% | ci-1, c433d97 |
| Scan groups and chains | groups within 5%, chains within 2% | 3 x 4,508 flops, 6 chains of 2,254 or 2,255 | ci-1, c433d97 |
| Equivalence, placed netlist to RTL | proved | equivalent | ci-1, c433d97 |
| Routing | no violation | 0 after detailed route | route-3, after 54499a2 |
| Hold buffers | under 8% of cell area | 0.02% on the placed layout; not measured on the routed one | own checks, placed layout |
| Static IR drop | 2% per rail at 1.25 x peak power | 3.0% on VDD by a placement estimate (fails) | own checks, placed layout |
| TopMetal2 spacing (TM2.bR) | 5 um | one pair of ring-to-pad links at 4.95 um on the placed grid (fails) | own checks, placed layout |
| DRC, LVS, density | clean | not reached by the whole run | full-1 |

## Status

The design is not signed off. Closed: the specification and review table,
the reference model and cases, the full RTL, the self-checking testbench
(twelve runs, all passing on the RTL and on the synthesized netlist), the
constraints for all four modes, the flow through placement with scan, clock
trees with early macro branches, routing with no violation, and the chip GDS
with seal ring and fill.

Open, each with its figure in `signoff/pending`: two setup endpoints at
-0.065 ns and six pad input slews, unlisted crossings between the scan clocks
in capture, Metal2 density, the static drop estimate and one TopMetal2
spacing, and the checks that the whole sign-off run did not reach (DRC, LVS,
routing trace, IR, RTL comparison, gate-level simulation of the final
netlist). The synthesized design is three times the 31,000-cell estimate,
mostly in the outer decoder (about 47,000 cells), whose throughput at eight
lanes needs a parallel key equation, root check and correction search; the
cell-count record in `runs/` gives the figures.

## Build

The project needs the machine's `signoff` command, which is the project's
sign-off, and the tools listed in `tools/README.rst`, OpenROAD-flow-scripts
in `$FLOW_HOME` and the ihp-sg13g2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the testbench with the mutation and coverage checks, synthesis, the
flow through placement, placed timing, the floorplan and scan check, the
early sign-off and equivalence of the placed netlist with the RTL, in about
13 minutes.

The rest of the build, outside CI:

    make gds          # clock trees, routing, ECO, final database, chip GDS
    make handoff      # GDS, LEF, Liberty and SPEF by corner, netlist, SDC
    make signoff      # the whole sign-off run and the project's own checks
    make own-checks   # scan shift, MBIST, hold area, TM2.bR, clock slew, IR

The whole sign-off run needs about an hour and 20 GB, run alone.
