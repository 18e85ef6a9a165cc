# ============================================================================
# Makefile - synthesis, physical stages and checks of both levels
# ============================================================================

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

THREADS   := 8
OPENROAD  := openroad -no_init -no_splash -threads $(THREADS) -exit
GUI       := env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui
STAGE     := flow/stage.sh

COMMON_TCL    := flow/common.tcl flow/scan_chains.tcl
CHANNEL_RTL   := rtl/channel/channel_pkg.sv \
                 $(sort $(filter-out %/channel_pkg.sv,$(wildcard rtl/channel/*.sv))) \
                 $(sort $(wildcard rtl/common/*.sv))
TOP_RTL       := $(CHANNEL_RTL) $(sort $(wildcard rtl/top/*.sv))
CHANNEL_VIEWS := build/channel/abstract

.PHONY: all channel cell_search
all: channel cell_search
channel: channel-final
cell_search: cell_search-place

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: synth-channel synth-cell_search

synth-channel:
	$(STAGE) build/channel/synth/1_synth.v $(CHANNEL_RTL) flow/channel/config.mk \
	    constraints/channel_func.sdc flow/synth.sh -- flow/synth.sh channel

synth-cell_search:
	$(STAGE) build/cell_search/synth/1_synth.v $(TOP_RTL) flow/cell_search/config.mk \
	    constraints/cell_search_func.sdc flow/synth.sh -- flow/synth.sh cell_search

# ============================================================================
# Physical stages, one rule set for each level
# ============================================================================

# $(1): level, $(2): extra inputs of every stage (views of hardened blocks)
define physical_stages

LEVEL_TCL_$(1) := $(COMMON_TCL) flow/$(1)/settings.tcl $(wildcard constraints/$(1)_*.sdc) $(2)

.PHONY: $(1)-floorplan $(1)-scan $(1)-pdn $(1)-place $(1)-timing $(1)-image $(1)-check

$(1)-floorplan: synth-$(1)
	FLOW_LEVEL=$(1) $(STAGE) build/$(1)/floorplan.odb build/$(1)/synth/1_synth.v $$(LEVEL_TCL_$(1)) \
	    flow/$(1)/floorplan.tcl -- $(OPENROAD) flow/$(1)/floorplan.tcl

$(1)-scan: $(1)-floorplan
	FLOW_LEVEL=$(1) $(STAGE) build/$(1)/scan.odb build/$(1)/floorplan.odb $$(LEVEL_TCL_$(1)) \
	    flow/scan.tcl -- $(OPENROAD) flow/scan.tcl

$(1)-pdn: $(1)-scan
	FLOW_LEVEL=$(1) $(STAGE) build/$(1)/pdn.odb build/$(1)/scan.odb $$(LEVEL_TCL_$(1)) \
	    flow/$(1)/pdn.tcl -- $(OPENROAD) flow/$(1)/pdn.tcl

$(1)-place: $(1)-pdn
	FLOW_LEVEL=$(1) $(STAGE) build/$(1)/place.odb build/$(1)/pdn.odb $$(LEVEL_TCL_$(1)) \
	    flow/place.tcl -- $(OPENROAD) flow/place.tcl
	$(MAKE) $(1)-timing $(1)-image

$(1)-timing:
	for mode in func shift; do \
	    FLOW_LEVEL=$(1) FLOW_MODE=$$$$mode $(STAGE) build/$(1)/place_timing_$$$$mode.txt \
	        build/$(1)/place.odb $$(LEVEL_TCL_$(1)) flow/timing.tcl -- $(OPENROAD) flow/timing.tcl || exit 1; \
	done

$(1)-image:
	FLOW_LEVEL=$(1) FLOW_STAGE=place $(STAGE) build/$(1)/place.png build/$(1)/place.odb \
	    flow/image.tcl -- $(GUI) flow/image.tcl

# The placed database against the floorplan and scan targets, its cells
# grown by the allowance for the clock tree and repair
$(1)-check:
	mkdir -p build/$(1)
	FLOW_LEVEL=$(1) FLOW_CHECK_GROWTH=$$(PLACE_GROWTH) $(OPENROAD) flow/check_floorplan.tcl \
	    | tee build/$(1)/check_floorplan.txt; exit $$$${PIPESTATUS[0]}

endef

$(eval $(call physical_stages,channel,))
$(eval $(call physical_stages,cell_search,$(CHANNEL_VIEWS)/channel.lef $(foreach corner,slow typ fast,$(CHANNEL_VIEWS)/channel_$(corner).lib)))

# The top reads the placed partition through its abstract
cell_search-floorplan: channel-views

# ============================================================================
# Placement to GDS, one rule set for each level
# ============================================================================

CHANNEL_FINAL := build/channel/final/channel

# $(1): level, $(2): clock tree script, $(3): its extra inputs,
# $(4): extra inputs of the GDS, $(5): stage that the final database takes
# (fill, or eco where the level has an ECO on its routed database)
define routing_stages

ROUTE_TCL_$(1) := $$(LEVEL_TCL_$(1)) flow/routing.tcl flow/$(1)/routing_settings.tcl

.PHONY: $(1)-cts $(1)-repair $(1)-grt $(1)-route $(1)-fill $(1)-final $(1)-gds \
        $(1)-route-timing $(1)-route-image

$(1)-cts: $(1)-place
	FLOW_LEVEL=$(1) $(STAGE) build/$(1)/cts.odb build/$(1)/place.odb $$(ROUTE_TCL_$(1)) $(3) \
	    $(2) -- $(OPENROAD) $(2)

# One mode and corner a session, in the order of the settings' repair_steps
$(1)-repair: $(1)-cts
	FLOW_LEVEL=$(1) FLOW_MODE=func FLOW_CORNER=slow $(STAGE) build/$(1)/repair_func_slow.odb \
	    build/$(1)/cts.odb $$(ROUTE_TCL_$(1)) flow/repair.tcl -- $(OPENROAD) flow/repair.tcl
	FLOW_LEVEL=$(1) FLOW_MODE=func FLOW_CORNER=fast $(STAGE) build/$(1)/repair_func_fast.odb \
	    build/$(1)/repair_func_slow.odb $$(ROUTE_TCL_$(1)) flow/repair.tcl -- $(OPENROAD) flow/repair.tcl
	FLOW_LEVEL=$(1) FLOW_MODE=shift FLOW_CORNER=slow $(STAGE) build/$(1)/repair_shift_slow.odb \
	    build/$(1)/repair_func_fast.odb $$(ROUTE_TCL_$(1)) flow/repair.tcl -- $(OPENROAD) flow/repair.tcl
	FLOW_LEVEL=$(1) FLOW_MODE=shift FLOW_CORNER=fast $(STAGE) build/$(1)/repair.odb \
	    build/$(1)/repair_shift_slow.odb $$(ROUTE_TCL_$(1)) flow/repair.tcl -- $(OPENROAD) flow/repair.tcl

$(1)-grt: $(1)-repair
	FLOW_LEVEL=$(1) $(STAGE) build/$(1)/grt.odb build/$(1)/repair.odb $$(ROUTE_TCL_$(1)) \
	    flow/global_route.tcl -- $(OPENROAD) flow/global_route.tcl

$(1)-route: $(1)-grt
	FLOW_LEVEL=$(1) $(STAGE) build/$(1)/route.odb build/$(1)/grt.odb $$(ROUTE_TCL_$(1)) \
	    flow/detail_route.tcl -- $(OPENROAD) flow/detail_route.tcl

$(1)-fill: $(1)-route
	FLOW_LEVEL=$(1) $(STAGE) build/$(1)/fill.odb build/$(1)/route.odb $$(ROUTE_TCL_$(1)) \
	    flow/fill.tcl -- $(OPENROAD) flow/fill.tcl

$(1)-final: $(1)-$(5)
	FLOW_LEVEL=$(1) FLOW_SOURCE=$(5) $(STAGE) build/$(1)/final/$(1).odb build/$(1)/$(5).odb $$(ROUTE_TCL_$(1)) \
	    flow/final.tcl -- $(OPENROAD) flow/final.tcl
	$(MAKE) $(1)-gds $(1)-route-timing $(1)-route-image

$(1)-gds:
	$(STAGE) build/$(1)/final/$(1).gds build/$(1)/final/$(1).def flow/gds.sh flow/$(1)/settings.tcl $(4) \
	    -- flow/gds.sh $(1)

# Extracted timing of the final database, one corner a session
$(1)-route-timing:
	for corner in slow typ fast; do \
	    FLOW_LEVEL=$(1) FLOW_STAGE=final/$(1) FLOW_CORNER=$$$$corner $(STAGE) \
	        build/$(1)/$(1)_$$$${corner}_setup.txt build/$(1)/final/$(1).odb $$(ROUTE_TCL_$(1)) \
	        flow/extracted.tcl flow/stage_timing.tcl -- $(OPENROAD) flow/stage_timing.tcl || exit 1; \
	done

$(1)-route-image:
	FLOW_LEVEL=$(1) FLOW_STAGE=final/$(1) $(STAGE) build/$(1)/final/$(1).png build/$(1)/final/$(1).odb \
	    flow/image.tcl -- $(GUI) flow/image.tcl

endef

$(eval $(call routing_stages,channel,flow/cts.tcl,,,eco))
# The top's final database comes from its last balance session, or with
# TOP_FINAL_SOURCE=eco_antenna from the antenna ECO below
TOP_FINAL_SOURCE ?= eco_scan
$(eval $(call routing_stages,cell_search,flow/cell_search/cts.tcl,build/channel/channel_slow_clock_arrivals.txt,$(CHANNEL_VIEWS)/channel.lef $(CHANNEL_FINAL).gds,$(TOP_FINAL_SOURCE)))

# Hold on the routed partition, one session a corner, each after an
# extraction of its source database: $(1) source stage, $(2) target stage,
# $(3) corner
define channel_eco_session
FLOW_LEVEL=channel FLOW_CORNER=$(3) FLOW_DATABASE=build/channel/$(1).odb \
	    FLOW_OUTPUT_DIR=build/channel/eco_spef_$(1) $(STAGE) build/channel/eco_spef_$(1)/channel_$(3).spef \
	    build/channel/$(1).odb $(LEVEL_TCL_channel) flow/write_spef.tcl -- $(OPENROAD) flow/write_spef.tcl
	FLOW_LEVEL=channel FLOW_CORNER=$(3) FLOW_SOURCE=$(1) FLOW_TARGET=$(2) $(STAGE) build/channel/$(2).odb \
	    build/channel/$(1).odb build/channel/eco_spef_$(1)/channel_$(3).spef $(ROUTE_TCL_channel) \
	    flow/channel/eco.tcl -- $(OPENROAD) flow/channel/eco.tcl
endef

.PHONY: channel-eco
channel-eco: channel-fill
	$(call channel_eco_session,fill,eco_slow,slow)
	$(call channel_eco_session,eco_slow,eco,fast)

# ECO on the routed top: the tree builder's cloned clock mux
# One ECO session a corner on the routed top, each after an extraction of
# its source database: $(1) source stage, $(2) target stage, $(3) corner,
# $(4) mode (func when empty)
define eco_session
FLOW_LEVEL=cell_search FLOW_CORNER=$(3) FLOW_DATABASE=build/cell_search/$(1).odb \
	    FLOW_OUTPUT_DIR=build/cell_search/eco_spef_$(1) $(STAGE) build/cell_search/eco_spef_$(1)/cell_search_$(3).spef \
	    build/cell_search/$(1).odb $(LEVEL_TCL_cell_search) flow/write_spef.tcl -- $(OPENROAD) flow/write_spef.tcl
	FLOW_LEVEL=cell_search FLOW_CORNER=$(3) FLOW_MODE=$(if $(4),$(4),func) FLOW_SOURCE=$(1) FLOW_TARGET=$(2) $(STAGE) build/cell_search/$(2).odb \
	    build/cell_search/$(1).odb build/cell_search/eco_spef_$(1)/cell_search_$(3).spef $(ROUTE_TCL_cell_search) \
	    flow/extracted.tcl flow/cell_search/eco.tcl -- $(OPENROAD) flow/cell_search/eco.tcl
endef

.PHONY: cell_search-eco cell_search-eco_shift
cell_search-eco: cell_search-fill
	$(call eco_session,fill,eco_slow,slow)
	$(call eco_session,eco_slow,eco,fast)

# Hold in scan shift at the fast corner: the functional sessions left
# u_apb_regs/request_start to start 0.012 ns short at sign-off
cell_search-eco_shift: cell_search-eco
	$(call eco_session,eco,eco_shift,fast,shift)

# The last rounds, once the ECOs above have rerouted the clock trunks: the
# partitions' clock pins padded to the latest at the slow corner, then hold
# from the scan inputs at the fast corner in scan shift
define balance_session
FLOW_LEVEL=cell_search FLOW_CORNER=$(3) FLOW_DATABASE=build/cell_search/$(1).odb \
	    FLOW_OUTPUT_DIR=build/cell_search/eco_spef_$(1) $(STAGE) build/cell_search/eco_spef_$(1)/cell_search_$(3).spef \
	    build/cell_search/$(1).odb $(LEVEL_TCL_cell_search) flow/write_spef.tcl -- $(OPENROAD) flow/write_spef.tcl
	FLOW_LEVEL=cell_search FLOW_CORNER=$(3) FLOW_SOURCE=$(1) FLOW_TARGET=$(2) $(STAGE) build/cell_search/$(2).odb \
	    build/cell_search/$(1).odb build/cell_search/eco_spef_$(1)/cell_search_$(3).spef $(ROUTE_TCL_cell_search) \
	    flow/extracted.tcl flow/cell_search/eco_balance.tcl -- $(OPENROAD) flow/cell_search/eco_balance.tcl
endef

.PHONY: cell_search-eco_clock cell_search-eco_scan
cell_search-eco_clock: cell_search-eco_shift
	$(call balance_session,eco_shift,eco_clock,slow)

cell_search-eco_scan: cell_search-eco_clock
	$(call balance_session,eco_clock,eco_scan,fast)

# Diodes at the marks of the strict antenna deck on the routed top
# (flow/cell_search/antenna_targets.tsv, written by make antenna-targets
# from make antenna-strict-cell_search on the final database taken from
# eco_scan). The list names the cells of one database, so the stage is
# outside the default build: make cell_search-final TOP_FINAL_SOURCE=eco_antenna
.PHONY: cell_search-eco_antenna antenna-targets
cell_search-eco_antenna: cell_search-eco_scan
	FLOW_LEVEL=cell_search FLOW_SOURCE=eco_scan FLOW_TARGET=eco_antenna $(STAGE) build/cell_search/eco_antenna.odb \
	    build/cell_search/eco_scan.odb flow/cell_search/antenna_targets.tsv $(ROUTE_TCL_cell_search) \
	    flow/cell_search/eco_antenna.tcl -- $(OPENROAD) flow/cell_search/eco_antenna.tcl

antenna-targets:
	python3 flow/antenna_targets.py $(ANTENNA_DIR)/cell_search $(CHANNEL_VIEWS)/channel.lef \
	    flow/cell_search/antenna_targets.tsv

# ============================================================================
# Views of the partition, one session for each corner
# ============================================================================

.PHONY: channel-views

# From the routed partition once it exists, else from the placed one
CHANNEL_VIEW_SOURCE = $(firstword $(wildcard $(CHANNEL_FINAL).odb) build/channel/place.odb)

channel-views: channel-place
	for corner in slow typ fast; do \
	    FLOW_LEVEL=channel FLOW_CORNER=$$corner $(STAGE) $(CHANNEL_VIEWS)/channel_$$corner.lib \
	        $(CHANNEL_VIEW_SOURCE) $(LEVEL_TCL_channel) flow/views.tcl flow/antenna_lef.tcl -- $(OPENROAD) flow/views.tcl || exit 1; \
	done

# ============================================================================
# Early sign-off
# ============================================================================

.PHONY: early-channel early-cell_search

early-channel: channel-place
	signoff run signoff/channel.toml --early build/channel/place.odb --out build/signoff-early-channel

# The top on its synthesized netlist. The partition's views are read too,
# because without their Liberty the run passes an exception that matches no
# path and leaves the paths through the partitions unjudged.
early-cell_search: synth-cell_search channel-views
	signoff run signoff/cell_search.toml --early build/cell_search/synth/1_synth.v \
	    --out build/signoff-early-cell_search

# ============================================================================
# Tests run by CI
# ============================================================================

.PHONY: test test-model test-units test-bench test-flow

test: test-model test-units test-bench test-flow

test-model:
	python3 model/test_model.py

test-units:
	tests/units/run_all.sh 4

BENCH_JOBS ?= 8

test-bench:
	signoff run signoff/cell_search.toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) \
	    --out build/signoff-bench-top
	signoff run signoff/channel.toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) \
	    --out build/signoff-bench-channel

# The partition through global placement, the top through synthesis
test-flow:
	$(MAKE) channel-place
	$(MAKE) channel-check || $(call open_misses,channel)
	$(call no_stale_rows,channel)
	$(MAKE) early-channel
	$(MAKE) early-cell_search

# A failed floorplan check passes CI only when it ran to its verdict and
# the pending list names every failed item as floorplan:LEVEL:ITEM with a
# reason
PENDING ?= tb/pending

define open_misses
{ report=build/$(1)/check_floorplan.txt; \
  grep -q '^check_floorplan: ' $$report || exit 1; \
  for item in $$(sed -n 's/^FAIL \([a-z]*\):.*/\1/p' $$report | sort -u); do \
      grep -Eq "^floorplan:$(1):$$item[[:space:]]+[^[:space:]]" $(PENDING) || \
          { echo "$(1)-check: FAIL, $$item is not listed in $(PENDING)"; exit 1; }; \
  done; \
  sed -n 's|^FAIL |$(1)-check: FAIL, listed as open in $(PENDING): |p' $$report; }
endef

# A row whose item passes must go
define no_stale_rows
for item in $$(sed -n 's/^floorplan:$(1):\([a-z]*\).*/\1/p' $(PENDING)); do \
    if ! grep -q "^FAIL $$item:" build/$(1)/check_floorplan.txt; then \
        echo "$(1)-check: $(PENDING) lists floorplan:$(1):$$item, which passes"; exit 1; \
    fi; \
done
endef

# ============================================================================
# Own simulations, outside CI
# ============================================================================

SIMS_BUILD     := build/h-sims
SIMS_NETLIST   := openroad -no_init -no_splash -threads 1 -exit tests/gate/write_netlist.tcl
TOP_SIM_DB      = $(firstword $(wildcard build/cell_search/final/cell_search.odb) build/cell_search/place.odb)
CHANNEL_SIM_DB  = $(firstword $(wildcard $(CHANNEL_FINAL).odb) build/channel/place.odb)
SIM_NETLISTS   := --top $(SIMS_BUILD)/netlist/cell_search.v --channel $(SIMS_BUILD)/netlist/channel.v

.PHONY: own-sims sim-reset-known sim-divider-phase sim-divider-phase-rtl sim-divider-phase-gate \
        sim-scan-shift prove-mutants

own-sims: sim-reset-known sim-divider-phase sim-scan-shift prove-mutants

sim-reset-known:
	tests/sim/reset_known/run.sh

sim-divider-phase: sim-divider-phase-rtl sim-divider-phase-gate

sim-divider-phase-rtl:
	tests/gate/divider_phase/run.sh

sim-divider-phase-gate: $(SIMS_BUILD)/netlist/cell_search.v $(SIMS_BUILD)/netlist/channel.v
	tests/gate/divider_phase/run.sh $(SIM_NETLISTS)

sim-scan-shift: $(SIMS_BUILD)/netlist/cell_search.v $(SIMS_BUILD)/netlist/channel.v
	tests/gate/scan_shift/run.sh $^

prove-mutants:
	tests/formal/mutants/run.sh

$(SIMS_BUILD)/netlist/cell_search.v: $(TOP_SIM_DB)
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(SIMS_NETLIST)

$(SIMS_BUILD)/netlist/channel.v: $(CHANNEL_SIM_DB)
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(SIMS_NETLIST)

# ============================================================================
# Own layout checks, outside CI
# ============================================================================

# The final databases by default; CHECK_STAGE=place takes the placed ones,
# with the specification's 15% growth for the clock tree and repair
CHECK_STAGE  ?= final
CHECK_DIR    ?= build/checks
CHECK_ROAD   := openroad -no_init -no_splash -threads 2 -exit
PLACE_GROWTH := 15

ifeq ($(CHECK_STAGE),final)
CHECK_CHANNEL_DB := build/channel/final/channel.odb
CHECK_TOP_DB     := build/cell_search/final/cell_search.odb
CHECK_GROWTH     := 0
else
CHECK_CHANNEL_DB := build/channel/$(CHECK_STAGE).odb
CHECK_TOP_DB     := build/cell_search/$(CHECK_STAGE).odb
CHECK_GROWTH     := $(PLACE_GROWTH)
endif

.PHONY: own-layout-checks floorplan-report ir-drop ir-power

own-layout-checks: floorplan-report ir-drop

floorplan-report:
	mkdir -p $(CHECK_DIR)
	FLOOR_CHANNEL_DB=$(CHECK_CHANNEL_DB) FLOOR_TOP_DB=$(CHECK_TOP_DB) FLOOR_GROWTH=$(CHECK_GROWTH) \
	    $(CHECK_ROAD) flow/floorplan_report.tcl | tee $(CHECK_DIR)/floorplan_report.txt; \
	    exit $${PIPESTATUS[0]}

# Instance power of each level's workload run on its final database; the
# placed databases have no final netlist and take the timer's default
# activity instead
ifeq ($(CHECK_STAGE),final)
IR_CHANNEL_POWER ?= $(CHECK_DIR)/power-channel/power/instances.tsv
IR_TOP_POWER     ?= $(CHECK_DIR)/power-cell_search/power/instances.tsv
endif

ir-power:
	signoff run signoff/channel.toml --only power -j 2 --out $(CHECK_DIR)/power-channel
	signoff run signoff/cell_search.toml --only power -j 2 --out $(CHECK_DIR)/power-cell_search

ir-drop:
	mkdir -p $(CHECK_DIR)/ir
	FLOW_LEVEL=channel FLOW_BUILD_DIR=$(CHECK_DIR)/ir IR_DIR=$(CHECK_DIR)/ir IR_DB=$(CHECK_CHANNEL_DB) \
	    IR_POWER_TABLE=$(IR_CHANNEL_POWER) $(CHECK_ROAD) flow/ir_drop.tcl | tee $(CHECK_DIR)/ir/channel.txt; \
	    exit $${PIPESTATUS[0]}
	FLOW_LEVEL=cell_search FLOW_BUILD_DIR=$(CHECK_DIR)/ir IR_DIR=$(CHECK_DIR)/ir IR_DB=$(CHECK_TOP_DB) \
	    IR_POWER_TABLE=$(IR_TOP_POWER) $(CHECK_ROAD) flow/ir_drop.tcl | tee $(CHECK_DIR)/ir/cell_search.txt; \
	    exit $${PIPESTATUS[0]}

# ============================================================================
# Parasitics and flat timing, outside CI
# ============================================================================

# SPEF and netlist of each level's final database, one corner a session, into
# its final folder; ESTIMATE=1 takes the placed database instead and labels
# every verdict ESTIMATE
CORNERS          := slow typ fast
ESTIMATE         ?= 0
TIMING_ROAD      := openroad -no_init -no_splash -threads 2 -exit
TIMING_STA       := sta -no_init -threads 2 -exit
CHANNEL_SPEF_DIR ?= build/channel/final
TOP_SPEF_DIR     ?= build/cell_search/final
FLAT_DIR         ?= build/flat
EDGE_STAGE       ?= place

.PHONY: spef-channel spef-cell_search flat-timing clock-report edge-report edge-report-flat

spef-channel:
	for corner in $(CORNERS); do \
	    FLOW_LEVEL=channel FLOW_CORNER=$$corner FLOW_ESTIMATE=$(ESTIMATE) FLOW_OUTPUT_DIR=$(CHANNEL_SPEF_DIR) \
	        $(TIMING_ROAD) flow/write_spef.tcl || exit 1; \
	done

spef-cell_search:
	for corner in $(CORNERS); do \
	    FLOW_LEVEL=cell_search FLOW_CORNER=$$corner FLOW_ESTIMATE=$(ESTIMATE) FLOW_OUTPUT_DIR=$(TOP_SPEF_DIR) \
	        $(TIMING_ROAD) flow/write_spef.tcl || exit 1; \
	done

# Every mode and corner runs, and the target fails after them if any failed
FLAT_ENV = FLAT_ESTIMATE=$(ESTIMATE) FLAT_TOP_DIR=$(TOP_SPEF_DIR) FLAT_CHANNEL_DIR=$(CHANNEL_SPEF_DIR) \
           FLAT_OUTPUT_DIR=$(FLAT_DIR) FLOW_BUILD_DIR=$(FLAT_DIR)

flat-timing:
	mkdir -p $(FLAT_DIR)
	failed=0; \
	for mode in func shift; do \
	    for corner in $(CORNERS); do \
	        $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(TIMING_STA) flow/flat_timing.tcl \
	            > $(FLAT_DIR)/flat_timing_$${mode}_$$corner.log 2>&1 || failed=1; \
	        tail -1 $(FLAT_DIR)/flat_timing_$${mode}_$$corner.log; \
	    done; \
	done; \
	exit $$failed

# The limits bind in both modes at the slow corner, with the derates; the
# other runs are reported. CLOCK_LEVEL=channel takes the partition alone.
CLOCK_LEVEL ?= flat

clock-report:
	mkdir -p $(FLAT_DIR)
	failed=0; \
	for run in func:slow shift:slow func:typ func:fast; do \
	    mode=$${run%:*}; corner=$${run#*:}; log=$(FLAT_DIR)/clock_report_$(CLOCK_LEVEL)_$${mode}_$$corner.log; \
	    $(FLAT_ENV) CLOCK_LEVEL=$(CLOCK_LEVEL) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(TIMING_STA) flow/clock_report.tcl \
	        > $$log 2>&1 || failed=1; \
	    tail -1 $$log; \
	done; \
	exit $$failed

# Constraints on any database of each level, the placed one by default
edge-report:
	mkdir -p $(FLAT_DIR)
	failed=0; \
	for level in channel cell_search; do \
	    database=build/$$level/$(EDGE_STAGE).odb; \
	    [ "$(EDGE_STAGE)" = final ] && database=build/$$level/final/$$level.odb; \
	    FLOW_LEVEL=$$level FLOW_MODE=func FLOW_DATABASE=$$database FLOW_OUTPUT_DIR=$(FLAT_DIR) \
	        $(TIMING_ROAD) flow/edge_report.tcl > $(FLAT_DIR)/edge_report_$$level.log 2>&1 || failed=1; \
	    tail -1 $(FLAT_DIR)/edge_report_$$level.log; \
	done; \
	exit $$failed

edge-report-flat:
	mkdir -p $(FLAT_DIR)
	$(FLAT_ENV) FLOW_LEVEL=flat FLOW_MODE=func $(TIMING_STA) flow/edge_report.tcl \
	    > $(FLAT_DIR)/edge_report_flat.log 2>&1; \
	    status=$$?; tail -1 $(FLAT_DIR)/edge_report_flat.log; exit $$status

# ============================================================================
# Workload power by unit, kind and clock, outside CI
# ============================================================================

# Each level's whole run and its copy of the final database, which the run's
# parasitics name. The partition goes first, since the top weighs each
# partition's clock pins by the sinks behind them. The run's line coverage
# of the workload gives how often each register loads.
POWER_CHANNEL_RUN ?= build/signoff-channel
POWER_CHANNEL_DB  ?= $(POWER_CHANNEL_RUN)/layout/final.odb
POWER_TOP_RUN     ?= build/signoff-cell_search
POWER_TOP_DB      ?= $(POWER_TOP_RUN)/layout/final.odb
POWER_DIR         ?= build/power_breakdown
POWER_ROAD        := openroad -no_init -no_splash -threads 4 -exit
POWER_COVERAGE    := coverage/line0/test=workload.dat

.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(POWER_DIR)/channel $(POWER_DIR)/cell_search
	FLOW_LEVEL=channel FLOW_BUILD_DIR=$(POWER_DIR)/channel POWER_RUN=$(POWER_CHANNEL_RUN) \
	    POWER_DB=$(POWER_CHANNEL_DB) POWER_DIR=$(POWER_DIR)/channel \
	    $(POWER_ROAD) flow/power_breakdown.tcl | tee $(POWER_DIR)/channel.txt; exit $${PIPESTATUS[0]}
	$(PYTHON_EXE) flow/register_banks.py $(POWER_DIR)/channel/sinks.tsv '$(POWER_CHANNEL_RUN)/$(POWER_COVERAGE)' \
	    'cell_search_tb.dut.u_channel*' $(POWER_DIR)/channel/banks.tsv | tee -a $(POWER_DIR)/channel.txt; \
	    exit $${PIPESTATUS[0]}
	FLOW_LEVEL=cell_search FLOW_BUILD_DIR=$(POWER_DIR)/cell_search POWER_RUN=$(POWER_TOP_RUN) \
	    POWER_DB=$(POWER_TOP_DB) POWER_DIR=$(POWER_DIR)/cell_search POWER_PARTITION=$(POWER_DIR)/channel \
	    $(POWER_ROAD) flow/power_breakdown.tcl | tee $(POWER_DIR)/cell_search.txt; exit $${PIPESTATUS[0]}
	$(PYTHON_EXE) flow/register_banks.py $(POWER_DIR)/cell_search/sinks.tsv '$(POWER_TOP_RUN)/$(POWER_COVERAGE)' \
	    cell_search_tb.dut $(POWER_DIR)/cell_search/banks.tsv | tee -a $(POWER_DIR)/cell_search.txt; \
	    exit $${PIPESTATUS[0]}

# ============================================================================
# Whole sign-off from a clean checkout
# ============================================================================

# One level's whole run, its figures written to runs/signoff.csv, and its
# release run, which compares its figures with that record and fails on
# any open item; the tool refuses --record and --release in one run
SIGNOFF_JOBS ?= 6
SIGNOFF_LEVELS := channel cell_search

.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(addprefix release-,$(SIGNOFF_LEVELS))
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	@started=$$(date +%s); \
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record --out build/signoff-$* > build/signoff-$*.log 2>&1; \
	status=$$?; echo "signoff-$*: $$(( $$(date +%s) - started )) s, $$(tail -1 build/signoff-$*.log)"; exit $$status

$(addprefix release-,$(SIGNOFF_LEVELS)): release-%:
	@started=$$(date +%s); \
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --release --out build/release-$* > build/release-$*.log 2>&1; \
	status=$$?; echo "release-$*: $$(( $$(date +%s) - started )) s, $$(tail -1 build/release-$*.log)"; exit $$status

# Each level to GDS, the partition's views from its routed database, then
# both levels' whole runs and the own checks; every step runs, and the
# target fails at the end if any failed. The partition's run goes on while
# the top is laid out, and the top's run, which reads the partition's
# report, starts once it has ended; the own checks run beside the top's
# run. IR drop takes each level's power from its own whole run. With
# RELEASE=1 the release runs follow their level's record: the partition's
# beside the top's whole run, the top's after it.
RELEASE ?= 0

.PHONY: signoff
signoff:
	$(MAKE) channel-final
	$(MAKE) channel-views
	failed=0; \
	$(MAKE) --no-print-directory signoff-channel & channel_run=$$!; \
	$(MAKE) cell_search-final || failed=1; \
	wait $$channel_run || failed=1; \
	$(MAKE) --no-print-directory signoff-cell_search & top_run=$$!; \
	channel_release=""; \
	if [ "$(RELEASE)" = 1 ]; then $(MAKE) --no-print-directory release-channel & channel_release=$$!; fi; \
	for target in channel-check cell_search-check spef-channel spef-cell_search flat-timing clock-report \
	              edge-report-flat edge-report own-sims floorplan-report antenna-strict; do \
	    $(MAKE) $$target EDGE_STAGE=final || failed=1; \
	done; \
	wait $$top_run || failed=1; \
	$(MAKE) ir-drop IR_CHANNEL_POWER=build/signoff-channel/power/instances.tsv \
	    IR_TOP_POWER=build/signoff-cell_search/power/instances.tsv || failed=1; \
	if [ "$(RELEASE)" = 1 ]; then \
	    $(MAKE) --no-print-directory release-cell_search || failed=1; \
	    wait $$channel_release || failed=1; \
	fi; \
	exit $$failed

# ============================================================================
# Strict antenna deck, outside CI
# ============================================================================

# The kit's antenna deck with a diode or driver counted only from the metal
# that joins it (flow/antenna_strict.sh) on each level's final GDS, which
# holds the SRAMs' and the partitions' own layout. Each marked gate is named
# from the level's database (flow/antenna_map.tcl); a mark inside a
# partition at the top is named again from the partition's database.
# antenna-strict-cases runs the same steps on three small layouts whose
# verdicts are known (tests/antenna/make_cases.py).
ANTENNA_DIR     ?= build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_MAP     := openroad -no_init -no_splash -threads 1 -exit flow/antenna_map.tcl

.PHONY: antenna-strict antenna-strict-channel antenna-strict-cell_search antenna-strict-cases

antenna-strict: antenna-strict-channel antenna-strict-cell_search

antenna-strict-channel antenna-strict-cell_search: antenna-strict-%:
	rm -f $(addprefix $(ANTENNA_DIR)/$*/,markers.tsv mapped.tsv mapped_channel.tsv inside_channel.tsv verdict.txt)
	flow/antenna_strict.sh build/$*/final/$*.gds $* $(ANTENNA_DIR)/$* $(ANTENNA_THREADS)
	dir=$(ANTENNA_DIR)/$*; \
	python3 flow/antenna_report.py $$dir/antenna.lyrdb $$dir/markers.tsv | tee $$dir/verdict.txt; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ]; then \
	    ANTENNA_DB=build/$*/final/$*.odb ANTENNA_MARKERS=$$dir/markers.tsv ANTENNA_MAPPED=$$dir/mapped.tsv \
	        $(ANTENNA_MAP) > $$dir/map.log || exit 2; \
	    awk -F'\t' 'NR == 1 || $$7 == "channel" {print $$1 "\t" $$10 "\t" $$11 "\t" $$4 "\t" $$5}' \
	        $$dir/mapped.tsv > $$dir/inside_channel.tsv; \
	    if [ $$(wc -l < $$dir/inside_channel.tsv) -gt 1 ]; then \
	        ANTENNA_DB=$(CHANNEL_FINAL).odb ANTENNA_MARKERS=$$dir/inside_channel.tsv \
	            ANTENNA_MAPPED=$$dir/mapped_channel.tsv $(ANTENNA_MAP) >> $$dir/map.log || exit 2; \
	    fi; \
	    awk -F'\t' 'NR > 1 {print "  " $$1, $$4, $$6 "/" $$8, "net " $$9, $$7, $$10, $$11}' $$dir/mapped*.tsv \
	        | sort -k2,2nr | head -40; \
	fi; \
	exit $$status

antenna-strict-cases:
	$(PYTHON_EXE) tests/antenna/make_cases.py $(ANTENNA_DIR)/cases
	for case in nodiode:1 m1diode:0 m4diode:1; do \
	    name=$${case%:*}; expected=$${case#*:}; dir=$(ANTENNA_DIR)/cases/$$name; \
	    flow/antenna_strict.sh $(ANTENNA_DIR)/cases/$$name.gds antenna_case $$dir 2 || exit 1; \
	    python3 flow/antenna_report.py $$dir/antenna.lyrdb $$dir/markers.tsv; status=$$?; \
	    if [ $$status -ne $$expected ]; then \
	        echo "antenna-strict-cases: $$name gave status $$status, expected $$expected"; exit 1; \
	    fi; \
	done; \
	echo "antenna-strict-cases: PASS, 3 cases as expected"

# ============================================================================
# Hand-off views
# ============================================================================

# Views of both levels from their final databases into build/handoff, one
# corner and mode a session, then each view read back in the tool that
# consumes it. The sessions on the databases rerun only when their inputs
# change.
HANDOFF         := build/handoff
HANDOFF_ROAD    := openroad -no_init -no_splash -threads 4 -exit
HANDOFF_STA     := sta -no_init -threads 4 -exit
HANDOFF_LEVELS  := channel cell_search
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_TCL      = $(COMMON_TCL) flow/handoff/session.tcl flow/$$level/settings.tcl $(wildcard constraints/*.sdc)

.PHONY: handoff handoff-physical handoff-gds handoff-spef handoff-lib handoff-ports handoff-sdc \
        handoff-readback lef-check lef-table

handoff:
	@started=$$(date +%s); \
	for step in physical gds spef lib ports sdc readback; do \
	    $(MAKE) --no-print-directory handoff-$$step || exit 1; \
	done; \
	echo "handoff: views in $(HANDOFF) in $$(( $$(date +%s) - started )) s"

# Abstract LEF with antenna areas and netlists; the partition's LEF first,
# since the top's ports can take their areas from it
handoff-physical:
	for level in $(HANDOFF_LEVELS); do \
	    blocks=""; [ $$level = cell_search ] && blocks="$(HANDOFF)/lef/channel.lef $(HANDOFF)/netlist/channel.pg.v"; \
	    FLOW_LEVEL=$$level $(STAGE) $(HANDOFF)/lef/$$level.lef build/$$level/final/$$level.odb $$blocks \
	        $(COMMON_TCL) flow/$$level/settings.tcl flow/antenna_lef.tcl flow/handoff/physical.tcl \
	        -- $(HANDOFF_ROAD) flow/handoff/physical.tcl || exit 1; \
	done

# The top's GDS already holds the partition's layout (gds.sh merges it)
handoff-gds:
	mkdir -p $(HANDOFF)/gds
	for level in $(HANDOFF_LEVELS); do \
	    cp build/$$level/final/$$level.gds $(HANDOFF)/gds/$$level.gds || exit 1; \
	done

handoff-spef:
	mkdir -p $(HANDOFF)/spef
	for level in $(HANDOFF_LEVELS); do \
	    for pair in $(HANDOFF_CORNERS); do \
	        corner=$${pair%%:*}; suffix=$${pair#*:}; \
	        FLOW_LEVEL=$$level FLOW_CORNER=$$corner FLOW_OUTPUT_DIR=$(HANDOFF)/work/spef_$$level \
	            $(STAGE) $(HANDOFF)/spef/$${level}_$$suffix.spef build/$$level/final/$$level.odb \
	            $(COMMON_TCL) flow/$$level/settings.tcl flow/write_spef.tcl \
	            -- sh -c "$(HANDOFF_ROAD) flow/write_spef.tcl && \
	                mv $(HANDOFF)/work/spef_$$level/$${level}_$$corner.spef $(HANDOFF)/spef/$${level}_$$suffix.spef" \
	            || exit 1; \
	    done; \
	done

# Liberty models, the partition's first, since the top's sessions read them
handoff-lib:
	for level in $(HANDOFF_LEVELS); do \
	    for mode in func shift; do \
	        for pair in $(HANDOFF_CORNERS); do \
	            corner=$${pair%%:*}; suffix=$${pair#*:}; label=$$([ $$mode = func ] || echo $${mode}_); \
	            blocks=""; [ $$level = cell_search ] && blocks="$(HANDOFF)/lib/channel_$$label$$suffix.lib"; \
	            FLOW_LEVEL=$$level FLOW_MODE=$$mode FLOW_CORNER=$$corner \
	                $(STAGE) $(HANDOFF)/lib/$${level}_$$label$$suffix.lib build/$$level/final/$$level.odb \
	                $(HANDOFF)/spef/$${level}_$$suffix.spef $$blocks $(HANDOFF_TCL) flow/handoff/timing_model.tcl \
	                -- $(HANDOFF_ROAD) flow/handoff/timing_model.tcl || exit 1; \
	        done; \
	    done; \
	done

# The top's own port slacks and clock arrivals, as its sign-off counts them
handoff-ports:
	level=cell_search; \
	for mode in func shift; do \
	    for pair in $(HANDOFF_CORNERS); do \
	        corner=$${pair%%:*}; suffix=$${pair#*:}; label=$$([ $$mode = func ] || echo $${mode}_); \
	        FLOW_LEVEL=$$level FLOW_MODE=$$mode FLOW_CORNER=$$corner \
	            $(STAGE) $(HANDOFF)/timing/clocks_$${level}_$$label$$suffix.tsv build/$$level/final/$$level.odb \
	            $(HANDOFF)/spef/$${level}_$$suffix.spef $(HANDOFF)/lib/channel_$$label$$suffix.lib $(HANDOFF_TCL) \
	            flow/handoff/port_slack.tcl flow/handoff/port_timing.tcl \
	            -- $(HANDOFF_ROAD) flow/handoff/port_timing.tcl || exit 1; \
	    done; \
	done

# Constraints at the ports, and the insertion delays that the model cannot
# carry, for the integration notes
handoff-sdc:
	for mode in func shift; do \
	    FLOW_MODE=$$mode $(HANDOFF_STA) flow/handoff/write_sdc.tcl || exit 1; \
	done
	tclsh flow/handoff/insertion_table.tcl

# Every read-back runs, and the target fails after them if any failed
handoff-readback:
	mkdir -p $(HANDOFF)/readback
	failed=0; \
	for level in $(HANDOFF_LEVELS); do \
	    FLOW_LEVEL=$$level $(HANDOFF_ROAD) flow/handoff/check_lef.tcl || failed=1; \
	    FLOW_LEVEL=$$level $(HANDOFF_STA) flow/handoff/check_netlist.tcl || failed=1; \
	    flow/handoff/check_lvs_netlist.sh $$level || failed=1; \
	done; \
	$(PYTHON_EXE) flow/handoff/check_gds.py $(HANDOFF) || failed=1; \
	for mode in func shift; do \
	    for pair in $(HANDOFF_CORNERS); do \
	        FLOW_MODE=$$mode FLOW_CORNER=$${pair%%:*} $(HANDOFF_STA) flow/handoff/wrapper_timing.tcl || failed=1; \
	    done; \
	done; \
	FLOW_MODE=func FLOW_CORNER=slow $(HANDOFF_ROAD) flow/handoff/wrapper_timing.tcl || failed=1; \
	tclsh flow/handoff/compare_ports.tcl || failed=1; \
	$(MAKE) --no-print-directory lef-check || failed=1; \
	exit $$failed

# Release 1.1 takes release 1.0's slot, so each level's LEF keeps release
# 1.0's outline and pins, as the committed table holds them. LEF_FOLDER
# names another folder of LEFs to check.
LEF_TABLE  := flow/handoff/release_1_0_lef.tsv
LEF_FOLDER ?= $(HANDOFF)/lef
LEF_REPORT ?= $(HANDOFF)/readback/lef_release.txt

lef-check:
	mkdir -p $(dir $(LEF_REPORT))
	tclsh flow/handoff/lef_check.tcl compare $(LEF_TABLE) $(LEF_FOLDER) $(HANDOFF_LEVELS) \
	    | tee $(LEF_REPORT); exit $${PIPESTATUS[0]}

# The table, written once from release 1.0's hand-off LEFs in LEF_RELEASE
lef-table:
	@[ -n "$(LEF_RELEASE)" ] || { echo "lef-table: LEF_RELEASE names no folder of release 1.0's LEFs"; exit 1; }
	tclsh flow/handoff/lef_check.tcl write $(LEF_TABLE) $(LEF_RELEASE) $(HANDOFF_LEVELS)

# ============================================================================
# Layout pictures
# ============================================================================

.PHONY: pictures picture-channel picture-cell_search

PICTURE := $(PYTHON_EXE) flow/picture.py

pictures: picture-channel picture-cell_search

picture-channel:
	$(PICTURE) build/channel/final/channel.gds build/channel/final/channel_layout.png 600

picture-cell_search:
	$(PICTURE) build/cell_search/final/cell_search.gds build/cell_search/final/cell_search_layout.png 1200 channel
