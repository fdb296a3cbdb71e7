# proof of the derivative's egress crossings, on the sources that
# l6-sources writes

FORMAL_DIR     := $(BUILD)/formal
FORMAL_SBY     := formal/egress.sby
FORMAL_HARNESS := formal/ipe_egress_formal.sv formal/ipe_sync.sv
FORMAL_CONTROL := $(FORMAL_DIR)/control/ipe_egress.v

.PHONY: formal-egress formal-egress-control

# $(call formal_run,task,run folder): the task's log is kept beside its folder
define formal_run
	@mkdir -p $(FORMAL_DIR)
	sby -f $(FORMAL_SBY) -d $(2) $(1) > $(2).log 2>&1; echo "sby exit $$?" >> $(2).log
	@grep -E 'summary:|DONE' $(2).log | sed 's/^SBY *[0-9:]* *//'
endef

# the proof must pass, and the cover task must reach both bounds exactly
formal-egress: l6-sources
	$(call formal_run,proof,$(FORMAL_DIR)/egress_proof)
	@grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/egress_proof.log || { echo "formal-egress: proof did not pass"; exit 1; }
	$(call formal_run,cover,$(FORMAL_DIR)/egress_cover)
	@grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/egress_cover.log || { echo "formal-egress: cover not reached"; exit 1; }
	@echo "formal-egress: proved"

# The word FIFO's write condition without the wait on lead_pending. The same
# proof must end in a counterexample, and so must a search of the stated
# properties alone, at the order assertion. A pass, an undecided proof or a
# failure elsewhere fails this target.
FORMAL_ORDER_LINE = $(shell grep -n 'assert (!lead_before_word || lead_left);' formal/ipe_egress_formal.sv | cut -d: -f1)

# The copy of the egress without the wait, which the jitter build's control
# reads too.
$(FORMAL_CONTROL): $(L6_SRC)/rtl/ipe_egress.v
	@mkdir -p $(@D)
	sed 's/ & ~lead_pending & (fifo_count < CAP)/ \& (fifo_count < CAP)/' $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" = 1 \
	  || { echo "$@: the wait on lead_pending was not found exactly once"; rm -f $@.new; exit 1; }
	mv $@.new $@

formal-egress-control: l6-sources $(FORMAL_CONTROL)
	$(call formal_run,control,$(FORMAL_DIR)/egress_control)
	@grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/egress_control.log && test -s $(FORMAL_DIR)/egress_control/engine_0/trace.vcd \
	  || { echo "formal-egress-control: the proof did not fail with a counterexample"; exit 1; }
	$(call formal_run,order,$(FORMAL_DIR)/egress_order)
	@test -n "$(FORMAL_ORDER_LINE)" || { echo "formal-egress-control: order assertion not found"; exit 1; }
	@grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/egress_order.log && test -s $(FORMAL_DIR)/egress_order/engine_0/trace.vcd \
	  && grep -q 'failed assertion .*ipe_egress_formal.sv:$(FORMAL_ORDER_LINE)\.' $(FORMAL_DIR)/egress_order.log \
	  || { echo "formal-egress-control: no counterexample at the order assertion"; exit 1; }
	@echo "formal-egress-control: the copy without the wait fails, as it must"
