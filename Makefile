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
SDC       := constraints/common.sdc constraints/func.sdc constraints/flow.sdc constraints/shift.sdc
OR_COMMON := $(SETUP) flow/auction_scheduler/layer_rc.tcl flow/util.tcl flow/libraries.tcl $(SDC) $(PLATFORM)

.PHONY: all platform synth floorplan place_global place image ci-flow \
        check-floorplan check-vt check-withdrawn check-floorplan-fails \
        check-vt-fails check-skew check-skew-final check-skew-fails \
        check-scan check-scan-fails check-four-state check-four-state-fails \
        check-chains-fails check-spares check-spares-fails check-listed-misses-fails \
        listed-misses selftest-pass selftest-fail selftest-stop \
        cts grt route eco finish signoff clean FORCE

all: place image

# Hand-off views and the project's own parasitic, power and drop checks
include mk/power.mk mk/views.mk mk/metal_eco.mk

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
	@$(STAMP) $@ $(OUT)/place_global.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl $(OR_COMMON)

$(OUT)/place.odb: $(STAMPS)/place
	@mkdir -p $(LOGS)
	$(TIME) $(OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1 || { grep -E "ERROR|Error" $(LOGS)/place.log; exit 1; }
	@grep -E "FLW-0050|^worst slack|^tns|Design area" $(LOGS)/place.log
	@tail -1 $(LOGS)/place.log

# ---------------------------------------------------------------------------
# Clock trees, routing, ECO and final views
# ---------------------------------------------------------------------------
cts: $(OUT)/cts.odb

$(STAMPS)/cts: FORCE $(OUT)/place.odb
	@$(STAMP) $@ $(OUT)/place.odb flow/cts_tree.tcl flow/cts.tcl flow/auction_scheduler/clock.tcl flow/clock_balance.tcl flow/input_hold.tcl $(OR_COMMON)

$(OUT)/cts.odb: $(STAMPS)/cts
	@mkdir -p $(LOGS)
	$(TIME) $(OPENROAD) flow/cts_tree.tcl > $(LOGS)/cts_tree.log 2>&1 || { grep -E "ERROR|Error" $(LOGS)/cts_tree.log; exit 1; }
	@grep -E "FLW-006|FLW-008|CTS-0118" $(LOGS)/cts_tree.log | tail -4
	$(TIME) $(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { grep -E "ERROR|Error" $(LOGS)/cts.log; exit 1; }
	@grep -E "FLW-0050|^worst slack|^tns|Design area" $(LOGS)/cts.log
	@tail -1 $(LOGS)/cts.log

grt: $(OUT)/grt.odb

$(STAMPS)/grt: FORCE $(OUT)/cts.odb
	@$(STAMP) $@ $(OUT)/cts.odb flow/grt.tcl flow/input_hold.tcl $(OR_COMMON)

$(OUT)/grt.odb: $(STAMPS)/grt
	@mkdir -p $(LOGS)
	$(TIME) $(OPENROAD) flow/grt.tcl > $(LOGS)/grt.log 2>&1 || { grep -E "ERROR|Error" $(LOGS)/grt.log; exit 1; }
	@grep -E "FLW-0050|^worst slack|^tns|Design area|Total overflow" $(LOGS)/grt.log
	@tail -1 $(LOGS)/grt.log

route: $(OUT)/route.odb

$(STAMPS)/route: FORCE $(OUT)/grt.odb
	@$(STAMP) $@ $(OUT)/grt.odb flow/route.tcl flow/port_nets.tcl $(OR_COMMON)

$(OUT)/route.odb: $(STAMPS)/route
	@mkdir -p $(LOGS)
	$(TIME) $(OPENROAD) flow/route.tcl > $(LOGS)/route.log 2>&1 || { grep -E "ERROR|Error" $(LOGS)/route.log; exit 1; }
	@grep -E "violations|^worst slack|^tns" $(LOGS)/route.log | tail -6
	@tail -1 $(LOGS)/route.log

eco: $(OUT)/eco.odb

$(STAMPS)/eco: FORCE $(OUT)/route.odb
	@$(STAMP) $@ $(OUT)/route.odb flow/eco.sh flow/eco.tcl flow/eco_route.tcl flow/eco_unroute.tcl flow/eco_drc.tcl flow/eco_pins.tcl flow/port_nets.tcl $(OR_COMMON)

$(OUT)/eco.odb: $(STAMPS)/eco
	@mkdir -p $(LOGS)
	$(TIME) flow/eco.sh "$(OPENROAD)" $(LOGS)

finish: $(OUT)/final.gds

$(STAMPS)/finish: FORCE $(OUT)/eco.odb
	@$(STAMP) $@ $(OUT)/eco.odb flow/finish.tcl scripts/stream_gds.sh $(OR_COMMON)

$(OUT)/final.gds: $(STAMPS)/finish
	@mkdir -p $(LOGS)
	$(TIME) $(OPENROAD) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || { grep -E "ERROR|Error" $(LOGS)/finish.log; exit 1; }
	$(TIME) scripts/stream_gds.sh $(OUT) > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@ls -l $@

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------
image: $(OUT)/place.png

$(OUT)/%.png: $(OUT)/%.odb flow/image.tcl
	STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(LOGS)/image_$*.log 2>&1 || { tail -5 $(LOGS)/image_$*.log; exit 1; }
	@echo "picture: $@"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# CI: synthesis through placement and scan stitching. The flow itself stops
# on an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply pin.
ci-flow: $(OUT)/place.odb

# Floorplan targets on the placed database; CHECK_DB may name a later one.
CHECK_DB ?= $(OUT)/place_global.odb

check-floorplan: $(CHECK_DB)
	FLOORPLAN_DB=$(OUT)/floorplan.odb PLACED_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

VT_DB ?= $(OUT)/place.odb

check-vt: $(VT_DB)
	DB=$(VT_DB) $(OPENROAD) scripts/check_vt.tcl

# The SLVT check must reject a copy with half of its cells SLVT.
check-vt-fails: $(OUT)/place.odb
	@mkdir -p $(OUT)/bad
	@$(OPENROAD) tests/cases/flow_vt_bad.tcl > $(OUT)/bad/vt_edit.log 2>&1 || { tail -5 $(OUT)/bad/vt_edit.log; exit 1; }
	@if DB=$(OUT)/bad/place_vt.odb $(OPENROAD) scripts/check_vt.tcl > $(OUT)/bad/vt_check.log 2>&1; then \
	  echo "error: the check passed a bad SLVT share"; exit 1; \
	fi
	@grep -E "FAIL" $(OUT)/bad/vt_check.log

# Skew and insertion delay, on the tree's placement estimate or, on the
# final database, on its extracted parasitics.
check-skew: $(OUT)/cts.odb
	DB=$(OUT)/cts.odb $(OPENROAD) scripts/clock_skew.tcl

check-skew-final: $(OUT)/final.gds
	DB=$(OUT)/final.odb SPEF_SS=$(OUT)/final.spef SPEF_FF=$(OUT)/final.spef $(OPENROAD) scripts/clock_skew.tcl

# The skew check must reject a tree with one register on the root net.
check-skew-fails: $(OUT)/cts.odb
	@mkdir -p $(OUT)/bad
	@$(OPENROAD) tests/cases/flow_skew_bad.tcl > $(OUT)/bad/skew_edit.log 2>&1 || { tail -5 $(OUT)/bad/skew_edit.log; exit 1; }
	@if DB=$(OUT)/bad/cts_skew.odb $(OPENROAD) scripts/clock_skew.tcl > $(OUT)/bad/skew_check.log 2>&1; then \
	  echo "error: the check passed a bad clock tree"; exit 1; \
	fi
	@grep -E "FAIL" $(OUT)/bad/skew_check.log

# Spare cells: inventory and reach on the final database, and a copy without
# the north-east corner's spares that the check must reject.
OPENROAD_PYTHON := openroad -python -no_splash -exit
SPARES_DB       ?= $(OUT)/final.odb

check-spares: $(SPARES_DB)
	DB=$(SPARES_DB) $(OPENROAD_PYTHON) scripts/check_spares.py

check-spares-fails: $(OUT)/final.gds
	@mkdir -p $(OUT)/bad
	@$(OPENROAD) tests/cases/flow_spares_bad.tcl > $(OUT)/bad/spares_edit.log 2>&1 || { tail -5 $(OUT)/bad/spares_edit.log; exit 1; }
	@if DB=$(OUT)/bad/final_spares.odb $(OPENROAD_PYTHON) scripts/check_spares.py > $(OUT)/bad/spares_check.log 2>&1; then \
	  echo "error: the check passed a database without the north-east spares"; exit 1; \
	fi
	@grep -E "FAIL" $(OUT)/bad/spares_check.log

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

# The chain part of the floorplan check must reject a broken chain.
check-chains-fails: $(OUT)/place.odb
	@mkdir -p $(OUT)/bad
	@$(OPENROAD) tests/cases/flow_chain_bad.tcl > $(OUT)/bad/chain_edit.log 2>&1 || { tail -5 $(OUT)/bad/chain_edit.log; exit 1; }
	@if PLACED_DB=$(OUT)/bad/place_chain.odb FLOORPLAN_DB=$(OUT)/floorplan.odb \
	      $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/bad/chain_check.log 2>&1; then \
	  echo "error: the check passed a broken chain"; exit 1; \
	fi
	@grep -E "FAIL  scan_chains" $(OUT)/bad/chain_check.log

# Gate-level checks of the final netlist: a scan flush through all eight
# chains and a four-state run of the reset, each with a copy that must fail.
check-scan: $(OUT)/final.gds
	CHECK_DIR=$(OUT)/checks/scan_flush scripts/scan_flush.sh $(OUT)/final.v $(OUT)/scan_chains.txt

check-scan-fails: $(OUT)/final.gds
	CHECK_DIR=$(OUT)/checks/scan_flush_fails tests/cases/gate_scan_fails.sh $(OUT)/final.v $(OUT)/scan_chains.txt

check-four-state: $(OUT)/final.gds
	CHECK_DIR=$(OUT)/checks/four_state scripts/four_state.sh $(OUT)/final.v

check-four-state-fails: $(OUT)/final.gds
	CHECK_DIR=$(OUT)/checks/four_state_fails tests/cases/gate_four_state_fails.sh $(OUT)/final.v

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
# Everything from a clean checkout to GDS, then the sign-off command and,
# beside it, the project's own checks, each with its log under
# $(OUT)/signoff_logs. All run even when one fails. LISTED_MISSES are the
# keys without a colon in the pending list PENDING_LIST: checks that fail on
# the release, each with its figures and cause in that row and in the
# README's open items. A listed check's failure prints as MISS with the
# check's FAIL lines, and its passing fails the target, since the list is
# then out of date. The target fails if any other check fails or if the sign-off
# command's verdict is not SIGNOFF PASS (scripts/project_checks.sh).
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv,
# which the record check compares with on every later run.
SIGNOFF_FLAGS ?=
PROJECT_CHECKS := check-cells check-spares check-spares-fails check-withdrawn check-floorplan check-floorplan-fails check-chains-fails \
                  check-vt check-vt-fails check-skew-final check-skew-fails \
                  check-scan check-scan-fails check-four-state check-four-state-fails \
                  check-annotation check-annotation-fails check-power check-power-fails \
                  check-ir check-ir-fails views read-views
PENDING_LIST   ?= tb/pending
LISTED_MISSES  := $(shell awk 'NF && $$1 !~ /:/ { print $$1 }' $(PENDING_LIST))

signoff: $(OUT)/final.gds
	@mkdir -p $(OUT)/signoff_logs
	@status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) > $(OUT)/signoff_logs/signoff.log 2>&1 & signoff_pid=$$!; \
	scripts/project_checks.sh $(OUT)/signoff_logs "$(PROJECT_CHECKS)" "$(LISTED_MISSES)" \
	  CHECK_DB=$(OUT)/final.odb VT_DB=$(OUT)/final.odb || status=1; \
	wait $$signoff_pid || status=1; \
	verdict=$$(tail -1 $(OUT)/signoff_logs/signoff.log); \
	echo "signoff: $$verdict"; \
	case "$$verdict" in *"SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	exit $$status

# The verdicts of scripts/project_checks.sh on stand-in checks: an unlisted
# failure, a listed miss that passes and a listed miss that stops with no
# FAIL line must each fail it, and a listed miss with its FAIL line must not.
# A stand-in pending list with a specification row and a project row must
# list only the project row's check.
check-listed-misses-fails:
	@mkdir -p $(OUT)/bad/listed
	@printf '%s\n' "$(DESIGN):bench:*  stand-in specification row" "selftest-fail  stand-in project row" > $(OUT)/bad/listed/pending
	@listed=$$($(MAKE) -s --no-print-directory listed-misses PENDING_LIST=$(OUT)/bad/listed/pending); \
	  [ "$$listed" = selftest-fail ] || { echo "error: the stand-in pending list gave '$$listed' as listed misses"; exit 1; }
	@if scripts/project_checks.sh $(OUT)/bad/listed "selftest-pass selftest-fail" "" > $(OUT)/bad/listed/a.txt; then \
	  echo "error: an unlisted failing check passed"; exit 1; fi
	@if scripts/project_checks.sh $(OUT)/bad/listed "selftest-pass selftest-fail" "selftest-pass selftest-fail" > $(OUT)/bad/listed/b.txt; then \
	  echo "error: a listed miss that passes was taken"; exit 1; fi
	@if scripts/project_checks.sh $(OUT)/bad/listed "selftest-pass selftest-stop" "selftest-stop" > $(OUT)/bad/listed/c.txt; then \
	  echo "error: a listed miss with no FAIL line was taken"; exit 1; fi
	@scripts/project_checks.sh $(OUT)/bad/listed "selftest-pass selftest-fail" "selftest-fail" > $(OUT)/bad/listed/d.txt \
	  || { cat $(OUT)/bad/listed/d.txt; echo "error: a listed miss failed the checks"; exit 1; }
	@grep -h "^FAIL\|^MISS\|^ " $(OUT)/bad/listed/[abcd].txt

listed-misses:
	@echo $(LISTED_MISSES)

selftest-pass:
	@true
selftest-fail:
	@echo "FAIL  stand-in figure 2 (limit 1)"; false
selftest-stop:
	@echo "stopped before judging"; false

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
