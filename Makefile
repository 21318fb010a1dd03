# Echo tracker build, from the repository root
LEVEL ?= echo_channel
THREADS ?= 4
PYTHON ?= python3
SHELL := /bin/bash

BUILD := build/$(LEVEL)
PLATFORM := build/platform
RTL := rtl/echo_pkg.sv $(filter-out rtl/echo_pkg.sv,$(sort $(wildcard rtl/*.sv)))
STAGE_ENV := LEVEL=$(LEVEL) BUILD=$(BUILD) PLATFORM=$(PLATFORM) THREADS=$(THREADS)
OPENROAD := $(STAGE_ENV) openroad -no_init -threads $(THREADS) -exit

# Each stage is skipped when its output exists and the stamp beside it, a
# sha256 over the names and contents of its inputs, is unchanged.
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@stamp=$$(sha256sum $(3) | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -f $(2) ] && [ "$$(cat $(2).sha256 2>/dev/null)" = "$$stamp" ]; then \
	    echo "$(1): $(2) is up to date"; \
	else \
	    echo "$(1): making $(2)"; \
	    rm -f $(2) $(2).sha256; \
	    if ! $(4) > $(BUILD)/logs/$(1).log 2>&1; then \
	        tail -n 30 $(BUILD)/logs/$(1).log; \
	        echo "$(1) failed, see $(BUILD)/logs/$(1).log"; \
	        exit 1; \
	    fi; \
	    if [ ! -f $(2) ]; then echo "$(1) wrote no $(2)"; exit 1; fi; \
	    echo $$stamp > $(2).sha256; \
	fi
endef

stage_inputs = $(shell $(PYTHON) scripts/stage_inputs.py $(LEVEL) $(1))

# the top reads the hardened partition's views
ifeq ($(LEVEL),echo_tracker)
VIEWS := build/echo_channel/views/echo_channel.lef build/echo_channel/views/echo_channel_slow.lib \
         build/echo_channel/views/echo_channel_fast.lib
endif

.PHONY: platform synth floorplan pdn place flow-place
.PHONY: check-slvt vt-census early function ci test clean

# technology set-up
platform:
	@mkdir -p $(PLATFORM)
	@stamp=$$(sha256sum flow/tech/make_platform.py | sha256sum | cut -d' ' -f1); \
	if [ -f $(PLATFORM)/platform.tcl ] && [ "$$(cat $(PLATFORM)/platform.tcl.sha256 2>/dev/null)" = "$$stamp" ]; then \
	    echo "platform: $(PLATFORM) is up to date"; \
	else \
	    $(PYTHON) flow/tech/make_platform.py --out $(PLATFORM) && echo $$stamp > $(PLATFORM)/platform.tcl.sha256; \
	fi

# synthesis
synth: platform
	$(call stage,synth,$(BUILD)/1_synth.v,$(RTL) flow/scripts/synth.tcl $(wildcard flow/synth/*) $(PLATFORM)/platform.tcl.sha256,\
	    TMPDIR=/tmp $(STAGE_ENV) yosys -c flow/scripts/synth.tcl)
	@cat $(BUILD)/1_synth.stat

# floorplan, with scan flip-flops swapped in
floorplan: synth
	$(call stage,floorplan,$(BUILD)/2_floorplan.odb,$(BUILD)/1_synth.v.sha256 $(VIEWS) \
	    $(call stage_inputs,flow/$(LEVEL)/floorplan.tcl),$(OPENROAD) flow/$(LEVEL)/floorplan.tcl)

# power grid
pdn: floorplan
	$(call stage,pdn,$(BUILD)/3_pdn.odb,$(BUILD)/2_floorplan.odb.sha256 \
	    $(call stage_inputs,flow/$(LEVEL)/pdn.tcl),$(OPENROAD) flow/$(LEVEL)/pdn.tcl)

# global placement, scan stitching and detailed placement
place: pdn
	$(call stage,place,$(BUILD)/4_place.odb,$(BUILD)/3_pdn.odb.sha256 \
	    $(call stage_inputs,flow/scripts/place.tcl),$(OPENROAD) flow/scripts/place.tcl)

flow-place: place

# own checks: no SLVT anywhere, RVT share of logic cells
NETLISTS = $(wildcard build/echo_channel/1_synth.v build/echo_tracker/1_synth.v)
LAYOUTS = $(wildcard build/echo_channel/*.def build/echo_tracker/*.def)
GDS = $(wildcard build/echo_channel/*.gds build/echo_tracker/*.gds)

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(NETLISTS) $(LAYOUTS) $(GDS)

vt-census:
	$(PYTHON) scripts/vt_census.py $(NETLISTS) $(LAYOUTS)

# Sign-off's early run: the placed partition, and the top's netlist
early:
ifeq ($(LEVEL),echo_channel)
	signoff run signoff/echo_channel.toml --early $(BUILD)/4_place.odb --out build/signoff/echo_channel.early -j $(THREADS)
else
	signoff run signoff/echo_tracker.toml --early $(BUILD)/1_synth.v --out build/signoff/echo_tracker.early -j $(THREADS)
endif

# design description, bench and mutants on the RTL; mutants repeat the bench
# many times, so they get more cores than a flow stage
SIGNOFF_JOBS ?= 12
function:
	signoff run signoff/echo_tracker.toml --only lock,design,bench,mutants --out build/signoff/echo_tracker.function -j $(SIGNOFF_JOBS)
	signoff run signoff/echo_channel.toml --only lock,design,bench,mutants --out build/signoff/echo_channel.function -j $(SIGNOFF_JOBS)

test:
	$(PYTHON) -m pytest -q tests

# Everything that runs on each landing. The floorplan check belongs to the
# partition's placed database.
ci:
	$(MAKE) test
	$(MAKE) function
	$(MAKE) flow-place LEVEL=echo_channel
	$(MAKE) early LEVEL=echo_channel
	$(PYTHON) scripts/check_floorplan.py echo_channel
	$(MAKE) synth LEVEL=echo_tracker
	$(MAKE) early LEVEL=echo_tracker
	$(MAKE) check-slvt
	$(MAKE) vt-census

clean:
	rm -rf $(BUILD)
