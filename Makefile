BUILD := build
KIT_DIR := $(BUILD)/kit
SYN_DIR := $(BUILD)/syn
PNR_DIR := $(BUILD)/pnr
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

DESIGN_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RTL_SOURCES ?= $(or $(DESIGN_FILES),$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/ipred_func.sdc
NETLIST := $(SYN_DIR)/ipred.v
TIME := /usr/bin/time -a

export PLATFORM_DIR KIT_DIR SYN_DIR PNR_DIR NETLIST FUNC_SDC

.PHONY: all kit syn floorplan place report checks check-floorplan equiv clean-flow FORCE

all: report

# a step runs again only when the content of an input changes, not its date
stamp = $(patsubst %,$(1)/stamps/%.md5,$(2))

define md5_stamp
@mkdir -p $(@D)
@md5sum $< | cmp -s - $@ || md5sum $< > $@
endef

$(KIT_DIR)/stamps/%.md5: % FORCE
	$(md5_stamp)

$(SYN_DIR)/stamps/%.md5: % FORCE
	$(md5_stamp)

$(PNR_DIR)/stamps/%.md5: % FORCE
	$(md5_stamp)

$(SYN_DIR)/stamps/rtl_sources.txt: FORCE
	@mkdir -p $(@D)
	@echo $(RTL_SOURCES) | cmp -s - $@ || echo $(RTL_SOURCES) > $@

# seven-layer kit
KIT := $(addprefix $(KIT_DIR)/,asap7_tech_7m.lef make_tracks.tcl setRC.tcl asap7_7m.lyt asap7_7m.lyp asap7_7m.map)

kit: $(KIT)

$(KIT) &: $(call stamp,$(KIT_DIR),scripts/derive_kit.py scripts/check_kit.py)
	python3 scripts/derive_kit.py --platform $(PLATFORM_DIR) --out $(KIT_DIR)
	python3 scripts/check_kit.py --dir $(KIT_DIR)

# synthesis, see tools/
syn: $(NETLIST)

# floorplan and placement
PNR_SETUP := flow/setup.tcl $(KIT) $(FUNC_SDC)
stage_script = $(patsubst $(PNR_DIR)/stamps/%.md5,%,$<)

define run_stage
@mkdir -p $(PNR_DIR)/logs
$(TIME) -o $(PNR_DIR)/times.txt -f "$(notdir $@) %e s %M kB" \
  $(call pnr_stage,$(stage_script),$(PNR_DIR)/logs/$(basename $(notdir $@)).log) \
  || { tail -20 $(PNR_DIR)/logs/$(basename $(notdir $@)).log; exit 1; }
endef

$(PNR_DIR)/1_1_floorplan.odb: $(call stamp,$(PNR_DIR),flow/floorplan.tcl $(NETLIST) $(PNR_SETUP))
	$(run_stage)
	@grep -E '^(cells|die|core) ' $(PNR_DIR)/logs/1_1_floorplan.log

$(PNR_DIR)/1_2_macros.odb: $(call stamp,$(PNR_DIR),flow/macros.tcl $(PNR_DIR)/1_1_floorplan.odb $(PNR_SETUP))
	$(run_stage)

$(PNR_DIR)/1_3_pins.odb: $(call stamp,$(PNR_DIR),flow/pins.tcl $(PNR_DIR)/1_2_macros.odb $(PNR_SETUP))
	$(run_stage)

$(PNR_DIR)/1_4_taps.odb: $(call stamp,$(PNR_DIR),flow/taps.tcl $(PNR_DIR)/1_3_pins.odb $(PNR_SETUP))
	$(run_stage)

$(PNR_DIR)/1_5_grid.odb: $(call stamp,$(PNR_DIR),flow/grid.tcl $(PNR_DIR)/1_4_taps.odb $(PNR_SETUP))
	$(run_stage)
	@grep -E '^(M[567] straps|VDD|VSS)' $(PNR_DIR)/logs/1_5_grid.log

$(PNR_DIR)/1_floorplan.odb: $(call stamp,$(PNR_DIR),flow/scan_swap.tcl $(PNR_DIR)/1_5_grid.odb $(PNR_SETUP))
	$(run_stage)
	@grep -E '^scan flops' $(PNR_DIR)/logs/1_floorplan.log

$(PNR_DIR)/2_1_gplace.odb: $(call stamp,$(PNR_DIR),flow/place.tcl $(PNR_DIR)/1_floorplan.odb $(PNR_SETUP))
	$(run_stage)

# scan chains by location, then repair and legal rows
$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def &: $(call stamp,$(PNR_DIR),flow/scan_stitch.tcl $(PNR_DIR)/2_1_gplace.odb $(PNR_SETUP))
	$(run_stage)
	@grep -E '^(chain|scan)' $(PNR_DIR)/logs/2_place.log

$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/2_place.odb ;

$(PNR_DIR)/reports/2_place_summary.rpt: $(call stamp,$(PNR_DIR),flow/report.tcl $(PNR_DIR)/2_place.odb $(PNR_SETUP))
	$(run_stage)
	@cat $@

# the placed design against both modes' constraints, the macros and the supplies
$(PNR_DIR)/reports/2_place_checks_%.rpt: $(call stamp,$(PNR_DIR),flow/checks.tcl $(PNR_DIR)/2_place.odb $(PNR_SETUP)) constraints/ipred_%.sdc
	@mkdir -p $(@D)
	CHECK_SDC=constraints/ipred_$*.sdc $(call pnr_stage,flow/checks.tcl,$(PNR_DIR)/logs/2_place_checks_$*.log) \
	  || { grep -E '^FAIL|^checks' $(PNR_DIR)/logs/2_place_checks_$*.log; exit 1; }
	grep -E '^(FAIL|checks|macros|unconnected)' $(PNR_DIR)/logs/2_place_checks_$*.log > $@
	@cat $@

checks: $(PNR_DIR)/reports/2_place_checks_func.rpt $(PNR_DIR)/reports/2_place_checks_shift.rpt

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.def
report: $(PNR_DIR)/reports/2_place_summary.rpt

check-floorplan: $(PNR_DIR)/2_place.def
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/2_place.def --netlist $(NETLIST) \
	  --lef $(KIT_DIR)/asap7_tech_7m.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

clean-flow:
	rm -rf $(KIT_DIR) $(SYN_DIR) $(PNR_DIR)

include tools/tools.mk
include tools/equiv.mk

# continuous integration, as README.md describes
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/ipred.toml
CI_CHECKS ?= lock,design,bench,mutants

.PHONY: bench ci early

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

early: $(PNR_DIR)/2_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/2_place.def --out $(BUILD)/signoff/early

ci: report checks check-floorplan equiv early bench
