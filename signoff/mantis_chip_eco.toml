# ----------------------------------------------------------------------------
# mantis_chip_eco.toml   Sign-off configuration of the release 1.2 ECO
# ----------------------------------------------------------------------------

# Release 1.2 is the march clear made as a functional ECO on the routed
# layout of release 1.1. Equivalence compares the patched layout with the
# new RTL's synthesized netlist, and frozen compares it with the start.
name    = "mantis_chip"
include = ["signoff/mantis_chip.limits.toml", "signoff/mantis_chip_design.toml", "signoff/decks_$decks.toml",
           "signoff/mantis_chip_eco_frozen.toml"]

# Build folder of the layout, so that a run can judge another copy of it,
# and the DRC rule set: "main", or "extra" for the kit's extra rules too
[vars]
build = "build"
decks = "main"

[files]
synth = "$build/eco/synth/mantis_chip.v"
def   = "$build/eco/flow/results/ihp-sg13g2/mantis_chip/base/6_final.def"
gds   = "$build/eco/flow/results/ihp-sg13g2/mantis_chip/base/6_final.gds"

# The start is release 1.1's routed database, rebuilt from its sources and
# checked against the released DEF by the ECO stage
[frozen]
start = "$build/flow/results/ihp-sg13g2/mantis_chip/base/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]
