violation type: Metal Spacing
	srcs: net:VSS net:clknet_0_clk_core
	bbox = (98.0140, 73.9890) - (98.0510, 74.0160) on Layer M2
violation type: Short
	srcs: net:clknet_3_5__leaf_clk_cfg_regs iterm:hold18595/A
	bbox = (74.1460, 3.8160) - (74.1830, 3.8340) on Layer M2
