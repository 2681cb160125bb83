SYNTH := gatesyn
PNR := laypnr
SYN_THREADS ?= 6
PNR_THREADS ?= 6

# synthesis
$(SYN_DIR)/ipred.v: $(call stamp,$(SYN_DIR),tools/synth.tcl $(FUNC_SDC) $(RTL_SOURCES) $(KIT_DIR)/asap7_tech_7m.lef $(KIT_DIR)/setRC.tcl) $(SYN_DIR)/stamps/rtl_sources.txt
	@mkdir -p $(SYN_DIR)
	rm -rf $(SYN_DIR)/stages
	$(TIME) -o $(SYN_DIR)/time.txt -f "$(notdir $@) %e s %M kB" \
	  env SYN_SOURCES="$(RTL_SOURCES)" SYN_SDC=$(FUNC_SDC) CORE_PERIOD=$(SYN_PERIOD) SYN_VT="$(SYN_VT)" SYN_THREADS=$(SYN_THREADS) \
	  KIT_LEF=$(KIT_DIR)/asap7_tech_7m.lef KIT_RC=$(KIT_DIR)/setRC.tcl \
	  $(SYNTH) tools/synth.tcl > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	@grep -E '^(standard|macros|vt)' $(SYN_DIR)/summary.txt

# one stage of the layout flow: script, log
pnr_stage = $(PNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null
