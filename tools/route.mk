# clock tree, routing, ECO round, final files and GDS, with laypnr and KLayout

# a derivative's settings overlay flow/route_settings.tcl
ROUTE_SETTINGS ?=
ROUTE_COMMON := $(LAYOUT_COMMON) flow/corners.tcl flow/tool_defaults.tcl flow/reports.tcl flow/route_settings.tcl \
                $(ROUTE_SETTINGS) tools/layout_hooks.tcl
ROUTE_ENV    := $(LAYOUT_ENV) TECH_RULES=$(TECH_DIR)/rcx_patterns.rules LAYOUT_HOOKS=tools/layout_hooks.tcl \
                ROUTE_SETTINGS=$(ROUTE_SETTINGS)
ROUTE_PNR    := timeout 7200 laypnr -threads $(THREADS) -exit
ROUTE_GDS    := $(foreach flavor,R L SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

.PHONY: cts route global-route track-count timing-eco final gds clock-report final-picture

cts: $(LAYOUT_DIR)/ipe_cts.def

route: $(LAYOUT_DIR)/ipe_route.def

timing-eco: $(LAYOUT_DIR)/ipe_eco.def

final: $(LAYOUT_DIR)/ipe_final.def

gds: $(LAYOUT_DIR)/ipe_final.gds

final-picture: $(LAYOUT_DIR)/ipe_final.png

$(LAYOUT_DIR)/cts.stamp: $(LAYOUT_DIR)/place.stamp $(ROUTE_COMMON) flow/cts.tcl flow/scan_restitch.tcl
	$(content_stamp)

$(LAYOUT_DIR)/ipe_cts.def: $(LAYOUT_DIR)/cts.stamp $(LAYOUT_DIR)/ipe_place.def
	$(ROUTE_ENV) $(ROUTE_PNR) -log $(LAYOUT_DIR)/cts.log flow/cts.tcl

$(LAYOUT_DIR)/route.stamp: $(LAYOUT_DIR)/cts.stamp flow/route.tcl flow/route_margin.tcl
	$(content_stamp)

$(LAYOUT_DIR)/ipe_route.def: $(LAYOUT_DIR)/route.stamp $(LAYOUT_DIR)/ipe_cts.def
	$(ROUTE_ENV) $(ROUTE_PNR) -log $(LAYOUT_DIR)/route.log flow/route.tcl

# tracks and wires at the floorplan's cuts on the route stage's first global route
track-count: $(LAYOUT_DIR)/ipe_cts.def flow/track_count.tcl flow/route_margin.tcl
	$(ROUTE_ENV) $(ROUTE_PNR) -log $(LAYOUT_DIR)/track_count.log flow/track_count.tcl > /dev/null; \
	status=$$?; grep -E '^(cut|frontier)' $(LAYOUT_DIR)/track_count.log; exit $$status

# the route stage up to its global route and repair, for comparing placement
# draws; it goes on over capacity to time both routes, and fails on any overflow
global-route: $(LAYOUT_DIR)/ipe_cts.def
	$(ROUTE_ENV) GLOBAL_ROUTE_ONLY=1 ROUTE_OVERFLOW=allow $(ROUTE_PNR) -log $(LAYOUT_DIR)/global_route.log flow/route.tcl > /dev/null \
	  || { tail -5 $(LAYOUT_DIR)/global_route.log; exit 1; }
	@grep -E '^(global route.*(tightest|edges with wires|over capacity)|== global route|tns slow max)' $(LAYOUT_DIR)/global_route.log; \
	sed -n '/^== global route/,/^-- slow min/{/^clk /p}' $(LAYOUT_DIR)/global_route.log; \
	! grep -q 'detailed routing goes on' $(LAYOUT_DIR)/global_route.log

# the ECO stage restarts from the routed database: it depends on that
# database's content and on its own script, settings and hooks, not on the
# inputs of the stages before it
ECO_INPUTS := $(LAYOUT_DIR)/ipe_route.odb $(ROUTE_COMMON) flow/eco.tcl flow/eco_settings.tcl tools/eco_hooks.tcl

$(LAYOUT_DIR)/ipe_route.odb: $(LAYOUT_DIR)/ipe_route.def ;

$(LAYOUT_DIR)/eco.stamp: $(ECO_INPUTS)
	$(content_stamp)

$(LAYOUT_DIR)/ipe_eco.def: $(LAYOUT_DIR)/eco.stamp
	$(ROUTE_ENV) ECO_HOOKS=tools/eco_hooks.tcl $(ROUTE_PNR) -log $(LAYOUT_DIR)/eco.log flow/eco.tcl

$(LAYOUT_DIR)/final.stamp: $(LAYOUT_DIR)/eco.stamp flow/final.tcl
	$(content_stamp)

$(LAYOUT_DIR)/ipe_final.def: $(LAYOUT_DIR)/final.stamp $(LAYOUT_DIR)/ipe_eco.def
	$(ROUTE_ENV) $(ROUTE_PNR) -log $(LAYOUT_DIR)/final.log flow/final.tcl

$(LAYOUT_DIR)/ipe_final.gds: $(LAYOUT_DIR)/ipe_final.def flow/gds.py $(TECH_DIR)/asap7.lyt $(LAYOUT_LEFS) $(ROUTE_GDS)
	timeout 1800 klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd tech_file=$(TECH_DIR)/asap7.lyt \
	  -rd lef_files="$(abspath $(LAYOUT_LEFS))" -rd cell_gds="$(ROUTE_GDS)" -rd black_boxes='fakeram_.*' \
	  > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	tail -2 $(LAYOUT_DIR)/gds.log

$(LAYOUT_DIR)/ipe_final.png: $(LAYOUT_DIR)/ipe_final.def flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=900 \
	  timeout 600 openroad -no_init -exit flow/final_picture.tcl > $(LAYOUT_DIR)/final_picture.log 2>&1

# limits can be tightened for a trial, e.g. make clock-report CLOCK_SKEW_LIMIT=20
# CLOCK_FINAL names another final layout
CLOCK_FINAL := $(LAYOUT_DIR)/ipe_final

clock-report: $(CLOCK_FINAL).def
	$(ROUTE_ENV) CLOCK_REPORT_DB=$(CLOCK_FINAL).odb CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(ROUTE_PNR) -log $(CLOCK_FINAL)_clock_report.log flow/clock_report.tcl > /dev/null; \
	status=$$?; sed -n '/^clock arrivals/,$$p' $(CLOCK_FINAL)_clock_report.log; exit $$status
