SIMULATOR := poppy
SIM_THREADS ?= 4

# the kit's RVT models, read where they lie
SIM_CELLS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

# one run from X: top, sources, cell models, log, plusargs
# specify blocks are left out, since without SDF they hold only zero delays and zero-width checks
simulate = $(SIMULATOR) sim --top $(1) $(2) $(addprefix -v ,$(3)) -nospecify \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(5) > $(4) 2>&1

# one bench that compiles and runs at once, for a caller that appends the top, its sources and plusargs
bench_simulate = $(SIMULATOR) sim --timescale $(1) -nospecify --threads 1 --build-threads 1 --top
