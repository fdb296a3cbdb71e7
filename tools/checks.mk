# own target checks: the bench, scan shift and reset from an unknown state in
# Poppy, IR feed points, and the layout targets

CHECKS_DIR       := $(BUILD)/checks
# the RTL and placed layout that the checks read, release 1.1's unless make is given others
CHECKS_RTL       := $(RTL_FILES)
CHECKS_INCLUDE   := $(RTL_INCLUDE)
CHECKS_PLACED    := $(LAYOUT_DIR)/ipe_place.def
CHECKS_PYTHON    ?= $(or $(PYTHON_EXE),python3)
CHECKS_PLATFORM  := $(FLOW_HOME)/platforms/asap7
CHECKS_CELL_LEFS := $(foreach flavor,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                    $(CHECKS_PLATFORM)/lef/fakeram_256x128.lef
CHECKS_MODELS    := $(wildcard $(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
                    $(CHECKS_PLATFORM)/verilog/stdcell/empty.v sim/fakeram_256x128.v
# the kit's own layer names still include M8, M9, V7 and V8, which the reduced copy may drop
CHECKS_LAYER_MAP := $(CHECKS_PLATFORM)/KLayout/asap7.lyp
SCAN_CHAIN_LIMIT ?= 480

SCAN_NETLIST     := $(or $(NETLIST),$(LAYOUT_DIR)/ipe_place.v)
TARGET_DEF       := $(or $(DEF),$(LAYOUT_DIR)/ipe_final.def)
TARGET_GDS       := $(or $(GDS),$(LAYOUT_DIR)/ipe_final.gds)
TARGET_FLOORPLAN := $(or $(FLOORPLAN),$(LAYOUT_DIR)/ipe_floorplan.def)

.PHONY: bench scan-shift sim-x power-sources check-targets

# every run of the design's JSON; a run passes on exit 0 with BENCH PASS as
# its last line, as in the sign-off command
bench:
	mkdir -p $(BENCH_DIR)
	rm -f $(BENCH_DIR)/*.log
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  timeout 600 poppy sim -f tb/ipe_tb.f --top ipe_tb --timescale 1ns/1ps --threads $(THREADS) $$plusargs \
	    > "$(BENCH_DIR)/$$name.log" 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 "$(BENCH_DIR)/$$name.log")" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL" "$(BENCH_DIR)/$$name.log"; then \
	    passed=$$((passed + 1)); echo "pass  $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name (exit $$status): $$(tail -n 1 "$(BENCH_DIR)/$$name.log")"; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	grep "^FIGURE" $(BENCH_DIR)/*.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# the kit models only its RVT cells; the other flavors have the same functions,
# so a copy of the netlist takes the RVT names
define gate_netlist
	mkdir -p $(1)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(2) > $(1)/netlist.v
endef

scan-shift:
	$(call gate_netlist,$(CHECKS_DIR)/scan_shift,$(SCAN_NETLIST))
	python3 flow/scan_shift/scan_chains.py $(SCAN_NETLIST) $(addprefix --lef ,$(CHECKS_CELL_LEFS)) \
	  --limit $(SCAN_CHAIN_LIMIT) --table $(CHECKS_DIR)/scan_shift/chains.txt; traced=$$?; \
	chains=$$(grep -cE '^[0-9]' $(CHECKS_DIR)/scan_shift/chains.txt); \
	timeout 1800 poppy sim -nospecify --top scan_shift_tb -G CHAINS=$$chains -G LIMIT=$(SCAN_CHAIN_LIMIT) \
	  +table=$(CHECKS_DIR)/scan_shift/chains.txt --threads $(THREADS) \
	  flow/scan_shift/scan_shift_tb.sv $(CHECKS_DIR)/scan_shift/netlist.v $(CHECKS_MODELS) \
	  > $(CHECKS_DIR)/scan_shift/sim.log 2>&1; simulated=$$?; \
	cat $(CHECKS_DIR)/scan_shift/sim.log; \
	test $$traced -eq 0 -a $$simulated -eq 0

sim-x:
	mkdir -p $(CHECKS_DIR)/sim_x
	timeout 900 poppy sim --top reset_x_tb --threads $(THREADS) +incdir+$(CHECKS_INCLUDE) \
	  tb/reset_x/reset_x_tb.sv $(CHECKS_RTL) $(SIM_MODELS) > $(CHECKS_DIR)/sim_x/rtl.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/sim_x/rtl.log; exit $$status
ifneq ($(NETLIST),)
	$(call gate_netlist,$(CHECKS_DIR)/sim_x,$(NETLIST))
	timeout 900 poppy sim -nospecify +define+NETLIST --top reset_x_tb --threads $(THREADS) \
	  tb/reset_x/reset_x_tb.sv $(CHECKS_DIR)/sim_x/netlist.v $(CHECKS_MODELS) > $(CHECKS_DIR)/sim_x/netlist.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/sim_x/netlist.log; exit $$status
endif

power-sources:
	python3 flow/power_sources.py $(TARGET_DEF) $(LAYOUT_DIR)/power_sources.toml

check-targets: $(TECH_DIR)/asap7_tech_m7.lef
	$(CHECKS_PYTHON) flow/check_targets.py $(addprefix --lef ,$< $(CHECKS_CELL_LEFS)) \
	  --def $(TARGET_DEF) --floorplan $(TARGET_FLOORPLAN) --gds $(TARGET_GDS) --layer-map $(CHECKS_LAYER_MAP) \
	  $(if $(NETLIST),--netlist $(NETLIST))

# The derivative's jitter build in Poppy, one run a seed: $(call jitter_runs,
# folder,files,verdict). A run counts only if every synchronizer reported
# late captures; with verdict pass it must end with BENCH PASS and no
# BENCH FAIL, and with verdict fail it must end with the bench's BENCH FAIL
# of sync_jitter and no BENCH PASS. A build error or time-out counts for
# neither.
define jitter_runs
	@mkdir -p $(1)
	@printf '%s\n' +incdir+$(L6_SRC)/rtl $(2) > $(1)/files.f
	@matched=0; missed=0; \
	for seed in $(JITTER_SEEDS); do \
	  log=$(1)/seed_$$seed.log; \
	  timeout 600 poppy sim -f $(1)/files.f --top ipe_tb --timescale 1ns/1ps --threads $(THREADS) --seed $$seed \
	    $(JITTER_RUN) > $$log 2>&1; status=$$?; \
	  syncs=$$(grep -c '^SYNC JITTER ' $$log); late=$$(grep -cE '^SYNC JITTER .*: [1-9][0-9]* late captures' $$log); \
	  passed=$$(grep -cx 'BENCH PASS' $$log); failed=$$(grep -c '^BENCH FAIL sync_jitter,' $$log); \
	  if [ $$status -eq 124 ] || [ $$syncs -eq 0 ] || [ $$late -ne $$syncs ]; then verdict=none; \
	  elif [ $$status -eq 0 ] && [ $$passed -eq 1 ] && [ $$failed -eq 0 ]; then verdict=pass; \
	  elif [ $$passed -eq 0 ] && [ $$failed -eq 1 ]; then verdict=fail; \
	  else verdict=none; fi; \
	  echo "seed $$seed: $$verdict (exit $$status, $$late of $$syncs synchronizers late at times, $$(grep -m1 -E '^(BENCH|ERROR|Error|%Error)' $$log))"; \
	  if [ $$verdict = $(3) ]; then matched=$$((matched + 1)); else missed=$$((missed + 1)); fi; \
	done; \
	echo "$(notdir $(1)): $$matched of $(words $(JITTER_SEEDS)) seeds $(3) as they must"; \
	test $$missed -eq 0
endef

.PHONY: bench-jitter bench-jitter-control
bench-jitter: l6-sources
	$(call jitter_runs,$(JITTER_DIR)/design,$(JITTER_FILES),pass)

bench-jitter-control: l6-sources $(FORMAL_CONTROL)
	$(call jitter_runs,$(JITTER_DIR)/control,$(JITTER_CONTROL_FILES),fail)

# The derivative's far-ratio runs in Poppy: $(call ratio_run,folder,files,
# plusargs,verdict). With verdict pass the run must end with BENCH PASS and
# no BENCH FAIL, and with verdict fail with the bench's BENCH FAIL and no
# BENCH PASS. A build error or time-out counts for neither.
define ratio_run
	@mkdir -p $(1)
	@printf '%s\n' +incdir+$(L6_SRC)/rtl $(2) > $(1)/files.f
	@log=$(1)/run.log; \
	timeout 600 poppy sim -f $(1)/files.f --top ipe_tb --timescale 1ns/1ps --threads $(THREADS) $(3) > $$log 2>&1; \
	status=$$?; passed=$$(grep -cx 'BENCH PASS' $$log); failed=$$(grep -c '^BENCH FAIL ' $$log); \
	if [ $$status -eq 124 ]; then verdict=none; \
	elif [ $$status -eq 0 ] && [ $$passed -eq 1 ] && [ $$failed -eq 0 ]; then verdict=pass; \
	elif [ $$passed -eq 0 ] && [ $$failed -eq 1 ]; then verdict=fail; \
	else verdict=none; fi; \
	echo "$(notdir $(1)): $$verdict, $(4) required (exit $$status, $$(grep -m1 -E 'error:|^BENCH|^ERROR|^%Error' $$log))"; \
	test $$verdict = $(4)
endef

.PHONY: bench-ratio bench-ratio-bad
bench-ratio: l6-sources
	$(call ratio_run,$(RATIO_DIR)/fast,$(RATIO_FILES),$(RATIO_FAST) +reset_clock=slower,pass)
	$(call ratio_run,$(RATIO_DIR)/slow,$(RATIO_FILES),$(RATIO_SLOW) +reset_clock=slower,pass)

bench-ratio-bad: l6-sources $(RATIO_SHORT)
	$(call ratio_run,$(RATIO_DIR)/fast_own,$(RATIO_FILES),$(RATIO_FAST) +reset_clock=own,fail)
	$(call ratio_run,$(RATIO_DIR)/slow_short,$(patsubst $(L6_SRC)/tb/ipe_tb.sv,$(RATIO_SHORT),$(RATIO_FILES)),$(RATIO_SLOW) +reset_clock=own,fail)
