include = ["signoff/rssi_mapper.limits.toml", "signoff/rssi_mapper.common.toml"]

[files]
synth = "build/synth/rssi_mapper/synth.v"
def = "build/rssi_mapper/6_final.def"
gds = "build/rssi_mapper/6_final.gds"

# the top holds over 10,000 cells and is checked as at a release, without the
# kit's extra rules, whose run on a die this size takes hours; the lane's runs
# keep them
[decks]
extra_rules = false

# runs beyond the twelve that the design's bench list holds: lane enables changed
# after a frame's last step, a core reset against a register write, the refill and
# STATUS bit 2 after a drop, a dropped sample zero, and the refill after a drop
# between a step's issue and its pop; their host is the design
# bench's host with three more operations (a wait in core cycles, a lane_sync
# period of many samples and a core reset timed against a register write)
[[extra_bench]]
top = "rssi_mapper_extra_tb"
files = ["tests/extra/rssi_mapper_extra_host.sv", "tests/extra/rssi_mapper_extra_tb.sv"]
plusargs = [
  "+test=enables_off",
  "+test=enables_on",
  "+test=reset_request",
  "+test=refill_drop",
  "+test=status_refill",
  "+test=sync_drop",
  "+test=refill_inflight",
]

# workload power of release 1.3: no more than release 1.2's figures, with the
# top's own clock tree at most its 4.508 mW of release 1.2
[[goal]]
figure = "power_mw"
max = 72.8

[[goal]]
figure = "clock_register_power_mw"
value = "clock_power_mw + sequential_power_mw"
max = 9.61

[[goal]]
figure = "clock_power_mw"
max = 4.508
