# ipe implementation: make help lists the targets

BUILD       ?= build
LANES       ?= 4
THREADS     ?= 4
TECH_DIR    := $(BUILD)/tech
SYNTH_DIR   := $(BUILD)/synth
LAYOUT_DIR  := $(BUILD)/layout
BENCH_DIR   := $(BUILD)/bench
SIGNOFF_CFG := signoff/ipe.toml

RTL_FILES   := $(sort $(wildcard rtl/*.v))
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
	@echo "targets: tech synth floorplan place equiv bench early check-floorplan ci signoff"

include flow/tech.mk
include $(sort $(wildcard tools/*.mk))
