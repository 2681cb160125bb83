# registers' clock pins priced by their clocks, so that global placement lines registers up behind their gates
set_opt_config -area_per_power 1
