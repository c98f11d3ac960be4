# power, IR drop and current density of the chip at another corner than the typical one
include = "signoff/meilen_bd.toml"
name = "meilen_bd-power_$power_corner"

[vars]
power_corner = "fast_1p32V_m40C"

[power]
corner = "$power_corner"
