# csi_engine, scan shift mode
set csi_mode shift
source constraints/csi_engine.sdc

# scan_en against both shift clocks
# scan_en is free in shift and drives the SE pins of the clock gates of
# both clocks. Timed against clk alone, its paths to the hclk gates ran
# into the one-period bound of the clk-to-hclk crossings with the tester's
# 4 ns already spent (r26: -5,479.4 ps at SS to regs/_3071_/SE). Both shift
# clocks come from the tester at 10 ns, so scan_en also gets the same
# tester budget against hclk, and each gate's SE path is timed against its
# own clock.
set_input_delay {*}$fabric -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
# scan_en launched by clk into hclk registers is timed by its hclk launch above
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
# scan_en launched by hclk into clk registers is timed by its clk launch
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
