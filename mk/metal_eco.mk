# ---------------------------------------------------------------------------
# metal_eco.mk: metal-only ECO on spare cells, and its sign-off
# ---------------------------------------------------------------------------
# Included by the Makefile, whose variables (OUT, STAMP, TIME, YOSYS,
# OR_COMMON, PLATFORM) it uses.

ECO_BASE     ?= $(OUT)/final.odb
ECO_PATCH    ?= eco/rehearsal.patch
ECO_OUT      ?= build/metal_eco
ECO_THREADS  ?= 4
ECO_OPENROAD := openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_STAMPS   := $(ECO_OUT)/stamps
ECO_LOGS     := $(ECO_OUT)/logs

ECO_RTL_PATCHES := $(sort $(wildcard eco/*.diff))
ECO_SCRIPTS     := flow/metal_eco.sh flow/metal_eco.tcl flow/eco_util.tcl flow/eco_route.tcl flow/eco_unroute.tcl \
                   flow/eco_drc.tcl flow/eco_pins.tcl flow/finish.tcl scripts/stream_gds.sh

# Sign-off of the ECO: SIGNOFF_ECO_FLAGS=--out DIR keeps a trial's reports
# apart from build/signoff.
SIGNOFF_ECO_FLAGS ?=

.PHONY: metal-eco metal-eco-synth eco-rehearsal signoff-eco

metal-eco: $(ECO_OUT)/synth.v $(ECO_OUT)/final.gds

# ---------------------------------------------------------------------------
# Rehearsal patch
# ---------------------------------------------------------------------------
# Written on request only: the patch is committed, and a later database
# would choose other spares.
eco-rehearsal: $(ECO_BASE)
	@mkdir -p $(ECO_LOGS)
	ECO_BASE=$(ECO_BASE) ECO_PATCH=eco/rehearsal.patch $(TIME) $(ECO_OPENROAD) scripts/eco_rehearsal.tcl \
	  > $(ECO_LOGS)/eco_rehearsal.log 2>&1 || { grep -E "ERROR|Error" $(ECO_LOGS)/eco_rehearsal.log; exit 1; }
	@grep -E "FLW-023[56]" $(ECO_LOGS)/eco_rehearsal.log

# ---------------------------------------------------------------------------
# Resynthesized netlist
# ---------------------------------------------------------------------------
# The RTL is copied under $(ECO_OUT)/src, the patches eco/*.diff (paths from
# the repository's root, as git diff writes them) are applied there, and
# synthesis reads a copy of the design description that names the copies.
metal-eco-synth: $(ECO_OUT)/synth.v

$(ECO_STAMPS)/synth: FORCE $(PLATFORM)
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL) $(ECO_RTL_PATCHES) flow/synth.tcl flow/abc.script $(SETUP) $(PLATFORM)

$(ECO_OUT)/synth.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_LOGS)
	rm -rf $(ECO_OUT)/src
	mkdir -p $(ECO_OUT)/src
	cp --parents $(RTL) $(ECO_OUT)/src
	for diff in $(ECO_RTL_PATCHES); do patch -p1 -d $(ECO_OUT)/src < $$diff || exit 1; done
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + "/" + path for path in design["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(DESIGN_JSON) $(ECO_OUT)/src $(ECO_OUT)/design.json
	OUT=$(ECO_OUT) DESIGN_JSON=$(ECO_OUT)/design.json $(TIME) $(YOSYS) -c flow/synth.tcl > $(ECO_LOGS)/synth.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	@tail -1 $(ECO_LOGS)/synth.log
	@grep -E "cells$$|Chip area" $(ECO_OUT)/reports/synth_stat.txt

# ---------------------------------------------------------------------------
# Patch, routing and final views
# ---------------------------------------------------------------------------
$(ECO_STAMPS)/metal_eco: FORCE $(PLATFORM)
	@$(STAMP) $@ $(ECO_BASE) $(dir $(ECO_BASE))scan_chains.txt $(ECO_PATCH) $(ECO_SCRIPTS) flow/port_nets.tcl $(OR_COMMON)

$(ECO_OUT)/final.gds: $(ECO_STAMPS)/metal_eco
	@mkdir -p $(ECO_LOGS)
	ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_PATCH) ECO_OUT=$(ECO_OUT) ECO_THREADS=$(ECO_THREADS) \
	  $(TIME) flow/metal_eco.sh "$(ECO_OPENROAD)"
	@ls -l $@

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
signoff-eco: $(ECO_OUT)/synth.v $(ECO_OUT)/final.gds
	@mkdir -p $(ECO_OUT)/signoff_logs
	signoff run signoff/auction_scheduler_eco.toml -D eco_out=$(ECO_OUT) -D start=$(ECO_BASE) $(SIGNOFF_ECO_FLAGS) \
	  > $(ECO_OUT)/signoff_logs/signoff.log 2>&1; \
	  status=$$?; echo "signoff: $$(tail -1 $(ECO_OUT)/signoff_logs/signoff.log)"; exit $$status
