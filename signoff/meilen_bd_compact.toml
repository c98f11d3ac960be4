# release 3.0: release 2.0's sources on the compact outline
include = ["signoff/meilen_bd.limits.toml", "signoff/meilen_bd.common.toml"]
name = "meilen_bd-compact"
design = "build/low_power/src/design.json"

# The gated RTL is synthesized into the variant low_power_compact and laid out in low_power_compact_eco.
[vars]
results = "build/flow/results/ihp-sg13g2/meilen_bd/low_power_compact_eco"
synthesis = "build/flow/results/ihp-sg13g2/meilen_bd/low_power_compact"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/meilen_bd_chip.gds"

[[rebuilt]]
committed = "doc/meilen_bd_compact_pins.csv"
built = "build/checks/compact/meilen_bd_pins.csv"

# the spare cells, fixed from the floorplan on
[[rebuilt]]
committed = "doc/meilen_bd_compact_spares.csv"
built = "build/checks/compact/meilen_bd_compact_spares.csv"

# the outline of the cheaper part
[[goal]]
figure = "die_area_um2"
max = 4650000

# the workload's power at the typical corner
[[goal]]
figure = "power_mw"
max = 80.0
