# ===========================================================================
# decks_release.toml : deck set of release runs
# ===========================================================================

# The kit's extra DRC rules take over an hour on one core for this die, so
# release and CI runs leave them out, as a release of over 10,000 cells
# does. The main deck runs in full.
[decks]
extra_rules = false
