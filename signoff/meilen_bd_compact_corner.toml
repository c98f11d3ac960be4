# power, IR drop and current density of release 3.0 at another corner than the typical one
# The release's own configuration carries the power goal of the typical corner, so its settings are repeated here.
include = ["signoff/meilen_bd.limits.toml", "signoff/meilen_bd.common.toml"]
name = "meilen_bd-compact_$power_corner"
design = "build/low_power/src/design.json"

[vars]
power_corner = "fast_1p32V_m40C"
results = "build/flow/results/ihp-sg13g2/meilen_bd/low_power_compact_eco"
synthesis = "build/flow/results/ihp-sg13g2/meilen_bd/low_power_compact"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/meilen_bd_chip.gds"

[power]
corner = "$power_corner"
