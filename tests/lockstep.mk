LOCKSTEP_DIR := $(or $(SHARED_BUILD),build)/lockstep
LOCKSTEP_BROKEN := $(LOCKSTEP_DIR)/skid_second_inverted
UNIT_EQUIV_DIR := $(or $(SHARED_BUILD),build)/unit_equiv
UNIT_EQUIV_BROKEN := $(UNIT_EQUIV_DIR)/broken
UNIT_EQUIV_CHANGED := ipred_dp_lane ipred_store_arbiter

.PHONY: lockstep lockstep-test unit-equiv unit-equiv-test

# release 4.1 beside the working tree's RTL under the block's bench, every output compared in every cycle
lockstep:
	@mkdir -p $(LOCKSTEP_DIR)
	@/usr/bin/time -f "lockstep: %e s in all" python3 tests/lockstep.py --rtl rtl --work $(LOCKSTEP_DIR)/rtl \
	  --simulate "$(call bench_simulate,1ns/1ps)"

# the comparison itself has to catch a skid that loads its second entry on the wrong cycles
lockstep-test:
	@rm -rf $(LOCKSTEP_BROKEN) && mkdir -p $(LOCKSTEP_BROKEN)/rtl
	cp rtl/*.sv $(LOCKSTEP_BROKEN)/rtl/
	sed -i 's/assign second_load = \(.*\);/assign second_load = !(\1);/' $(LOCKSTEP_BROKEN)/rtl/ipred_output_skid.sv
	! cmp -s rtl/ipred_output_skid.sv $(LOCKSTEP_BROKEN)/rtl/ipred_output_skid.sv
	python3 tests/lockstep.py --rtl $(LOCKSTEP_BROKEN)/rtl --work $(LOCKSTEP_BROKEN)/work --expect-mismatch \
	  --runs '+test=stalls' --simulate "$(call bench_simulate,1ns/1ps)"

# bounded equivalence of the arbiter and a lane with their 4.1 copies, whose registers differ while they do not
# load, so that tools/unit_proof.mk cannot prove them; one SymbiYosys job each
unit-equiv:
	@mkdir -p $(UNIT_EQUIV_DIR)
	@/usr/bin/time -f "unit-equiv: %e s in all" python3 tests/unit_equiv/unit_equiv.py --work $(UNIT_EQUIV_DIR)/rtl

# a copy with one change in each unit, which its job has to catch
unit-equiv-test:
	@rm -rf $(UNIT_EQUIV_BROKEN) && mkdir -p $(UNIT_EQUIV_BROKEN)/rtl
	cp rtl/*.sv $(UNIT_EQUIV_BROKEN)/rtl/
	sed -i 's/always_ff @(posedge stage_clk\[2\])/always_ff @(posedge stage_clk[1])/' $(UNIT_EQUIV_BROKEN)/rtl/ipred_dp_lane.sv
	sed -i 's/ || fill_enable\[bank\];$$/;/' $(UNIT_EQUIV_BROKEN)/rtl/ipred_store_arbiter.sv
	$(foreach unit,$(UNIT_EQUIV_CHANGED),! cmp -s rtl/$(unit).sv $(UNIT_EQUIV_BROKEN)/rtl/$(unit).sv &&) true
	python3 tests/unit_equiv/unit_equiv.py --work $(UNIT_EQUIV_BROKEN)/work --rtl $(UNIT_EQUIV_BROKEN)/rtl \
	  --expect-fail --jobs dp_lane store_arbiter
