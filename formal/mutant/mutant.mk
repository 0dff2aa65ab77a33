# ------------------------------------------------------------------------------
# mutant.mk    Sequential miters of the surviving mutants
# ------------------------------------------------------------------------------

# Each survivor is proved or refuted against the release by a miter of the
# two flattened designs, and an undecided one fails. Not part of ci: a proof
# runs up to 90 minutes. The caught mutant must be refuted with a trace and
# the control patch, which changes no logic, must be proved, so that the job
# is seen to answer both ways.
MITER_DIR     := $(BUILD)/miter
MITER_CASES   := mutant_109 mutant_seed2_11
MITER_BAD     := mutant_seed2_29
MITER_CONTROL := mutant_control
MITER_DEPS    := $(wildcard formal/mutant/*.py formal/mutant/*.sh formal/mutant/*.v)
MITER_BUDGET  ?= 5400

.PHONY: mutant-miters

mutant-miters: $(MITER_DIR)/$(MITER_BAD)/refuted.txt $(MITER_DIR)/$(MITER_CONTROL)/proved.txt \
               $(MITER_CASES:%=$(MITER_DIR)/%/result.txt)

$(MITER_DIR)/%/result.txt: tests/cases/%.patch $(MITER_DEPS)
	MITER_BUDGET_S=$(MITER_BUDGET) formal/mutant/prove.sh $< $(@D) || test $$? -eq 1
	cp $(@D)/verdict.txt $@

$(MITER_DIR)/$(MITER_BAD)/refuted.txt: tests/cases/$(MITER_BAD).patch $(MITER_DEPS)
	MITER_BUDGET_S=$(MITER_BUDGET) formal/mutant/prove.sh $< $(@D); test $$? -eq 1
	grep -q "bad=1" $(@D)/trace.txt
	cp $(@D)/verdict.txt $@

$(MITER_DIR)/$(MITER_CONTROL)/proved.txt: tests/cases/$(MITER_CONTROL).patch $(MITER_DEPS)
	MITER_BUDGET_S=$(MITER_BUDGET) formal/mutant/prove.sh $< $(@D)
	cp $(@D)/verdict.txt $@

# Where mutant 109 first parts from the release inside: its RX filter's hit
# and valid registers, compared as outputs
MITER_PROBE_109 := gen_direction[0].u_slot_filter.held_valid gen_direction[0].u_slot_filter.slot_hits
MITER_SHOW_109  := u_record_merge.pause u_reset_control.held_adp u_reset_control.held_h probe_

.PHONY: mutant-probe

mutant-probe: $(MITER_DIR)/probe_mutant_109/trace.txt

$(MITER_DIR)/probe_mutant_109/trace.txt: tests/cases/mutant_109.patch $(MITER_DEPS)
	MITER_PROBE="$(MITER_PROBE_109)" MITER_SHOW="$(MITER_SHOW_109)" MITER_BUDGET_S=600 \
	    formal/mutant/prove.sh $< $(@D); test $$? -eq 1

# Bounded searches on mutant 109, which no engine decides: free clocks, and
# clk_adp in every step with pclk in every fourth, which reaches deeper
MITER_BMC_FREE    ?= 12
MITER_BMC_REGULAR ?= 40

.PHONY: mutant-bounds

mutant-bounds: $(MITER_DIR)/bmc_free_mutant_109/verdict.txt $(MITER_DIR)/bmc_regular_mutant_109/verdict.txt

$(MITER_DIR)/bmc_free_mutant_109/verdict.txt: tests/cases/mutant_109.patch $(MITER_DEPS)
	MITER_BMC=$(MITER_BMC_FREE) MITER_BUDGET_S=2400 formal/mutant/prove.sh $< $(@D) || test $$? -eq 2
	grep -q "^bounded" $@

$(MITER_DIR)/bmc_regular_mutant_109/verdict.txt: tests/cases/mutant_109.patch $(MITER_DEPS)
	MITER_BMC=$(MITER_BMC_REGULAR) MITER_CLOCKS=regular MITER_BUDGET_S=2400 formal/mutant/prove.sh $< $(@D) || test $$? -eq 2
	grep -q "^bounded" $@

# The survivors against the release 1.1 RTL, where no engine decides the
# direct miter of mutant 11: a chain of miters, each of the same claim. The
# release 1.0 RTL against the release 1.1 RTL, each mutant on the release 1.0
# RTL against the same mutant on the release 1.1 RTL, and (mutant-miters,
# mutant-lemmas) each mutant against the release 1.0 RTL. Every register
# pairs by name in all of them, so the claim carries through the chain: from
# any common power-up and inputs, the designs agree.
MITER_RELEASE_1_0 := ad2f0e0
MITER_RELEASE_1_1 := eae155c
MITER_CHAIN       := mutant_seed2_11 mutant_109 mutant_seed2_0

.PHONY: mutant-chain

mutant-chain: $(MITER_DIR)/mutant_seed2_11/result.txt $(MITER_DIR)/chain_release/proved.txt \
              $(MITER_CHAIN:%=$(MITER_DIR)/chain_%/proved.txt)

$(MITER_DIR)/chain_release/proved.txt: $(MITER_DEPS)
	MUTANT_BASE=$(MITER_RELEASE_1_0) MITER_OTHER=$(MITER_RELEASE_1_1) MITER_BUDGET_S=600 \
	    formal/mutant/prove.sh none $(@D)
	cp $(@D)/verdict.txt $@

$(MITER_DIR)/chain_mutant%/proved.txt: tests/cases/mutant%.patch $(MITER_DEPS)
	MUTANT_BASE=$(MITER_RELEASE_1_0) MITER_OTHER=$(MITER_RELEASE_1_1) MITER_COMMON_PATCH=$< \
	    MITER_BUDGET_S=600 formal/mutant/prove.sh none $(@D)
	cp $(@D)/verdict.txt $@

# Mutant 109, which no engine decides on the plain miter, by induction over a
# relation between the states of the two designs (lemmas_109.txt). The same
# run with the lemma on the order of the two core resets left out must fail
# its step, with a state that breaks it, so that the induction is seen to
# answer no.
# Mutant 0 of the second draw, whose gate runs more often than the release's,
# the same way with lemmas_seed2_0.txt.
MITER_LEMMAS_109 := formal/mutant/lemmas_109.txt
MITER_LEMMAS_0   := formal/mutant/lemmas_seed2_0.txt

.PHONY: mutant-lemmas

mutant-lemmas: $(MITER_DIR)/lemma_mutant_109/proved.txt $(MITER_DIR)/lemma_weak_109/failed.txt \
               $(MITER_DIR)/lemma_mutant_seed2_0/proved.txt $(MITER_DIR)/lemma_fault/failed.txt

# A planted fault that keeps every register name (the RX filter ignores the
# pause), with the lemmas of 109, must not be proved: the difference has to
# break the base or the step
$(MITER_DIR)/lemma_fault/failed.txt: tests/cases/fault_filter_pause.patch $(MITER_LEMMAS_109) $(MITER_DEPS)
	MITER_LEMMAS=$(MITER_LEMMAS_109) MITER_INDUCTION=1 MITER_BUDGET_S=3600 \
	    formal/mutant/prove.sh $< $(@D); test $$? -eq 2
	grep -q "^undecided" $(@D)/verdict.txt
	cp $(@D)/verdict.txt $@

$(MITER_DIR)/lemma_mutant_seed2_0/proved.txt: tests/cases/mutant_seed2_0.patch $(MITER_LEMMAS_0) $(MITER_DEPS)
	MITER_LEMMAS=$(MITER_LEMMAS_0) MITER_INDUCTION=1 MITER_BUDGET_S=3600 \
	    formal/mutant/prove.sh $< $(@D)
	cp $(@D)/verdict.txt $@

$(MITER_DIR)/lemma_mutant_109/proved.txt: tests/cases/mutant_109.patch $(MITER_LEMMAS_109) $(MITER_DEPS)
	MITER_LEMMAS=$(MITER_LEMMAS_109) MITER_INDUCTION=1 MITER_BUDGET_S=3600 \
	    formal/mutant/prove.sh $< $(@D)
	cp $(@D)/verdict.txt $@

$(MITER_DIR)/lemma_weak_109/failed.txt: tests/cases/mutant_109.patch $(MITER_LEMMAS_109) $(MITER_DEPS)
	mkdir -p $(MITER_DIR)
	grep -v "^lemma reset_order:" $(MITER_LEMMAS_109) > $(MITER_DIR)/lemmas_weak_109.txt
	MITER_LEMMAS=$(MITER_DIR)/lemmas_weak_109.txt MITER_INDUCTION=1 MITER_BUDGET_S=3600 \
	    formal/mutant/prove.sh $< $(@D); test $$? -eq 2
	grep -q "fails lemma_" $(@D)/cti.txt
	cp $(@D)/verdict.txt $@

