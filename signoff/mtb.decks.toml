# Decks of the whole sign-off runs
# The kit's extra rules run on one core for over an hour at this size, so each whole run leaves them out, as a
# release run of over 10,000 cells does. signoff/mtb_drc_extra.toml runs them on one layout at a time.
[decks]
extra_rules = false
