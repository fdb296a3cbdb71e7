# equivalence of a netlist with the RTL, by eqcheck

EQUIV_NETLIST ?= $(SYNTH_DIR)/ipe.v
EQUIV_RTL     ?= $(RTL_FILES)
EQUIV_INCLUDE ?= $(RTL_INCLUDE)
EQUIV_SYNTH   ?= $(SYNTH_DIR)
EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_BUDGET  ?= 3600
EQUIV_COMMA   := ,
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS    := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(EQUIV_LIB_DIR)/fakeram_256x128.lib

.PHONY: equiv equiv-inputs
equiv: $(EQUIV_DIR)/passed

# hashed on every call, since a netlist of another folder can be older
# than the last proof
$(EQUIV_DIR)/inputs.stamp: $(EQUIV_NETLIST) $(EQUIV_SYNTH)/inputs.stamp $(EQUIV_RTL) $(wildcard $(EQUIV_INCLUDE)/*.vh) flow/strip_output.tcl tools/equiv.mk equiv-inputs
	@mkdir -p $(dir $@)
	@cat $(filter-out equiv-inputs,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/. The
# scan outputs are stitched only in the layout, so they leave both sides,
# and a placed netlist's tap, fill and decap cells are dropped.
$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.stamp
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/passed
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(EQUIV_SYNTH)/stages $(EQUIV_DIR)/in/stages
	tclsh flow/strip_output.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	gatesyn ref --top ipe -I $(EQUIV_INCLUDE) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ipe'"; \
	  echo "verilog_design2_top: 'ipe'"; \
	  echo "liberty_files: [$(subst $() ,$(EQUIV_COMMA) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'oe_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  physical=$$(grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*' $(EQUIV_DIR)/in/net.v | tr -d ' ' | sort -u | sed "s/.*/'&'/" | paste -sd,); \
	  if [ -n "$$physical" ]; then echo "ignored_cells: [$$physical]"; fi; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	    || { tail -20 eqcheck.log; exit 1; }
	@grep "Verdict" $(EQUIV_DIR)/eqcheck.log
	touch $@
