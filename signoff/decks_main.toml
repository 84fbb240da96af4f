# ----------------------------------------------------------------------------
# decks_main.toml   DRC with the kit's main rules
# ----------------------------------------------------------------------------

# The default run: the extra rules take over an hour on one core on a
# 3.65 mm die, and a release of this size may leave them out
[decks]
extra_rules = false
