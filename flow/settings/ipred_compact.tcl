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
