# Hand-off views of the signed-off block, from both levels' final databases into build/handoff

HANDOFF = $(BUILD_ROOT)/handoff
HANDOFF_STAGE_echo_tracker = $(or $(TRACKER_STAGE),6_fix)
HANDOFF_STAGE_echo_channel = $(or $(CHANNEL_STAGE),6_eco)
HANDOFF_TOP = $(BUILD_ROOT)/echo_tracker/$(HANDOFF_STAGE_echo_tracker)
HANDOFF_PARTITION = $(BUILD_ROOT)/echo_channel/$(HANDOFF_STAGE_echo_channel)
HANDOFF_BLOCK_VIEWS = $(BUILD_ROOT)/echo_channel/views
HANDOFF_CORNERS = slow typical fast
HANDOFF_LOG = $(HANDOFF)/logs
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = PLATFORM=$(PLATFORM) openroad -no_init -threads $(HANDOFF_THREADS) -exit

# The kit has one RC set, so the slow and fast extractions are the same and the typical model reads the
# slow one.
handoff_spef = $(if $(filter fast,$(1)),fast,slow)

# Port timing as the functional SDC sets it up: its clocks, its 5% on-chip variation, and no hold check
# from the reset pins
HANDOFF_CLOCKS = core_clk 1111 ring_clk 20000
HANDOFF_DERATE = 0.95 1.05
HANDOFF_NO_HOLD = core_rst_n ring_rst_n
HANDOFF_LOAD = 10

HANDOFF_COPIES = \
    $(HANDOFF)/echo_tracker.gds $(HANDOFF)/echo_tracker.v $(HANDOFF)/echo_channel.v \
    $(foreach corner,slow fast,$(HANDOFF)/echo_tracker_$(corner).spef $(HANDOFF)/echo_channel_$(corner).spef) \
    $(HANDOFF)/echo_channel.lef $(HANDOFF)/echo_channel.gds \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/echo_channel_$(corner).lib)
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/echo_tracker_$(corner).lib)
HANDOFF_SDC = $(foreach level,echo_tracker echo_channel,$(foreach mode,func shift,\
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level).$(mode).$(corner).sdc)))
HANDOFF_FILES = $(HANDOFF_COPIES) $(HANDOFF)/echo_tracker.lef $(HANDOFF_MODELS) $(HANDOFF_SDC) $(HANDOFF)/clocks.rpt

.PHONY: handoff handoff-check die-picture handoff-tables
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/echo_tracker_$(corner).nominal.lib \
    $(HANDOFF_WORK)/echo_tracker_$(corner).figures.tsv $(HANDOFF_WORK)/clocks_$(corner).rpt)

handoff: $(HANDOFF)/manifest.txt
	$(MAKE) handoff-check

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > manifest.txt

# The top's GDS from the flow already holds the partition's layout, which the check confirms.
$(HANDOFF)/echo_tracker.gds: $(HANDOFF_TOP).gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/echo_tracker.v: $(HANDOFF_TOP).v
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/echo_channel.v: $(HANDOFF_PARTITION).v
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/echo_tracker_%.spef: $(HANDOFF_TOP)_%.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/echo_channel_%.spef: $(HANDOFF_PARTITION)_%.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

HANDOFF_BLOCK_COPIES = $(addprefix $(HANDOFF)/,echo_channel.lef echo_channel.gds \
    $(foreach corner,$(HANDOFF_CORNERS),echo_channel_$(corner).lib))
$(HANDOFF_BLOCK_COPIES): $(HANDOFF)/%: $(HANDOFF_BLOCK_VIEWS)/%
	@mkdir -p $(HANDOFF)
	cp $< $@

# abstract of the top
$(HANDOFF)/echo_tracker.lef: $(HANDOFF_TOP).odb flow/scripts/handoff_views.tcl
	@mkdir -p $(HANDOFF_LOG)
	LEVEL=echo_tracker VIEW=lef POWER_PIN_LAYER=M9 VIEW_DB=$< VIEW_OUT=$@ \
	    $(HANDOFF_OPENROAD) flow/scripts/handoff_views.tcl > $(HANDOFF_LOG)/lef.log 2>&1 || \
	    { tail -n 20 $(HANDOFF_LOG)/lef.log; exit 1; }

# Timing model of the top, one session a corner. write_timing_model leaves out the SDC's on-chip
# variation, so the input checks are measured again with it on the same database and replace the
# written ones, and the insertion delays are measured through the partitions' trees.
$(HANDOFF_WORK)/echo_tracker_%.nominal.lib: $(HANDOFF_TOP).odb $(HANDOFF_BLOCK_VIEWS)/echo_channel_%.lib \
        flow/scripts/handoff_views.tcl constraints/echo_tracker.func.sdc
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOG)
	LEVEL=echo_tracker VIEW=model CORNER=$* VIEW_DB=$< VIEW_OUT=$@ \
	    BLOCK_LIBS=$(HANDOFF_BLOCK_VIEWS)/echo_channel_$*.lib VIEW_SPEF=$(HANDOFF_TOP)_$(call handoff_spef,$*).spef \
	    $(HANDOFF_OPENROAD) flow/scripts/handoff_views.tcl > $(HANDOFF_LOG)/model_$*.log 2>&1 || \
	    { tail -n 20 $(HANDOFF_LOG)/model_$*.log; exit 1; }

$(HANDOFF_WORK)/echo_tracker_%.figures.tsv: $(HANDOFF_TOP).odb $(HANDOFF_BLOCK_VIEWS)/echo_channel_%.lib \
        scripts/port_timing.tcl
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOG)
	CORNER=$* DESIGN_DB=$< LIBERTY=$(HANDOFF_BLOCK_VIEWS)/echo_channel_$*.lib \
	    SPEF=$(HANDOFF_TOP)_$(call handoff_spef,$*).spef CLOCKS="$(HANDOFF_CLOCKS)" DERATE="$(HANDOFF_DERATE)" \
	    NO_HOLD="$(HANDOFF_NO_HOLD)" LOAD=$(HANDOFF_LOAD) OUT=$@ \
	    $(HANDOFF_OPENROAD) scripts/port_timing.tcl > $(HANDOFF_LOG)/figures_$*.log 2>&1 || \
	    { tail -n 20 $(HANDOFF_LOG)/figures_$*.log; exit 1; }

$(HANDOFF)/echo_tracker_%.lib: $(HANDOFF_WORK)/echo_tracker_%.nominal.lib $(HANDOFF_WORK)/echo_tracker_%.figures.tsv \
        flow/scripts/handoff_model.py
	$(PYTHON) flow/scripts/handoff_model.py $(word 1,$^) $(word 2,$^) $@ --derate "$(HANDOFF_DERATE)"

# Each level's SDC of each mode as sign-off reads it, at each corner, since the register that the port
# budgets count from differs between corners.
define handoff_sdc
$(HANDOFF)/$(1).$(2).%.sdc: $(BUILD_ROOT)/$(1)/$(HANDOFF_STAGE_$(1)).odb flow/scripts/handoff_views.tcl constraints/$(1).$(2).sdc \
        $(if $(filter echo_tracker,$(1)),$(HANDOFF_BLOCK_VIEWS)/echo_channel_%.lib)
	@mkdir -p $(HANDOFF_LOG)
	LEVEL=$(1) VIEW=sdc MODE=$(2) CORNER=$$* VIEW_DB=$$< VIEW_OUT=$$@ \
	    BLOCK_LIBS="$(if $(filter echo_tracker,$(1)),$(HANDOFF_BLOCK_VIEWS)/echo_channel_$$*.lib)" \
	    VIEW_SPEF=$(BUILD_ROOT)/$(1)/$(HANDOFF_STAGE_$(1))_$$(call handoff_spef,$$*).spef \
	    $(HANDOFF_OPENROAD) flow/scripts/handoff_views.tcl > $(HANDOFF_LOG)/sdc_$(1)_$(2)_$$*.log 2>&1 || \
	    { tail -n 20 $(HANDOFF_LOG)/sdc_$(1)_$(2)_$$*.log; exit 1; }
endef
$(foreach level,echo_tracker echo_channel,$(foreach mode,func shift,$(eval $(call handoff_sdc,$(level),$(mode)))))

# Insertion delays and the port budgets' reference register at each corner, from the views above
$(HANDOFF_WORK)/clocks_%.rpt: $(HANDOFF)/echo_tracker.v $(HANDOFF)/echo_channel_%.lib $(HANDOFF)/echo_tracker.func.%.sdc \
        $(HANDOFF)/echo_tracker_slow.spef $(HANDOFF)/echo_tracker_fast.spef scripts/clock_report.tcl
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOG)
	PLATFORM=$(PLATFORM) CORNER=$* LIBERTY=$(HANDOFF)/echo_channel_$*.lib NETLIST=$< TOP=echo_tracker \
	    SPEF=$(HANDOFF)/echo_tracker_$(call handoff_spef,$*).spef SDC=$(HANDOFF)/echo_tracker.func.$*.sdc OUT=$@ \
	    sta -no_init -exit scripts/clock_report.tcl > $(HANDOFF_LOG)/clocks_$*.log 2>&1 || \
	    { tail -n 20 $(HANDOFF_LOG)/clocks_$*.log; exit 1; }

$(HANDOFF)/clocks.rpt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clocks_$(corner).rpt)
	cat $^ > $@

# The check of every view in the tool that reads it, and of the models against the routed top
handoff-check:
	$(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --platform $(PLATFORM) \
	    --clocks "$(HANDOFF_CLOCKS)" --derate "$(HANDOFF_DERATE)" --no-hold "$(HANDOFF_NO_HOLD)" \
	    --jobs 2 --work $(HANDOFF)/check --report $(HANDOFF)/check.rpt

# die picture for the README, from the hand-off GDS
die-picture: $(HANDOFF)/echo_tracker.gds
	$(PYTHON_EXE) flow/scripts/die_picture.py $< $(HANDOFF_TOP).def runs/echo_tracker_die.png

# Tables of the integration notes: the pin map from the top's final DEF and the port timing from the
# models' figures. RUN names the run that made the databases.
handoff-tables: $(HANDOFF)/manifest.txt
	@test -n "$(RUN)" || { echo "handoff-tables: give the run that made $(HANDOFF_TOP).odb as RUN=..."; exit 1; }
	$(PYTHON) scripts/pin_map.py $(HANDOFF_TOP).def doc/pin_map.rst --run "$(RUN)"
	$(PYTHON) scripts/port_summary.py $(HANDOFF_WORK)/echo_tracker_slow.figures.tsv \
	    $(HANDOFF_WORK)/echo_tracker_fast.figures.tsv doc/port_timing.rst --run "$(RUN)"
