# the first functional ECO: synthesis of the patched RTL with gatesyn, and
# the patch of the released layout database with laypnr

ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST   := $(ECO1_SYNTH_DIR)/ipe.v

.PHONY: eco-synth
eco-synth: $(ECO1_NETLIST)

$(ECO1_SYNTH_DIR)/inputs.stamp: $(ECO1_RTL) $(ECO1_HEADERS) $(SDC_FUNC) tools/synth.tcl $(TECH_DIR)/asap7_tech_m7.lef \
                                $(TECH_DIR)/setRC.tcl $(SYNTH_DIR)/parameters.txt
	$(content_stamp)

$(ECO1_NETLIST): $(ECO1_SYNTH_DIR)/inputs.stamp
	$(call synthesize,$(ECO1_RTL),$(ECO1_SRC)/rtl,$(ECO1_SYNTH_DIR))

# patch of the released layout database with laypnr: the stage restarts from
# the released database and the two netlists, not from the layout stages

ECO1_CONES_DIR  := $(ECO1_DIR)/cones
ECO1_LAYOUT_DIR := $(ECO1_DIR)/layout
ECO1_PLATFORM   := $(FLOW_HOME)/platforms/asap7
ECO1_LEFS       := $(foreach flavor,R L SL,$(ECO1_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                   $(ECO1_PLATFORM)/lef/fakeram_256x128.lef
ECO1_LIBERTY    := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ECO1_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib.gz)) \
                   $(ECO1_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(ECO1_PLATFORM)/lib/NLDM/fakeram_256x128.lib
ECO1_PNR        := timeout 3600 laypnr -threads $(THREADS) -exit
ECO1_PATCH_ENV   = ECO1_RELEASED_DB=$(LAYOUT_DIR)/ipe_final.odb ECO1_ENDPOINTS=$(ECO1_CONES_DIR)/endpoints.txt

# the specification's limit of 500 flops a chain, above the 480 planned for
# release 1.1, since the new flops do not fit the frozen chains at 480
ECO1_CHAIN_LIMIT ?= 500

.PHONY: eco-patch eco-parameters
eco-patch: $(ECO1_LAYOUT_DIR)/ipe_patched.odb

$(ECO1_CONES_DIR)/released.stamp: $(LAYOUT_DIR)/ipe_final.odb flow/eco1_released.tcl
	$(content_stamp)

$(ECO1_CONES_DIR)/released.v: $(ECO1_CONES_DIR)/released.stamp
	ECO1_RELEASED_DB=$(LAYOUT_DIR)/ipe_final.odb ECO1_CONES_DIR=$(ECO1_CONES_DIR) \
	  $(ECO1_PNR) -log $(ECO1_CONES_DIR)/released.log flow/eco1_released.tcl > /dev/null

$(ECO1_CONES_DIR)/released_places.txt: $(ECO1_CONES_DIR)/released.v ;

$(ECO1_CONES_DIR)/parameters.txt: eco-parameters
	@mkdir -p $(dir $@)
	@echo "ECO1_CHAIN_LIMIT=$(ECO1_CHAIN_LIMIT)" > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(ECO1_CONES_DIR)/cones.stamp: $(ECO1_CONES_DIR)/released.stamp $(SYNTH_DIR)/ipe.v $(ECO1_NETLIST) flow/eco1_cones.py \
                               flow/scan_shift/scan_chains.py flow/lef_reader.py flow/check_floorplan.py flow/strap_share.py flow/settings.tcl \
                               $(ECO1_CONES_DIR)/parameters.txt
	$(content_stamp)

$(ECO1_CONES_DIR)/edit.tcl: $(ECO1_CONES_DIR)/cones.stamp $(ECO1_CONES_DIR)/released.v
	python3 flow/eco1_cones.py --released $(SYNTH_DIR)/ipe.v --patched $(ECO1_NETLIST) \
	  --layout $(ECO1_CONES_DIR)/released.v --places $(ECO1_CONES_DIR)/released_places.txt \
	  $(addprefix --lef ,$(ECO1_LEFS)) $(addprefix --liberty ,$(ECO1_LIBERTY)) --settings flow/settings.tcl \
	  $(if $(ECO1_CHAIN_LIMIT),--limit $(ECO1_CHAIN_LIMIT)) --output $(ECO1_CONES_DIR)

$(ECO1_CONES_DIR)/endpoints.txt: $(ECO1_CONES_DIR)/edit.tcl ;

$(ECO1_LAYOUT_DIR)/patch.stamp: $(ECO1_CONES_DIR)/cones.stamp flow/eco1_patch.tcl
	$(content_stamp)

# the chains are traced again on the patched netlist, at the limit they were
# planned for
$(ECO1_LAYOUT_DIR)/ipe_patched.odb: $(ECO1_LAYOUT_DIR)/patch.stamp $(ECO1_CONES_DIR)/edit.tcl
	rm -f $@
	$(ECO1_PATCH_ENV) ECO1_EDIT_SCRIPT=$(ECO1_CONES_DIR)/edit.tcl ECO1_LAYOUT_DIR=$(ECO1_LAYOUT_DIR) \
	  $(ECO1_PNR) -log $(ECO1_LAYOUT_DIR)/patch.log flow/eco1_patch.tcl > /dev/null \
	  || { tail -5 $(ECO1_LAYOUT_DIR)/patch.log; rm -f $@; exit 1; }
	grep -E '^[a-z_]+\.txt: ' $(ECO1_LAYOUT_DIR)/patch.log
	python3 flow/scan_shift/scan_chains.py $(ECO1_LAYOUT_DIR)/ipe_patched.v $(addprefix --lef ,$(ECO1_LEFS)) \
	  --limit $(or $(ECO1_CHAIN_LIMIT),$(SCAN_CHAIN_LIMIT)) > $(ECO1_LAYOUT_DIR)/chains.log \
	  || { grep -v '^pass' $(ECO1_LAYOUT_DIR)/chains.log; rm -f $@; exit 1; }
	tail -1 $(ECO1_LAYOUT_DIR)/chains.log

$(ECO1_LAYOUT_DIR)/ipe_patched.v: $(ECO1_LAYOUT_DIR)/ipe_patched.odb ;

# proof of the patched netlist against the patched RTL, and the same proof on
# a patch that leaves one re-connected endpoint on the released cone, which
# must fail. The endpoint must be one whose function the RTL changes: many
# endpoints are re-connected only because synthesis rebuilt their cones, and
# their released cones still serve.
ECO1_EQUIV      := EQUIV_RTL="$(ECO1_RTL)" EQUIV_INCLUDE=$(ECO1_SRC)/rtl EQUIV_SYNTH=$(ECO1_SYNTH_DIR)
ECO1_FAULT_DIR  := $(ECO1_DIR)/fault
ECO1_FAULT_CELL ?= u_egress.g_bank[0].g_row[0].u_gate.u_cell
ECO1_FAULT_PIN  ?= ENA

.PHONY: eco-equiv eco-equiv-fault
eco-equiv: $(ECO1_LAYOUT_DIR)/ipe_patched.v
	$(MAKE) --no-print-directory equiv $(ECO1_EQUIV) EQUIV_NETLIST=$< EQUIV_DIR=$(ECO1_DIR)/equiv

eco-equiv-fault: $(ECO1_LAYOUT_DIR)/ipe_patched.v
	rm -rf $(ECO1_FAULT_DIR)
	mkdir -p $(ECO1_FAULT_DIR)/layout
	awk -v cell='{$(ECO1_FAULT_CELL)}' -v pin='{$(ECO1_FAULT_PIN)}' \
	  '/^set iterm/ && index($$0, cell) && index($$0, pin) { found = 1; print "# " $$0; next } { print } \
	  END { exit !found }' $(ECO1_CONES_DIR)/edit.tcl > $(ECO1_FAULT_DIR)/edit.tcl
	grep '^# set iterm' $(ECO1_FAULT_DIR)/edit.tcl
	$(ECO1_PATCH_ENV) ECO1_EDIT_SCRIPT=$(ECO1_FAULT_DIR)/edit.tcl ECO1_LAYOUT_DIR=$(ECO1_FAULT_DIR)/layout \
	  $(ECO1_PNR) -log $(ECO1_FAULT_DIR)/patch.log flow/eco1_patch.tcl > /dev/null
	if $(MAKE) --no-print-directory equiv $(ECO1_EQUIV) EQUIV_NETLIST=$(ECO1_FAULT_DIR)/layout/ipe_patched.v \
	     EQUIV_DIR=$(ECO1_FAULT_DIR)/equiv; then \
	  echo "FAIL  the proof passed a patch with an endpoint left on its released cone"; exit 1; \
	else \
	  echo "pass  the proof rejects a patch with an endpoint left on its released cone"; \
	fi
