name = "rssi_mapper"
include = ["signoff/rssi_mapper.limits.toml", "signoff/rssi_mapper.common.toml"]

# the kit's extra rules on the top, run once a release on its own, since they
# take hours on one core; their deck had not finished after 180 minutes on
# release 1.2's layout (run release_1_2), with every time-out three times its
# base, so here each is ten times its base
patience = 10

[files]
synth = "build/synth/rssi_mapper/synth.v"
def = "build/rssi_mapper/6_final.def"
gds = "build/rssi_mapper/6_final.gds"

[decks]
extra_rules = true
