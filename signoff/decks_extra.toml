# ===========================================================================
# decks_extra.toml : deck set with the kit's extra DRC rules
# ===========================================================================

# One run with the extra rules, outside CI and the release run. Its longest
# part takes about 25 minutes at four jobs, past the default time-outs of a
# die this size.
patience = 4

[decks]
extra_rules = true
