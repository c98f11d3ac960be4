include = ["signoff/meilen_bd.limits.toml", "signoff/meilen_bd.common.toml"]
design = "design.json"

# The final layout comes from the ECO variant, and the synthesized netlist from the base flow.
[vars]
results = "build/flow/results/ihp-sg13g2/meilen_bd/eco"
synthesis = "build/flow/results/ihp-sg13g2/meilen_bd/base"
odb = "6_final.odb"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/$odb"
gds = "$results/meilen_bd_chip.gds"

# the pin list that make pin-list writes from the final layout
[[rebuilt]]
committed = "doc/meilen_bd_pins.csv"
built = "build/checks/meilen_bd_pins.csv"
