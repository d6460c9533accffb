set "::so::activity(clk_core)" {1.8e+09 0.5}
set "::so::activity(u_node_bank0.u_macro.clk)" {1.8e+09 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
