# synthesis of the patched copy, with the release's script and constraints
$(ECO_NETLIST): $(ECO_DESIGN) $(call stamp,$(ECO_DIR),tools/synth.tcl $(FUNC_SDC) $(KIT_DIR)/asap7_tech_7m.lef $(KIT_DIR)/setRC.tcl)
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(TIME) -o $(@D)/time.txt -f "$(notdir $@) %e s %M kB" \
	  env SYN_DIR=$(@D) SYN_SOURCES="$(ECO_RTL)" SYN_SDC=$(FUNC_SDC) SYN_VT="RVT LVT SLVT" SYN_THREADS=$(SYN_THREADS) \
	  KIT_LEF=$(KIT_DIR)/asap7_tech_7m.lef KIT_RC=$(KIT_DIR)/setRC.tcl \
	  $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(standard|macros|vt)' $(@D)/summary.txt

# equivalence with the patched RTL, every port compared, of its synthesized netlist and of the base's synthesized
# netlist with the change, both guided by the stages of the patched RTL's synthesis; a metal-only ECO's wired
# netlist is then proved against the second of them (the bridge), gate for gate, without scan_out, which its
# chains drive, since against the RTL directly the checker finds no relation between the registers (see README)
ECO_EQUIV := $(ECO_DIR)/equiv

$(ECO_EQUIV)/inputs/ref.v: $(ECO_DESIGN) $(call stamp,$(ECO_DIR),tools/eco.mk)
	@mkdir -p $(@D) $(ECO_EQUIV)/logs
	$(SYNTH) ref --top ipred $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox fakeram_256x64 \
	  --threads $(EQUIV_THREADS) --findings $(ECO_EQUIV)/ref_findings.txt -o $@ $(ECO_RTL) \
	  > $(ECO_EQUIV)/logs/ref.log 2>&1 || { tail -20 $(ECO_EQUIV)/logs/ref.log; exit 1; }

$(ECO_EQUIV)/inputs/synthesized.v: $(ECO_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_EQUIV)/inputs/patched.v: $(ECO_PATCHED)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_EQUIV)/%.pass: $(ECO_EQUIV)/inputs/%.v $(ECO_EQUIV)/inputs/ref.v $(ECO_NETLIST) $(call stamp,$(ECO_DIR),tools/equiv_job.yaml)
	@rm -f $@
	sed -e "s|@CANDIDATE@|$*|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@HINTS@|$(realpath $(ECO_DIR)/syn/stages)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" tools/equiv_job.yaml > $(ECO_EQUIV)/inputs/$*.yaml
	cd $(realpath $(ECO_EQUIV)) || exit 1; \
	  $(TIME) -o times.txt -f "$* %e s %M kB" $(CHECKER) --config inputs/$*.yaml > logs/$*.out 2>&1; \
	  status=$$?; grep -h -o 'Verdict.*' logs/$*.out; tail -1 times.txt; \
	  [ $$status -eq 0 ] || { tail -20 logs/$*.out; echo "equivalence of the $* netlist failed with exit $$status"; exit 1; }
	@touch $@

$(ECO_EQUIV)/inputs/bridge.v: $(ECO_BRIDGE)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_EQUIV)/inputs/bridge_no_scan_out.v: $(ECO_BRIDGE_NO_SCAN_OUT)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_EQUIV)/inputs/wired.v: $(ECO_PATCHED_NO_SCAN_OUT)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_EQUIV)/wired.pass: $(ECO_EQUIV)/inputs/wired.v $(ECO_EQUIV)/inputs/bridge_no_scan_out.v $(ECO_EQUIV)/inputs/ref.v $(call stamp,$(ECO_DIR),tools/equiv_netlist_job.yaml)
	@rm -f $@
	sed -e "s|@GOLDEN@|bridge_no_scan_out|g" -e "s|@CANDIDATE@|wired|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" tools/equiv_netlist_job.yaml > $(ECO_EQUIV)/inputs/wired.yaml
	cd $(realpath $(ECO_EQUIV)) || exit 1; \
	  $(TIME) -o times.txt -f "wired %e s %M kB" $(CHECKER) --config inputs/wired.yaml > logs/wired.out 2>&1; \
	  status=$$?; grep -h -o 'Verdict.*' logs/wired.out; tail -1 times.txt; \
	  [ $$status -eq 0 ] || { tail -20 logs/wired.out; echo "equivalence of the wired netlist failed with exit $$status"; exit 1; }
	@touch $@
