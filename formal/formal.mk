# proof of the derivative's egress crossings, on the sources that
# l6-sources writes

FORMAL_DIR     := $(BUILD)/formal
FORMAL_SBY     := formal/egress.sby
FORMAL_HARNESS := formal/ipe_egress_formal.sv formal/ipe_sync.sv
FORMAL_CONTROL := $(FORMAL_DIR)/control/ipe_async_fifo.v
FORMAL_JUMP    := $(FORMAL_DIR)/jump/ipe_async_fifo.v

.PHONY: formal-egress formal-egress-control formal-egress-jump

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

# The FIFO without the hold of its shown write pointer at an unread lead
# quote. The same proof must end in a counterexample, and so must a search of
# the stated properties alone, at the order assertion. A pass, an undecided
# proof or a failure elsewhere fails this target.
FORMAL_ORDER_LINE = $(shell grep -n 'assert (!lead_before_word || lead_left);' formal/ipe_egress_formal.sv | cut -d: -f1)

# $(call formal_fails_at,task,run folder,file,line,target,assertion): the task
# must end in a counterexample at that assertion
define formal_fails_at
	$(call formal_run,$(1),$(2))
	@test -n "$(4)" || { echo "$(5): $(6) not found"; exit 1; }
	@grep -q 'DONE (FAIL, rc=2)' $(2).log && test -s $(2)/engine_0/trace.vcd \
	  && grep -q 'failed assertion .*$(3):$(4)\.' $(2).log \
	  || { echo "$(5): no counterexample at the $(6)"; exit 1; }
endef

# $(call formal_copy,source,sed expression,what): a copy with exactly one line changed
define formal_copy
	@mkdir -p $(@D)
	sed '$(2)' $(1) > $@.new
	@test "$$(diff $(1) $@.new | grep -c '^>')" = 1 \
	  || { echo "$@: $(3) was not found exactly once"; rm -f $@.new; exit 1; }
	mv $@.new $@
endef

# The copy without the hold, which the jitter build's control reads too.
$(FORMAL_CONTROL): $(L6_SRC)/rtl/ipe_async_fifo.v
	$(call formal_copy,$<,s/ & ~write_held;/;/,the hold of the shown pointer)

formal-egress-control: l6-sources $(FORMAL_CONTROL)
	$(call formal_run,control,$(FORMAL_DIR)/egress_control)
	@grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/egress_control.log && test -s $(FORMAL_DIR)/egress_control/engine_0/trace.vcd \
	  || { echo "formal-egress-control: the proof did not fail with a counterexample"; exit 1; }
	$(call formal_fails_at,order,$(FORMAL_DIR)/egress_order,ipe_egress_formal.sv,$(FORMAL_ORDER_LINE),formal-egress-control,order assertion)
	@echo "formal-egress-control: the copy without the hold fails, as it must"

# The FIFO whose shown write pointer jumps to the stored one when the hold
# ends. A search of the stated properties must end in a counterexample at
# the synchronizer's assertion of one Gray step per source edge.
FORMAL_STEP_LINE = $(shell grep -n 'assert .step_bits == 0 ||' formal/ipe_sync.sv | cut -d: -f1)

$(FORMAL_JUMP): $(L6_SRC)/rtl/ipe_async_fifo.v
	$(call formal_copy,$<,s/write_shown_next = write_shown + 4.d1;/write_shown_next = write_enable ? write_pointer_next : write_pointer;/,the shown pointer's step)

formal-egress-jump: l6-sources $(FORMAL_JUMP)
	$(call formal_fails_at,jump,$(FORMAL_DIR)/egress_jump,ipe_sync.sv,$(FORMAL_STEP_LINE),formal-egress-jump,step assertion)
	@echo "formal-egress-jump: the copy that releases the held pointer at once fails, as it must"
