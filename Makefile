# ============================================================================
# Makefile : synthesis, layout and checks of the tile and the top
# ============================================================================
#
# Each level builds in build/LEVEL/ and saves one database a stage:
#
#   1_synth.v       Yosys netlist
#   2_floorplan.odb outline, macros, scan flops, taps and pins
#   3_pdn.odb       power grid
#   4_gpl.odb       port buffers, global placement, scan chains, electrical repair
#   5_place.odb     setup repair and detailed placement
#   6_cts.odb       clock tree, macro clocks, setup and hold repair
#   7_grt.odb       global route and repair
#   8_route.odb     detailed route
#   9_final.odb     fill, with 9_final.gds beside it
#   10_eco.odb      ECO round on the final database
#   views/          tile abstract, netlist and timing models (make tile-views)
#
# A stage reruns when the content of its inputs or settings changes, never
# on a date alone: each database depends on a stamp (STAGE.hash) that
# flow/stamp.py rewrites only when the inputs' hashes differ.

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS  ?= 4
PYTHON       ?= python3
OPENROAD     ?= openroad
YOSYS        ?= yosys
BUILD        ?= build

export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

STAMP        := $(PYTHON) flow/stamp.py
FLOW_LIB     := $(sort $(filter-out flow/lib/checks.tcl,$(wildcard flow/lib/*.tcl)))

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
tile_DESIGN  := llrc_tile
tile_RTL      = $(sort $(filter-out %/fakeregfile_128x64.v,$(wildcard rtl/common/*.sv rtl/tile/*.sv)))
tile_HEADER  := rtl/tile/llrc_tile.sv
tile_KEEP    := llrc_demap* llrc_stream* llrc_fifo* llrc_bank*
tile_PERIOD  := 941
tile_SDC     := flow/sdc/llrc_tile.func.sdc
tile_MODES   := func shift
tile_GATE    ?= 0
tile_THREADS := 6

LEVELS       := tile

# ----------------------------------------------------------------------------
# Stage template
# ----------------------------------------------------------------------------
# $(call stage,LEVEL,STAGE,INPUT,SCRIPT)
define stage
$(BUILD)/$(1)/$(2).hash: $(BUILD)/$(1)/$(3) FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/$(3) flow/$(1)/$(4) flow/$(1)/setup.tcl $(FLOW_LIB) $$($(1)_SDC) \
	    --setting THREADS=$($(1)_THREADS)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "[$(1)] $(2)"
	@DESIGN=$$($(1)_DESIGN) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$($(1)_SDC) NUM_THREADS=$($(1)_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit flow/$(1)/$(4) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@test -s $$@ || { echo "$$@ was not written"; exit 1; }

$(1)-$(5): $(BUILD)/$(1)/$(2).odb
.PHONY: $(1)-$(5)
endef

define level
$(BUILD)/$(1)/1_synth.hash: FORCE
	@$(STAMP) $$@ $$($(1)_RTL) flow/synth.tcl flow/lib/views.tcl \
	    --setting "KEEP=$$($(1)_KEEP)" --setting PERIOD=$$($(1)_PERIOD) --setting GATE=$$($(1)_GATE)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.hash
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "[$(1)] 1_synth"
	@TOP=$$($(1)_DESIGN) NETLIST=$$@ REPORT_DIR=$(BUILD)/$(1)/reports PERIOD_PS=$$($(1)_PERIOD) \
	    KEEP_MODULES="$$($(1)_KEEP)" CLOCK_GATE_MIN_WIDTH=$$($(1)_GATE) RTL_FILES="$$($(1)_RTL)" \
	    $(YOSYS) -c flow/synth.tcl > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }

$(1)-synth: $(BUILD)/$(1)/1_synth.v
.PHONY: $(1)-synth

$(eval $(call stage,$(1),2_floorplan,1_synth.v,floorplan.tcl,floorplan))
$(eval $(call stage,$(1),3_pdn,2_floorplan.odb,pdn.tcl,pdn))
$(eval $(call stage,$(1),4_gpl,3_pdn.odb,place_global.tcl,gpl))
$(eval $(call stage,$(1),5_place,4_gpl.odb,place_detail.tcl,place))
$(eval $(call stage,$(1),6_cts,5_place.odb,cts.tcl,cts))
$(eval $(call stage,$(1),7_grt,6_cts.odb,route_global.tcl,grt))
$(eval $(call stage,$(1),8_route,7_grt.odb,route_detail.tcl,drt))
$(eval $(call stage,$(1),9_final,8_route.odb,final.tcl,final))
$(eval $(call stage,$(1),10_eco,9_final.odb,eco.tcl,eco))

$(BUILD)/$(1)/9_final.gds: $(BUILD)/$(1)/9_final.odb

$(1): $(1)-final
.PHONY: $(1)

# CI: each mode's SDC on the placed database, then the placement checks
$(1)-check-%: $(BUILD)/$(1)/4_gpl.odb
	@echo "[$(1)] checks, mode $$*"
	@LEVEL=$(1) MODE=$$* CHECK_ODB=4_gpl.odb CHECK_LEGALIZED=0 DESIGN=$$($(1)_DESIGN) BUILD_DIR=$(BUILD)/$(1) \
	    SDC_FILE=flow/sdc/$$($(1)_DESIGN).$$*.sdc NUM_THREADS=$(NUM_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit flow/check.tcl > $(BUILD)/$(1)/logs/check_$$*.log 2>&1 \
	    || { grep -E "CHECK FAIL|ERROR" $(BUILD)/$(1)/logs/check_$$*.log; exit 1; }
	@grep -h "All checks passed" $(BUILD)/$(1)/logs/check_$$*.log

# Slow-corner setup of a database as signed off, e.g. make tile-timing-4_gpl
$(1)-timing-%: $(BUILD)/$(1)/%.odb
	@TIMING_ODB=$$* DESIGN=$$($(1)_DESIGN) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$($(1)_SDC) NUM_THREADS=$(NUM_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit flow/$(1)/report_timing.tcl > $(BUILD)/$(1)/logs/timing_$$*.log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/logs/timing_$$*.log; exit 1; }
	@cat $(BUILD)/$(1)/reports/$$*.timing.summary.txt

ci-$(1): $$(addprefix $(1)-check-,$$($(1)_MODES))
.PHONY: ci-$(1)
endef

$(foreach name,$(LEVELS),$(eval $(call level,$(name))))

# ----------------------------------------------------------------------------
# Tile views for the top
# ----------------------------------------------------------------------------
# Abstract, netlist and one timing model a corner, each corner in a session
# of its own
TILE_CORNERS := slow typical fast

$(BUILD)/tile/views.hash: $(BUILD)/tile/9_final.odb FORCE
	@$(STAMP) $@ $< flow/tile/views.tcl flow/tile/setup.tcl $(FLOW_LIB) $(tile_SDC)

$(BUILD)/tile/views/llrc_tile_%.lib: $(BUILD)/tile/views.hash
	@mkdir -p $(BUILD)/tile/views
	@echo "[tile] views, $*"
	@VIEW_CORNER=$* DESIGN=$(tile_DESIGN) BUILD_DIR=$(BUILD)/tile SDC_FILE=$(tile_SDC) NUM_THREADS=$(tile_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit flow/tile/views.tcl > $(BUILD)/tile/logs/views_$*.log 2>&1 \
	    || { tail -40 $(BUILD)/tile/logs/views_$*.log; exit 1; }

$(BUILD)/tile/views/llrc_tile.lef: $(BUILD)/tile/views/llrc_tile_typical.lib

# The netlist without physical-only cells, the tile's model in the top's
# gate-level simulation
$(BUILD)/tile/views/llrc_tile_sim.v: $(BUILD)/tile/views/llrc_tile_typical.lib scripts/sim_netlist.py
	@$(PYTHON) scripts/sim_netlist.py $(BUILD)/tile/views/llrc_tile.v $@

# Early and late clock-to-output delays, and each input's setup slack against
# its slew, for the top's repair across the tile edge, which the model's one
# arc a pin cannot give
TILE_ARC_CORNERS := slow fast

$(BUILD)/tile/arcs.hash: $(BUILD)/tile/views.hash FORCE
	@$(STAMP) $@ $(BUILD)/tile/9_final.odb flow/tile/edge_arcs.tcl flow/tile/setup.tcl $(FLOW_LIB) \
	    $(foreach corner,$(TILE_ARC_CORNERS),$(BUILD)/tile/views/llrc_tile_$(corner).spef) \
	    $(BUILD)/tile/views/llrc_tile_views.sdc

$(BUILD)/tile/views/llrc_tile_%.arcs: $(BUILD)/tile/arcs.hash $(BUILD)/tile/views/llrc_tile_%.lib
	@echo "[tile] edge arcs, $*"
	@VIEW_CORNER=$* DESIGN=$(tile_DESIGN) BUILD_DIR=$(BUILD)/tile SDC_FILE=$(tile_SDC) NUM_THREADS=$(tile_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit flow/tile/edge_arcs.tcl > $(BUILD)/tile/logs/arcs_$*.log 2>&1 \
	    || { tail -40 $(BUILD)/tile/logs/arcs_$*.log; exit 1; }

# The same session writes the input table
$(BUILD)/tile/views/llrc_tile_%.inslew: $(BUILD)/tile/views/llrc_tile_%.arcs
	@test -s $@ || { echo "$@ was not written"; exit 1; }

tile-views: $(foreach corner,$(TILE_CORNERS),$(BUILD)/tile/views/llrc_tile_$(corner).lib) $(BUILD)/tile/views/llrc_tile.lef \
    $(BUILD)/tile/views/llrc_tile_sim.v \
    $(foreach corner,$(TILE_ARC_CORNERS),$(BUILD)/tile/views/llrc_tile_$(corner).arcs $(BUILD)/tile/views/llrc_tile_$(corner).inslew)
.PHONY: tile-views

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed tile
# ----------------------------------------------------------------------------
floorplan-check: $(BUILD)/tile/4_gpl.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py --rtl $(tile_HEADER) \
	    --setup flow/tile/setup.tcl $<

ci-tile: floorplan-check

# ----------------------------------------------------------------------------
# Scan shift simulation of the final tile
# ----------------------------------------------------------------------------
scan-check-tile: $(BUILD)/tile/9_final.odb
	$(PYTHON) scripts/scan_shift.py $(BUILD)/tile/9_final.v --top llrc_tile --build $(BUILD)/scan/tile

# ----------------------------------------------------------------------------
# Throughput over a spread of 64QAM grants
# ----------------------------------------------------------------------------
# A measurement, not part of sign-off or CI. The testbench is built with the
# options of the sign-off bench check and runs the named grants and
# SWEEP_GRANTS random ones drawn from SWEEP_SEED. The table goes to
# $(SWEEP_OUT)/sweep.txt and the whole log to sweep.log, and is kept even
# when a grant fails its data check, which then ends the run.
VERILATOR    ?= verilator
SWEEP_SEED   ?= 1
SWEEP_GRANTS ?= 40
SWEEP_OUT     = $(BUILD)/throughput
BENCH_RTL     = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

$(SWEEP_OUT)/obj/bench: design.json $(wildcard rtl/*.sv rtl/*/*.sv rtl/*/*.v tb/*.sv tb/*.svh)
	@mkdir -p $(SWEEP_OUT)
	@echo "[throughput] build"
	@$(VERILATOR) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(SWEEP_OUT)/obj --cc --main --exe \
	    --prefix Vbench --top-module llrc_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
	    --output-split-cfuncs 1000 -Itb -Irtl/common -Irtl/tile -Irtl/hub -Irtl -I. \
	    rtl/common/fakeregfile_128x64.v tb/icg_model.sv $(BENCH_RTL) tb/llrc_tb.sv \
	    > $(SWEEP_OUT)/build.log 2>&1 || { tail -20 $(SWEEP_OUT)/build.log; exit 1; }
	@$(MAKE) -s -C $(SWEEP_OUT)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	    >> $(SWEEP_OUT)/build.log 2>&1 || { tail -20 $(SWEEP_OUT)/build.log; exit 1; }

throughput-sweep: $(SWEEP_OUT)/obj/bench
	@echo "[throughput] seed $(SWEEP_SEED), $(SWEEP_GRANTS) random grants"
	@$< +verilator+seed+1 +test=throughput +seed=$(SWEEP_SEED) +grants=$(SWEEP_GRANTS) \
	    +watchdog_us=100000 +period_ns=0.941 > $(SWEEP_OUT)/sweep.log 2>&1; \
	grep -E "^(GRANT|SWEEP)" $(SWEEP_OUT)/sweep.log > $(SWEEP_OUT)/sweep.txt; \
	cat $(SWEEP_OUT)/sweep.txt; \
	grep -q "^BENCH PASS" $(SWEEP_OUT)/sweep.log || { grep -E "^ERROR" $(SWEEP_OUT)/sweep.log; exit 1; }

.PHONY: throughput-sweep

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
include flow/top/top.mk
include flow/checks.mk

# Scan shift simulation of a final top, with the tile netlist under it
scan-check-top_%: $(BUILD)/top_%/9_final.odb
	$(PYTHON) scripts/scan_shift.py $(BUILD)/top_$*/9_final.v --top llrc_top \
	    --block $(TILE_VIEWS)/llrc_tile.v --build $(BUILD)/scan/top_$* --timeout 5400

# The committed supply sources of each revision must be its bump list's
top-power-sources-%: $(BUILD)/top_%/3_pdn.odb
	@mkdir -p $(BUILD)/top_$*/reports
	@$(PYTHON) scripts/bump_sources.py $(BUILD)/top_$*/reports/3_pdn.bumps --variant $* \
	    --out $(BUILD)/top_$*/reports/power.toml
	@cmp -s $(BUILD)/top_$*/reports/power.toml signoff/llrc_top.$*.power.toml \
	    || { echo "signoff/llrc_top.$*.power.toml differs from the bumps of $(BUILD)/top_$*/3_pdn.odb"; exit 1; }

.PHONY: scan-check-tile

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Sign-off groups run on every landing, with line and branch coverage, and
# mutants since the testbench passes. CI_MUTANTS=0 leaves the mutants out for
# a quick local run.
SIGNOFF      ?= signoff
CI_CHECKS    := lock,design,bench,coverage
CI_TILE_MODEL := rtl/tile/llrc_tile.sv
CI_MUTANTS   ?= 1
CI_THREADS   ?= 8
comma        := ,
ci_only       = $(CI_CHECKS)$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

# Every step runs even after one fails, so that one landing shows every
# miss.
ci:
	@failed=""; \
	$(SIGNOFF) run signoff/llrc_top.toml --only $(ci_only) --out $(BUILD)/signoff_ci_top -D tile_model=$(CI_TILE_MODEL) || failed="$$failed top-signoff"; \
	$(SIGNOFF) run signoff/llrc_tile.toml --only $(ci_only) --out $(BUILD)/signoff_ci_tile || failed="$$failed tile-signoff"; \
	$(MAKE) --no-print-directory ci-tile NUM_THREADS=$(CI_THREADS) || failed="$$failed ci-tile"; \
	$(SIGNOFF) run signoff/llrc_tile.toml --early $(BUILD)/tile/4_gpl.odb --out $(BUILD)/signoff_early_tile \
	    || failed="$$failed tile-early"; \
	$(MAKE) --no-print-directory ci-top NUM_THREADS=$(CI_THREADS) || failed="$$failed ci-top"; \
	$(PYTHON) scripts/xcheck.py --build $(BUILD)/xcheck || failed="$$failed xcheck"; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from its RTL to GDS, then the sign-off runs, recorded in
# runs/signoff.csv, and the project's own checks. Each step runs even after
# one fails, so that one run shows every miss.
#
# The two revisions build side by side, eight threads each. The tile's
# sign-off run and the project's own checks come first, side by side: the
# top's runs take the tile's power and verdict from it. The two top runs
# then run one after the other, on every thread: beside the own checks the
# machine's memory ran out and the kernel stopped one of their router
# checks (run S6), and side by side it stopped one of them (run S16). The
# drop check ir-spread follows, as it reads the top runs' instance powers.
# Each step has its log in $(SIGNOFF_LOGS).
SIGNOFF_THREADS ?= 7
TOP_SIGNOFF_THREADS ?= 14
OWN_THREADS     ?= 3
SIGNOFF_LOGS     = $(BUILD)/signoff/logs
OWN_CHECKS      ?= scan-check-tile scan-check-top_reva scan-check-top_revb \
                   top-power-sources-reva top-power-sources-revb \
                   check-targets flat-timing xcheck-netlists
LAST_CHECKS     ?= ir-spread

signoff:
	$(MAKE) --no-print-directory tile-final tile-views
	$(MAKE) --no-print-directory -j2 top_reva-final top_revb-final
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*; \
	run() { name=$$1; shift; "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$name.status; }; \
	run llrc_tile $(SIGNOFF) run signoff/llrc_tile.toml --record -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/llrc_tile & \
	for check in $(OWN_CHECKS); do \
	    run $$check $(MAKE) --no-print-directory $$check NUM_THREADS=$(OWN_THREADS) & \
	done; \
	wait; \
	for variant in reva revb; do \
	    run llrc_top-$$variant $(SIGNOFF) run signoff/llrc_top.toml -D variant=$$variant --record \
	        -j $(TOP_SIGNOFF_THREADS) --out $(BUILD)/signoff/llrc_top-$$variant; \
	done; \
	for check in $(LAST_CHECKS); do \
	    run $$check $(MAKE) --no-print-directory $$check NUM_THREADS=$(OWN_THREADS); \
	done; \
	failed=""; \
	for name in llrc_tile llrc_top-reva llrc_top-revb $(OWN_CHECKS) $(LAST_CHECKS); do \
	    echo "[$$name] $$(tail -1 $(SIGNOFF_LOGS)/$$name.log)"; \
	    [ "$$(cat $(SIGNOFF_LOGS)/$$name.status)" = 0 ] || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF RUN FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF RUN PASS"

FORCE:
.PHONY: FORCE floorplan-check ci signoff
