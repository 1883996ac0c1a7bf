# ---------------------------------------------------------------------------
# views.mk: hand-off views of the routed block
# ---------------------------------------------------------------------------

DESIGN       ?= auction_scheduler
OUT          ?= build/$(DESIGN)
PLATFORM_DIR ?= build/platform/asap7

export OUT PLATFORM_DIR

VIEWS          := $(OUT)/views
VIEWS_WORK     := $(OUT)/views_work
VIEWS_LOGS     := $(OUT)/logs
VIEWS_THREADS  ?= 4
VIEWS_OPENROAD := openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_TIME     := /usr/bin/time -f "view %C: %e s, %M kB"
VIEWS_COMMON   := flow/views.tcl flow/$(DESIGN)/setup.tcl flow/util.tcl

# Netlist and per-corner SPEF of make extract, written from the final
# database with its own names. Every other view that carries names is
# written from that database too.
VIEWS_DB              := $(OUT)/final.odb
VIEWS_EXTRACT_NETLIST ?= $(OUT)/extract/$(DESIGN).v
VIEWS_EXTRACT_SPEF    ?= $(OUT)/extract/%.spef
VIEW_CORNERS          := SS TT FF
VIEW_MODES            := func shift

VIEW_FILES := $(VIEWS)/$(DESIGN).lef \
              $(VIEWS)/$(DESIGN).gds \
              $(VIEWS)/$(DESIGN).v \
              $(VIEWS)/$(DESIGN)_pg.v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

.PHONY: views read-views

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# ---------------------------------------------------------------------------
# Layout views
# ---------------------------------------------------------------------------
# final.odb is written together with final.gds by the finish stage.
$(VIEWS)/$(DESIGN).lef: $(OUT)/final.gds $(VIEWS_COMMON)
	@mkdir -p $(@D) $(VIEWS_LOGS)
	VIEW=abstract VIEW_FILE=$@ $(VIEWS_TIME) $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/views_abstract.log 2>&1 \
	  || { rm -f $@; grep -E "ERROR|Error" $(VIEWS_LOGS)/views_abstract.log; exit 1; }
	@grep -hE "FLW-0143|^view " $(VIEWS_LOGS)/views_abstract.log

$(VIEWS)/$(DESIGN).gds: $(OUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------
$(VIEWS)/$(DESIGN).v: $(VIEWS_EXTRACT_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_pg.v: $(VIEWS_DB) $(VIEWS_EXTRACT_NETLIST) $(VIEWS_COMMON)
	@mkdir -p $(@D) $(VIEWS_LOGS)
	VIEW=netlist VIEW_FILE=$@ NETLIST=$(VIEWS_EXTRACT_NETLIST) \
	  $(VIEWS_TIME) $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/views_netlist.log 2>&1 \
	  || { rm -f $@; grep -E "ERROR|Error" $(VIEWS_LOGS)/views_netlist.log; exit 1; }
	@grep -hE "FLW-0146|^view " $(VIEWS_LOGS)/views_netlist.log

$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS_EXTRACT_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
$(VIEWS)/$(DESIGN)_%.sdc: constraints/%.sdc constraints/common.sdc $(VIEWS_DB) $(VIEWS_COMMON)
	@mkdir -p $(@D) $(VIEWS_LOGS)
	VIEW=sdc VIEW_FILE=$@ CORNER=SS SDC=$< \
	  $(VIEWS_TIME) $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/views_sdc_$*.log 2>&1 \
	  || { rm -f $@; grep -E "ERROR|Error" $(VIEWS_LOGS)/views_sdc_$*.log; exit 1; }
	@grep -h "^view " $(VIEWS_LOGS)/views_sdc_$*.log

# Run-time copy of the functional constraints without port drivers, for the
# timing models.
VIEWS_MODEL_SDC := $(VIEWS_WORK)/model_sdc/func.sdc

$(VIEWS_MODEL_SDC): constraints/func.sdc constraints/common.sdc
	@mkdir -p $(@D)
	cp constraints/func.sdc $@
	sed '/^set_driving_cell /d' constraints/common.sdc > $(@D)/common.sdc
	@if grep -n set_driving_cell $@ $(@D)/common.sdc; then \
	  echo "error: set_driving_cell is left in the timing model's constraints"; rm -f $@; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Timing models, one session a corner
# ---------------------------------------------------------------------------
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS_DB) $(VIEWS_EXTRACT_SPEF) $(VIEWS_MODEL_SDC) $(VIEWS_COMMON)
	@mkdir -p $(@D) $(VIEWS_LOGS)
	VIEW=timing VIEW_FILE=$@ CORNER=$* SDC=$(VIEWS_MODEL_SDC) SPEF=$(subst %,$*,$(VIEWS_EXTRACT_SPEF)) \
	  $(VIEWS_TIME) $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/views_timing_$*.log 2>&1 \
	  || { rm -f $@; grep -E "ERROR|Error" $(VIEWS_LOGS)/views_timing_$*.log; exit 1; }
	@grep -hE "unannotated|^view " $(VIEWS_LOGS)/views_timing_$*.log

# ---------------------------------------------------------------------------
# Reading the views back
# ---------------------------------------------------------------------------
read-views: $(VIEW_FILES) $(VIEWS_MODEL_SDC)
	python3 scripts/read_views.py --out $(OUT) --design $(DESIGN) --sdc $(VIEWS_MODEL_SDC) --threads $(VIEWS_THREADS)
