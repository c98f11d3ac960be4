# release 2.0 at sustained 100 Msps: power, IR drop and current density over the saturated interval of the workload run
# The release's own configuration carries the power goal of the whole run at the typical corner, so its settings are
# repeated here. Another release passes its own design, results and synthesis with -D (power/peak.mk).
include = ["signoff/meilen_bd.limits.toml", "signoff/meilen_bd.common.toml"]
name = "meilen_bd-$release-peak-$power_corner"
design = "$design"

[vars]
release = "low_power"
power_corner = "typ_1p20V_25C"
design = "build/low_power/src/design.json"
results = "build/flow/results/ihp-sg13g2/meilen_bd/low_power_eco"
synthesis = "build/flow/results/ihp-sg13g2/meilen_bd/low_power"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/meilen_bd_chip.gds"

# From the first to the last sample of the six loaded slots, every smp_clk edge carries a valid sample.
[power]
corner = "$power_corner"
from_ns = "saturated_from_ns"
to_ns = "saturated_to_ns"
