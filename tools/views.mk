# hand-off views of the final layout: timing models, abstract and constraints
# with laypnr, one session a corner and a mode

VIEWS_DIR     := $(BUILD)/views
# the final files of the layout and the folder of its committed views
VIEWS_FINAL   := $(LAYOUT_DIR)/ipe_final
VIEWS_COMMITTED := views
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEWS_PNR     := timeout 1800 laypnr -threads $(THREADS) -exit
VIEWS_ENV     := $(ROUTE_ENV) VIEWS_FINAL=$(VIEWS_FINAL)
VIEWS_LAYERS  := $(LAYOUT_PLATFORM)/KLayout/asap7.lyp
# the layer names of the properties file and the DEF layer map of the technology
VIEWS_KIT_MAP := $(VIEWS_LAYERS) $(LAYOUT_PLATFORM)/KLayout/asap7.lyt
# laypnr's version stamp and the library list of its write_sdc
VIEWS_STAMP   := 'generated-by:|^\#\s*libraries:'
# the kit's extraction rules hold a single RC corner
VIEWS_RC      := nominal
VIEWS_TEXT    := ipe.lef ipe_SS.lib ipe_FF.lib ipe_func.sdc ipe_shift.sdc ipe_scan_chains.txt
VIEWS_FILES   := $(addprefix $(VIEWS_DIR)/,ipe.gds ipe.v ipe_$(VIEWS_RC).spef $(VIEWS_TEXT))
# output loads of the comparison in fF: the chip's own, which is a point of
# the output tables, and one on either side that is not
VIEWS_LOADS   := 5 10 20
VIEWS_ARCS    := $(foreach corner,SS FF,$(foreach load,$(VIEWS_LOADS),\
                   $(VIEWS_WORK)/arcs_$(corner)_$(load)_flat.txt $(VIEWS_WORK)/arcs_$(corner)_$(load)_model.txt))
VIEWS_LAYOUT  := $(addprefix $(VIEWS_FINAL).,odb spef)

# a session writes its log, whose end is shown when it fails
views_session = $(VIEWS_PNR) -log $(VIEWS_WORK)/$(1).log $(2) > /dev/null || { tail -20 $(VIEWS_WORK)/$(1).log; exit 1; }

.PHONY: views views-update
.PRECIOUS: $(VIEWS_WORK)/ipe_%.lib $(VIEWS_WORK)/ipe_%.sdc

views: $(VIEWS_FILES) $(VIEWS_ARCS)

# the committed text views, from the last build
views-update: $(addprefix $(VIEWS_DIR)/,$(VIEWS_TEXT))
	mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

$(LAYOUT_DIR)/ipe_final.odb $(LAYOUT_DIR)/ipe_final.v $(LAYOUT_DIR)/ipe_final.spef: $(LAYOUT_DIR)/ipe_final.def ;

$(VIEWS_DIR)/inputs.stamp: flow/settings.tcl flow/corners.tcl flow/tool_defaults.tcl tools/layout_hooks.tcl \
                           flow/views_libraries.tcl flow/views_layout.tcl flow/views.tcl flow/views_reset_arcs.tcl \
                           flow/views_output_arcs.tcl flow/views_abstract.tcl flow/views_sdc.tcl flow/views_compare.tcl flow/views.py flow/lef_reader.py \
                           flow/check_targets.py flow/strap_share.py flow/power_sources.py flow/scan_shift/scan_chains.py $(LAYOUT_SETTINGS)
	$(content_stamp)

# GDS, netlist and SPEF
$(VIEWS_DIR)/ipe.gds: $(VIEWS_FINAL).gds $(VIEWS_DIR)/inputs.stamp
	@mkdir -p $(@D)
	$(VIEWS_PYTHON) flow/views.py gds $< $@ $(addprefix --layer-map ,$(VIEWS_KIT_MAP)) \
	  --layers $(VIEWS_DIR)/gds_layers.txt --black-boxes 'fakeram_.*'

$(VIEWS_DIR)/ipe.v: $(VIEWS_FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/ipe_$(VIEWS_RC).spef: $(VIEWS_FINAL).spef
	@mkdir -p $(@D)
	cp $< $@

# scan chains traced in the netlist
$(VIEWS_DIR)/ipe_scan_chains.txt: $(VIEWS_DIR)/ipe.v $(VIEWS_DIR)/inputs.stamp
	@mkdir -p $(VIEWS_WORK)
	python3 flow/scan_shift/scan_chains.py $< $(addprefix --lef ,$(LAYOUT_LEFS)) --limit $(SCAN_CHAIN_LIMIT) --describe $@ > $(VIEWS_WORK)/scan_chains.log \
	  || { cat $(VIEWS_WORK)/scan_chains.log; exit 1; }

# timing models, each corner in a session of its own
$(VIEWS_WORK)/model_constraints.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell\s' $< > $@

$(VIEWS_WORK)/ipe_%.lib: $(VIEWS_LAYOUT) $(VIEWS_WORK)/model_constraints.sdc $(VIEWS_DIR)/inputs.stamp
	$(VIEWS_ENV) VIEWS_CORNER=$* SDC_FILE=$(VIEWS_WORK)/model_constraints.sdc VIEWS_MODEL=$@ \
	  $(call views_session,model_$*,flow/views.tcl)

$(VIEWS_DIR)/ipe_%.lib: $(VIEWS_WORK)/ipe_%.lib
	$(VIEWS_PYTHON) flow/views.py text $< $@ --drop $(VIEWS_STAMP)

# constraints of each mode with the port budgets resolved, from the level's
# folder of constraints
VIEWS_CONSTRAINTS ?= constraints

$(VIEWS_WORK)/ipe_%.sdc: $(VIEWS_CONSTRAINTS)/ipe_%.sdc $(VIEWS_LAYOUT) $(VIEWS_DIR)/inputs.stamp
	@mkdir -p $(@D)
	$(VIEWS_ENV) SDC_FILE=$< VIEWS_SDC=$@ $(call views_session,sdc_$*,flow/views_sdc.tcl)

$(VIEWS_DIR)/ipe_%.sdc: $(VIEWS_WORK)/ipe_%.sdc
	$(VIEWS_PYTHON) flow/views.py text $< $@ --drop $(VIEWS_STAMP)

# abstract
$(VIEWS_WORK)/ipe_abstract.lef: $(VIEWS_FINAL).odb $(VIEWS_DIR)/inputs.stamp
	@mkdir -p $(@D)
	$(VIEWS_ENV) VIEWS_ABSTRACT=$@ $(call views_session,abstract,flow/views_abstract.tcl)

$(VIEWS_DIR)/ipe.lef: $(VIEWS_WORK)/ipe_abstract.lef $(VIEWS_FINAL).def $(VIEWS_FINAL).gds \
                      $(TECH_DIR)/asap7_tech_m7.lef
	$(VIEWS_PYTHON) flow/views.py lef $< $@ --def $(VIEWS_FINAL).def --gds $(VIEWS_FINAL).gds \
	  --tech-lef $(TECH_DIR)/asap7_tech_m7.lef --layer-map $(VIEWS_LAYERS) --drop $(VIEWS_STAMP) \
	  > $(VIEWS_WORK)/abstract_check.txt; \
	  status=$$?; cat $(VIEWS_WORK)/abstract_check.txt; exit $$status

# each model read back at the chip level against flat timing of the same corner
$(VIEWS_WORK)/wrapper.v: $(VIEWS_DIR)/ipe.v $(VIEWS_DIR)/inputs.stamp
	$(VIEWS_PYTHON) flow/views.py wrapper $< $@

define views_arcs
$(VIEWS_WORK)/arcs_$(1)_%_flat.txt: $(VIEWS_DIR)/ipe.v $(VIEWS_DIR)/ipe_$(VIEWS_RC).spef $(VIEWS_WORK)/model_constraints.sdc \
                                    $(VIEWS_DIR)/inputs.stamp
	$(VIEWS_ENV) VIEWS_CORNER=$(1) VIEWS_LOAD=$$* VIEWS_SIDE=flat SDC_FILE=$(VIEWS_WORK)/model_constraints.sdc VIEWS_ARCS=$$@ \
	  VIEWS_NETLIST=$(VIEWS_DIR)/ipe.v VIEWS_SPEF=$(VIEWS_DIR)/ipe_$(VIEWS_RC).spef \
	  $$(call views_session,arcs_$(1)_$$*_flat,flow/views_compare.tcl)

$(VIEWS_WORK)/arcs_$(1)_%_model.txt: $(VIEWS_DIR)/ipe_$(1).lib $(VIEWS_DIR)/ipe.lef $(VIEWS_WORK)/wrapper.v
	$(VIEWS_ENV) VIEWS_CORNER=$(1) VIEWS_LOAD=$$* VIEWS_SIDE=model SDC_FILE=$(VIEWS_WORK)/model_constraints.sdc VIEWS_ARCS=$$@ \
	  VIEWS_MODEL=$$< VIEWS_ABSTRACT=$(VIEWS_DIR)/ipe.lef VIEWS_WRAPPER=$(VIEWS_WORK)/wrapper.v \
	  $$(call views_session,arcs_$(1)_$$*_model,flow/views_compare.tcl)
endef
$(foreach corner,SS FF,$(eval $(call views_arcs,$(corner))))

# an own check of the sign-off, judged anew at every call
.PHONY: views-model-check
views-model-check: $(VIEWS_ARCS)
	$(VIEWS_PYTHON) flow/views.py compare $(VIEWS_DIR)/model_check.txt $(foreach corner,SS FF,$(foreach load,$(VIEWS_LOADS),\
	  --pair $(corner) $(load) $(VIEWS_WORK)/arcs_$(corner)_$(load)_flat.txt $(VIEWS_WORK)/arcs_$(corner)_$(load)_model.txt))
