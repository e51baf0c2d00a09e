# ============================================================================
# top.mk : synthesis, layout and checks of the top, both revisions
# ============================================================================
#
# Each revision builds in build/top_VARIANT/ with the tile's stage names.
# Both share one netlist, synthesized with the tile as a black box; the
# tiles come in as the views in TILE_VIEWS (abstract and Liberty).
#
#   5_trial_grt.odb  global route of the placed top, before the clock tree,
#                    with the hub's track use
#   6_cts.odb to 9_final.odb, 9_final.gds with the tiles' layout merged,
#   8_eco.odb        threshold-flavour repair on the detailed route's
#                    extracted parasitics, every wire kept,
#   9_final.v and 9_final.spef

top_DESIGN   := llrc_top
top_RTL       = $(sort $(filter-out %/fakeregfile_128x64.v,$(wildcard rtl/common/*.sv rtl/hub/*.sv rtl/tile/*.sv))) \
                rtl/llrc_top.sv
top_BOXES    := llrc_tile
top_PERIOD   := 941
top_SDC      := flow/sdc/llrc_top.func.sdc
top_MODES    := func shift
top_VARIANTS := reva revb
top_THREADS  := 8
# The detailed route runs alone (ROUTE_LOCK below), on fourteen threads:
# R8 A's route took 69 minutes so, against 104 for R10 A's on eight
top_ROUTE_THREADS := 14
TILE_VIEWS   ?= $(BUILD)/tile/views
TILE_GDS     ?= $(BUILD)/tile/9_final.gds

top_FLOW      = flow/top/setup.tcl flow/top/pins.tcl $(FLOW_LIB) $(top_SDC)
top_VIEWS     = $(wildcard $(TILE_VIEWS)/llrc_tile.lef $(TILE_VIEWS)/llrc_tile_*.lib)
TILE_ARCS     = $(foreach corner,slow fast,$(TILE_VIEWS)/llrc_tile_$(corner).arcs $(TILE_VIEWS)/llrc_tile_$(corner).inslew)

# ----------------------------------------------------------------------------
# Synthesis, shared by both revisions
# ----------------------------------------------------------------------------
$(BUILD)/top_reva/1_synth.hash: FORCE
	@$(STAMP) $@ $(top_RTL) flow/synth.tcl flow/lib/views.tcl \
	    --setting PERIOD=$(top_PERIOD) --setting "BOXES=$(top_BOXES)"

$(BUILD)/top_reva/1_synth.v: $(BUILD)/top_reva/1_synth.hash
	@mkdir -p $(BUILD)/top_reva/logs
	@echo "[top] 1_synth"
	@TOP=$(top_DESIGN) NETLIST=$@ REPORT_DIR=$(BUILD)/top_reva/reports PERIOD_PS=$(top_PERIOD) \
	    KEEP_MODULES="" CLOCK_GATE_MIN_WIDTH=0 \
	    RTL_FILES="$(addprefix --blackboxed-module ,$(top_BOXES)) $(top_RTL)" \
	    $(YOSYS) -c flow/synth.tcl > $(BUILD)/top_reva/logs/1_synth.log 2>&1 \
	    || { tail -40 $(BUILD)/top_reva/logs/1_synth.log; exit 1; }
	@# The tiles keep their default parameters, which a netlist reader takes no
	@# value of on a cell instance, so the black boxes lose them
	@perl -0pi -e 's/\b(llrc_tile) #\(.*?\)\s*(u_tile_\d+) \(/$$1 $$2 (/gs' $@
	@awk '/cells$$/ { total = $$1 } / llrc_tile$$/ { tiles = $$1 } \
	    END { printf "[top] hub cells %d (%d in all, %d tiles)\n", total - tiles, total, tiles }' \
	    $(BUILD)/top_reva/reports/synth_stat.txt | tee $(BUILD)/top_reva/reports/synth_hub_cells.txt

$(BUILD)/top_revb/1_synth.v: $(BUILD)/top_reva/1_synth.v
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || cp $< $@

top-synth: $(BUILD)/top_reva/1_synth.v $(BUILD)/top_revb/1_synth.v
.PHONY: top-synth

# ----------------------------------------------------------------------------
# Estimated tile views
# ----------------------------------------------------------------------------
# Abstract from a tile database of the power grid stage or later, with timing
# models whose figures are estimates; for trial runs until make tile-views
# has written the real ones (make TILE_VIEWS=$(TILE_ESTIMATE) top_reva)
TILE_ESTIMATE    := $(BUILD)/top_tile_estimate
TILE_ESTIMATE_DB ?= $(BUILD)/tile/4_gpl.odb

$(TILE_ESTIMATE)/views.hash: FORCE | $(TILE_ESTIMATE_DB)
	@mkdir -p $(TILE_ESTIMATE)
	@$(STAMP) $@ $(TILE_ESTIMATE_DB) flow/top/tile_estimate.tcl flow/lib/views.tcl

$(TILE_ESTIMATE)/llrc_tile.lef: $(TILE_ESTIMATE)/views.hash
	@echo "[top] estimated tile views from $(TILE_ESTIMATE_DB)"
	@TILE_DB=$(TILE_ESTIMATE_DB) TILE_VIEWS=$(TILE_ESTIMATE) \
	    $(OPENROAD) -no_init -no_splash -exit flow/top/tile_estimate.tcl > $(TILE_ESTIMATE)/views.log 2>&1 \
	    || { tail -20 $(TILE_ESTIMATE)/views.log; exit 1; }

top-tile-estimate: $(TILE_ESTIMATE)/llrc_tile.lef
.PHONY: top-tile-estimate

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(call top_stage,VARIANT,STAGE,INPUT,SCRIPT,TARGET[,MORE_INPUTS[,LOCK[,THREADS]]])
#
# A stage given a LOCK waits for it, and runs on THREADS if given. A top's
# detailed route peaks at about 25 GB (run R9): two of them at once outgrow
# the machine's 47 GB, so the two revisions' detailed routes take turns
# while the rest builds side by side.
ROUTE_LOCK = $(BUILD)/.top_route.lock

define top_stage
$(BUILD)/top_$(1)/$(2).hash: $(BUILD)/top_$(1)/$(3) $(TILE_VIEWS)/llrc_tile.lef $(6) FORCE
	@$(STAMP) $$@ $(BUILD)/top_$(1)/$(3) flow/top/$(4) $$(top_FLOW) $$(top_VIEWS) $(6) \
	    --setting THREADS=$(or $(8),$(top_THREADS)) --setting VARIANT=$(1) --setting TILE_VIEWS=$(TILE_VIEWS)

$(BUILD)/top_$(1)/$(2).odb: $(BUILD)/top_$(1)/$(2).hash
	@mkdir -p $(BUILD)/top_$(1)/logs
	@echo "[top_$(1)] $(2)"
	@$(if $(7),flock $(7) )env DESIGN=$(top_DESIGN) BUILD_DIR=$(BUILD)/top_$(1) SDC_FILE=$(top_SDC) \
	    NUM_THREADS=$(or $(8),$(top_THREADS)) VARIANT=$(1) TILE_VIEWS=$(TILE_VIEWS) TILE_GDS=$(TILE_GDS) \
	    $(OPENROAD) -no_init -no_splash -exit flow/top/$(4) > $(BUILD)/top_$(1)/logs/$(2).log 2>&1 \
	    || { tail -40 $(BUILD)/top_$(1)/logs/$(2).log; exit 1; }
	@test -s $$@ || { echo "$$@ was not written"; exit 1; }

top_$(1)-$(5): $(BUILD)/top_$(1)/$(2).odb
.PHONY: top_$(1)-$(5)
endef

define top_variant
$(eval $(call top_stage,$(1),2_floorplan,1_synth.v,floorplan.tcl,floorplan))
$(eval $(call top_stage,$(1),3_pdn,2_floorplan.odb,pdn.tcl,pdn))
$(eval $(call top_stage,$(1),4_gpl,3_pdn.odb,place_global.tcl,gpl))
$(eval $(call top_stage,$(1),5_place,4_gpl.odb,place_detail.tcl,place))
$(eval $(call top_stage,$(1),5_trial_grt,5_place.odb,route_trial.tcl,trial-grt))
$(eval $(call top_stage,$(1),6_cts,5_place.odb,cts.tcl,cts,flow/top/balance.tcl))
$(eval $(call top_stage,$(1),7_grt,6_cts.odb,route_global.tcl,grt,flow/top/router.tcl flow/top/balance.tcl))
$(eval $(call top_stage,$(1),8_route,7_grt.odb,route_detail.tcl,drt,,$(ROUTE_LOCK),$(top_ROUTE_THREADS)))
$(eval $(call top_stage,$(1),8_eco,8_route.odb,eco.tcl,eco,$(TILE_ARCS)))
$(eval $(call top_stage,$(1),9_final,8_eco.odb,final.tcl,final,$(TILE_GDS)))

$(BUILD)/top_$(1)/9_final.gds: $(BUILD)/top_$(1)/9_final.odb

# CI: each mode's SDC on the placed database, then the placement checks
top_$(1)-check-%: $(BUILD)/top_$(1)/4_gpl.odb
	@echo "[top_$(1)] checks, mode $$*"
	@LEVEL=top MODE=$$* CHECK_ODB=4_gpl.odb CHECK_LEGALIZED=0 DESIGN=$(top_DESIGN) BUILD_DIR=$(BUILD)/top_$(1) \
	    SDC_FILE=flow/sdc/$(top_DESIGN).$$*.sdc NUM_THREADS=$(NUM_THREADS) VARIANT=$(1) TILE_VIEWS=$(TILE_VIEWS) \
	    $(OPENROAD) -no_init -no_splash -exit flow/check.tcl > $(BUILD)/top_$(1)/logs/check_$$*.log 2>&1 \
	    || { grep -E "CHECK FAIL|ERROR" $(BUILD)/top_$(1)/logs/check_$$*.log; exit 1; }
	@grep -h "All checks passed" $(BUILD)/top_$(1)/logs/check_$$*.log

top_$(1): top_$(1)-final
.PHONY: top_$(1)
endef

$(foreach variant,$(top_VARIANTS),$(eval $(call top_variant,$(variant))))

# ----------------------------------------------------------------------------
# Floorplan targets of the placed top
# ----------------------------------------------------------------------------
# Revision B is held to revision A's pins as well as to its own floorplan
top-floorplan-check: $(BUILD)/top_reva/5_place.odb $(BUILD)/top_revb/5_place.odb
	$(OPENROAD) -python -exit scripts/check_top_floorplan.py --setup flow/top/setup.tcl $(BUILD)/top_reva/5_place.odb
	$(OPENROAD) -python -exit scripts/check_top_floorplan.py --setup flow/top/setup.tcl \
	    --reference $(BUILD)/top_reva/5_place.odb $(BUILD)/top_revb/5_place.odb

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# Synthesis, the early sign-off run on the netlist, and revision A's floorplan
# with its power grid, held to the floorplan targets.
#
# The early run takes the tile as a black box without views. With a timing
# model it would fail the exceptions on scan_out, which no path reaches
# before the chains are stitched after placement. The floorplan is laid out
# against TILE_VIEWS where they exist, else against the estimated views, in
# a folder of CI's own so that neither enters the layout stages above.
TOP_CI        := $(BUILD)/top_ci
CI_TILE_VIEWS  = $(if $(wildcard $(TILE_VIEWS)/llrc_tile.lef),$(TILE_VIEWS),$(TILE_ESTIMATE))

ci-top: $(BUILD)/top_reva/1_synth.v $(CI_TILE_VIEWS)/llrc_tile.lef
	@echo "[top] early sign-off run on the netlist"
	@mkdir -p $(BUILD)/top_reva/logs
	@signoff run signoff/llrc_top.toml --early $(BUILD)/top_reva/1_synth.v --out $(BUILD)/signoff_early_top \
	    -D tile_views=$(TOP_CI)/no_views -D tile_model=$(CI_TILE_MODEL) -j $(NUM_THREADS) > $(BUILD)/top_reva/logs/signoff_early.log 2>&1 \
	    || { tail -30 $(BUILD)/top_reva/logs/signoff_early.log; exit 1; }
	@tail -1 $(BUILD)/top_reva/logs/signoff_early.log
	@mkdir -p $(TOP_CI)/logs
	@cp $(BUILD)/top_reva/1_synth.v $(TOP_CI)/1_synth.v
	@for stage in 2_floorplan:floorplan 3_pdn:pdn; do \
	    echo "[top_ci] $${stage%%:*}"; \
	    DESIGN=$(top_DESIGN) BUILD_DIR=$(TOP_CI) SDC_FILE=$(top_SDC) NUM_THREADS=$(NUM_THREADS) \
	        VARIANT=reva TILE_VIEWS=$(CI_TILE_VIEWS) \
	        $(OPENROAD) -no_init -no_splash -exit flow/top/$${stage#*:}.tcl > $(TOP_CI)/logs/$${stage%%:*}.log 2>&1 \
	        || { tail -40 $(TOP_CI)/logs/$${stage%%:*}.log; exit 1; }; \
	done
	$(OPENROAD) -python -exit scripts/check_top_floorplan.py --setup flow/top/setup.tcl $(TOP_CI)/3_pdn.odb

.PHONY: top-floorplan-check ci-top
