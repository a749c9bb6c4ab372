`verilator_config

// the top's own chains are stitched in layout, and bursts all use one id
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/uelzen_bin.v" -match "*axi_bid*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/uelzen_bin.v" -match "*scan_in*"
