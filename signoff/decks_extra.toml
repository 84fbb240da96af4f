# ----------------------------------------------------------------------------
# decks_extra.toml   DRC with the kit's main and extra rules
# ----------------------------------------------------------------------------

# For a tapeout GDS: signoff run ... -D decks=extra --only drc
[decks]
extra_rules = true
