include = ["signoff/ctp_top.limits.toml", "signoff/ctp_top.sources.toml", "signoff/ctp_top.common.toml",
  "signoff/ctp_top_r1_3.common.toml"]
patience = 3

# The kit's extra rule decks are left out here as at releases 1.0 to 1.2. They run on the 1.3 top
# in ctp_top_r1_3_extra.toml, which differs from this file only in them and in its patience.
[decks]
extra_rules = false
