name = "rssi_mapper"
include = ["signoff/rssi_mapper.limits.toml", "signoff/rssi_mapper.common.toml"]

# the kit's extra rules on the top, run once a release on its own, since they
# take hours on one core
[decks]
extra_rules = true
