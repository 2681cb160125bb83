# each unit whose registers hold 4.1's values in every cycle, proved equal to its 4.1 RTL after synthesis; the
# arbiter and the lanes hold other values while they do not load, so the checker finds them different (run 016)
# and tests/lockstep.mk runs bounded checks of them
UNIT_PROOF_DIR := $(SHARED_BUILD)/unit_proof
UNIT_PROOF_UNITS := ipred_recon_buffer ipred_fe_command_queue ipred_output_skid ipred_store_setup
UNIT_PROOF_THREADS ?= 4
UNIT_PROOF_BROKEN := $(UNIT_PROOF_DIR)/broken
export UNIT_PROOF_LIBS = $(filter-out %fakeram_256x64.lib,$(EQUIV_LIBS))
export UNIT_PROOF_THREADS

.PHONY: unit-proof unit-proof-test

unit-proof:
	$(foreach unit,$(UNIT_PROOF_UNITS),bash tools/unit_proof.sh $(unit) rtl $(UNIT_PROOF_DIR)/rtl EQUIVALENT &&) true

# the proof must fail on a skid that loads its second entry on the wrong cycles
unit-proof-test:
	@rm -rf $(UNIT_PROOF_BROKEN) && mkdir -p $(UNIT_PROOF_BROKEN)/rtl
	cp rtl/*.sv $(UNIT_PROOF_BROKEN)/rtl/
	sed -i 's/assign second_load = \(.*\);/assign second_load = !(\1);/' $(UNIT_PROOF_BROKEN)/rtl/ipred_output_skid.sv
	! cmp -s rtl/ipred_output_skid.sv $(UNIT_PROOF_BROKEN)/rtl/ipred_output_skid.sv
	bash tools/unit_proof.sh ipred_output_skid $(UNIT_PROOF_BROKEN)/rtl $(UNIT_PROOF_BROKEN)/work NOT-EQUIVALENT
