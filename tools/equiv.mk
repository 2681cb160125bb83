CHECKER := eqcheck
EQUIV_DIR := $(BUILD)/equiv
EQUIV_INPUTS := $(EQUIV_DIR)/inputs
EQUIV_THREADS ?= 6
EQUIV_WALL ?= 1200

equiv: $(EQUIV_DIR)/2_place_no_scan_out.pass

$(EQUIV_DIR)/stamps/%.md5: % FORCE
	$(md5_stamp)

$(EQUIV_DIR)/stamps/rtl_sources.txt: FORCE
	@mkdir -p $(@D)
	@echo $(RTL_SOURCES) | cmp -s - $@ || echo $(RTL_SOURCES) > $@

# placed netlist, and a copy without scan_out
$(EQUIV_INPUTS)/2_place.v $(EQUIV_INPUTS)/2_place_no_scan_out.v &: $(call stamp,$(EQUIV_DIR),flow/write_netlist.tcl flow/setup.tcl $(PNR_DIR)/2_place.odb)
	@mkdir -p $(EQUIV_DIR)/logs
	NETLIST_DIR=$(EQUIV_INPUTS) $(call pnr_stage,flow/write_netlist.tcl,$(EQUIV_DIR)/logs/write_netlist.log) \
	  || { tail -20 $(EQUIV_DIR)/logs/write_netlist.log; exit 1; }

# reference from the rtl, same libraries as synthesis, sram last
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2[12]*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

$(EQUIV_INPUTS)/ref.v: $(call stamp,$(EQUIV_DIR),$(RTL_SOURCES) tools/equiv.mk) $(EQUIV_DIR)/stamps/rtl_sources.txt
	@mkdir -p $(@D) $(EQUIV_DIR)/logs
	$(SYNTH) ref --top ipred $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox fakeram_256x64 --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/ref_findings.txt -o $@ $(RTL_SOURCES) \
	  > $(EQUIV_DIR)/logs/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/logs/ref.log; exit 1; }
	@grep -v -E '^(wire|memory|module|file) ' $(EQUIV_DIR)/ref_findings.txt || true

# the checker refuses paths through links, and build/ is one, so it runs in the real folder
comma := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(patsubst %,'%',$(realpath $(EQUIV_LIBS))))

$(EQUIV_DIR)/%.pass: $(EQUIV_INPUTS)/%.v $(EQUIV_INPUTS)/ref.v $(call stamp,$(EQUIV_DIR),tools/equiv_job.yaml) $(NETLIST)
	@rm -f $@
	sed -e "s|@CANDIDATE@|$*|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@HINTS@|$(realpath $(SYN_DIR)/stages)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" tools/equiv_job.yaml > $(EQUIV_INPUTS)/$*.yaml
	cd $(realpath $(EQUIV_DIR)) || exit 1; \
	  $(TIME) -o times.txt -f "$* %e s %M kB" $(CHECKER) --config inputs/$*.yaml > logs/$*.out 2>&1; \
	  status=$$?; grep -h -o 'Verdict.*' logs/$*.out; tail -1 times.txt; \
	  [ $$status -eq 0 ] || { tail -20 logs/$*.out; echo "equivalence of $* failed with exit $$status"; exit 1; }
	@touch $@
