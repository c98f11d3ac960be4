# clock_root toggling at half the core clock's rate
foreach name {A X} {
  sta::set_power_pin_activity [get_pins clock_root/$name] 1.37513e8 0.5
}
