# Mantis-ECC

Mantis-ECC is a DVD-Audio and SACD error-correction and concealment decoder
in IHP SG13G2. A disc front end sends Reed-Solomon product blocks of 208 rows
by 182 bytes with an erasure hint on every byte. The chip corrects each block
with its inner RS(182,172) and outer RS(208,192) codes, restores sector order,
descrambles, checks each sector's EDC, conceals flagged linear-PCM samples and
streams the payload to the audio DSP over a 32-bit valid/ready port. It runs
at 105 MHz with eleven SRAM macros inside an 86-pad ring.

![Placed layout](doc/layout.png)

The specification is in `doc/` (design specification, interface
specification, design review). Tool versions and which tool runs each step
are in `tools/README.rst`.

## Targets and results

Each figure names the run and the commit it comes from. Runs are listed in
`runs/runs.csv` and described in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup, slow corner | 105 MHz, WNS >= 0 | +0.99 ns after placement, ideal clocks | ci-1, c433d97 |
| fe_clk, dsp_clk setup, slow corner | 50 MHz, 25 MHz | +5.58 ns, +5.67 ns after placement | ci-1, c433d97 |
| Placed timing within 5% of the period | WNS >= -0.48 ns, func and mbist | +0.99 ns in both | ci-1, c433d97 |
| Block budget (`bench_block_cycles`) | 40,000 cycles | 38,821 | bench workload, 02fffcc |
| MBIST length | about 10,300 cycles | 10,247 | bench mbist, 02fffcc |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | ci-1, c433d97 |
| Standard cells | about 31,000 (estimate); ceiling 62,000 planned, 93,000 after synthesis | 91,928 after synthesis (13,524 flops) | ci-1, c433d97 |
| Utilization at the floorplan | 54% | 54.1% | ci-1, c433d97 |
| Scan groups and chains | groups within 5%, chains within 2% | 3 x 4,508 flops, 6 chains of 2,254 or 2,255 | ci-1, c433d97 |
| Equivalence, placed netlist to RTL | proved | equivalent | ci-1, c433d97 |
| Hold, both corners, every mode | >= 0 | not measured (no clock tree yet) | |
| Hold buffers | under 8% of cell area | not measured on a final layout | |
| Static IR drop | 2% per rail at 1.25 x peak power | 3.0% on VDD by a placement estimate (fails) | own checks, placed layout |
| TopMetal2 spacing (TM2.bR) | 5 um | one pair of ring-to-pad links at 4.95 um (fails) | own checks, placed layout |
| DRC, LVS, seal ring, fill | clean | no GDS yet | |

## Status

Closed: the specification and review table, the reference model and cases,
the full RTL, the self-checking testbench (twelve runs, all passing), the
constraints for all four modes and the flow through placement with scan.

Open, with their figures in `signoff/pending`: everything that needs a clock
tree, routing or a GDS. The design is not signed off. The synthesized design
is three times the 31,000-cell estimate, mostly in the outer decoder
(about 47,000 cells), whose throughput at eight lanes needs a parallel key
equation, root check and correction search.

## Build

The project needs the machine's `signoff` command, which is the project's
sign-off, and the tools listed in `tools/README.rst`, OpenROAD-flow-scripts
in `$FLOW_HOME` and the ihp-sg13g2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the testbench with the mutation check, synthesis, the flow through
placement, placed timing, the floorplan and scan check, the early sign-off
and equivalence of the placed netlist with the RTL.
