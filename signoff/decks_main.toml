# ----------------------------------------------------------------------------
# decks_main.toml
# Deck choice of every sign-off run
# ----------------------------------------------------------------------------

# The kit's extra DRC rules take over an hour on this die and are left out,
# as they are at a release of over 10,000 cells. They run once on the final
# revision in a run of their own (-D decks=extra).
[decks]
extra_rules = false
