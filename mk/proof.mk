# Formal proofs of mutants

PROOF_DIR := $(BUILD)/proof
PROOF_SECONDS ?= 600

.PHONY: prove-mutant prove-mutant-fails

# Patch a copy of the sequencer and rename its module, so that one miter holds both
$(PROOF_DIR)/%/ifs_sequencer_mutant.sv: tests/cases/mutant_%.patch rtl/ifs_sequencer.sv
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp rtl/ifs_sequencer.sv $(@D)/rtl/
	patch -p1 -s -f --no-backup-if-mismatch -d $(@D) < $< \
	  || { echo "proof: $< does not apply to rtl/ifs_sequencer.sv"; rm -rf $(@D); exit 1; }
	sed 's/^module ifs_sequencer (/module ifs_sequencer_mutant (/' $(@D)/rtl/ifs_sequencer.sv > $@.new
	grep -q '^module ifs_sequencer_mutant (' $@.new
	mv $@.new $@

# Prove that the surviving mutant of revision 1 changes no output of the sequencer
# The induction runs beside the base case, so the proof takes two threads. The cover task then
# shows that the mutant's own write is reached, so that the proof is not vacuous. Each task stops
# at the .sby file's time-out, and the whole run at PROOF_SECONDS.
prove-mutant: $(PROOF_DIR)/commit_sig_we/ifs_sequencer_mutant.sv
	@echo "prove-mutant: miter of ifs_sequencer against tests/cases/mutant_commit_sig_we.patch"
	PROOF_MUTANT=$< timeout $(PROOF_SECONDS) sby -f -j 2 --prefix $(PROOF_DIR)/commit_sig_we/sby \
	  tests/formal/sequencer_mutant.sby prove cover > $(PROOF_DIR)/commit_sig_we/sby.out 2>&1 \
	  || { tail -20 $(PROOF_DIR)/commit_sig_we/sby.out; echo "prove-mutant: the proof did not pass"; exit 1; }
	grep -E "summary: (engine_0|successful|  reached)|DONE" $(PROOF_DIR)/commit_sig_we/sby.out
	grep -q "^PASS 0 " $(PROOF_DIR)/commit_sig_we/sby_prove/status
	grep -q "^PASS 0 " $(PROOF_DIR)/commit_sig_we/sby_cover/status
	grep -q "summary: successful proof by k-induction" $(PROOF_DIR)/commit_sig_we/sby_prove/logfile.txt
	test $$(grep -c "summary:   reached cover statement" $(PROOF_DIR)/commit_sig_we/sby_cover/logfile.txt) -eq 2
	@echo "prove-mutant: PASS, every output of the mutant equals the original's in every cycle"

# Show the proof failing on a mutant of the same block that starts a service as it is cancelled
prove-mutant-fails: $(PROOF_DIR)/service_start/ifs_sequencer_mutant.sv
	@echo "prove-mutant-fails: miter of ifs_sequencer against tests/cases/mutant_service_start.patch"
	PROOF_MUTANT=$< timeout $(PROOF_SECONDS) sby -f -j 2 --prefix $(PROOF_DIR)/service_start/sby \
	  tests/formal/sequencer_mutant.sby prove > $(PROOF_DIR)/service_start/sby.out 2>&1; test $$? -eq 2 \
	  || { tail -20 $(PROOF_DIR)/service_start/sby.out; echo "prove-mutant-fails: sby did not end in FAIL"; exit 1; }
	grep -E "summary: (engine_0|  failed)|DONE" $(PROOF_DIR)/service_start/sby.out
	grep -q "^FAIL 2 " $(PROOF_DIR)/service_start/sby_prove/status
	grep -q "summary: engine_0 (smtbmc yices) returned FAIL for basecase" $(PROOF_DIR)/service_start/sby_prove/logfile.txt
	grep -q "summary:   failed assertion sequencer_mutant.output_service_start at " \
	  $(PROOF_DIR)/service_start/sby_prove/logfile.txt
	@echo "prove-mutant-fails: the proof refuted the mutant at output service_start, as it must"
