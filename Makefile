# ---------------------------------------------------------------------------
# Makefile: auction scheduler flow from RTL to placed database
# ---------------------------------------------------------------------------
# Each stage runs again only when the content of one of its inputs changes:
# scripts/stamp.sh rewrites a stage's stamp only when the inputs' hashes
# differ, so make's date comparison follows content.

DESIGN       := auction_scheduler
DESIGN_JSON  ?= design.json
OUT          ?= build/$(DESIGN)
PLATFORM_DIR := build/platform/asap7
PLATFORM     := build/platform/asap7.sha256
THREADS      := 8

export DESIGN_JSON OUT PLATFORM_DIR

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
TIME     := /usr/bin/time -f "stage %C: %e s, %M kB"
STAMP    := scripts/stamp.sh
STAMPS   := $(OUT)/stamps
LOGS     := $(OUT)/logs

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

SETUP     := flow/$(DESIGN)/setup.tcl
SDC       := constraints/common.sdc constraints/func.sdc constraints/shift.sdc
OR_COMMON := $(SETUP) flow/util.tcl flow/libraries.tcl $(SDC) $(PLATFORM)

.PHONY: all platform synth floorplan place_global place image ci-flow \
        check-floorplan check-vt check-withdrawn check-floorplan-fails \
        cts route finish eco signoff clean FORCE

all: place image

# ---------------------------------------------------------------------------
# Run-time platform without fakeram_256x128
# ---------------------------------------------------------------------------
platform: $(PLATFORM)

build/platform/inputs.sha256: FORCE
	@$(STAMP) $@ scripts/make_platform.sh $(shell find $(FLOW_HOME)/platforms/asap7 -type f | sort)

$(PLATFORM): build/platform/inputs.sha256
	scripts/make_platform.sh $(PLATFORM_DIR) $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth: $(OUT)/synth.v

$(STAMPS)/synth: FORCE $(PLATFORM)
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL) flow/synth.tcl flow/abc.script $(SETUP) $(PLATFORM)

$(OUT)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(TIME) $(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@tail -1 $(LOGS)/synth.log
	@grep -E "cells$$|Chip area" $(OUT)/reports/synth_stat.txt

# ---------------------------------------------------------------------------
# Floorplan, macros, pins, taps and power grid
# ---------------------------------------------------------------------------
floorplan: $(OUT)/floorplan.odb

$(STAMPS)/floorplan: FORCE $(OUT)/synth.v
	@$(STAMP) $@ $(OUT)/synth.v flow/floorplan.tcl flow/$(DESIGN)/floorplan.tcl flow/pdn.tcl $(OR_COMMON)

$(OUT)/floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(TIME) $(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { grep -E "ERROR|Error" $(LOGS)/floorplan.log; exit 1; }
	@tail -2 $(LOGS)/floorplan.log

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
place_global: $(OUT)/place_global.odb

$(STAMPS)/place_global: FORCE $(OUT)/floorplan.odb
	@$(STAMP) $@ $(OUT)/floorplan.odb flow/place_global.tcl flow/scan_swap.tcl $(OR_COMMON)

$(OUT)/place_global.odb: $(STAMPS)/place_global
	@mkdir -p $(LOGS)
	$(TIME) $(OPENROAD) flow/place_global.tcl > $(LOGS)/place_global.log 2>&1 || { grep -E "ERROR|Error" $(LOGS)/place_global.log; exit 1; }
	@tail -4 $(LOGS)/place_global.log

place: $(OUT)/place.odb

$(STAMPS)/place: FORCE $(OUT)/place_global.odb
	@$(STAMP) $@ $(OUT)/place_global.odb flow/place.tcl $(OR_COMMON)

$(OUT)/place.odb: $(STAMPS)/place
	@mkdir -p $(LOGS)
	$(TIME) $(OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1 || { grep -E "ERROR|Error" $(LOGS)/place.log; exit 1; }
	@grep -E "FLW-0050|^worst slack|^tns|Design area" $(LOGS)/place.log
	@tail -1 $(LOGS)/place.log

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------
image: $(OUT)/place.png

$(OUT)/place.png: $(OUT)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(LOGS)/image.log 2>&1 || { tail -5 $(LOGS)/image.log; exit 1; }
	@echo "picture: $@"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# CI: synthesis through global placement. The flow itself stops on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply pin.
ci-flow: $(OUT)/place_global.odb

# Floorplan targets on the placed database; CHECK_DB may name a later one.
CHECK_DB ?= $(OUT)/place_global.odb

check-floorplan: $(CHECK_DB)
	FLOORPLAN_DB=$(OUT)/floorplan.odb PLACED_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

check-vt: $(OUT)/place.odb
	DB=$(OUT)/place.odb $(OPENROAD) scripts/check_vt.tcl

# The withdrawn SRAM must stop the build: this passes only when the
# floorplan stage fails to link a netlist that names fakeram_256x128.
check-withdrawn: $(PLATFORM)
	@mkdir -p $(OUT)/withdrawn
	@if NETLIST=tests/cases/flow_fakeram_256x128.v OUT=$(OUT)/withdrawn \
	      $(OPENROAD) flow/floorplan.tcl > $(OUT)/withdrawn/floorplan.log 2>&1; then \
	  echo "error: a netlist naming fakeram_256x128 was built"; exit 1; \
	fi
	@grep -E "fakeram_256x128" $(OUT)/withdrawn/floorplan.log | grep -E "ERROR|Error" \
	  || { echo "error: the build failed for another reason"; tail -5 $(OUT)/withdrawn/floorplan.log; exit 1; }

# The floorplan check must reject a floorplan that breaks the plan: this
# passes only when check_floorplan.tcl fails on the edited copy.
check-floorplan-fails: $(OUT)/floorplan.odb
	@mkdir -p $(OUT)/bad
	@$(OPENROAD) tests/cases/flow_floorplan_bad.tcl > $(OUT)/bad/edit.log 2>&1 \
	  || { tail -5 $(OUT)/bad/edit.log; exit 1; }
	@if PLACED_DB=$(OUT)/bad/floorplan.odb FLOORPLAN_DB=$(OUT)/bad/floorplan.odb \
	      $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/bad/check.log 2>&1; then \
	  echo "error: the check passed a bad floorplan"; exit 1; \
	fi
	@grep -E "FAIL|ERROR" $(OUT)/bad/check.log

# ---------------------------------------------------------------------------
# Later stages
# ---------------------------------------------------------------------------
cts route finish eco signoff:
	@echo "$@: not written yet"
	@exit 1

clean:
	rm -rf $(OUT)

FORCE:

# ---------------------------------------------------------------------------
# Protocol models (outside CI)
# ---------------------------------------------------------------------------
.PHONY: model
model:
	$(MAKE) -C model/murphi model

# ---------------------------------------------------------------------------
# Planned size, held by the project's own script
# ---------------------------------------------------------------------------
.PHONY: check-cells
check-cells: $(OUT)/synth.v
	python3 scripts/check_cells.py $(OUT)/synth.v
