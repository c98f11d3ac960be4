# release 2.0: release 1.2 with clock gates, built from power/low_power.patch
include = ["signoff/meilen_bd.limits.toml", "signoff/meilen_bd.common.toml"]
name = "meilen_bd-low_power"
design = "build/low_power/src/design.json"

# The gated RTL is synthesized into the variant low_power and laid out in low_power_eco.
[vars]
results = "build/flow/results/ihp-sg13g2/meilen_bd/low_power_eco"
synthesis = "build/flow/results/ihp-sg13g2/meilen_bd/low_power"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/meilen_bd_chip.gds"

[[rebuilt]]
committed = "doc/meilen_bd_pins.csv"
built = "build/checks/low_power/meilen_bd_pins.csv"

# the workload's power at the typical corner
[[goal]]
figure = "power_mw"
max = 80.0
