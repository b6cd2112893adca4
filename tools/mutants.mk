MUTANT_DIR ?= $(BUILD_DIR)/mutants
MUTANT_THREADS ?= 4
MUTANT_BUDGET ?= 3600
MUTANT_CASES := tests/cases/mutants

# $(1) mutant, $(2) top, $(3) exit status that the run must end with, $(4) the run; a run that ends
# otherwise, an undecided one among them, fails the target
expect_exit = status=0; $(4) || status=$$?; \
  if [ $$status -eq $(3) ]; then echo "$(1) at $(2): exit $$status, as expected"; \
  else echo "$(1) at $(2): exit $$status, expected $(3)"; failed=1; fi

mutant_check = THREADS=$(MUTANT_THREADS) MUTANT_BUDGET=$(MUTANT_BUDGET) \
  $(SHELL) tools/mutant_proof.sh $(MUTANT_DIR)/check $(2) $(1) $(RTL_FILES)
mutant_reach = MUTANT_BUDGET=$(MUTANT_BUDGET) $(SHELL) tools/mutant_pdr.sh $(MUTANT_DIR)/reach $(2) $(1) $(RTL_FILES)
# the sequencer alone, from its own reset: in the block that reset is the core reset, which the
# synchronizer holds from the first tick that rst_n is low, and test_enable is scan_en
sequencer_reach = MUTANT_PDR_OPTIONS="--clock clk --reset reset=1 --constant test_enable=0" $(mutant_reach)

.PHONY: mutant-proofs mutant-check mutant-reach

# the equivalence checker's block job passes the unchanged RTL and refutes a mutant that the testbench
# catches; the survivors that it leaves open are settled by reachability, each job beside a caught mutant
mutant-proofs:
	@failed=0; \
	$(call expect_exit,none,$(TOP),0,$(call mutant_check,none,$(TOP))); \
	$(call expect_exit,regfile_access_seen,$(TOP),1,$(call mutant_check,$(MUTANT_CASES)/regfile_access_seen.patch,$(TOP))); \
	$(call expect_exit,none,sequencer,0,$(call sequencer_reach,none,sequencer)); \
	$(call expect_exit,sequencer_open_pending,sequencer,1,$(call sequencer_reach,$(MUTANT_CASES)/sequencer_open_pending.patch,sequencer)); \
	$(call expect_exit,sequencer_table_committed,sequencer,0,$(call sequencer_reach,$(MUTANT_CASES)/sequencer_table_committed.patch,sequencer)); \
	exit $$failed

# one mutant through the checker's block job: make mutant-check MUTANT=solver_ready_reset
mutant-check:
	$(call mutant_check,$(MUTANT_CASES)/$(MUTANT).patch,$(TOP))

# one mutant through the reachability product of the whole block: make mutant-reach MUTANT=sampler_in_flight
mutant-reach:
	$(call mutant_reach,$(MUTANT_CASES)/$(MUTANT).patch,$(TOP))
