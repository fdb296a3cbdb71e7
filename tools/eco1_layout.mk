# functional ECO of release 1.1 on the released layout, with laypnr and
# KLayout: the patched database placed with the released cells locked, its
# new clock branches built, routed, taken through the released timing rounds
# and finished

# The routing include is read after this one, so its lists are named with
# $$ and expanded a second time, when make reads the prerequisites.
.SECONDEXPANSION:

ECO1_PATCHED  ?= $(ECO1_LAYOUT_DIR)/ipe_patched.odb
ECO1_RELEASED ?= $(LAYOUT_DIR)/ipe_final.odb
ECO1_ENV       = $(ROUTE_ENV) ECO1_DIR=$(ECO1_LAYOUT_DIR)
ECO1_COMMON    = $(ROUTE_COMMON) flow/eco1_procs.tcl

.PHONY: eco eco-layout

eco: eco-layout

eco-layout: $(ECO1_LAYOUT_DIR)/ipe_eco1_final.def $(ECO1_LAYOUT_DIR)/ipe_eco1_final.gds $(ECO1_LAYOUT_DIR)/ipe_eco1_final.png

# snapshot of the released layout and the slack of the changed select's ends
$(ECO1_LAYOUT_DIR)/released.stamp: $(ECO1_RELEASED) $$(ECO1_COMMON) flow/eco1_reference.tcl
	$(content_stamp)

$(ECO1_LAYOUT_DIR)/ipe_released.txt: $(ECO1_LAYOUT_DIR)/released.stamp
	$(ECO1_ENV) ECO1_RELEASED_DB=$(ECO1_RELEASED) $(ROUTE_PNR) -log $(ECO1_LAYOUT_DIR)/released.log flow/eco1_reference.tcl

# each stage's stamp holds the content of the database before it, so a stage
# that writes the same database again stops the chain there
$(ECO1_LAYOUT_DIR)/place.stamp: $(ECO1_PATCHED) $(ECO1_LAYOUT_DIR)/ipe_released.txt $$(ECO1_COMMON) \
                         flow/eco1_place.tcl flow/eco1_settings.tcl
	$(content_stamp)

$(ECO1_LAYOUT_DIR)/ipe_eco1_place.odb: $(ECO1_LAYOUT_DIR)/place.stamp
	$(ECO1_ENV) ECO1_PATCHED_DB=$(ECO1_PATCHED) $(ROUTE_PNR) -log $(ECO1_LAYOUT_DIR)/place.log flow/eco1_place.tcl

$(ECO1_LAYOUT_DIR)/route.stamp: $(ECO1_LAYOUT_DIR)/ipe_eco1_place.odb $(ECO1_LAYOUT_DIR)/ipe_released.txt $$(ECO1_COMMON) \
                         flow/eco1_route.tcl flow/eco1_settings.tcl
	$(content_stamp)

# the routed files take the released names, which the timing rounds read
$(ECO1_LAYOUT_DIR)/ipe_route.def: $(ECO1_LAYOUT_DIR)/route.stamp
	$(ECO1_ENV) $(ROUTE_PNR) -log $(ECO1_LAYOUT_DIR)/route.log flow/eco1_route.tcl

$(ECO1_LAYOUT_DIR)/ipe_route.odb: $(ECO1_LAYOUT_DIR)/ipe_route.def ;

$(ECO1_LAYOUT_DIR)/timing.stamp: $(ECO1_LAYOUT_DIR)/ipe_route.odb $$(ROUTE_COMMON) flow/eco.tcl flow/eco_settings.tcl tools/eco_hooks.tcl
	$(content_stamp)

$(ECO1_LAYOUT_DIR)/ipe_eco.def: $(ECO1_LAYOUT_DIR)/timing.stamp
	$(ECO1_ENV) LAYOUT_DIR=$(ECO1_LAYOUT_DIR) ECO_HOOKS=tools/eco_hooks.tcl $(ROUTE_PNR) -log $(ECO1_LAYOUT_DIR)/timing.log flow/eco.tcl

$(ECO1_LAYOUT_DIR)/ipe_eco.odb: $(ECO1_LAYOUT_DIR)/ipe_eco.def ;

$(ECO1_LAYOUT_DIR)/final.stamp: $(ECO1_LAYOUT_DIR)/ipe_eco.odb $(ECO1_LAYOUT_DIR)/ipe_released.txt $$(ECO1_COMMON) flow/eco1_final.tcl
	$(content_stamp)

$(ECO1_LAYOUT_DIR)/ipe_eco1_final.def: $(ECO1_LAYOUT_DIR)/final.stamp
	$(ECO1_ENV) $(ROUTE_PNR) -log $(ECO1_LAYOUT_DIR)/final.log flow/eco1_final.tcl
	@grep -E '^eco:' $(ECO1_LAYOUT_DIR)/final.log

$(ECO1_LAYOUT_DIR)/ipe_eco1_final.odb $(ECO1_LAYOUT_DIR)/ipe_eco1_final.v $(ECO1_LAYOUT_DIR)/ipe_eco1_final.spef \
$(ECO1_LAYOUT_DIR)/ipe_eco1_added.txt: $(ECO1_LAYOUT_DIR)/ipe_eco1_final.def ;

$(ECO1_LAYOUT_DIR)/ipe_eco1_final.gds: $(ECO1_LAYOUT_DIR)/ipe_eco1_final.def flow/gds.py $(TECH_DIR)/asap7.lyt $$(LAYOUT_LEFS) $$(ROUTE_GDS)
	timeout 1800 klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd tech_file=$(TECH_DIR)/asap7.lyt \
	  -rd lef_files="$(abspath $(LAYOUT_LEFS))" -rd cell_gds="$(ROUTE_GDS)" -rd black_boxes='fakeram_.*' \
	  > $(ECO1_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(ECO1_LAYOUT_DIR)/gds.log; exit 1; }
	tail -2 $(ECO1_LAYOUT_DIR)/gds.log

# the ECO's cells in a colour of their own over the released ones
$(ECO1_LAYOUT_DIR)/ipe_eco1_final.png: $(ECO1_LAYOUT_DIR)/ipe_eco1_final.def $(ECO1_LAYOUT_DIR)/ipe_eco1_added.txt flow/eco1_picture.py $$(LAYOUT_LEFS)
	timeout 600 klayout -zz -r flow/eco1_picture.py -rd def_file=$< -rd cells=$(ECO1_LAYOUT_DIR)/ipe_eco1_added.txt \
	  -rd lef_files="$(abspath $(LAYOUT_LEFS))" -rd picture=$@ -rd width=1200 \
	  > $(ECO1_LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(ECO1_LAYOUT_DIR)/picture.log; exit 1; }
	tail -1 $(ECO1_LAYOUT_DIR)/picture.log
