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
	@cat $^ | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

.PHONY: help
help:
	@echo "targets: tech synth floorplan place cts route timing-eco final gds views views-update equiv early ci signoff release"
	@echo "functional ECO: eco eco-sources eco-synth eco-patch eco-equiv eco-equiv-fault eco-layout"

# continuous integration, the levels side by side after their shared
# inputs: for release 1.1 the function checks with coverage and mutants, the
# flow through global placement, its constraints before routing, the
# floorplan targets and the placed netlist against the RTL; for the ECO the
# function checks on the patched RTL and bench and its constraints on the
# patched synthesis; for the derivative the same as for release 1.1 on its
# own sources, with its pins held to its pin table; beside it the
# derivative's jitter build and its reset tests at two far clock ratios,
# each with its bad input, and, as a group of their own, the proof of its
# egress crossings with the controls that must fail and the proofs of the
# surviving mutants that close, with their bad inputs
CI_GROUPS    := ipe eco1 l6 l6-bench l6-proofs
CI_STEPS_ipe  := ci-function place check-floorplan early equiv-placed
CI_STEPS_eco1 := ci-eco1 early-eco1
CI_STEPS_l6   := ci-l6 l6-place l6-check-floorplan early-l6 l6-equiv-placed
CI_STEPS_l6-bench := bench-jitter bench-jitter-control bench-ratio bench-ratio-bad
CI_STEPS_l6-proofs := formal-egress formal-egress-control formal-egress-jump mutants-ranking mutants-frontier-own \
                      mutants-ready mutants-bad

.PHONY: ci ci-prepare $(addprefix ci-group-,$(CI_GROUPS)) ci-function early equiv-placed ci-eco1 early-eco1 ci-l6 early-l6 \
        l6-equiv-placed
ci:
	@mkdir -p $(BUILD)/ci; \
	if ! $(MAKE) --no-print-directory ci-prepare > $(BUILD)/ci/prepare.log 2>&1; then \
	  tail -30 $(BUILD)/ci/prepare.log; echo "ci step failed: ci-prepare"; exit 1; \
	fi; \
	for group in $(CI_GROUPS); do \
	  $(MAKE) --no-print-directory ci-group-$$group > $(BUILD)/ci/$$group.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	passed=0; failed=0; \
	for group in $(CI_GROUPS); do \
	  echo "== ci group $$group"; cat $(BUILD)/ci/$$group.log; \
	  counts=$$(tail -1 $(BUILD)/ci/$$group.log); \
	  case "$$counts" in \
	    *" passed, "*" failed") passed=$$((passed + $${counts%% passed*})); \
	      rest=$${counts#* passed, }; failed=$$((failed + $${rest%% failed*}));; \
	    *) failed=$$((failed + 1)); echo "ci step failed: group $$group ended without its counts";; \
	  esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# inputs that more than one group or step reads
ci-prepare: tech $(LAYOUT_DIR)/power_sources.toml eco-sources l6-sources l6-power-sources

# A step of CI_BESIDE starts with its group and runs beside the group's
# other steps, which follow one another. It is long and, once ci-prepare
# has run, builds nothing that they build.
CI_BESIDE := ci-l6

$(addprefix ci-group-,$(CI_GROUPS)): ci-group-%:
	@passed=0; failed=0; beside=""; \
	for step in $(filter $(CI_BESIDE),$(CI_STEPS_$*)); do \
	  $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$*_$$step.log 2>&1 & beside="$$beside $$!:$$step"; \
	done; \
	for step in $(filter-out $(CI_BESIDE),$(CI_STEPS_$*)); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci step failed: $$step"; fi; \
	done; \
	for entry in $$beside; do \
	  step=$${entry#*:}; cat $(BUILD)/ci/$*_$$step.log; \
	  if wait $${entry%%:*}; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"

ci-function: tech $(LAYOUT_DIR)/power_sources.toml
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function -j $(THREADS)

early: $(LAYOUT_DIR)/ipe_place.def $(LAYOUT_DIR)/power_sources.toml
	signoff run $(SIGNOFF_CFG) --early $(LAYOUT_DIR)/ipe_place.def --out $(BUILD)/signoff/early -j $(THREADS)

equiv-placed: $(LAYOUT_DIR)/ipe_place.def
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAYOUT_DIR)/ipe_place.v

ci-eco1: tech eco-sources $(LAYOUT_DIR)/power_sources.toml
	signoff run signoff/ipe_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/ci_eco1 -j $(THREADS)

early-eco1: eco-synth $(LAYOUT_DIR)/power_sources.toml
	signoff run signoff/ipe_eco1.toml --early $(BUILD)/eco1/synth/ipe.v --out $(BUILD)/signoff/early_eco1 -j $(THREADS)

# the derivative's function run is the longest step of CI, so it takes more
# jobs than the other steps and runs beside its group's other steps
CI_L6_JOBS ?= 8

ci-l6: tech l6-power-sources
	signoff run signoff/ipe_l6.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_l6 -j $(CI_L6_JOBS)

early-l6: l6-place
	signoff run signoff/ipe_l6.toml --early $(L6_LAYOUT_DIR)/ipe_place.def --out $(BUILD)/signoff/early_l6 -j $(THREADS)

l6-equiv-placed: l6-place
	$(MAKE) --no-print-directory equiv $(L6_LEVEL) EQUIV_NETLIST=$(L6_LAYOUT_DIR)/ipe_place.v EQUIV_DIR=$(L6_DIR)/equiv

# patched sources: the released RTL, bench, model and constraints copied under a level's
# build folder with its patches applied, made anew when any of them changes;
# a patch must apply exactly, so that a revised patch on a moved RTL fails
# here rather than landing a few lines off
RELEASED_SOURCES := $(sort $(shell find rtl tb model constraints -type f))
patched_rtl = $(addprefix $(1)/,$(sort $(filter rtl/%.v,$(RELEASED_SOURCES)) \
                $(shell sed -nE 's|^\+\+\+ b/(rtl/[^[:space:]]+\.v)([[:space:]].*)?$$|\1|p' $(2))))

# $(call patched_sources,build folder,source folder,patches,outputs,guard)
define patched_sources
$(1)/sources.stamp: $(RELEASED_SOURCES) $(3)
	$$(content_stamp)

$(4) &: $(1)/sources.stamp
	$(5)
	rm -rf $(2)
	mkdir -p $(2)
	cp -r rtl tb model constraints $(2)/
	for patch in $(abspath $(3)); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(2) -i $$$$patch || exit 1; \
	done
endef

# sources of the first functional ECO
ECO1_DIR     := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch eco/tb.patch
ECO1_RTL     := $(call patched_rtl,$(ECO1_SRC),eco/rtl.patch)
ECO1_HEADERS := $(addprefix $(ECO1_SRC)/,$(filter rtl/%.vh,$(RELEASED_SOURCES)))

.PHONY: eco-sources l6-sources
eco-sources: $(ECO1_RTL)

$(eval $(call patched_sources,$(ECO1_DIR),$(ECO1_SRC),$(ECO1_PATCHES),$(ECO1_RTL) $(ECO1_HEADERS)))

# sources of the six-lane derivative: release 1.2's sources with the
# derivative's own patches
L6_DIR       := $(BUILD)/l6
L6_SRC       := $(L6_DIR)/src
L6_PATCHES   := $(ECO1_PATCHES) l6/rtl.patch l6/tb.patch l6/tb_jitter.patch l6/tb_rate.patch l6/tb_ratio.patch l6/constraints.patch
L6_RTL       := $(call patched_rtl,$(L6_SRC),eco/rtl.patch l6/rtl.patch)
L6_HEADERS   := $(addprefix $(L6_SRC)/,$(filter rtl/%.vh,$(RELEASED_SOURCES)))
L6_SDC_FUNC  := $(L6_SRC)/constraints/ipe_func.sdc
L6_SDC_SHIFT := $(L6_SRC)/constraints/ipe_shift.sdc

# While the derivative is signed off, the sign-off holds its lock, and no make
# call rebuilds its sources or stages, since the sign-off reads them.
L6_LOCK  := $(L6_DIR)/signoff.lock
L6_HOLD  := flock --nonblock --shared --conflict-exit-code 75 $(L6_LOCK)
l6_guard  = mkdir -p $(L6_DIR); flock --nonblock --shared $(L6_LOCK) true \
            || { echo "$(L6_DIR) is being signed off, so none of it is rebuilt"; exit 1; }

l6-sources: $(L6_RTL)

$(eval $(call patched_sources,$(L6_DIR),$(L6_SRC),$(L6_PATCHES),$(L6_RTL) $(L6_HEADERS) $(L6_SDC_FUNC) $(L6_SDC_SHIFT),@$$(l6_guard)))

# six-lane derivative
# Every stage is release 1.1's own rule, run by a make of its own on the
# derivative's sources, settings and build folders. Each l6 target is a file
# on the content of every input of that build, so that a call with nothing
# changed runs nothing, and the stages inside redo only what changed.
L6_SYNTH_DIR  := $(L6_DIR)/synth
L6_LAYOUT_DIR := $(L6_DIR)/layout
L6_FINAL      := $(L6_LAYOUT_DIR)/ipe_final
L6_LEVEL      := SYNTH_DIR=$(L6_SYNTH_DIR) LAYOUT_DIR=$(L6_LAYOUT_DIR) RTL_FILES="$(L6_RTL)" \
                 RTL_INCLUDE=$(L6_SRC)/rtl LAYOUT_SETTINGS=flow/l6_settings.tcl ROUTE_SETTINGS=flow/l6_route_settings.tcl \
                 SDC_FUNC=$(L6_SDC_FUNC) SDC_SHIFT=$(L6_SDC_SHIFT) CHECKS_DIR=$(L6_DIR)/checks ROUTE_OVERFLOW=allow \
                 PIN_TABLE=flow/l6_pins.txt
L6_OWN        := NETLIST=$(L6_FINAL).v DEF=$(L6_FINAL).def GDS=$(L6_FINAL).gds FLOORPLAN=$(L6_LAYOUT_DIR)/ipe_floorplan.def \
                 CLOCK_FINAL=$(L6_FINAL) CHECKS_PLACED=$(L6_FINAL).def CHECKS_RTL="$(L6_RTL)" CHECKS_INCLUDE=$(L6_SRC)/rtl

# a stage's rules given a build folder of the derivative take its variables
ifneq ($(filter $(abspath $(L6_DIR))/%,$(abspath $(SYNTH_DIR) $(LAYOUT_DIR))),)
ifneq ($(RTL_INCLUDE),$(L6_SRC)/rtl)
$(error SYNTH_DIR $(SYNTH_DIR) or LAYOUT_DIR $(LAYOUT_DIR) lies in the derivative's build: give the derivative's variables, as the l6 targets do)
endif
endif

# the stages' files, their done marks, and the inputs of the whole build
L6_STAGE_FILES := synth:$(L6_SYNTH_DIR)/ipe.v floorplan:$(L6_LAYOUT_DIR)/ipe_floorplan.def place:$(L6_LAYOUT_DIR)/ipe_place.def \
                  cts:$(L6_LAYOUT_DIR)/ipe_cts.def route:$(L6_LAYOUT_DIR)/ipe_route.def timing-eco:$(L6_LAYOUT_DIR)/ipe_eco.def \
                  final:$(L6_FINAL).def gds:$(L6_FINAL).gds final-picture:$(L6_FINAL).png
L6_STAGES      := $(foreach entry,$(L6_STAGE_FILES),$(firstword $(subst :, ,$(entry))))
L6_REPORTS     := global-route track-count clock-report
L6_DONE        := $(L6_DIR)/done
L6_INPUTS      := $(RELEASED_SOURCES) $(L6_PATCHES) Makefile flow/tech.mk flow/l6_pins.txt \
                  $(sort $(wildcard tools/*.mk tools/*.tcl flow/*.tcl flow/*.py))

$(L6_DIR)/inputs.stamp: $(L6_INPUTS)
	$(content_stamp)

.PHONY: $(addprefix l6-,$(L6_STAGES) $(L6_REPORTS)) l6-check-floorplan l6-power-sources l6-force

# a mark is redone when the inputs change or its stage's file is missing
define l6_stage
l6-$(1): $(L6_DONE)/$(1)

$(L6_DONE)/$(1): $(L6_DIR)/inputs.stamp $(L6_RTL) $(if $(wildcard $(2)),,l6-force)
	@mkdir -p $$(L6_DIR)
	$$(L6_HOLD) $$(MAKE) --no-print-directory $(1) $$(L6_LEVEL) || { status=$$$$?; [ $$$$status -ne 75 ] || echo "$$(L6_DIR) is being signed off, so none of it is rebuilt"; exit $$$$status; }
	@mkdir -p $$(@D); touch $$@
endef
$(foreach entry,$(L6_STAGE_FILES),$(eval $(call l6_stage,$(firstword $(subst :, ,$(entry))),$(lastword $(subst :, ,$(entry))))))

# reports read the stage files and build none
$(addprefix l6-,$(L6_REPORTS)): l6-%: $(L6_DONE)/cts
	@mkdir -p $(L6_DIR)
	$(L6_HOLD) $(MAKE) --no-print-directory $* $(L6_LEVEL)

l6-clock-report: $(L6_DONE)/final

# the floorplan and scan targets on the placed design
l6-check-floorplan: $(L6_DONE)/place
	$(L6_HOLD) $(MAKE) --no-print-directory check-floorplan $(L6_LEVEL)

$(L6_DONE)/place: $(L6_LAYOUT_DIR)/power_sources.toml

# the bumps of both rails stand on one 40 um checkerboard, so that no two
# bumps are closer than 40 um
l6-power-sources: $(L6_LAYOUT_DIR)/power_sources.toml

ifneq ($(abspath $(LAYOUT_DIR)),$(abspath $(L6_LAYOUT_DIR)))
$(L6_LAYOUT_DIR)/power_sources.toml: $(L6_DONE)/floorplan flow/power_sources.py
	python3 flow/power_sources.py $(L6_LAYOUT_DIR)/ipe_floorplan.def $@ --offset checkerboard --min-distance 40
endif

# placement draws of the derivative, each judged at the route stage's global
# route in a folder of its own
L6_DRAWS ?= 2 3 4 5 6

# hand-off views of the derivative's layout, committed under views/l6
L6_VIEWS := VIEWS_DIR=$(L6_DIR)/views VIEWS_FINAL=$(L6_FINAL) VIEWS_COMMITTED=views/l6 VIEWS_CONSTRAINTS=$(L6_SRC)/constraints

.PHONY: views-l6 views-update-l6
views-l6 views-update-l6: views%-l6: $(L6_DONE)/gds
	$(L6_HOLD) $(MAKE) --no-print-directory views$* $(L6_LEVEL) $(L6_VIEWS)

.PHONY: l6-draws
l6-draws: $(L6_DONE)/synth
	@$(l6_guard); passed=0; failed=0; \
	for seed in $(L6_DRAWS); do \
	  if $(MAKE) --no-print-directory global-route $(L6_LEVEL) LAYOUT_DIR=$(L6_DIR)/draw_$$seed PLACE_SEED=$$seed; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "placement draw $$seed: global route failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the derivative's pin table, from the committed LEF, whose pins are those of
# release 2.0 (commit 1db2dda)
.PHONY: l6-pin-table
l6-pin-table:
	python3 flow/pin_table.py views/l6/ipe.lef flow/l6_pins.txt --source "views/l6/ipe.lef, the pins of release 2.0 (commit 1db2dda)"

# the small picture of the routed derivative
runs/ipe_l6_final.png: $(L6_DONE)/final-picture
	magick $(L6_FINAL).png -resize 900x -colors 64 -strip $@

# the ECO starts from the routed database of release 1.1, whose final DEF
# must be that of the release
$(ECO1_DIR)/released_def.checked: $(LAYOUT_DIR)/ipe_final.def eco/release_1.1.sha256
	@mkdir -p $(@D)
	sha256sum --check eco/release_1.1.sha256
	touch $@

$(ECO1_DIR)/cones/released.stamp: $(ECO1_DIR)/released_def.checked

include flow/tech.mk
include formal/formal.mk

# the FIFO copy that two CI groups read is made before they start
ci-prepare: $(FORMAL_CONTROL)
include formal/mutants/mutants.mk

# The derivative's jitter build: its bench with the synchronizer's jitter
# model (tb/ipe_sync_jitter.sv of the patched bench) in place of the RTL's
# ipe_sync.v. It stands outside the signed-off bench, since the model is no
# RTL, and the signed-off bench, synthesis and every other check build the
# RTL's synchronizer. bench-jitter must pass at each seed with late captures
# in every synchronizer; bench-jitter-control builds the copy of the FIFO
# whose shown write pointer does not stop at an unread lead quote, which must
# fail at each seed.
JITTER_DIR    := $(L6_DIR)/jitter
JITTER_SEEDS  := 1 2 3 4 5 6
JITTER_RUN    := +test=sync_jitter +sync_jitter
JITTER_FILES  := $(filter-out %/ipe_sync.v,$(L6_RTL)) $(L6_SRC)/tb/ipe_sync_jitter.sv \
                 $(SIM_MODELS) model/ipe_model.sv $(L6_SRC)/tb/ipe_tb.sv
JITTER_CONTROL_FILES := $(patsubst $(L6_SRC)/rtl/ipe_async_fifo.v,$(FORMAL_CONTROL),$(JITTER_FILES))

# The derivative's reset tests at two far clock ratios, with oe_clk at 300 ps
# and at four times the clk period, each reset lasting 8 periods of the slower
# clock. A small offset sweeps the phase of the two clocks, which a whole ratio
# would fix. They stand outside the signed-off bench, which holds twelve runs
# at most. bench-ratio must pass both; bench-ratio-bad must fail both, at 300 ps
# with the resets of the interface's table, and at four times with a bench
# copy whose rst_n lasts 2 clk periods.
RATIO_DIR   := $(L6_DIR)/ratio
RATIO_TESTS := reset_core reset_oe reset_both lead_reset reserve_reset_core reserve_reset_oe reserve_reset_both
RATIO_FAST  := +test=$(subst $(eval) ,+,$(addsuffix @200,$(RATIO_TESTS))) +oe_period_ns=0.3
RATIO_SLOW  := +test=$(subst $(eval) ,+,$(addsuffix @1000,$(RATIO_TESTS))) +oe_period_ns=4.9648
RATIO_FILES := $(L6_RTL) $(SIM_MODELS) model/ipe_model.sv $(L6_SRC)/tb/ipe_tb.sv
RATIO_SHORT := $(RATIO_DIR)/short_reset/ipe_tb.sv

$(RATIO_SHORT): $(L6_SRC)/tb/ipe_tb.sv
	@mkdir -p $(@D)
	sed 's/localparam int CORE_RESET_CYCLES = 8;/localparam int CORE_RESET_CYCLES = 2;/' $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" = 1 \
	  || { echo "$@: the core reset length was not found exactly once"; rm -f $@.new; exit 1; }
	mv $@.new $@

include $(sort $(wildcard tools/*.mk))

$(LAYOUT_DIR)/ipe_place.v: $(LAYOUT_DIR)/ipe_place.def ;

# the small picture for the README, from the placed block
runs/ipe_place.png: $(LAYOUT_DIR)/ipe_place.png
	magick $< -resize 640x -colors 64 -strip $@

# IR feed points on the M7 straps, which the floorplan already holds, one for
# each bump on the strap of its own net; the sign-off configuration includes
# them
$(LAYOUT_DIR)/power_sources.toml: $(LAYOUT_DIR)/ipe_floorplan.def flow/power_sources.py
	python3 flow/power_sources.py $< $@

# sign-off of each level: every check of the sign-off command on its final
# layout, then the project's own checks of the targets that the command does
# not measure. ipe is release 1.1, ipe_eco1 its functional ECO (release 1.2)
# and ipe_l6 the six-lane derivative (release 2.0). Every verdict must be
# SIGNOFF PASS. An own check may fail where signoff/pending holds a row
# own-LEVEL:CHECK with the figure and cause (the sign-off command leaves rows
# of other names to the project).
SIGNOFF_J      ?= 4
SIGNOFF_FLAGS  ?=
SIGNOFF_OWN    := clock-report check-targets check-floorplan sim-x scan-shift views-model-check
# the derivative's own checks add its jitter build, the proof of its egress
# crossings, the controls of both and the far-ratio runs with their bad
# inputs
SIGNOFF_OWN_ipe_l6_STEPS := $(SIGNOFF_OWN) bench-jitter bench-jitter-control formal-egress formal-egress-control \
                            formal-egress-jump bench-ratio bench-ratio-bad
SIGNOFF_LEVELS := ipe ipe_eco1 ipe_l6
RELEASE_LEVELS := ipe ipe_eco1 ipe_l6
ECO1_FINAL     := $(ECO1_DIR)/layout/ipe_eco1_final

# groups run one after another and the levels of a group side by side; the
# derivative's whole sign-off took 62 minutes with at most 13 GB in use on
# the machine, so all three fit side by side
SIGNOFF_GROUPS := ipe,ipe_eco1,ipe_l6

SIGNOFF_VERDICTS_ipe      := PASS
SIGNOFF_VERDICTS_ipe_eco1 := PASS
SIGNOFF_VERDICTS_ipe_l6   := PASS

SIGNOFF_OWN_ipe      := NETLIST=$(LAYOUT_DIR)/ipe_final.v
SIGNOFF_OWN_ipe_eco1 := NETLIST=$(ECO1_FINAL).v DEF=$(ECO1_FINAL).def GDS=$(ECO1_FINAL).gds \
                        CLOCK_FINAL=$(ECO1_FINAL) CHECKS_PLACED=$(ECO1_FINAL).def CHECKS_DIR=$(ECO1_DIR)/checks \
                        CHECKS_RTL="$(ECO1_RTL)" CHECKS_INCLUDE=$(ECO1_SRC)/rtl SCAN_CHAIN_LIMIT=500 \
                        VIEWS_DIR=$(ECO1_DIR)/views VIEWS_FINAL=$(ECO1_FINAL)
SIGNOFF_OWN_ipe_l6   := $(L6_LEVEL) $(L6_OWN) $(L6_VIEWS)

# the sign-off of the derivative holds its lock while it reads the build
SIGNOFF_HOLD_ipe_l6 := flock --nonblock --exclusive $(L6_LOCK)

.PHONY: signoff release views-eco1 views-update-eco1 frozen-update-eco1 $(addprefix signoff-,$(SIGNOFF_LEVELS)) \
        $(addprefix release-,$(RELEASE_LEVELS))

# the levels are built first and then signed off, each with its own log
SIGNOFF_INPUTS_ipe      := $(LAYOUT_DIR)/ipe_final.def $(LAYOUT_DIR)/ipe_final.gds $(LAYOUT_DIR)/power_sources.toml views
SIGNOFF_INPUTS_ipe_eco1 := eco $(LAYOUT_DIR)/power_sources.toml views-eco1 $(ECO1_DIR)/layout/frozen_except.toml
SIGNOFF_INPUTS_ipe_l6   := $(L6_DONE)/gds $(L6_LAYOUT_DIR)/power_sources.toml views-l6

signoff: $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_INPUTS_$(level)))
	@mkdir -p $(BUILD)/signoff; \
	failed=0; \
	for group in $(SIGNOFF_GROUPS); do \
	  pids=""; \
	  for level in $$(echo $$group | tr , ' '); do \
	    $(MAKE) --no-print-directory signoff-$$level > $(BUILD)/signoff/$$level.out 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	done; \
	for level in $(SIGNOFF_LEVELS); do grep -E '^SIGNOFF|signoff step (failed|open)|passed, .* failed' $(BUILD)/signoff/$$level.out; done; \
	echo "levels: $$failed failed"; \
	test $$failed -eq 0

signoff-ipe: $(SIGNOFF_INPUTS_ipe)
signoff-ipe_eco1: $(SIGNOFF_INPUTS_ipe_eco1)
signoff-ipe_l6: $(SIGNOFF_INPUTS_ipe_l6)

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	@passed=0; open=0; failed=0; mkdir -p $(BUILD)/signoff; \
	$(SIGNOFF_HOLD_$*) signoff run signoff/$*.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff/$*.log; \
	verdict=$$(tail -1 $(BUILD)/signoff/$*.log | sed -nE 's/^SIGNOFF ([A-Z]+).*/\1/p'); \
	case " $(SIGNOFF_VERDICTS_$*) " in \
	  *" $$verdict "*) if [ "$$verdict" = PASS ]; then passed=1; \
	    else open=1; echo "signoff step open: $*, sign-off command, SIGNOFF $$verdict"; fi;; \
	  *) failed=1; echo "signoff step failed: $*, sign-off command, verdict $${verdict:-missing}";; \
	esac; \
	$(MAKE) --no-print-directory own-checks-$* | tee $(BUILD)/signoff/$*_own.log; \
	set -- $$(tail -1 $(BUILD)/signoff/$*_own.log | sed -nE 's/.* ([0-9]+) passed, ([0-9]+) open, ([0-9]+) failed$$/\1 \2 \3/p'); \
	if [ $$# -eq 3 ]; then passed=$$((passed + $$1)); open=$$((open + $$2)); failed=$$((failed + $$3)); \
	else failed=$$((failed + 1)); echo "signoff step failed: $*, own checks ended without their counts"; fi; \
	echo "$*: $$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0

# the project's own checks of a level; a check that fails stands open where
# signoff/pending holds the row own-LEVEL:CHECK, and such a row under a
# passing check fails
.PHONY: $(addprefix own-checks-,$(SIGNOFF_LEVELS))
$(addprefix own-checks-,$(SIGNOFF_LEVELS)): own-checks-%:
	@passed=0; open=0; failed=0; \
	for step in $(or $(SIGNOFF_OWN_$*_STEPS),$(SIGNOFF_OWN)); do \
	  pending=$$(grep -cE "^own-$*:$$step([[:space:]]|$$)" signoff/pending); \
	  if $(MAKE) --no-print-directory $$step $(SIGNOFF_OWN_$*); then \
	    if [ $$pending -eq 0 ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "signoff step failed: $*, $$step passed but stands in signoff/pending"; fi; \
	  elif [ $$pending -gt 0 ]; then open=$$((open + 1)); echo "signoff step open: $*, $$step, in signoff/pending"; \
	  else failed=$$((failed + 1)); echo "signoff step failed: $*, $$step"; fi; \
	done; \
	echo "$* own checks: $$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0

# the release bars of the sign-off command, on the build that make signoff left
release:
	@mkdir -p $(BUILD)/signoff; \
	for level in $(RELEASE_LEVELS); do \
	  $(MAKE) --no-print-directory release-$$level > $(BUILD)/signoff/$${level}_release.out 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	for level in $(RELEASE_LEVELS); do tail -1 $(BUILD)/signoff/$${level}_release.log; done; \
	echo "levels: $$failed failed"; \
	test $$failed -eq 0

$(addprefix release-,$(RELEASE_LEVELS)): release-%:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml --release --out $(BUILD)/signoff/release_$* -j $(SIGNOFF_J) | tee $(BUILD)/signoff/$*_release.log; \
	tail -1 $(BUILD)/signoff/$*_release.log | grep -q '^SIGNOFF PASS'

# exceptions of the ECO's frozen check, generated from its cell lists and
# committed as signoff/ipe_eco1_frozen.toml, which the check compares
$(ECO1_DIR)/layout/frozen_except.toml: $(ECO1_FINAL).def flow/eco1_frozen.py
	python3 flow/eco1_frozen.py --removed $(ECO1_DIR)/layout/ipe_eco1_removed.txt \
	  --flops $(ECO1_DIR)/layout/new_flops.txt --clock-gates $(ECO1_DIR)/layout/new_clock_gates.txt \
	  --added $(ECO1_DIR)/layout/ipe_eco1_added.txt --output $@

frozen-update-eco1: $(ECO1_DIR)/layout/frozen_except.toml
	cp $< signoff/ipe_eco1_frozen.toml

# hand-off views of the ECO's layout, committed under views/eco1
ECO1_VIEWS := VIEWS_DIR=$(ECO1_DIR)/views VIEWS_FINAL=$(ECO1_FINAL) VIEWS_COMMITTED=views/eco1 SCAN_CHAIN_LIMIT=500

views-eco1: eco
	$(MAKE) --no-print-directory views $(ECO1_VIEWS)

views-update-eco1: eco
	$(MAKE) --no-print-directory views-update $(ECO1_VIEWS)

# the small picture of the routed block
runs/ipe_final.png: $(LAYOUT_DIR)/ipe_final.png
	magick $< -resize 640x -colors 64 -strip $@

# the small picture of the ECO's layout, its new cells marked
runs/ipe_eco1_final.png: $(ECO1_FINAL).png
	magick $< -resize 900x -colors 64 -strip $@
