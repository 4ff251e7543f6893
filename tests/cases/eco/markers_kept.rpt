violation type: Metal Spacing
	srcs: net:VSS net:clknet_0_clk_core
	bbox = (98.0140, 73.9890) - (98.0510, 74.0160) on Layer M2
violation type: Metal Spacing
	srcs: net:scan.pipes\[1\].fifo.entries\[0\].entry_clock net:VSS
	bbox = (103.9140, 71.2890) - (103.9500, 71.3070) on Layer M1
