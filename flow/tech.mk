# technology without the layers above M7

TECH_PLATFORM := $(FLOW_HOME)/platforms/asap7
TECH_LEF      := $(TECH_DIR)/asap7_tech_m7.lef
TECH_FILES    := $(TECH_LEF) $(addprefix $(TECH_DIR)/,make_tracks.tcl setRC.tcl rcx_patterns.rules asap7.lyt asap7.lyp)
TECH_SOURCES  := $(addprefix $(TECH_PLATFORM)/,lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl setRC.tcl rcx_patterns.rules KLayout/asap7.lyt KLayout/asap7.lyp)

.PHONY: tech
tech: $(TECH_FILES)

$(TECH_DIR)/inputs.stamp: flow/tech_setup.tcl $(TECH_SOURCES)
	$(content_stamp)

$(TECH_FILES) &: $(TECH_DIR)/inputs.stamp
	tclsh flow/tech_setup.tcl $(TECH_PLATFORM) $(TECH_DIR)
