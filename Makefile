# ipe implementation: make help lists the targets

BUILD       ?= build
THREADS     ?= 4
TECH_DIR    := $(BUILD)/tech
SYNTH_DIR   := $(BUILD)/synth
LAYOUT_DIR  := $(BUILD)/layout
BENCH_DIR   := $(BUILD)/bench
SIGNOFF_CFG := signoff/ipe.toml

RTL_FILES   := $(sort $(wildcard rtl/*.v))
RTL_INCLUDE := rtl
RTL_HEADERS := $(sort $(wildcard $(RTL_INCLUDE)/*.vh))

# the lane count is the design's own, so that no tool and no bench can be
# given another; a trial at other lane counts edits rtl/ipe_lanes.vh
DESIGN_LANES := $(shell sed -nE 's/^`define IPE_LANES[[:space:]]+([0-9]+)[[:space:]]*$$/\1/p' $(RTL_INCLUDE)/ipe_lanes.vh)
ifeq ($(DESIGN_LANES),)
$(error no lane count found in $(RTL_INCLUDE)/ipe_lanes.vh)
endif
ifneq ($(origin LANES),undefined)
ifneq ($(LANES),$(DESIGN_LANES))
$(error LANES=$(LANES) differs from the design's $(DESIGN_LANES) in $(RTL_INCLUDE)/ipe_lanes.vh)
endif
endif
LANES := $(DESIGN_LANES)
SIM_MODELS  := sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_R.v
SDC_FUNC    := constraints/ipe_func.sdc
SDC_SHIFT   := constraints/ipe_shift.sdc

# a stage depends on the stamp of its inputs, which changes only with their
# content, so a fresh checkout or a touched file redoes nothing by itself
define content_stamp
	@mkdir -p $(dir $@)
	@cat $^ | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: help
help:
	@echo "targets: tech synth floorplan place cts route timing-eco final gds views views-update equiv early ci signoff release"
	@echo "functional ECO: eco eco-sources eco-synth eco-patch eco-equiv eco-equiv-fault eco-layout"

# continuous integration: the function checks, the flow through global
# placement, its constraints before routing, the floorplan targets, and the
# placed netlist against the RTL
CI_STEPS := ci-function place check-floorplan early equiv-placed

.PHONY: ci ci-function early equiv-placed
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function: tech $(LAYOUT_DIR)/power_sources.toml
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function -j $(THREADS)

early: $(LAYOUT_DIR)/ipe_place.def $(LAYOUT_DIR)/power_sources.toml
	signoff run $(SIGNOFF_CFG) --early $(LAYOUT_DIR)/ipe_place.def --out $(BUILD)/signoff/early -j $(THREADS)

equiv-placed: $(LAYOUT_DIR)/ipe_place.def
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAYOUT_DIR)/ipe_place.v

# sources of the first functional ECO: the released RTL, bench and model
# with the ECO's patch applied, made anew when either changes
ECO1_DIR     := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCH   := eco/rtl.patch
ECO1_SOURCES := $(sort $(shell find rtl tb model -type f))
ECO1_RTL     := $(addprefix $(ECO1_SRC)/,$(sort $(filter rtl/%.v,$(ECO1_SOURCES)) \
                  $(shell sed -nE 's|^\+\+\+ b/(rtl/[^[:space:]]+\.v).*|\1|p' $(ECO1_PATCH))))
ECO1_HEADERS := $(addprefix $(ECO1_SRC)/,$(filter rtl/%.vh,$(ECO1_SOURCES)))

.PHONY: eco-sources
eco-sources: $(ECO1_RTL)

$(ECO1_DIR)/sources.stamp: $(ECO1_SOURCES) $(ECO1_PATCH)
	$(content_stamp)

# the patch must apply exactly, so that a revised patch on a moved RTL fails
# here rather than landing a few lines off
$(ECO1_RTL) $(ECO1_HEADERS) &: $(ECO1_DIR)/sources.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) -i $(abspath $(ECO1_PATCH))

include flow/tech.mk
include $(sort $(wildcard tools/*.mk))

$(LAYOUT_DIR)/ipe_place.v: $(LAYOUT_DIR)/ipe_place.def ;

# the small picture for the README, from the placed block
runs/ipe_place.png: $(LAYOUT_DIR)/ipe_place.png
	magick $< -resize 640x -colors 64 -strip $@

# IR feed points on the M7 straps, which the floorplan already holds; the
# sign-off configuration includes them
$(LAYOUT_DIR)/power_sources.toml: $(LAYOUT_DIR)/ipe_floorplan.def flow/power_sources.py
	python3 flow/power_sources.py $< $@

# sign-off: every check of the sign-off command on the final layout, then the
# project's own checks of the targets that the command does not measure
SIGNOFF_J   ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_OWN := clock-report check-targets check-floorplan sim-x scan-shift

.PHONY: signoff
signoff: $(LAYOUT_DIR)/ipe_final.def $(LAYOUT_DIR)/ipe_final.gds $(LAYOUT_DIR)/power_sources.toml views
	@passed=0; failed=0; mkdir -p $(BUILD)/signoff; \
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff/ipe.log; \
	if tail -1 $(BUILD)/signoff/ipe.log | grep -q '^SIGNOFF PASS'; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "signoff step failed: sign-off command, verdict not PASS"; fi; \
	for step in $(SIGNOFF_OWN); do \
	  if $(MAKE) --no-print-directory $$step NETLIST=$(LAYOUT_DIR)/ipe_final.v; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the release bars of the sign-off command, on the build that make signoff left
.PHONY: release
release:
	signoff run $(SIGNOFF_CFG) --release --out $(BUILD)/signoff/release -j $(SIGNOFF_J) | tee $(BUILD)/signoff/ipe_release.log; \
	tail -1 $(BUILD)/signoff/ipe_release.log | grep -q '^SIGNOFF PASS'

# the small picture of the routed block
runs/ipe_final.png: $(LAYOUT_DIR)/ipe_final.png
	magick $< -resize 640x -colors 64 -strip $@
