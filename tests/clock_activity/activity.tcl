set "::so::activity(clk_core)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk_core.A)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk_core.Y)" {2e+09 0.5}
set "::so::activity(u_fifo.g_entry\[0\].u_gate.u_cell.CLK)" {2e+09 0.5}
set "::so::activity(u_fifo.g_entry\[0\].u_gate.u_cell.ENA)" {1e+08 0.25}
set "::so::activity(u_fifo.g_entry\[0\].u_gate.u_cell.SE)" {0 0}
set "::so::activity(u_fifo.g_entry\[0\].u_gate.u_cell.GCLK)" {5e+08 0.125}
set "::so::activity(u_fifo.g_entry\[0\].data\[0\]\$_DFF_P_.CLK)" {5e+08 0.125}
set "::so::activity(u_fifo.g_entry\[0\].data\[0\]\$_DFF_P_.D)" {1e+08 0.5}
set "::so::activity(u_fifo.g_entry\[0\].data\[0\]\$_DFF_P_.QN)" {1e+08 0.5}
set "::so::activity(u_count.value\[0\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_count.value\[0\]\$_DFF_P_.D)" {1e+09 0.5}
set "::so::activity(u_count.value\[0\]\$_DFF_P_.QN)" {1e+09 0.5}
set "::so::activity(u_count.value\[1\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_count.value\[1\]\$_DFF_P_.D)" {0 0}
set "::so::activity(u_count.value\[1\]\$_DFF_P_.QN)" {0 1}
foreach {objects setter} [list [get_pins -hierarchical *] set_pin] {
    foreach object $objects {
        puts $object
    }
}
