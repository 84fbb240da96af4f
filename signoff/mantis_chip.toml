# ----------------------------------------------------------------------------
# mantis_chip.toml   Sign-off configuration of the chip layout
# ----------------------------------------------------------------------------

include = ["signoff/mantis_chip.limits.toml", "signoff/mantis_chip_design.toml", "signoff/decks_$decks.toml"]

# Build folder of the layout, so that a run can judge another copy of it,
# and the DRC rule set: "main", or "extra" for the kit's extra rules too
[vars]
build = "build"
decks = "main"

[files]
synth = "$build/synth/mantis_chip.v"
def   = "$build/flow/results/ihp-sg13g2/mantis_chip/base/6_final.def"
gds   = "$build/flow/results/ihp-sg13g2/mantis_chip/base/6_final.gds"
