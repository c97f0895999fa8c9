# ----------------------------------------------------------------------------
# decks_extra.toml
# Deck choice of the run with the extra rules
# ----------------------------------------------------------------------------

[decks]
extra_rules = true
