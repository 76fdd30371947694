include = ["signoff/rssi_mapper.limits.toml", "signoff/rssi_mapper.common.toml"]

# the ECO's own layout, by the edit list's name: -D edit=resize_spare
[vars]
edit = "inverter_pair"

[files]
synth = "build/synth/rssi_mapper/synth.v"
def = "build/rssi_mapper_eco/$edit/6_final.def"
gds = "build/rssi_mapper_eco/$edit/6_final.gds"

# a metal-only change: every cell in its place, the ports and the clock tree as
# released, and the layers above the edit's Metal2 and Metal3 untouched
[frozen]
start = "build/rssi_mapper/6_final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the ECO connects spare cells placed with the release and routes the changed nets on Metal2 and Metal3, reaching the pins through Via1 and Metal1, so the masks from Via3 up are reused"
