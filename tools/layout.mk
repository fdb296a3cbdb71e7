LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_TECH     := $(TECH_DIR)/asap7_tech_m7.lef $(TECH_DIR)/make_tracks.tcl $(TECH_DIR)/setRC.tcl
LAYOUT_LEFS     := $(TECH_DIR)/asap7_tech_m7.lef $(foreach flavor,R L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                   $(LAYOUT_PLATFORM)/lef/fakeram_256x128.lef
# a derivative's settings overlay flow/settings.tcl
LAYOUT_SETTINGS ?=
LAYOUT_COMMON   := flow/settings.tcl $(LAYOUT_SETTINGS) flow/setup.tcl flow/timing.tcl
LAYOUT_ENV      := PLATFORM_DIR=$(LAYOUT_PLATFORM) TECH_LEF=$(TECH_DIR)/asap7_tech_m7.lef \
                   TECH_TRACKS=$(TECH_DIR)/make_tracks.tcl TECH_RC=$(TECH_DIR)/setRC.tcl \
                   NETLIST=$(SYNTH_DIR)/ipe.v SDC_FILE=$(SDC_FUNC) LAYOUT_DIR=$(LAYOUT_DIR) \
                   LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)
LAYOUT_PNR      := timeout 3600 laypnr -threads $(THREADS) -exit

.PHONY: floorplan place place-parameters picture check-floorplan

floorplan: $(LAYOUT_DIR)/ipe_floorplan.def

place: $(LAYOUT_DIR)/ipe_place.def

picture: $(LAYOUT_DIR)/ipe_place.png

$(LAYOUT_DIR)/floorplan.stamp: $(SYNTH_DIR)/ipe.v $(SDC_FUNC) $(LAYOUT_TECH) $(LAYOUT_COMMON) \
                               flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl
	$(content_stamp)

$(LAYOUT_DIR)/ipe_floorplan.def: $(LAYOUT_DIR)/floorplan.stamp
	$(LAYOUT_ENV) $(LAYOUT_PNR) -log $(LAYOUT_DIR)/floorplan.log flow/floorplan.tcl

# PLACE_SEED draws another placement, so it is one of the stage's inputs
$(LAYOUT_DIR)/place_parameters.txt: place-parameters
	@mkdir -p $(dir $@)
	@echo "PLACE_SEED=$(PLACE_SEED)" > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(LAYOUT_DIR)/place.stamp: $(LAYOUT_DIR)/floorplan.stamp flow/place.tcl flow/scan_stitch.tcl flow/scan_procs.tcl \
                           flow/tool_defaults.tcl tools/layout_hooks.tcl $(LAYOUT_DIR)/place_parameters.txt
	$(content_stamp)

$(LAYOUT_DIR)/ipe_place.def: $(LAYOUT_DIR)/place.stamp $(LAYOUT_DIR)/ipe_floorplan.def
	$(LAYOUT_ENV) LAYOUT_HOOKS=tools/layout_hooks.tcl PLACE_SEED=$(PLACE_SEED) $(LAYOUT_PNR) -log $(LAYOUT_DIR)/place.log flow/place.tcl

$(LAYOUT_DIR)/ipe_place.png: $(LAYOUT_DIR)/ipe_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=1200 \
	  timeout 600 openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

check-floorplan: $(CHECKS_PLACED)
	python3 flow/check_floorplan.py $(addprefix --settings ,flow/settings.tcl $(LAYOUT_SETTINGS)) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --floorplan $(LAYOUT_DIR)/ipe_floorplan.def --placed $(CHECKS_PLACED) --lanes $(LANES) --chain-limit $(SCAN_CHAIN_LIMIT) \
	  $(addprefix --pin-table ,$(PIN_TABLE))
