# two parts of one RTL: ipred, the 1200 MHz part in the 2.0 outline, signed off at 833 and 909 ps, and
# ipred_compact, the 1.1 GHz part in a smaller die, with its own build folder and netlist so that both can run side by side
FLOW_PART ?= ipred
SHARED_BUILD := build
BUILD := $(SHARED_BUILD)$(if $(filter ipred,$(FLOW_PART)),,/$(patsubst ipred_%,%,$(FLOW_PART)))
KIT_DIR := $(SHARED_BUILD)/kit
SYN_DIR := $(BUILD)/syn
PNR_DIR := $(BUILD)/pnr

# the files that the floorplan and the reports read besides the part's settings
ifeq ($(FLOW_PART),ipred)
CORE_PERIOD := 833
SYN_VT := RVT LVT SLVT
SIGNOFF_LEVELS := ipred_1200mhz ipred
SIGNOFF_INCLUDES := signoff/ipred_1200mhz.limits.toml signoff/ipred_block.toml signoff/ipred_outline.toml
AREA_LIMITS :=
else ifeq ($(FLOW_PART),ipred_compact)
CORE_PERIOD := 909
SYN_VT := RVT LVT SLVT
SIGNOFF_LEVELS := ipred_compact
SIGNOFF_INCLUDES := signoff/ipred_compact.limits.toml signoff/ipred_block.toml
AREA_LIMITS := signoff/ipred_compact.limits.toml
else
$(error unknown part $(FLOW_PART))
endif
export FLOW_PART CORE_PERIOD

# the routed base, and the layout of an ECO on it: a functional ECO builds the stages from repair on with PNR_DIR set
# to it, and a metal-only ECO, which a wiring list of spares in eco/ selects, writes the final layout in one stage
BASE_PNR := $(BUILD)/pnr
ECO_DIR := $(BUILD)/eco
ECO_PNR := $(ECO_DIR)/pnr
ECO_WIRING := $(wildcard eco/*_spares.txt)
METAL_ECO_PNR := $(if $(ECO_WIRING),$(ECO_PNR))
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

DESIGN_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RTL_SOURCES ?= $(or $(DESIGN_FILES),$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/ipred_func.sdc
SHIFT_SDC := constraints/ipred_shift.sdc
NETLIST := $(SYN_DIR)/ipred.v
TIME := /usr/bin/time -a

export PLATFORM_DIR KIT_DIR SYN_DIR PNR_DIR NETLIST FUNC_SDC

.PHONY: all kit syn floorplan place report checks check-floorplan cts route eco drc final gds picture units-picture equiv clean-flow FORCE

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

# synthesis at the part's own period, see tools/
SYN_PERIOD := $(CORE_PERIOD)

syn: $(NETLIST)

# floorplan and placement
# the router's own commands for a part, where it needs any, stand with the tools
PNR_HOOK := $(wildcard tools/hooks/$(FLOW_PART).tcl)
export PNR_HOOK
PNR_SETUP := flow/setup.tcl flow/settings/$(FLOW_PART).tcl $(PNR_HOOK) $(KIT) $(FUNC_SDC)
stage_script = $(patsubst $(PNR_DIR)/stamps/%.md5,%,$<)

define run_stage
@mkdir -p $(PNR_DIR)/logs
$(TIME) -o $(PNR_DIR)/times.txt -f "$(notdir $@) %e s %M kB" \
  $(call pnr_stage,$(stage_script),$(PNR_DIR)/logs/$(basename $(notdir $@)).log) \
  || { tail -20 $(PNR_DIR)/logs/$(basename $(notdir $@)).log; exit 1; }
endef

$(PNR_DIR)/1_1_floorplan.odb: $(call stamp,$(PNR_DIR),flow/floorplan.tcl $(NETLIST) $(PNR_SETUP) $(AREA_LIMITS))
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

# spare cell groups in the free room of the global placement
$(PNR_DIR)/2_2_spares.odb: $(call stamp,$(PNR_DIR),flow/spares.tcl flow/spare_cells.txt $(PNR_DIR)/2_1_gplace.odb $(PNR_SETUP) $(SHIFT_SDC) flow/modes.tcl flow/timing_summary.tcl)
	$(run_stage)
	@grep -E '^spares [0-9]' $(PNR_DIR)/logs/2_2_spares.log

# scan chains by location, then repair and legal rows
$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def &: $(call stamp,$(PNR_DIR),flow/scan_stitch.tcl $(PNR_DIR)/2_2_spares.odb $(PNR_SETUP))
	$(run_stage)
	@grep -E '^(chain|scan)' $(PNR_DIR)/logs/2_place.log

ifneq ($(PNR_DIR),$(ECO_PNR))
$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/2_place.odb ;
endif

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
	  --lef $(KIT_DIR)/asap7_tech_7m.lef $(CELL_LEF) --part $(FLOW_PART)

# clock trees, repair and routing, timed in both modes at both corners
TIMING_SETUP := $(PNR_SETUP) $(SHIFT_SDC) flow/modes.tcl flow/timing_summary.tcl flow/slvt.tcl
export SHIFT_SDC

$(PNR_DIR)/3_1_cts.odb: $(call stamp,$(PNR_DIR),flow/cts.tcl $(PNR_DIR)/2_place.odb flow/clock_report.tcl $(TIMING_SETUP))
	$(run_stage)
	@grep -E '^clock ' $(PNR_DIR)/logs/3_1_cts.log

$(PNR_DIR)/3_cts.odb: $(call stamp,$(PNR_DIR),flow/repair.tcl $(PNR_DIR)/3_1_cts.odb $(TIMING_SETUP))
	$(run_stage)
	@grep -E '^(ss|ff|shift_ss|shift_ff) ' $(PNR_DIR)/logs/3_cts.log

$(PNR_DIR)/4_groute.odb: $(call stamp,$(PNR_DIR),flow/route_global.tcl $(PNR_DIR)/3_cts.odb $(TIMING_SETUP))
	$(run_stage)
	@grep -E '^(global route|ss|ff|shift_ss|shift_ff) ' $(PNR_DIR)/logs/4_groute.log

ifneq ($(PNR_DIR),$(ECO_PNR))
$(PNR_DIR)/5_route.odb: export ROUTE_THREADS = $(PNR_THREADS)
$(PNR_DIR)/5_route.odb: $(call stamp,$(PNR_DIR),flow/route_detail.tcl $(PNR_DIR)/4_groute.odb $(TIMING_SETUP))
	$(run_stage)
	@grep -E '^detailed route' $(PNR_DIR)/logs/5_route.log
endif

# repair on extracted wires, with only the changed nets routed again
$(PNR_DIR)/5_eco.odb: export ROUTE_THREADS = $(PNR_THREADS)
$(PNR_DIR)/5_eco.odb: $(call stamp,$(PNR_DIR),flow/eco.tcl $(PNR_DIR)/5_route.odb $(TIMING_SETUP))
	$(run_stage)
	@grep -E '^(eco|ss|ff|shift_ss|shift_ff|Design area) ' $(PNR_DIR)/logs/5_eco.log

$(PNR_DIR)/reports/5_eco_changes.rpt: $(PNR_DIR)/5_eco.odb ;

FINAL := $(addprefix $(PNR_DIR)/6_final.,odb def v)

ifneq ($(PNR_DIR),$(METAL_ECO_PNR))
$(FINAL) &: $(call stamp,$(PNR_DIR),flow/finish.tcl $(PNR_DIR)/5_eco.odb $(PNR_SETUP))
	$(run_stage)
endif

$(PNR_DIR)/reports/6_final_summary.rpt: $(call stamp,$(PNR_DIR),flow/final_report.tcl $(PNR_DIR)/6_final.odb flow/clock_report.tcl $(TIMING_SETUP))
	$(run_stage)
	@grep -E '^(ss|ff|shift_ss|shift_ff|clock|signal wire|broadcast wire|Design area) ' $(PNR_DIR)/logs/6_final_summary.log > $@
	@cat $@

# the router's rule check on the whole die, which fails the build on any marker
$(PNR_DIR)/reports/6_final_drc_summary.rpt: $(call stamp,$(PNR_DIR),flow/drc.tcl $(PNR_DIR)/6_final.odb $(PNR_SETUP))
	$(run_stage)
	@grep -E '^drc ' $(PNR_DIR)/logs/6_final_drc_summary.log > $@
	@cat $@

# worst path of each group, and the hold buffers by the paths that they sit on
$(PNR_DIR)/reports/6_final_paths.rpt: $(call stamp,$(PNR_DIR),flow/paths.tcl $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.spef $(TIMING_SETUP))
	$(run_stage)
	@grep -E '^(path|hold worst) ' $@

$(PNR_DIR)/reports/6_final_hold_buffers.rpt: $(call stamp,$(PNR_DIR),flow/hold_buffers.tcl $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.spef $(TIMING_SETUP))
	$(run_stage)
	@grep -E '^hold buffers [0-9]' $@

# the stream from the DEF with the cells' layouts, checked before it takes the final name
CELL_LEF := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(PNR_DIR)/6_final.gds: $(call stamp,$(PNR_DIR),scripts/gds_merge.py $(PNR_DIR)/6_final.def scripts/check_gds_layers.py $(KIT_DIR)/asap7_7m.lyt $(KIT_DIR)/asap7_7m.map)
	python3 scripts/gds_merge.py --def $(PNR_DIR)/6_final.def --tech $(KIT_DIR)/asap7_7m.lyt --map $(KIT_DIR)/asap7_7m.map \
	  --lef $(KIT_DIR)/asap7_tech_7m.lef $(CELL_LEF) --gds $(CELL_GDS) --allow-empty '^fakeram_256x64$$' \
	  --out $(PNR_DIR)/6_final_unchecked.gds > $(PNR_DIR)/logs/6_final_gds.log 2>&1 || { tail -5 $(PNR_DIR)/logs/6_final_gds.log; exit 1; }
	@grep -E '^(top cell|no layout)' $(PNR_DIR)/logs/6_final_gds.log
	python3 scripts/check_gds_layers.py --gds $(PNR_DIR)/6_final_unchecked.gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyt
	mv $(PNR_DIR)/6_final_unchecked.gds $@

$(PNR_DIR)/6_final.png: $(call stamp,$(PNR_DIR),flow/picture.tcl $(PNR_DIR)/6_final.def)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/6_final.def PICTURE=$@ \
	  openroad -exit -no_splash flow/picture.tcl > $(PNR_DIR)/logs/6_final_picture.log 2>&1

# the units of the placed block by instance name, as a table and in colour
# highlights are refused without the gui, so it runs offscreen
UNITS_PICTURE := $(PNR_DIR)/2_place_units.png
UNITS_REPORT := $(PNR_DIR)/reports/2_place_units.rpt

$(UNITS_PICTURE) $(UNITS_REPORT) &: $(call stamp,$(PNR_DIR),flow/units.tcl $(PNR_DIR)/2_place.def $(KIT_DIR)/asap7_tech_7m.lef)
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	@rm -f $(UNITS_PICTURE)
	QT_QPA_PLATFORM=offscreen UNITS_DEF=$(PNR_DIR)/2_place.def UNITS_PICTURE=$(UNITS_PICTURE) UNITS_REPORT=$(UNITS_REPORT) \
	  openroad -gui -exit -no_splash flow/units.tcl > $(PNR_DIR)/logs/2_place_units.log 2>&1 \
	  || { tail -5 $(PNR_DIR)/logs/2_place_units.log; exit 1; }
	@cat $(UNITS_REPORT)

units-picture: $(UNITS_PICTURE)

cts: $(PNR_DIR)/3_cts.odb
route: $(PNR_DIR)/5_route.odb
eco: $(PNR_DIR)/5_eco.odb
drc: $(PNR_DIR)/reports/6_final_drc_summary.rpt
final: $(FINAL) $(PNR_DIR)/reports/6_final_summary.rpt $(PNR_DIR)/reports/6_final_drc_summary.rpt $(PNR_DIR)/reports/6_final_paths.rpt $(PNR_DIR)/reports/6_final_hold_buffers.rpt
gds: $(PNR_DIR)/6_final.gds
picture: $(PNR_DIR)/6_final.png

clean-flow:
	rm -rf $(KIT_DIR) $(SYN_DIR) $(PNR_DIR)

include tools/tools.mk
include tools/equiv.mk

# continuous integration, as README.md describes
SIGNOFF := signoff
# a part's first level is its main one; the 1200 MHz part's layout signs off at 909 ps as well
SIGNOFF_CONFIG := signoff/$(firstword $(SIGNOFF_LEVELS)).toml
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench ci early

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

early: $(PNR_DIR)/2_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/2_place.def --out $(BUILD)/signoff/early

# the bench, coverage and mutants run on the function of the release, which the patch in eco/ gives
CI_STEPS := report checks check-floorplan check-targets-test spare-report-test region-density-test equiv early $(if $(ECO_WIRING),eco-bench,bench) scan-sim reset-xsim bank-clock \
  $(addprefix compact-,report checks check-floorplan check-targets-test region-density-test equiv early)

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# sign-off of the routed block and the project's own checks of what it does not measure
SIGNOFF_ARGS ?=
FLOORPLAN_LEFS = $(KIT_DIR)/asap7_tech_7m.lef $(CELL_LEF)

.PHONY: ci-steps check-targets check-targets-test check-final check-ties signoff

check-targets: $(PNR_DIR)/6_final.def
	python3 scripts/check_targets.py --def $(PNR_DIR)/6_final.def --lef $(KIT_DIR)/asap7_tech_7m.lef --config $(SIGNOFF_CONFIG)

# the targets must pass on the placed block and fail on a copy whose first cells beyond 26% of them are made SLVT,
# for the SLVT share and no other target
TARGETS_TEST_DIR := $(BUILD)/targets_test

check-targets-test: $(PNR_DIR)/2_place.def
	@mkdir -p $(TARGETS_TEST_DIR)
	python3 scripts/check_targets.py --def $(PNR_DIR)/2_place.def --lef $(KIT_DIR)/asap7_tech_7m.lef --config $(SIGNOFF_CONFIG) \
	  > $(TARGETS_TEST_DIR)/placed.txt || { cat $(TARGETS_TEST_DIR)/placed.txt; exit 1; }
	python3 scripts/slvt_copy.py --def $(PNR_DIR)/2_place.def --share 26 --out $(TARGETS_TEST_DIR)/2_place_slvt.def
	! python3 scripts/check_targets.py --def $(TARGETS_TEST_DIR)/2_place_slvt.def --lef $(KIT_DIR)/asap7_tech_7m.lef \
	  --config $(SIGNOFF_CONFIG) > $(TARGETS_TEST_DIR)/slvt.txt
	@grep -E '^FAIL' $(TARGETS_TEST_DIR)/slvt.txt
	@test "$$(grep -c -E '^FAIL' $(TARGETS_TEST_DIR)/slvt.txt)" = 1 && grep -q '^FAIL SLVT share 2[6-9]\.' $(TARGETS_TEST_DIR)/slvt.txt \
	  || { echo "FAIL the copy over the SLVT cap did not fail for its share alone"; exit 1; }
	@echo "targets: PASS on the placed block, and the copy with 26% SLVT fails on its share"

check-final: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/6_final.def --netlist $(NETLIST) --lef $(FLOORPLAN_LEFS) --part $(FLOW_PART)
	python3 scripts/check_gds_layers.py --gds $(PNR_DIR)/6_final.gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(MAKE) scan-sim reset-xsim SIM_NETLIST=$(PNR_DIR)/6_final.v
	$(MAKE) --no-print-directory check-ties

# the resizer leaves tie cells that hold too many pins with one warning a repair; the spare groups' ties are
# expected there, and any other tie cell must fail the build; it reads the logs as they are and builds nothing
check-ties:
	@test -s $(PNR_DIR)/6_final.def || { echo "FAIL no routed DEF in $(PNR_DIR)"; exit 1; }
	@ties=$$(grep -c -E '^ *- spare_g[0-9]+_tie_low_0 ' $(PNR_DIR)/6_final.def); \
	  ! grep -h 'RSZ-9918' $(PNR_DIR)/logs/*.log | grep -v -E "\] $$ties constant output\(s\), such as spare_g[0-9]+_tie_low_0/" \
	  || { echo "FAIL the resizer left tie cells besides the $$ties spare ties (RSZ-9918)"; exit 1; }; \
	  echo "ties: the resizer left only the $$ties spare groups' tie cells"

# the 1.1 GHz grade's design description, whose core clock period and target are 909 ps
DESIGN_1100 := $(SHARED_BUILD)/design_1100mhz.json

$(DESIGN_1100): design.json scripts/design_grade.py
	python3 scripts/design_grade.py --design design.json --clock clk --period-ns 0.909 --out $@

# each level of the part in PNR_DIR, after the project's own checks of its layout
.PHONY: signoff-levels

signoff-levels: gds final check-targets check-targets-test check-final spare-report $(DESIGN_1100)
	$(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF) run signoff/$(level).toml --out $(SHARED_BUILD)/signoff/$(level) $(SIGNOFF_ARGS) && ) true
	$(if $(ECO_WIRING),$(MAKE) --no-print-directory eco-signoff)

# the compact part's targets, run in its own make once the shared kit and design description are built
.PHONY: compact-%

compact-%: $(KIT) $(DESIGN_1100)
	$(MAKE) --no-print-directory FLOW_PART=ipred_compact $*

ifeq ($(FLOW_PART),ipred)
signoff: signoff-levels compact-signoff-levels
else
signoff: signoff-levels
endif

# An ECO on the routed database: the sources stay as they are, and the patch in eco/ is applied to a copy.
# Release 1.1 was a functional ECO on release 1.0; release 2.1 is a metal-only ECO on the spares of release 2.0.
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := $(wildcard eco/*.patch)
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_NETLIST := $(ECO_DIR)/syn/ipred.v
ECO_PATCHED := $(ECO_DIR)/patched/ipred.v
# written with the patch: the same limits, a [frozen] table and the change's own goals
ECO_CONFIG := signoff/ipred_eco.toml
ECO_REBUILD ?=
ECO_COPIED := $(DESIGN_FILES) $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join([d["model"], d["spec"]] + d["bench"]["files"]))')
ECO_RTL := $(addprefix $(ECO_SRC)/,$(DESIGN_FILES))
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2[12]*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: eco-source eco-layout eco-check eco-signoff views

$(ECO_DIR)/stamps/%.md5: % FORCE
	$(md5_stamp)

ifeq ($(words $(ECO_PATCH)),1)
$(ECO_DESIGN) $(ECO_RTL) &: $(call stamp,$(ECO_DIR),$(ECO_PATCH) design.json $(ECO_COPIED) scripts/eco_design.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH)
	python3 scripts/eco_design.py --design design.json --copy $(ECO_SRC) --out $(ECO_DESIGN)
else
$(ECO_DESIGN):
	@echo "FAIL an ECO takes one patch in eco/, found $(words $(ECO_PATCH))"; exit 1
endif

eco-source: $(ECO_DESIGN)

# the logic that differs, from the routed netlist and the patched RTL's netlist
$(ECO_DIR)/changes.txt: $(call stamp,$(ECO_DIR),scripts/eco_cones.py $(BASE_PNR)/6_final.v $(ECO_NETLIST))
	python3 scripts/eco_cones.py --old $(BASE_PNR)/6_final.v --new $(ECO_NETLIST) --inserted 'scan_out*' --skip 'spare_*' \
	  $(if $(ECO_REBUILD),--rebuild $(ECO_REBUILD)) --lib $(ECO_LIBERTY) --out $@ > $(ECO_DIR)/changes.log 2>&1 \
	  || { cat $(ECO_DIR)/changes.log; rm -f $@; exit 1; }
	@grep -v 'changed' $(ECO_DIR)/changes.log

eco-cones: $(ECO_DIR)/changes.txt

ifeq ($(ECO_WIRING),)
# the base's synthesized netlist with the same change: the netlist that the ECO layout is proved against, since
# the equivalence check can leave a rebuilt cone undecided against the new synthesis's other form of it
$(ECO_PATCHED): $(call stamp,$(ECO_DIR),scripts/eco_cones.py $(SYN_DIR)/ipred.v $(ECO_NETLIST))
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(SYN_DIR)/ipred.v --new $(ECO_NETLIST) --inserted 'scan_out*' \
	  --lib $(ECO_LIBERTY) --out $(@D)/changes.txt --patched $@ > $(@D)/changes.log 2>&1 \
	  || { cat $(@D)/changes.log; rm -f $@; exit 1; }
	@grep -v 'changed' $(@D)/changes.log

$(ECO_PNR)/0_base.odb: $(call stamp,$(ECO_DIR),$(BASE_PNR)/6_final.odb)
	@mkdir -p $(@D)
	cp $(BASE_PNR)/6_final.odb $@

# the patch placed and routed with every other cell and wire held, then the base's stages from repair on
$(ECO_PNR)/5_route.odb $(ECO_PNR)/scan_chains.txt &: $(call stamp,$(ECO_DIR),flow/functional_eco.tcl $(ECO_PNR)/0_base.odb $(ECO_DIR)/changes.txt $(BASE_PNR)/scan_chains.txt $(PNR_SETUP))
	@mkdir -p $(ECO_PNR)/logs
	PNR_DIR=$(ECO_PNR) ECO_CHANGES=$(ECO_DIR)/changes.txt SCAN_CHAINS_BASE=$(BASE_PNR)/scan_chains.txt ROUTE_THREADS=$(PNR_THREADS) \
	  $(call pnr_stage,flow/functional_eco.tcl,$(ECO_PNR)/logs/5_route.log) || { tail -20 $(ECO_PNR)/logs/5_route.log; exit 1; }
	@grep -E '^functional eco' $(ECO_PNR)/logs/5_route.log

ECO_LAYOUT := $(ECO_PNR)/5_route.odb
else
# the routed base's netlist with the spares wired as the list says, the same without scan_out for the equivalence
# check, and the scan chains traced again
ECO_PATCHED_NO_SCAN_OUT := $(ECO_DIR)/patched/ipred_no_scan_out.v
ECO_CHAINS := $(ECO_DIR)/patched/scan_chains.txt

$(ECO_PATCHED) $(ECO_PATCHED_NO_SCAN_OUT) $(ECO_CHAINS) &: $(call stamp,$(ECO_DIR),scripts/spare_eco.py $(ECO_WIRING) $(BASE_PNR)/6_final.v $(BASE_PNR)/scan_chains.txt)
	@mkdir -p $(@D)
	python3 scripts/spare_eco.py --netlist $(BASE_PNR)/6_final.v --wiring $(ECO_WIRING) --chains $(BASE_PNR)/scan_chains.txt \
	  --out $(ECO_PATCHED) --out-no-scan-out $(ECO_PATCHED_NO_SCAN_OUT) --chains-out $(ECO_CHAINS) > $(@D)/spare_eco.log \
	  || { cat $(@D)/spare_eco.log; rm -f $(ECO_PATCHED); exit 1; }
	@tail -1 $(@D)/spare_eco.log

# the spares wired on the routed base's DEF, the changed nets routed around every other wire held as fixed shapes,
# and their wiring taken back into the base's DEF
METAL_ECO_ENV = PNR_DIR=$(ECO_PNR) ECO_BASE_DEF=$(BASE_PNR)/6_final.def ECO_WIRING=$(ECO_WIRING) ROUTE_THREADS=$(PNR_THREADS)

$(ECO_PNR)/6_final.def: $(call stamp,$(ECO_DIR),flow/metal_eco.tcl scripts/hold_wires.py $(ECO_WIRING) $(BASE_PNR)/6_final.def $(KIT_DIR)/asap7_tech_7m.lef)
	@mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports
	rm -f $@
	$(METAL_ECO_ENV) ECO_STEP=connect $(call pnr_stage,flow/metal_eco.tcl,$(ECO_PNR)/logs/6_eco_connect.log) \
	  || { tail -20 $(ECO_PNR)/logs/6_eco_connect.log; exit 1; }
	@grep '^metal eco connect' $(ECO_PNR)/logs/6_eco_connect.log
	python3 scripts/hold_wires.py hold --def $(ECO_PNR)/eco_connected.def --nets $(ECO_PNR)/changed_nets.txt \
	  --lef $(KIT_DIR)/asap7_tech_7m.lef --out $(ECO_PNR)/eco_held.def
	$(METAL_ECO_ENV) ECO_STEP=route $(call pnr_stage,flow/metal_eco.tcl,$(ECO_PNR)/logs/6_eco_route.log) \
	  || { tail -20 $(ECO_PNR)/logs/6_eco_route.log; exit 1; }
	@grep '^metal eco route' $(ECO_PNR)/logs/6_eco_route.log
	python3 scripts/hold_wires.py splice --def $(ECO_PNR)/eco_connected.def --routed $(ECO_PNR)/eco_routed.def \
	  --nets $(ECO_PNR)/changed_nets.txt --out $(ECO_PNR)/6_final_spliced.def
	mv $(ECO_PNR)/6_final_spliced.def $@

$(ECO_PNR)/6_final.odb $(ECO_PNR)/6_final.v &: $(ECO_PNR)/6_final.def flow/metal_eco.tcl scripts/hold_wires.py
	python3 scripts/hold_wires.py supply-pins-last --def $(ECO_PNR)/6_final.def --out $(ECO_PNR)/eco_final_supply_last.def
	$(METAL_ECO_ENV) ECO_STEP=finish $(call pnr_stage,flow/metal_eco.tcl,$(ECO_PNR)/logs/6_eco_finish.log) \
	  || { tail -20 $(ECO_PNR)/logs/6_eco_finish.log; exit 1; }
	@grep '^metal eco finish' $(ECO_PNR)/logs/6_eco_finish.log

$(ECO_PNR)/scan_chains.txt: $(ECO_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

# the bridge for the equivalence proof: the base's synthesized netlist with the changed cones of the patched
# synthesis, as a functional ECO would build it; the wired netlist is proved against it, and it against the RTL
ECO_BRIDGE := $(ECO_DIR)/bridge/ipred.v
ECO_BRIDGE_NO_SCAN_OUT := $(ECO_DIR)/bridge/ipred_no_scan_out.v

$(ECO_BRIDGE) $(ECO_BRIDGE_NO_SCAN_OUT) &: $(call stamp,$(ECO_DIR),scripts/eco_cones.py scripts/drop_port.py $(SYN_DIR)/ipred.v $(ECO_NETLIST))
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(SYN_DIR)/ipred.v --new $(ECO_NETLIST) --inserted 'scan_out*' \
	  --lib $(ECO_LIBERTY) --out $(@D)/changes.txt --patched $(ECO_BRIDGE) > $(@D)/changes.log 2>&1 \
	  || { cat $(@D)/changes.log; rm -f $(ECO_BRIDGE); exit 1; }
	@grep -v 'changed' $(@D)/changes.log
	python3 scripts/drop_port.py --port scan_out --netlist $(ECO_BRIDGE) --out $(ECO_BRIDGE_NO_SCAN_OUT)

ECO_LAYOUT := $(ECO_PNR)/6_final.odb $(ECO_PNR)/scan_chains.txt
endif

# the ECO's layout has no stages before the route, whose rules give way to the ones above in this make and below it;
# a metal-only ECO keeps the floorplan of its base, which the base's synthesized netlist sized
ECO_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR) NETLIST=$(if $(ECO_WIRING),$(NETLIST),$(ECO_PATCHED)) SIGNOFF_CONFIG=$(ECO_CONFIG) \
  SIGNOFF_DIR=$(BUILD)/signoff/ipred_eco SCAN_SIM_DIR=$(BUILD)/scan_sim/eco RESET_XSIM_DIR=$(BUILD)/reset_xsim/eco \
  REPORTS_DIR=$(BUILD)/reports/eco

eco-layout: $(ECO_LAYOUT) $(ECO_PATCHED)
	$(ECO_MAKE) final gds check-targets picture

eco-check: eco-layout
	$(ECO_MAKE) check-final $(if $(ECO_WIRING),spare-report-eco mask-report mask-report-test)

eco-signoff: eco-check $(if $(ECO_WIRING),eco-equiv)
	$(SIGNOFF) run $(ECO_CONFIG) --out $(BUILD)/signoff/ipred_eco $(SIGNOFF_ARGS)

# synthesis and equivalence of the patched copy, see tools/
include tools/eco.mk

.PHONY: eco-bench eco-equiv

eco-bench: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/eco_ci

# a functional ECO is proved on the new synthesis and on the patched netlist, a metal-only one on the bridge and on
# the wired netlist against the bridge
eco-equiv: $(addprefix $(ECO_EQUIV)/,$(if $(ECO_WIRING),bridge.pass wired.pass,synthesized.pass patched.pass))

# scan shift and reset of a netlist in the simulator, see tools/
include tools/sim.mk

# Release 5.0's checks against release 4.1 (lockstep bench, unit proofs, bounded unit checks) compare the 5.0
# sources and bench, so they run in a clone at the commit that holds them, with its own build folder.
RELEASE_50_CHECKS := 7cad4f7
RELEASE_50_DIR := $(BUILD)/release-5.0

.PHONY: release-5.0-checks

release-5.0-checks:
	rm -rf $(RELEASE_50_DIR)
	git clone -q --no-checkout . $(RELEASE_50_DIR)
	git -C $(RELEASE_50_DIR) checkout -q $(RELEASE_50_CHECKS)
	$(MAKE) -C $(RELEASE_50_DIR) lockstep lockstep-test unit-proof unit-proof-test unit-equiv unit-equiv-test

SIM_NETLIST ?= $(EQUIV_INPUTS)/2_place.v
SIM_NAME := $(basename $(notdir $(SIM_NETLIST)))
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
SCAN_SIM_DIR := $(BUILD)/scan_sim/$(SIM_NAME)
RESET_XSIM_DIR := $(BUILD)/reset_xsim/$(SIM_NAME)
LVT_MODELS := $(BUILD)/scan_sim/cells/asap7_lvt.v
SIM_MODELS = $(SIM_CELLS) $(LVT_MODELS) tb/models/fakeram_256x64.v

.PHONY: scan-sim reset-xsim

$(LVT_MODELS): tests/scan/lvt_cells.py
	python3 tests/scan/lvt_cells.py --models $(PLATFORM_DIR)/verilog/stdcell --out $@

scan-sim: $(SIM_NETLIST) $(SCAN_CHAINS) $(LVT_MODELS)
	python3 scripts/scan_shift_sim.py pattern --chains $(SCAN_CHAINS) --out $(SCAN_SIM_DIR)/pattern.hex \
	  --cycles-file $(SCAN_SIM_DIR)/cycles.txt
	$(TIME) -o $(SCAN_SIM_DIR)/times.txt -f "scan-sim $(SIM_NAME) %e s %M kB" \
	  $(call simulate,scan_shift_tb,tests/scan/scan_shift_tb.sv $(SIM_NETLIST),$(SIM_MODELS),$(SCAN_SIM_DIR)/sim.log,\
	  +pattern=$(SCAN_SIM_DIR)/pattern.hex +out=$(SCAN_SIM_DIR)/scan_out.txt +cycles=$$(cat $(SCAN_SIM_DIR)/cycles.txt)) \
	  || { tail -20 $(SCAN_SIM_DIR)/sim.log; exit 1; }
	@tail -1 $(SCAN_SIM_DIR)/times.txt
	@python3 scripts/scan_shift_sim.py check --chains $(SCAN_CHAINS) --pattern $(SCAN_SIM_DIR)/pattern.hex \
	  --observed $(SCAN_SIM_DIR)/scan_out.txt > $(SCAN_SIM_DIR)/result.txt; \
	  status=$$?; cat $(SCAN_SIM_DIR)/result.txt; exit $$status

reset-xsim: $(SIM_NETLIST) $(LVT_MODELS)
	@mkdir -p $(RESET_XSIM_DIR)
	$(TIME) -o $(RESET_XSIM_DIR)/times.txt -f "reset-xsim $(SIM_NAME) %e s %M kB" \
	  $(call simulate,reset_xsim_tb,tests/reset/reset_xsim_tb.sv $(SIM_NETLIST),$(SIM_MODELS),$(RESET_XSIM_DIR)/sim.log,\
	  +out=$(RESET_XSIM_DIR)/samples.txt) \
	  || { tail -20 $(RESET_XSIM_DIR)/sim.log; exit 1; }
	@tail -1 $(RESET_XSIM_DIR)/times.txt
	@python3 scripts/reset_xsim.py --samples $(RESET_XSIM_DIR)/samples.txt > $(RESET_XSIM_DIR)/result.txt; \
	  status=$$?; cat $(RESET_XSIM_DIR)/result.txt; exit $$status

# the SRAM banks' clock gating at the unit's pins, which the block's bench cannot see; the check must pass on the
# RTL and fail on a copy whose gate is held open
BANK_CLOCK_DIR := $(BUILD)/bank_clock
BANK_CLOCK_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v
BANK_CLOCK_RUN = $(call simulate,bank_clock_tb,rtl/ipred_clock_gate.sv $(1) tests/sram/bank_clock_tb.sv,$(BANK_CLOCK_MODELS),$(2),+seed=$(BANK_CLOCK_SEED))
BANK_CLOCK_SEED ?= 1

.PHONY: bank-clock

bank-clock:
	@mkdir -p $(BANK_CLOCK_DIR)
	$(call BANK_CLOCK_RUN,rtl/ipred_sram.sv,$(BANK_CLOCK_DIR)/rtl.log) || { tail -20 $(BANK_CLOCK_DIR)/rtl.log; exit 1; }
	@grep -h '^bank clock:' $(BANK_CLOCK_DIR)/rtl.log
	@grep -q '^BANK CLOCK PASS' $(BANK_CLOCK_DIR)/rtl.log || { echo "FAIL bank clock check on the RTL"; exit 1; }
	sed 's/\.enable *(read_en | write_en)/.enable (1'"'"'b1)/' rtl/ipred_sram.sv > $(BANK_CLOCK_DIR)/ipred_sram_open.sv
	! cmp -s rtl/ipred_sram.sv $(BANK_CLOCK_DIR)/ipred_sram_open.sv
	! $(call BANK_CLOCK_RUN,$(BANK_CLOCK_DIR)/ipred_sram_open.sv,$(BANK_CLOCK_DIR)/open.log)
	@grep -o 'BANK CLOCK FAIL.*' $(BANK_CLOCK_DIR)/open.log || { echo "FAIL the open gate was not seen"; exit 1; }
	@echo "bank clock: PASS on the RTL, and the copy with the gate held open fails"

# drop and strap reports from the routed DEF and the last sign-off run
REPORTS_DIR := $(BUILD)/reports
SIGNOFF_DIR := $(SHARED_BUILD)/signoff/$(firstword $(SIGNOFF_LEVELS))
REPORTS := $(REPORTS_DIR)/ir_drop.rpt $(REPORTS_DIR)/track_share.rpt $(REPORTS_DIR)/spares.rpt \
  $(if $(filter $(METAL_ECO_PNR),$(PNR_DIR)),mask-report)
REPORTS += $(PNR_DIR)/reports/6_final_classes.rpt $(REPORTS_DIR)/regions.rpt $(PNR_DIR)/reports/6_final_hold_buffers.rpt \
  $(REPORTS_DIR)/power.rpt
SPARE_PICTURE := $(PNR_DIR)/6_final_spares.png
REPORT_SCRIPTS := scripts/check_targets.py scripts/track_share_report.py

.PHONY: reports

reports: $(REPORTS) $(SPARE_PICTURE) power-report-test region-density-test

$(REPORTS_DIR)/stamps/%.md5: % FORCE
	$(md5_stamp)

# a sign-off run takes many minutes, so the reports never start one
$(SIGNOFF_DIR)/report.json:
	@rm -f $(REPORTS_DIR)/ir_drop.rpt
	@echo "FAIL no sign-off results in $(@D): run make signoff"; exit 1

$(REPORTS_DIR)/ir_drop.rpt: $(call stamp,$(REPORTS_DIR),scripts/ir_drop_report.py $(REPORT_SCRIPTS) $(SIGNOFF_DIR)/report.json $(PNR_DIR)/6_final.def $(SIGNOFF_CONFIG) $(SIGNOFF_INCLUDES))
	python3 scripts/ir_drop_report.py --results $(SIGNOFF_DIR) --config $(SIGNOFF_CONFIG) --out $@

$(REPORTS_DIR)/track_share.rpt: $(call stamp,$(REPORTS_DIR),$(REPORT_SCRIPTS) $(PNR_DIR)/6_final.def $(KIT_DIR)/asap7_tech_7m.lef $(SIGNOFF_CONFIG))
	python3 scripts/track_share_report.py --def $(PNR_DIR)/6_final.def --lef $(KIT_DIR)/asap7_tech_7m.lef --config $(SIGNOFF_CONFIG) --out $@

# worst setup path of each class at ss, with the worst hold path of the same class at ff
$(PNR_DIR)/reports/6_final_classes.rpt: $(call stamp,$(PNR_DIR),flow/class_paths.tcl $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.spef $(TIMING_SETUP))
	$(run_stage)
	@grep -v -E '^(class [a-z0-9_]+ setup|classes [0-9]+) ' $@

# standard-cell power of sign-off's workload by group, unit, tree level, hold class, threshold and register group
POWER_REPORT_ARGS = --netlist $(PNR_DIR)/6_final.v --hold-list $(PNR_DIR)/reports/6_final_hold_buffers_list.rpt \
  --activity $(SIGNOFF_DIR)/activity/activity.tcl
POWER_TEST_DIR := $(BUILD)/power_test

.PHONY: power-report-test

$(REPORTS_DIR)/power.rpt: $(call stamp,$(REPORTS_DIR),scripts/power_report.py $(SIGNOFF_DIR)/report.json $(PNR_DIR)/6_final.v $(PNR_DIR)/reports/6_final_hold_buffers.rpt)
	python3 scripts/power_report.py --results $(SIGNOFF_DIR) $(POWER_REPORT_ARGS) --out $@ > /dev/null || { rm -f $@; exit 1; }
	@grep -E '^(cell_power_mw|power_mw|group) ' $@

# the report must fail on a copy of sign-off's instance figures without the lane registers
power-report-test: $(SIGNOFF_DIR)/report.json $(PNR_DIR)/6_final.v $(PNR_DIR)/reports/6_final_hold_buffers.rpt
	@rm -rf $(POWER_TEST_DIR) && mkdir -p $(POWER_TEST_DIR)/power
	cp $(SIGNOFF_DIR)/report.json $(POWER_TEST_DIR)/
	grep -v -F 'u_datapath.g_lane[3]' $(SIGNOFF_DIR)/power/instances.tsv > $(POWER_TEST_DIR)/power/instances.tsv
	! python3 scripts/power_report.py --results $(POWER_TEST_DIR) $(POWER_REPORT_ARGS) --out $(POWER_TEST_DIR)/broken.rpt \
	  > /dev/null 2> $(POWER_TEST_DIR)/broken.txt
	@cat $(POWER_TEST_DIR)/broken.txt
	@grep -q '^FAIL [0-9]* netlist cells have no power figure' $(POWER_TEST_DIR)/broken.txt \
	  || { echo "FAIL the copy without lane 3 did not fail for its missing cells"; exit 1; }
	@echo "power report: the copy without lane 3's figures fails"

# cell area and density of the regions that the bank rows set, placed and routed; an ECO's layout has no
# placement of its own, so only its routed DEF is read
REGION_DEFS := $(if $(filter $(ECO_PNR),$(PNR_DIR)),,$(PNR_DIR)/2_place.def) $(PNR_DIR)/6_final.def
REGION_DENSITY = python3 scripts/region_density.py --lef $(FLOORPLAN_LEFS)
REGION_TEST_DIR := $(BUILD)/region_test
REGION_BROKEN := $(REGION_TEST_DIR)/2_place_no_banks.def

.PHONY: region-density-test

$(REPORTS_DIR)/regions.rpt: $(call stamp,$(REPORTS_DIR),scripts/region_density.py scripts/check_floorplan.py flow/macros.tcl $(REGION_DEFS))
	$(REGION_DENSITY) --def $(REGION_DEFS) --out $@

# the report must pass on the placed block and fail on a copy of it without the banks, for that reason alone
region-density-test: $(PNR_DIR)/2_place.def
	@mkdir -p $(REGION_TEST_DIR)
	$(REGION_DENSITY) --def $(PNR_DIR)/2_place.def --out $(REGION_TEST_DIR)/placed.rpt > /dev/null
	count=$$(sed -n 's/^COMPONENTS \([0-9]*\) ;$$/\1/p' $(PNR_DIR)/2_place.def); \
	  banks=$$(grep -c '^ *- [^ ]* fakeram_256x64 ' $(PNR_DIR)/2_place.def); \
	  sed -e "s/^COMPONENTS $$count ;/COMPONENTS $$((count - banks)) ;/" -e '/^ *- [^ ]* fakeram_256x64 /d' \
	  $(PNR_DIR)/2_place.def > $(REGION_BROKEN)
	! cmp -s $(PNR_DIR)/2_place.def $(REGION_BROKEN)
	! $(REGION_DENSITY) --def $(REGION_BROKEN) --out $(REGION_TEST_DIR)/broken.rpt > /dev/null 2> $(REGION_TEST_DIR)/broken.txt
	@cat $(REGION_TEST_DIR)/broken.txt
	@grep -q '^FAIL cannot report: .*: no macros, ' $(REGION_TEST_DIR)/broken.txt \
	  || { echo "FAIL the copy without banks did not fail for its missing macros"; exit 1; }
	@test ! -e $(REGION_TEST_DIR)/broken.rpt || { echo "FAIL a report was written for the copy without banks"; exit 1; }
	@echo "region density: PASS on the placed block, and the copy without its banks fails"

# spare groups of the routed block: their ties, area and distance from every cell, and their picture
SPARE_REPORT_ARGS = --lef $(CELL_LEF) --cells flow/spare_cells.txt
SPARE_TEST_DIR := $(BUILD)/spare_test
SPARE_BROKEN := $(SPARE_TEST_DIR)/2_place_broken.def

.PHONY: spare-picture spare-report spare-report-test spare-report-eco

# on the metal-only ECO's layout the spares that its wiring list names are checked as wired, and the rest as tied
SPARE_WIRING = $(if $(filter $(METAL_ECO_PNR),$(PNR_DIR)),$(ECO_WIRING))

$(REPORTS_DIR)/spares.rpt: $(call stamp,$(REPORTS_DIR),scripts/spare_report.py flow/spare_cells.txt $(PNR_DIR)/6_final.def $(SPARE_WIRING))
	python3 scripts/spare_report.py --def $(PNR_DIR)/6_final.def $(SPARE_REPORT_ARGS) $(if $(SPARE_WIRING),--wiring $(SPARE_WIRING)) \
	  --out $@ || { rm -f $@; exit 1; }

spare-report spare-report-eco: $(REPORTS_DIR)/spares.rpt

$(SPARE_PICTURE): $(call stamp,$(PNR_DIR),flow/spare_picture.tcl $(PNR_DIR)/6_final.def $(KIT_DIR)/asap7_tech_7m.lef)
	@mkdir -p $(PNR_DIR)/logs
	@rm -f $@
	QT_QPA_PLATFORM=offscreen SPARE_DEF=$(PNR_DIR)/6_final.def SPARE_PICTURE=$@ \
	  openroad -gui -exit -no_splash flow/spare_picture.tcl > $(PNR_DIR)/logs/6_final_spares.log 2>&1 \
	  || { tail -5 $(PNR_DIR)/logs/6_final_spares.log; exit 1; }
	@test -s $@ || { echo "FAIL no picture in $@"; exit 1; }
	@grep '^spare picture' $(PNR_DIR)/logs/6_final_spares.log

spare-picture: $(SPARE_PICTURE)

# the check must pass on the placed block and fail on a copy with spare_g01_nand2_1 removed and input B of
# spare_g02_nor2_0 moved to group 3's tie net, for those two reasons and no other
spare-report-test: $(PNR_DIR)/2_place.def
	@mkdir -p $(SPARE_TEST_DIR)
	python3 scripts/spare_report.py --def $(PNR_DIR)/2_place.def $(SPARE_REPORT_ARGS) --out $(SPARE_TEST_DIR)/placed.rpt
	count=$$(sed -n 's/^COMPONENTS \([0-9]*\) ;$$/\1/p' $(PNR_DIR)/2_place.def); \
	  sed -e "s/^COMPONENTS $$count ;/COMPONENTS $$((count - 1)) ;/" \
	  -e '/^ *- spare_g01_nand2_1 /d' -e 's/ ( spare_g01_nand2_1 [A-Z0-9]* )//g' \
	  -e 's/ ( spare_g02_nor2_0 B )//' -e 's/^\( *- spare_g03_tie_low\) /\1 ( spare_g02_nor2_0 B ) /' \
	  $(PNR_DIR)/2_place.def > $(SPARE_BROKEN)
	! cmp -s $(PNR_DIR)/2_place.def $(SPARE_BROKEN)
	! python3 scripts/spare_report.py --def $(SPARE_BROKEN) $(SPARE_REPORT_ARGS) --out $(SPARE_TEST_DIR)/broken.rpt > /dev/null
	@grep -E '^FAIL' $(SPARE_TEST_DIR)/broken.rpt
	@grep -q '^FAIL spare_g01 lacks spare_g01_nand2_1 ' $(SPARE_TEST_DIR)/broken.rpt \
	  || { echo "FAIL the removed spare was not reported"; exit 1; }
	@grep -q '^FAIL spare_g02_nor2_0 input B is untied' $(SPARE_TEST_DIR)/broken.rpt \
	  || { echo "FAIL the moved input was not reported"; exit 1; }
	@! grep -E '^FAIL' $(SPARE_TEST_DIR)/broken.rpt | grep -v -E \
	  '^FAIL (spare_g01 lacks spare_g01_nand2_1 |spare_g02_nor2_0 input B |tie net spare_g03_tie_low reaches )' \
	  || { echo "FAIL the copy failed for other reasons as well"; exit 1; }
	@echo "spare report: PASS on the placed block, and the copy with a spare removed and an input moved fails"

# masks of the ECO's layout against its base: only metal and via layers may change, and every placed cell stays;
# both layouts are read as they are, and the report never starts a layout run
MASK_BASE ?= $(BASE_PNR)/6_final.gds
MASK_ECO ?= $(ECO_PNR)/6_final.gds
MASK_MAP ?= $(KIT_DIR)/asap7_7m.map
MASK_TEST_DIR := $(BUILD)/mask_test
MASK_TEST_CELL ?= 1000
MASK_REPORT_RUN = python3 scripts/mask_report.py --map $(MASK_MAP) --base $(MASK_BASE)

.PHONY: mask-report mask-report-test

mask-report: $(MASK_MAP)
	@mkdir -p $(REPORTS_DIR)
	$(MASK_REPORT_RUN) --eco $(MASK_ECO) --out $(REPORTS_DIR)/masks.rpt > /dev/null || { grep -E '^FAIL' $(REPORTS_DIR)/masks.rpt; exit 1; }
	@grep -E '^(time|masks PASS)' $(REPORTS_DIR)/masks.rpt

# the report must pass on the base against itself and on a copy with an M3 strap and a V2 cut added, and fail on
# a copy with placed cell number MASK_TEST_CELL moved by one site, for that cell and the base layers under it, and
# on a text file
mask-report-test: $(MASK_MAP)
	@mkdir -p $(MASK_TEST_DIR)
	$(MASK_REPORT_RUN) --eco $(MASK_BASE) --out $(MASK_TEST_DIR)/same.rpt > /dev/null
	@grep -qx 'masks PASS: changed metal and via layers: none' $(MASK_TEST_DIR)/same.rpt \
	  || { echo "FAIL the base against itself did not pass unchanged"; exit 1; }
	$(MASK_REPORT_RUN) --write $(MASK_TEST_DIR)/metal.gds --add-box 30/0 20 20 20.072 22 --add-box 25/0 20 21 20.072 21.072
	$(MASK_REPORT_RUN) --eco $(MASK_TEST_DIR)/metal.gds --out $(MASK_TEST_DIR)/metal.rpt > /dev/null
	@grep -qx 'masks PASS: changed metal and via layers: V2 M3' $(MASK_TEST_DIR)/metal.rpt \
	  || { echo "FAIL the copy with a strap and a cut added did not pass with V2 and M3 changed"; exit 1; }
	$(MASK_REPORT_RUN) --write $(MASK_TEST_DIR)/moved.gds --move-one $(MASK_TEST_CELL)
	! $(MASK_REPORT_RUN) --eco $(MASK_TEST_DIR)/moved.gds --out $(MASK_TEST_DIR)/moved.rpt > /dev/null
	@grep -E '^FAIL (instance|masks)' $(MASK_TEST_DIR)/moved.rpt
	@grep -q '^FAIL instance .* in base is at .* in eco$$' $(MASK_TEST_DIR)/moved.rpt \
	  || { echo "FAIL the moved cell was not reported"; exit 1; }
	@grep -q '^FAIL base layer ' $(MASK_TEST_DIR)/moved.rpt \
	  || { echo "FAIL no base layer changed under the moved cell"; exit 1; }
	@echo 'not a layout' > $(MASK_TEST_DIR)/text.gds
	! $(MASK_REPORT_RUN) --eco $(MASK_TEST_DIR)/text.gds --out $(MASK_TEST_DIR)/text.rpt > /dev/null
	@grep -q '^FAIL .* is not a GDS file' $(MASK_TEST_DIR)/text.rpt \
	  || { echo "FAIL the text file was not refused"; exit 1; }
	@echo "mask report: PASS on the base against itself and on a metal edit, FAIL on a moved cell and on a text file"

# views for the integrator, each timing model written in a session of its own
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SDC := $(HANDOFF_DIR)/ipred_func_model.sdc
HANDOFF_SPEF := $(HANDOFF_DIR)/ipred.spef
HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/,ipred.gds ipred.v ipred.spef ipred_func.sdc ipred_shift.sdc)
HANDOFF := $(HANDOFF_COPIES) $(HANDOFF_DIR)/ipred.lef $(patsubst %,$(HANDOFF_DIR)/ipred_%.lib,ss tt ff)
export HANDOFF_DIR HANDOFF_SDC HANDOFF_SPEF

.PHONY: handoff

# the views of the layout in PNR_DIR, and those of the release, which is the ECO's layout when eco/ holds one
views: reports $(HANDOFF) abstract-check

# make handoff and make parent-check in the 1200 MHz part's make also write and read the compact part's views
COMPACT_TOO := $(if $(filter ipred,$(FLOW_PART)),compact-handoff)

ifeq ($(ECO_WIRING),)
handoff: views $(COMPACT_TOO)
else
handoff: $(COMPACT_TOO)
	$(ECO_MAKE) views
endif

$(HANDOFF_DIR)/stamps/%.md5: % FORCE
	$(md5_stamp)

$(PNR_DIR)/6_final.spef: $(PNR_DIR)/reports/6_final_summary.rpt ;

$(HANDOFF_DIR)/ipred.gds: $(call stamp,$(HANDOFF_DIR),$(PNR_DIR)/6_final.gds)
$(HANDOFF_DIR)/ipred.v: $(call stamp,$(HANDOFF_DIR),$(PNR_DIR)/6_final.v)
$(HANDOFF_DIR)/ipred.spef: $(call stamp,$(HANDOFF_DIR),$(PNR_DIR)/6_final.spef)
$(HANDOFF_DIR)/ipred_func.sdc: $(call stamp,$(HANDOFF_DIR),$(FUNC_SDC))
$(HANDOFF_DIR)/ipred_shift.sdc: $(call stamp,$(HANDOFF_DIR),$(SHIFT_SDC))

$(HANDOFF_COPIES):
	cp $(patsubst $(HANDOFF_DIR)/stamps/%.md5,%,$<) $@

# the input drive is left out of the models, because write_timing_model would count it into every arc
$(HANDOFF_SDC): $(call stamp,$(HANDOFF_DIR),$(FUNC_SDC))
	sed '/^[[:space:]]*set_driving_cell/d' $(FUNC_SDC) > $@
	! grep -n set_driving_cell $@

HANDOFF_INPUTS := flow/handoff.tcl $(PNR_DIR)/6_final.odb $(HANDOFF_SDC) $(HANDOFF_SPEF) $(KIT_DIR)/asap7_tech_7m.lef

define handoff_view
@mkdir -p $(HANDOFF_DIR)/logs
HANDOFF_CORNER=$(1) $(2) $(TIME) -o $(HANDOFF_DIR)/times.txt -f "ipred_$(1) %e s %M kB" \
  $(call pnr_stage,flow/handoff.tcl,$(HANDOFF_DIR)/logs/ipred_$(1).log) \
  || { tail -20 $(HANDOFF_DIR)/logs/ipred_$(1).log; exit 1; }
endef

# The 1200 MHz part's abstract is that of release 2.0, which the parent's floorplan holds, with the SLVT implant
# obstructions added, since its layout has SLVT cells; pins, outline and routing obstructions stay those of 2.0.
ABSTRACT_2_0_MD5 := 4e84ca09cb018f91cdb73b7cf87cd1fb
ABSTRACT_4_0_MD5 := 784dc36e99228dac9b3a61b9b911bcfb
ABSTRACT_CHECK = python3 scripts/check_abstract.py --def $(PNR_DIR)/6_final.def \
  $(if $(filter ipred,$(FLOW_PART)),--reference-md5 $(ABSTRACT_2_0_MD5) --new-layers SLVTN SLVTP,--reference-md5 $(ABSTRACT_4_0_MD5) --implants-may-differ)

.PHONY: abstract-check

# the check must pass on the written abstract and fail on a copy without the SLVTN obstruction and on a copy with
# one edge of one pin shape changed; the 1200 MHz part is held to the 2.0 abstract and the compact part to 4.0's
abstract-check: $(HANDOFF_DIR)/ipred.lef $(PNR_DIR)/6_final.def
	$(ABSTRACT_CHECK) --lef $< > $(HANDOFF_DIR)/abstract.txt || { cat $(HANDOFF_DIR)/abstract.txt; exit 1; }
	@cat $(HANDOFF_DIR)/abstract.txt
	sed '/^ *LAYER SLVTN ;/,/^ *LAYER /{/^ *LAYER SLVTN ;/d;/^ *RECT /d}' $< > $(HANDOFF_DIR)/ipred_no_slvtn.lef
	! cmp -s $< $(HANDOFF_DIR)/ipred_no_slvtn.lef
	! $(ABSTRACT_CHECK) --lef $(HANDOFF_DIR)/ipred_no_slvtn.lef > $(HANDOFF_DIR)/abstract_no_slvtn.txt
	@grep -q '^FAIL the layout has SL cells, but the abstract has no SLVTN obstruction' $(HANDOFF_DIR)/abstract_no_slvtn.txt \
	  || { echo "FAIL the copy without the SLVTN obstruction was not refused"; exit 1; }
	sed '0,/^ *RECT /s/RECT  \([0-9]*\)\./RECT  1\1./' $< > $(HANDOFF_DIR)/ipred_moved.lef
	! cmp -s $< $(HANDOFF_DIR)/ipred_moved.lef
	! $(ABSTRACT_CHECK) --lef $(HANDOFF_DIR)/ipred_moved.lef > $(HANDOFF_DIR)/abstract_moved.txt
	@grep -q '^FAIL without the .* obstructions the abstract' $(HANDOFF_DIR)/abstract_moved.txt \
	  || { echo "FAIL the copy with a pin edge changed was not refused"; exit 1; }
ifeq ($(FLOW_PART),ipred)
	@echo "abstract: PASS, the 2.0 abstract with the SLVT implant obstructions; copies without SLVTN and with a pin edge changed fail"
else
	@echo "abstract: PASS, the 4.0 abstract but for the implant obstructions of the thresholds used; copies without SLVTN and with a pin edge changed fail"
endif

# the abstract comes from the slow corner's session
$(HANDOFF_DIR)/ipred_ss.lib $(HANDOFF_DIR)/ipred.lef &: $(call stamp,$(HANDOFF_DIR),$(HANDOFF_INPUTS))
	$(call handoff_view,ss,HANDOFF_LEF=$(HANDOFF_DIR)/ipred.lef)

$(HANDOFF_DIR)/ipred_%.lib: $(call stamp,$(HANDOFF_DIR),$(HANDOFF_INPUTS))
	$(call handoff_view,$*)

# the hand-off views read back in a parent, one session a corner; the views are read as they are and never rebuilt here
PARENT_DIR := $(BUILD)/parent
PARENT_NETLIST := tests/cases/parent/ipred_parent.v
PARENT_REPORTS := $(patsubst %,$(PARENT_DIR)/parent_%.rpt,ss tt ff)
export PARENT_NETLIST

.PHONY: parent-check

$(PARENT_DIR)/parent_%.rpt: flow/parent.tcl $(PARENT_NETLIST) $(KIT) FORCE
	@mkdir -p $(@D)
	$(TIME) -o $(@D)/times.txt -f "parent_$* %e s %M kB" \
	  env PARENT_CORNER=$* PARENT_REPORT=$@ $(call pnr_stage,flow/parent.tcl,$(@D)/parent_$*.log) \
	  || { grep -h FAIL $@; tail -3 $(@D)/parent_$*.log; exit 1; }
	@grep -E ' (setup|hold|pass)' $@

parent-check: $(PARENT_REPORTS) $(if $(COMPACT_TOO),compact-parent-check)
