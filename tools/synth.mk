# synthesis with gatesyn

SYNTH_NETLIST := $(SYNTH_DIR)/ipe.v
SYNTH_LEFS    := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x128.lef)

.PHONY: synth synth-parameters
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cells_by_unit.txt

# LANES changes the netlist, THREADS does not
$(SYNTH_DIR)/parameters.txt: synth-parameters
	@mkdir -p $(dir $@)
	@echo "LANES=$(LANES)" > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(SYNTH_DIR)/inputs.stamp: $(RTL_FILES) $(RTL_HEADERS) $(SDC_FUNC) tools/synth.tcl $(TECH_DIR)/asap7_tech_m7.lef $(TECH_DIR)/setRC.tcl $(SYNTH_DIR)/parameters.txt
	$(content_stamp)

# $(call synthesize,RTL files,include folder,output folder)
define synthesize
	rm -rf $(3)/stages
	RTL_FILES="$(1)" RTL_INCLUDE=$(2) LANES=$(LANES) THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) \
	TECH_DIR=$(TECH_DIR) SYNTH_DIR=$(3) \
	gatesyn --run-record $(3)/run.json tools/synth.tcl > $(3)/synth.log 2>&1 \
	|| { tail -20 $(3)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(3)/synth.log || true
endef

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(call synthesize,$(RTL_FILES),$(RTL_INCLUDE),$(SYNTH_DIR))

$(SYNTH_DIR)/cells_by_unit.txt: $(SYNTH_NETLIST) flow/cells_by_unit.tcl
	tclsh flow/cells_by_unit.tcl $< $(SYNTH_LEFS) > $@
