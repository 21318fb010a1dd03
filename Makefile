# Echo tracker build, from the repository root
LEVEL ?= echo_channel
THREADS ?= 4
PYTHON ?= python3
SHELL := /bin/bash

BUILD_ROOT ?= build
BUILD := $(BUILD_ROOT)/$(LEVEL)
PLATFORM := build/platform
RTL := rtl/echo_pkg.sv $(filter-out rtl/echo_pkg.sv,$(sort $(wildcard rtl/*.sv)))
STAGE_ENV := LEVEL=$(LEVEL) BUILD=$(BUILD) PLATFORM=$(PLATFORM) THREADS=$(THREADS)
OPENROAD := $(STAGE_ENV) openroad -no_init -threads $(THREADS) -exit

# Each stage is skipped when its output exists and the stamp beside it, a
# sha256 over the names and contents of its inputs, is unchanged. A stage
# with detailed routing starts only with its router's peak memory free
# (argument 5, in GB).
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@stamp=$$(sha256sum $(3) | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -f $(2) ] && [ "$$(cat $(2).sha256 2>/dev/null)" = "$$stamp" ]; then \
	    echo "$(1): $(2) is up to date"; \
	else \
	    echo "$(1): making $(2)"; \
	    if [ -n "$(5)" ]; then \
	        free=$$(awk '/^MemAvailable:/ {print int($$2 / 1048576)}' /proc/meminfo); \
	        if [ "$$free" -lt "$(5)" ]; then \
	            echo "$(1): $$free GB of memory free, and its detailed routing needs $(5) GB; not started"; \
	            exit 1; \
	        fi; \
	    fi; \
	    rm -f $(2) $(2).sha256; \
	    start=$$(date +%s); \
	    if ! $(4) > $(BUILD)/logs/$(1).log 2>&1; then \
	        tail -n 30 $(BUILD)/logs/$(1).log; \
	        echo "$(1) failed, see $(BUILD)/logs/$(1).log"; \
	        exit 1; \
	    fi; \
	    if [ ! -f $(2) ]; then echo "$(1) wrote no $(2)"; exit 1; fi; \
	    echo $$stamp > $(2).sha256; \
	    seconds=$$(( $$(date +%s) - start )); \
	    echo "$(1): made $(2) in $$seconds s"; \
	    echo "$$(date -u +%FT%TZ) $(LEVEL) $(1) $$seconds s THREADS=$(THREADS)" >> $(BUILD_ROOT)/stage_times.log; \
	fi
endef

# a sign-off step, with its wall time added to the same log as the stages'
define timed
	@start=$$(date +%s); $(2); status=$$?; \
	echo "$$(date -u +%FT%TZ) $(1) $$(( $$(date +%s) - start )) s exit $$status" >> $(BUILD_ROOT)/stage_times.log; \
	exit $$status
endef

stage_inputs = $(shell $(PYTHON) scripts/stage_inputs.py $(LEVEL) $(1))

# a level's own stage script, where it has one, in place of the shared one
level_script = $(firstword $(wildcard flow/$(LEVEL)/$(1).tcl) flow/scripts/$(1).tcl)

# the top reads the hardened partition's views
ifeq ($(LEVEL),echo_tracker)
VIEWS := $(BUILD_ROOT)/echo_channel/views/echo_channel.lef $(BUILD_ROOT)/echo_channel/views/echo_channel_slow.lib \
         $(BUILD_ROOT)/echo_channel/views/echo_channel_fast.lib $(BUILD_ROOT)/echo_channel/views/echo_channel_typical.lib
endif

.PHONY: platform synth size-breakdown floorplan pdn place flow-place views picture
.PHONY: check-slvt vt-census ir-sources early early-placed floorplan-check groute-check scan-sim flat-timing hold-cells stage-times function ci test xcheck clean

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

# Cells by unit (multipliers, registers, the rest), from a rerun of the
# synthesis stage that must give its netlist cell for cell
size-breakdown: synth
	$(PYTHON) scripts/size_breakdown.py $(LEVEL) --platform $(PLATFORM) --flat-stat $(BUILD)/1_synth.stat \
	    --out $(BUILD_ROOT)/size/$(LEVEL)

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

# Views of the partition for the top, each corner in a session of its own,
# since with both corners loaded the fast model gets the slow delays.
VIEW_STAGE ?= 4_place
VIEW_ENV := VIEW_DB=$(BUILD)/$(VIEW_STAGE).odb
views:
	$(call stage,view_lef,$(BUILD)/views/$(LEVEL).lef,$(BUILD)/$(VIEW_STAGE).odb.sha256 flow/scripts/views.tcl,\
	    VIEW=lef $(VIEW_ENV) $(OPENROAD) flow/scripts/views.tcl)
	$(call stage,view_slow,$(BUILD)/views/$(LEVEL)_slow.lib,$(BUILD)/$(VIEW_STAGE).odb.sha256 flow/scripts/views.tcl constraints/$(LEVEL).func.sdc,\
	    VIEW=slow $(VIEW_ENV) $(OPENROAD) flow/scripts/views.tcl)
	$(call stage,view_fast,$(BUILD)/views/$(LEVEL)_fast.lib,$(BUILD)/$(VIEW_STAGE).odb.sha256 flow/scripts/views.tcl constraints/$(LEVEL).func.sdc,\
	    VIEW=fast $(VIEW_ENV) $(OPENROAD) flow/scripts/views.tcl)
	$(call stage,view_typical,$(BUILD)/views/$(LEVEL)_typical.lib,$(BUILD)/$(VIEW_STAGE).odb.sha256 flow/scripts/views.tcl constraints/$(LEVEL).func.sdc,\
	    VIEW=typical $(VIEW_ENV) $(OPENROAD) flow/scripts/views.tcl)

.PHONY: cts route finish eco fix signoff

# peak memory of detailed routing at eight threads (runs/channel_eco.rst, runs/top_eco.rst)
ROUTE_MEMORY_GB := $(if $(filter echo_tracker,$(LEVEL)),19,31)

# clock tree, with setup and hold repair at both corners
cts: place
	$(call stage,cts,$(BUILD)/5_cts.odb,$(BUILD)/4_place.odb.sha256 \
	    $(call stage_inputs,$(call level_script,cts)),$(OPENROAD) $(call level_script,cts))

# global and detailed routing
route: cts
	$(call stage,route,$(BUILD)/5_route.odb,$(BUILD)/5_cts.odb.sha256 \
	    $(call stage_inputs,$(call level_script,route)),$(OPENROAD) $(call level_script,route),$(ROUTE_MEMORY_GB))

# fill, final database, DEF, netlist and SPEF, then the GDS
GDS_STREAM = $(PYTHON_EXE) flow/scripts/stream_gds.py --platform $(PLATFORM)/platform.tcl --top $(LEVEL) --views $(BUILD_ROOT)
GDS_VIEWS := $(if $(VIEWS),$(BUILD_ROOT)/echo_channel/views/echo_channel.gds)
finish: route
	$(call stage,finish,$(BUILD)/6_final.odb,$(BUILD)/5_route.odb.sha256 \
	    $(call stage_inputs,$(call level_script,finish)),$(OPENROAD) $(call level_script,finish))
	$(call stage,gds,$(BUILD)/6_final.gds,$(BUILD)/6_final.odb.sha256 flow/scripts/stream_gds.py $(PLATFORM)/platform.tcl.sha256 $(GDS_VIEWS),\
	    $(GDS_STREAM) $(BUILD)/6_final.def $(BUILD)/6_final.gds)

# timing ECO on the final database
eco: finish
	$(call stage,eco,$(BUILD)/6_eco.odb,$(BUILD)/6_final.odb.sha256 flow/scripts/eco_swap.tcl \
	    $(call stage_inputs,$(call level_script,eco)),{ $(OPENROAD) $(call level_script,eco) && \
	    $(OPENROAD) flow/scripts/eco_swap.tcl; },$(ROUTE_MEMORY_GB))
	$(call stage,eco_gds,$(BUILD)/6_eco.gds,$(BUILD)/6_eco.odb.sha256 flow/scripts/stream_gds.py $(PLATFORM)/platform.tcl.sha256 $(GDS_VIEWS),\
	    $(GDS_STREAM) $(BUILD)/6_eco.def $(BUILD)/6_eco.gds)

# The top's last fixes on its ECO database, a stage of its own so that the ECO stands as built: partition
# inputs over their transition limit buffered beside the pin with only those nets routed (6_fix_route),
# then setup, the reset paths and the drivers' edges by threshold swaps in place (flow/echo_tracker/fix.tcl,
# fix_swap.tcl).
fix: eco
	$(call stage,fix_route,$(BUILD)/6_fix_route.odb,$(BUILD)/6_eco.odb.sha256 $(call stage_inputs,flow/echo_tracker/fix.tcl),\
	    $(OPENROAD) flow/echo_tracker/fix.tcl,$(ROUTE_MEMORY_GB))
	$(call stage,fix,$(BUILD)/6_fix.odb,$(BUILD)/6_fix_route.odb.sha256 $(call stage_inputs,flow/echo_tracker/fix_swap.tcl),\
	    $(OPENROAD) flow/echo_tracker/fix_swap.tcl)
	$(call stage,fix_gds,$(BUILD)/6_fix.gds,$(BUILD)/6_fix.odb.sha256 flow/scripts/stream_gds.py $(PLATFORM)/platform.tcl.sha256 $(GDS_VIEWS),\
	    $(GDS_STREAM) $(BUILD)/6_fix.def $(BUILD)/6_fix.gds)

# Sign-off: both levels from a clean checkout to GDS, the ECO stage included,
# the partition's views from its final database and parasitics, then the
# sign-off command on each level (every check, both modes, every corner) and
# the project's own scripts. It takes hours and runs outside CI. Steps that
# don't depend on each other run side by side: the partition's sign-off while
# the top is built, and the top's sign-off, after the partition's, beside the
# scan shift and flat timing runs. A failing step stops only the steps that need its result
# (make -k), and the target fails if any step failed.
# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv.
# The final stage of each level: the partition ends with its ECO, the top with its fix stage.
CHANNEL_STAGE := 6_eco
TRACKER_STAGE := 6_fix
SIGNOFF_FLAGS ?=
SIGNOFF_RUN_JOBS ?= 6
SIGNOFF_STEPS := signoff-channel signoff-tracker signoff-xcheck signoff-scan signoff-flat signoff-vt signoff-floorplan
.PHONY: final-channel final-tracker $(SIGNOFF_STEPS)
signoff:
	$(MAKE) -k -j 4 $(SIGNOFF_STEPS)

final-channel:
	$(MAKE) eco LEVEL=echo_channel
	$(MAKE) views LEVEL=echo_channel VIEW_STAGE=$(CHANNEL_STAGE) \
	    VIEW_ENV="VIEW_DB=$(BUILD_ROOT)/echo_channel/$(CHANNEL_STAGE).odb VIEW_SPEF=$(BUILD_ROOT)/echo_channel/$(CHANNEL_STAGE)_slow.spef"
	cp $(BUILD_ROOT)/echo_channel/$(CHANNEL_STAGE).gds $(BUILD_ROOT)/echo_channel/views/echo_channel.gds

final-tracker: final-channel
	$(MAKE) fix LEVEL=echo_tracker

signoff-channel: final-channel
	$(call timed,signoff-channel,signoff run signoff/echo_channel.toml -D build=$(BUILD_ROOT) -D stage=$(CHANNEL_STAGE) \
	    $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/signoff/echo_channel -j $(SIGNOFF_RUN_JOBS))

# The top's power, ir and levels checks read the partition's sign-off report, which the partition's own
# run rewrites: run beside it, the top's run found none and those checks failed.
signoff-tracker: final-tracker signoff-channel
	$(call timed,signoff-tracker,signoff run signoff/echo_tracker.toml -D build=$(BUILD_ROOT) -D stage=$(TRACKER_STAGE) \
	    $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/signoff/echo_tracker -j $(SIGNOFF_RUN_JOBS))

signoff-xcheck:
	$(call timed,signoff-xcheck,$(MAKE) xcheck)

signoff-scan: final-tracker
	$(call timed,signoff-scan,$(MAKE) scan-sim SCAN_STAGE=$(TRACKER_STAGE) \
	    SCAN_PARTITION=$(BUILD_ROOT)/echo_channel/$(CHANNEL_STAGE).odb)

signoff-flat: final-tracker
	$(call timed,signoff-flat,$(MAKE) flat-timing FLAT_STAGE=$(TRACKER_STAGE) \
	    FLAT_PARTITION_STAGE=$(CHANNEL_STAGE))

signoff-vt: final-tracker
	$(MAKE) check-slvt vt-census

signoff-floorplan: final-tracker
	$(MAKE) floorplan-check LEVEL=echo_channel
	$(MAKE) floorplan-check LEVEL=echo_tracker

# layout picture of a placed level
picture:
	$(PYTHON_EXE) flow/scripts/picture.py $(BUILD)/4_place.odb runs/$(LEVEL)_place.png

# own checks: no SLVT anywhere, RVT share of logic cells
NETLISTS = $(wildcard $(BUILD_ROOT)/echo_channel/*.v $(BUILD_ROOT)/echo_tracker/*.v)
LAYOUTS = $(wildcard $(BUILD_ROOT)/echo_channel/*.def $(BUILD_ROOT)/echo_tracker/*.def)
GDS = $(wildcard $(BUILD_ROOT)/echo_channel/*.gds $(BUILD_ROOT)/echo_tracker/*.gds)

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

# The top's early run on its placed database, and the floorplan and global
# route checks of a placed level. They need the partition placed and its
# views written first, so only the partition's run in CI.
early-placed:
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/4_place.odb -D build=$(BUILD_ROOT) \
	    --out $(BUILD_ROOT)/signoff/$(LEVEL).early-placed -j $(THREADS)

floorplan-check:
	BUILD=$(BUILD) $(PYTHON) scripts/check_floorplan.py $(LEVEL)

# Feed points of the static IR analysis at both levels, from the placed top
ir-sources:
	openroad -python -no_init -exit scripts/ir_sources.py partition $(BUILD_ROOT)/echo_tracker/4_place.odb u_channel0 \
	    signoff/echo_channel.sources.toml
	openroad -python -no_init -exit scripts/ir_sources.py bumps $(BUILD_ROOT)/echo_tracker/4_place.odb \
	    signoff/echo_tracker.sources.toml

groute-check:
	$(OPENROAD) flow/echo_tracker/groute_check.tcl > $(BUILD)/logs/groute_check.log 2>&1 || \
	    { tail -n 20 $(BUILD)/logs/groute_check.log; exit 1; }
	cat $(BUILD)/reports/5_groute_check.rpt

# Scan shift simulation of every chain in Icarus, on the netlists written
# from the placed (SCAN_STAGE=4_place) or final databases. The partition's
# database must be the one that made the views the top used.
SCAN_STAGE ?= 4_place
SCAN_PARTITION ?= $(BUILD_ROOT)/echo_channel/$(SCAN_STAGE).odb
scan-sim:
	$(PYTHON) scripts/scan_shift.py echo_channel --odb $(SCAN_PARTITION) --out $(BUILD_ROOT)/scan_shift/echo_channel
	$(PYTHON) scripts/scan_shift.py echo_tracker --odb $(BUILD_ROOT)/echo_tracker/$(SCAN_STAGE).odb \
	    --partition-odb $(SCAN_PARTITION) --out $(BUILD_ROOT)/scan_shift/echo_tracker

# Flat timing of the whole die in OpenSTA, both modes, from the netlists of
# FLAT_STAGE at both levels, with their SPEF where the stage wrote it.
FLAT_STAGE ?= 4_place
FLAT_PARTITION_STAGE ?= $(FLAT_STAGE)
FLAT := $(BUILD_ROOT)/flat_timing
flat-timing:
	@mkdir -p $(FLAT)
	NETLIST_DB=$(BUILD_ROOT)/echo_channel/$(FLAT_PARTITION_STAGE).odb NETLIST=$(FLAT)/echo_channel.v PLATFORM=$(PLATFORM) \
	    openroad -no_init -exit flow/scripts/write_netlist.tcl > $(FLAT)/echo_channel.netlist.log 2>&1
	NETLIST_DB=$(BUILD_ROOT)/echo_tracker/$(FLAT_STAGE).odb NETLIST=$(FLAT)/echo_tracker.v PLATFORM=$(PLATFORM) \
	    openroad -no_init -exit flow/scripts/write_netlist.tcl > $(FLAT)/echo_tracker.netlist.log 2>&1
	spef=""; partition_spef=""; \
	if [ -f $(BUILD_ROOT)/echo_tracker/$(FLAT_STAGE)_slow.spef ]; then \
	    spef=$(BUILD_ROOT)/echo_tracker/$(FLAT_STAGE)_%corner%.spef; \
	    partition_spef=$(BUILD_ROOT)/echo_channel/$(FLAT_PARTITION_STAGE)_%corner%.spef; \
	fi; \
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner REPORT=$(FLAT)/$$mode.$$corner.rpt PLATFORM=$(PLATFORM) TOP_NETLIST=$(FLAT)/echo_tracker.v \
	        PARTITION_NETLIST=$(FLAT)/echo_channel.v TOP_SPEF=$$spef PARTITION_SPEF=$$partition_spef \
	        PROPAGATED=$$( [ -n "$$spef" ] && echo 1 || echo 0 ) \
	        sta -no_init -exit scripts/flat_timing.tcl > $(FLAT)/$$mode.$$corner.log 2>&1 || status=1; \
	    head -n 16 $(FLAT)/$$mode.$$corner.rpt || { tail -n 5 $(FLAT)/$$mode.$$corner.log; status=1; }; \
	done; done; \
	exit $$status

# Hold cells of one database by master and by the endpoints that they serve, at FF in the flow's view.
# HOLD_SPEF names a routed database's parasitics with %corner% for slow and fast; without it the nets are
# estimated from placement, and HOLD_STRIP=1 then also times the endpoints without the cells. The top's
# settings read the partition's views from beside the level's build folder, so HOLD_VIEWS is linked there.
HOLD_DB ?= $(BUILD)/5_cts.odb
HOLD_SPEF ?=
HOLD_STRIP ?= 0
HOLD_VIEWS ?= $(BUILD_ROOT)/echo_channel/views
HOLD_OUT ?= $(BUILD_ROOT)/hold_cells/$(LEVEL)
hold-cells:
	@mkdir -p $(HOLD_OUT)/echo_channel
	@ln -sfn $(abspath $(HOLD_VIEWS)) $(HOLD_OUT)/echo_channel/views
	@LEVEL=$(LEVEL) BUILD=$(HOLD_OUT)/$(LEVEL) PLATFORM=$(PLATFORM) HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) \
	    HOLD_STRIP=$(HOLD_STRIP) HOLD_OUT=$(HOLD_OUT) openroad -no_init -threads 1 -exit scripts/hold_cells.tcl \
	    > $(HOLD_OUT)/hold_cells.log 2>&1 && grep -q "^hold cells: " $(HOLD_OUT)/hold_cells.log || \
	    { grep -v "STA-1212\|STA-1111" $(HOLD_OUT)/hold_cells.log | tail -n 5; echo "hold-cells failed, see $(HOLD_OUT)/hold_cells.log"; exit 1; }
	@cat $(HOLD_OUT)/hold_cells.rpt

# wall time of each stage and sign-off step of a build folder, as the table for runs/
STAGE_TIMES_RUN ?= $(shell git rev-parse --short HEAD)
STAGE_TIMES_OUT ?= $(BUILD_ROOT)/stage_times.rst
stage-times:
	$(PYTHON) scripts/stage_times.py $(BUILD_ROOT)/stage_times.log --run "$(STAGE_TIMES_RUN)" --out $(STAGE_TIMES_OUT)

# design description, bench and mutants on the RTL; mutants repeat the bench
# many times, so they get more cores than a flow stage
SIGNOFF_JOBS ?= 12
.PHONY: function-tracker function-channel formal
function:
	$(MAKE) function-tracker
	$(MAKE) function-channel

function-tracker:
	signoff run signoff/echo_tracker.toml --only lock,design,bench,coverage,mutants --out build/signoff/echo_tracker.function -j $(SIGNOFF_JOBS)

function-channel:
	signoff run signoff/echo_channel.toml --only lock,design,bench,coverage,mutants --out build/signoff/echo_channel.function -j $(SIGNOFF_JOBS)

# Proofs, in SymbiYosys, of the mutants that no bench can show. Each proof
# compares the RTL with a copy that holds the mutant. Each file also has tasks
# that must fail: the proof without the assumption that it rests on, or a
# mutant that the outputs do show.
formal:
	$(PYTHON) tests/formal/mutants.py --out build/formal/mutants record_valid run_bins p12_bound
	$(PYTHON) tests/formal/mutants.py --out build/formal/mutants/sum_pref --module noise_statistics_run_bins sum_pref
	sby -j 1 --prefix build/formal/statistics -f tests/formal/statistics.sby
	sby -j 1 --prefix build/formal/predict -f tests/formal/predict.sby
	sby -j 1 --prefix build/formal/covariance -f tests/formal/covariance.sby

test:
	$(PYTHON) -m pytest -q tests

# four-state reset simulation of both levels in Icarus
xcheck:
	$(PYTHON) scripts/reset_xcheck.py --out $(BUILD_ROOT)/xcheck

# Everything that runs on each landing. Steps that share nothing run side by
# side on the machine's 15 cores: the partition's flow through placement and
# its checks (THREADS), the top's synthesis and early run (THREADS), the
# function checks of the top (CI_TRACKER_JOBS) and of the partition
# (CI_CHANNEL_JOBS), and one after the other the model tests, the four-state
# check and the proofs. The Vt checks wait for both netlists. The platform is
# made first, since both syntheses would write it. A failing step stops only
# the steps that need its result (make -k), and the target fails if any step
# failed. The floorplan check belongs to the partition's placed database.
CI_TRACKER_JOBS ?= 4
CI_CHANNEL_JOBS ?= 2
CI_STEPS := ci-channel ci-tracker ci-function-tracker ci-function-channel ci-checks ci-vt
.PHONY: $(CI_STEPS)
ci:
	$(MAKE) platform
	$(MAKE) -k -j $(words $(CI_STEPS)) --output-sync=target $(CI_STEPS)

ci-channel:
	$(MAKE) flow-place LEVEL=echo_channel
	$(MAKE) early LEVEL=echo_channel
	$(PYTHON) scripts/check_floorplan.py echo_channel

ci-tracker:
	$(MAKE) synth LEVEL=echo_tracker
	$(MAKE) early LEVEL=echo_tracker

ci-function-tracker:
	$(MAKE) function-tracker SIGNOFF_JOBS=$(CI_TRACKER_JOBS)

ci-function-channel:
	$(MAKE) function-channel SIGNOFF_JOBS=$(CI_CHANNEL_JOBS)

ci-checks:
	$(MAKE) -j 1 -k test xcheck formal

ci-vt: ci-channel ci-tracker
	$(MAKE) check-slvt
	$(MAKE) vt-census

clean:
	rm -rf $(BUILD)

include flow/handoff.mk
