# hand-off views of the final layout: timing models and abstract with laypnr

VIEWS_DIR   := $(BUILD)/views
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/,ipe.gds ipe.lef ipe_SS.lib ipe_FF.lib ipe.v ipe.spef ipe.sdc)
VIEWS_ENV   := $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR)
VIEWS_PNR   := timeout 1800 laypnr -threads $(THREADS) -exit

.PHONY: views

views: $(VIEWS_FILES)

$(LAYOUT_DIR)/ipe_final.odb $(LAYOUT_DIR)/ipe_final.v $(LAYOUT_DIR)/ipe_final.spef: $(LAYOUT_DIR)/ipe_final.def ;

# copies
$(VIEWS_DIR)/copy_%.stamp: $(LAYOUT_DIR)/ipe_final.%
	$(content_stamp)

$(addprefix $(VIEWS_DIR)/ipe.,gds v spef): $(VIEWS_DIR)/ipe.%: $(VIEWS_DIR)/copy_%.stamp
	cp $(LAYOUT_DIR)/ipe_final.$* $@

# timing models, abstract and constraints
$(VIEWS_DIR)/timing.stamp: $(LAYOUT_DIR)/ipe_final.odb $(LAYOUT_DIR)/ipe_final.spef $(SDC_FUNC) \
                           flow/settings.tcl flow/views.tcl
	$(content_stamp)

$(VIEWS_DIR)/ipe_SS.lib $(VIEWS_DIR)/ipe.lef $(VIEWS_DIR)/ipe.sdc &: $(VIEWS_DIR)/timing.stamp
	$(VIEWS_ENV) VIEWS_CORNER=SS VIEWS_ABSTRACT=1 $(VIEWS_PNR) -log $(VIEWS_DIR)/views_SS.log flow/views.tcl

$(VIEWS_DIR)/ipe_FF.lib: $(VIEWS_DIR)/timing.stamp
	$(VIEWS_ENV) VIEWS_CORNER=FF $(VIEWS_PNR) -log $(VIEWS_DIR)/views_FF.log flow/views.tcl
