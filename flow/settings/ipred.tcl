# floorplan: the core at 56 % of the cells and macros of the RTL frozen at 2f07da7
set outline_rule utilization

# macros: logic stays out of the pin channels
set channel_blockages 1

# power grid: feed points from the first m7 strap of each net
set feed_origin first

# global placement
set place_density 0.6

# clock tree: slvt buffers keep the insertion delay short, and with it the share that the derates take
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_max_skew 40
set cts_options {}
set cts_dont_use {}
set clock_net_spacing {}

# bank gates moved up their branches of the tree to a net that clocks the banks ahead of the registers
set bank_clock_source tree
