# floorplan: the die at the compact part's area limit
set outline_rule area_limit
set area_limit_file signoff/ipred_compact.limits.toml

# macros: logic stays out of the pin channels
set channel_blockages 1

# power grid: feed points centred on the core, because the first strap's columns would leave the east
# region 37 um from the nearest one
set feed_origin centre

# global placement: the 3.0 part's ratio of target to mean density (0.60 to 0.55) at the compact part's mean
# of about 0.74 of the free rows outside the channels
set place_density 0.80

# clock tree in lvt, which draws less than slvt at the same loads; the gates keep their small sizes, whose clock
# pins load the ungated nets with 2.2 fF against 5.9 fF, and drive buffers behind them; the skew limit of 4.0,
# as a tighter one adds buffers on the ungated levels; and twice the spacing on every clock net, which cuts the
# coupling share of their wires' capacitance
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_max_skew 40
set cts_options {}
set cts_dont_use {ICGx2p67DC_* ICGx4DC_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*}
set clock_net_spacing *2

# bank gates on a branch of each bank row from the clock port, ahead of the whole tree
set bank_clock_source port
set bank_clock_buffer BUFx8_ASAP7_75t_L
