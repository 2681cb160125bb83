# floorplan: the core at 56 % of the cells and macros of the RTL frozen at 2f07da7
set outline_rule utilization

# macros: logic stays out of the pin channels
set channel_blockages 1

# power grid: feed points from the first m7 strap of each net
set feed_origin first

# global placement
set place_density 0.6
