# release 1.2: the skip_empty ECO on release 1.1's final layout
include = ["signoff/meilen_bd.limits.toml", "signoff/meilen_bd.common.toml"]
name = "meilen_bd-skip_empty"
design = "build/eco/skip_empty/src/design.json"

# The patched RTL is synthesized into the variant skip_empty, which also holds the ECO's layout.
[vars]
results = "build/flow/results/ihp-sg13g2/meilen_bd/skip_empty"
start = "build/flow/results/ihp-sg13g2/meilen_bd/eco/6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/meilen_bd_chip.gds"

[[rebuilt]]
committed = "doc/meilen_bd_pins.csv"
built = "build/checks/skip_empty/meilen_bd_pins.csv"

[frozen]
start = "$start"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_regs.skip_empty$_DFFE_PN0P_"]
reason = "the ECO's one new register, CTRL.skip_empty, is a new sink on an existing leaf of the clock tree, whose cells and places are unchanged; the fill removed under the new cells is not counted by the check"

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
