include = ["signoff/ctp_top.limits.toml", "signoff/ctp_top.sources.toml", "signoff/ctp_top.common.toml",
  "signoff/ctp_top_r1_3.common.toml"]
patience = 12

# The 1.3 top's DRC with the kit's extra rule decks, run alone (--only drc).
[decks]
extra_rules = true
