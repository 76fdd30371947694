include = ["signoff/rssi_mapper.limits.toml", "signoff/rssi_mapper.common.toml"]

# the top holds over 10,000 cells and is checked as at a release, without the
# kit's extra rules, whose run on a die this size takes hours; the lane's runs
# keep them
[decks]
extra_rules = false

# workload power of release 1.2: the mapper 20% below release 1.1's 112.5 mW,
# and the top's own clock tree and flip-flops at most half of its 49.2 mW
[[goal]]
figure = "power_mw"
max = 90.0

[[goal]]
figure = "clock_register_power_mw"
value = "clock_power_mw + sequential_power_mw"
max = 24.6
