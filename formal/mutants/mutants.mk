# proofs that the surviving mutants of the six-lane derivative cannot change
# an output, and runs on bad inputs that the same proofs must reject
MUTANTS_DIR     = $(BUILD)/formal/mutants
MUTANTS_SRC     = formal/mutants
MUTANTS_RTL     = $(L6_SRC)/rtl
MUTANTS_SECONDS = 600
MUTANTS_RUN     = sh $(MUTANTS_SRC)/run_proof.sh

MUTANTS_COMMON  = sim/ICGx1_ASAP7_75t_R.v $(MUTANTS_SRC)/formal_clock.v $(MUTANTS_RTL)/ipe_clock_gate.v
RANKING_INPUTS  = $(MUTANTS_COMMON) $(addprefix $(MUTANTS_SRC)/,ranking_first.sby ranking_first.svh first_filter.v ranking_first.v)
FRONTIER_INPUTS = $(MUTANTS_COMMON) $(MUTANTS_RTL)/ipe_dedup.v $(addprefix $(MUTANTS_SRC)/,frontier_slots.sby frontier_slots.svh frontier_slots.v)
FRONTIER_TASKS  = own pairs_0 pairs_1 pairs_2 pairs_3 pairs_4 hits lower kill
READY_INPUTS    = $(MUTANTS_COMMON) $(addprefix $(MUTANTS_SRC)/,ready_block.sby fakeram_model.v ready_block.v) \
                  $(filter-out $(MUTANTS_RTL)/ipe_clock_gate.v,$(wildcard $(MUTANTS_RTL)/*.v)) $(MUTANTS_RTL)/ipe_lanes.vh

# fresh folder $(1) holding the files $(2)
define mutants_folder
	rm -rf $(1) && mkdir -p $(1)
	cp $(2) $(1)/
endef

# copy $(3) of module $(1) with the checks $(2) included before its last
# line, which must be its endmodule
define mutants_checked
	sed '$$!b; /^endmodule/i `include "$(2)"' $(1) > $(3)
	test "$$(grep -c '^`include "$(2)"' $(3))" = 1
endef

# edit $(2) of file $(1), which must change it
define mutants_edit
	cp $(1) $(1).before
	sed -i '$(2)' $(1)
	! cmp -s $(1) $(1).before
endef

.PHONY: mutants-proofs mutants-bad mutants-ranking mutants-frontier mutants-frontier-own mutants-ready \
        mutants-ranking-bad mutants-frontier-bad mutants-ready-bad

mutants-proofs: mutants-ranking mutants-frontier mutants-ready

mutants-bad: mutants-ranking-bad mutants-frontier-bad mutants-ready-bad

# a first flag reaches a slot's candidate only from the lane that the
# slot's number names modulo six: from the own-slot rule for the higher
# lanes (mutant 14), and with the lower-lane rule for all (23 and 110)
mutants-ranking: l6-sources
	$(call mutants_folder,$(MUTANTS_DIR)/ranking,$(RANKING_INPUTS))
	$(call mutants_checked,$(MUTANTS_RTL)/ipe_ranking.v,ranking_first.svh,$(MUTANTS_DIR)/ranking/ipe_ranking_props.v)
	for task in own lower; do \
	  $(MUTANTS_RUN) $(MUTANTS_DIR)/ranking ranking_first.sby pass $(MUTANTS_SECONDS) $$task || exit 1; \
	done

# the frontier raises the first flags only as the ranking proof takes them,
# each task taking the ones before it as given
mutants-frontier: l6-sources
	$(call mutants_folder,$(MUTANTS_DIR)/frontier,$(FRONTIER_INPUTS))
	$(call mutants_checked,$(MUTANTS_RTL)/ipe_frontier.v,frontier_slots.svh,$(MUTANTS_DIR)/frontier/ipe_frontier_props.v)
	for task in $(FRONTIER_TASKS); do \
	  $(MUTANTS_RUN) $(MUTANTS_DIR)/frontier frontier_slots.sby pass $(MUTANTS_SECONDS) $$task || exit 1; \
	done

# the own-slot rule alone, which closes the chain of mutant 14
mutants-frontier-own: l6-sources
	$(call mutants_folder,$(MUTANTS_DIR)/frontier_own,$(FRONTIER_INPUTS))
	$(call mutants_checked,$(MUTANTS_RTL)/ipe_frontier.v,frontier_slots.svh,$(MUTANTS_DIR)/frontier_own/ipe_frontier_props.v)
	$(MUTANTS_RUN) $(MUTANTS_DIR)/frontier_own frontier_slots.sby pass $(MUTANTS_SECONDS) own

# no book update waits at the ingress while the frontier is active (mutant 93)
mutants-ready: l6-sources
	$(call mutants_folder,$(MUTANTS_DIR)/ready,$(READY_INPUTS))
	$(MUTANTS_RUN) $(MUTANTS_DIR)/ready ready_block.sby pass $(MUTANTS_SECONDS)

# bad inputs: slot 66 of lane 0 (the caught mutant 96) added to the checked
# pairs, and each slot's own lane; the frontier's first flag without its
# same-cycle match; the egress without its reserve limit
mutants-ranking-bad: l6-sources
	$(call mutants_folder,$(MUTANTS_DIR)/ranking_bad,$(RANKING_INPUTS))
	$(call mutants_checked,$(MUTANTS_RTL)/ipe_ranking.v,ranking_first.svh,$(MUTANTS_DIR)/ranking_bad/ipe_ranking_props.v)
	$(call mutants_edit,$(MUTANTS_DIR)/ranking_bad/ranking_first.svh,s/if (slot % LANES != lane) begin/if (slot % LANES != lane || (slot == 66 \&\& lane == 0)) begin/)
	$(call mutants_edit,$(MUTANTS_DIR)/ranking_bad/ranking_first.svh,s/if (lane > slot % LANES) begin/if (lane >= slot % LANES) begin/)
	for task in own lower; do \
	  $(MUTANTS_RUN) $(MUTANTS_DIR)/ranking_bad ranking_first.sby fail $(MUTANTS_SECONDS) $$task || exit 1; \
	done

mutants-frontier-bad: l6-sources
	$(call mutants_folder,$(MUTANTS_DIR)/frontier_bad,$(FRONTIER_INPUTS))
	$(call mutants_checked,$(MUTANTS_RTL)/ipe_frontier.v,frontier_slots.svh,$(MUTANTS_DIR)/frontier_bad/ipe_frontier_props.v)
	$(call mutants_edit,$(MUTANTS_DIR)/frontier_bad/ipe_frontier_props.v,s/ = path_live\[lane\] & ~hit_any & ~match_found;/ = path_live[lane] \& ~hit_any;/)
	$(call mutants_edit,$(MUTANTS_DIR)/frontier_bad/frontier_slots.sby,s/^depth 2$$/depth 10/)
	$(MUTANTS_RUN) $(MUTANTS_DIR)/frontier_bad frontier_slots.sby fail $(MUTANTS_SECONDS) own

mutants-ready-bad: l6-sources
	$(call mutants_folder,$(MUTANTS_DIR)/ready_bad,$(READY_INPUTS))
	$(call mutants_edit,$(MUTANTS_DIR)/ready_bad/ipe_egress.v,s/allow_limit = reserve_next ? RESERVE_LIMIT : ISSUE_LIMIT;/allow_limit = ISSUE_LIMIT;/)
	$(MUTANTS_RUN) $(MUTANTS_DIR)/ready_bad ready_block.sby fail $(MUTANTS_SECONDS)
