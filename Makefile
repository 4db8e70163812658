SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# Each tool runs on at most eight threads, pinned to a fixed set of cores, so runs repeat.
THREADS := 8
FLOW_CPUS ?= 0-7
PINNED := taskset -c $(FLOW_CPUS)
OPENROAD := $(PINNED) openroad -no_init -threads $(THREADS) -exit

# A stage runs again only when the content of its inputs changes.
STAGE := python3 scripts/stage.py

# Each level's sources, as its design description lists them.
SLICE_RTL := $(shell python3 -c "import json; print(*json.load(open('designs/jtr_slice.json'))['files'])")
TOP_RTL := $(shell python3 -c "import json; print(*json.load(open('design.json'))['files'])")
COMMON_TCL := flow/libraries.tcl flow/settings.tcl

.PHONY: all synth-slice slice-floorplan slice-pdn slice-global-place slice-repair slice-detail-place
.PHONY: slice-timing views-slice place-slice synth-top top-floorplan top-pdn top-global-place top-repair
.PHONY: top-detail-place top-timing place-top top-bumps bench model-test ci-flow check-floorplan-slice
.PHONY: check-floorplan-top check-floorplan early-slice early-top early check

all: slice top

# SLICE
SLICE := build/jtr_slice
SLICE_SDC := flow/jtr_slice/constraints.sdc flow/jtr_slice/func.sdc

synth-slice:
	$(STAGE) synth-slice --log $(SLICE)/logs/1_synth.log --outputs $(SLICE)/synth.v \
	    --inputs $(SLICE_RTL) flow/synthesize.sh flow/synth_arrays.tcl flow/jtr_slice/config.mk $(SLICE_SDC) scripts/cell_report.py \
	    -- $(PINNED) flow/synthesize.sh jtr_slice $(THREADS)

slice-floorplan: synth-slice
	$(STAGE) slice-floorplan --log $(SLICE)/logs/2_floorplan.log --outputs $(SLICE)/2_floorplan.odb \
	    --inputs $(SLICE)/synth.v flow/jtr_slice/floorplan.tcl flow/pins.tcl $(COMMON_TCL) $(SLICE_SDC) \
	    -- env LEVEL=jtr_slice $(OPENROAD) flow/jtr_slice/floorplan.tcl

slice-pdn: slice-floorplan
	$(STAGE) slice-pdn --log $(SLICE)/logs/3_pdn.log --outputs $(SLICE)/3_pdn.odb \
	    --inputs $(SLICE)/2_floorplan.odb flow/jtr_slice/pdn.tcl $(COMMON_TCL) \
	    -- env LEVEL=jtr_slice $(OPENROAD) flow/jtr_slice/pdn.tcl

slice-global-place: slice-pdn
	$(STAGE) slice-global-place --log $(SLICE)/logs/4_global_place.log --outputs $(SLICE)/4_global_place.odb \
	    --inputs $(SLICE)/3_pdn.odb flow/global_place.tcl flow/scan.tcl $(COMMON_TCL) $(SLICE_SDC) \
	    -- env LEVEL=jtr_slice $(OPENROAD) flow/global_place.tcl

slice-repair: slice-global-place
	$(STAGE) slice-repair --log $(SLICE)/logs/5_repair.log --outputs $(SLICE)/5_repair.odb \
	    --inputs $(SLICE)/4_global_place.odb flow/repair.tcl $(COMMON_TCL) $(SLICE_SDC) \
	    -- env LEVEL=jtr_slice $(OPENROAD) flow/repair.tcl

slice-detail-place: slice-repair
	$(STAGE) slice-detail-place --log $(SLICE)/logs/6_detail_place.log --outputs $(SLICE)/placed.odb \
	    --inputs $(SLICE)/5_repair.odb flow/detail_place.tcl $(COMMON_TCL) $(SLICE_SDC) \
	    -- env LEVEL=jtr_slice $(OPENROAD) flow/detail_place.tcl

slice-timing: slice-detail-place
	$(STAGE) slice-timing --log $(SLICE)/logs/7_timing.log --outputs $(SLICE)/reports/placed_timing.txt \
	    --inputs $(SLICE)/placed.odb flow/report_timing.tcl $(COMMON_TCL) flow/jtr_slice/constraints.sdc flow/jtr_slice/func.sdc \
	    -- env LEVEL=jtr_slice $(OPENROAD) flow/report_timing.tcl

# The top reads the routed slice through its hand-off views (below).
SLICE_VIEWS := $(SLICE)/jtr_slice.lef $(foreach corner,slow typical fast,$(SLICE)/jtr_slice_$(corner).lib \
    $(SLICE)/jtr_slice_$(corner)_early.lib)

place-slice: slice-timing check-floorplan-slice

# TOP
TOP := build/jtr_top
TOP_SDC := flow/jtr_top/constraints.sdc flow/jtr_top/func.sdc

synth-top:
	$(STAGE) synth-top --log $(TOP)/logs/1_synth.log --outputs $(TOP)/synth.v \
	    --inputs $(TOP_RTL) flow/synthesize.sh flow/synth_arrays.tcl flow/jtr_top/config.mk $(TOP_SDC) scripts/cell_report.py \
	    -- $(PINNED) flow/synthesize.sh jtr_top $(THREADS)

top-floorplan: synth-top views-slice
	$(STAGE) top-floorplan --log $(TOP)/logs/2_floorplan.log --outputs $(TOP)/2_floorplan.odb \
	    --inputs $(TOP)/synth.v $(SLICE_VIEWS) flow/jtr_top/floorplan.tcl flow/pins.tcl flow/slices.tcl $(COMMON_TCL) $(TOP_SDC) \
	    -- env LEVEL=jtr_top $(OPENROAD) flow/jtr_top/floorplan.tcl

top-pdn: top-floorplan
	$(STAGE) top-pdn --log $(TOP)/logs/3_pdn.log --outputs $(TOP)/3_pdn.odb \
	    --inputs $(TOP)/2_floorplan.odb flow/jtr_top/pdn.tcl $(COMMON_TCL) $(SLICE_VIEWS) \
	    -- env LEVEL=jtr_top $(OPENROAD) flow/jtr_top/pdn.tcl

top-global-place: top-pdn
	$(STAGE) top-global-place --log $(TOP)/logs/4_global_place.log --outputs $(TOP)/4_global_place.odb \
	    --inputs $(TOP)/3_pdn.odb flow/global_place.tcl flow/scan.tcl flow/slices.tcl flow/jtr_top/port_registers.tcl $(COMMON_TCL) $(TOP_SDC) $(SLICE_VIEWS) \
	    -- env LEVEL=jtr_top $(OPENROAD) flow/global_place.tcl

top-repair: top-global-place
	$(STAGE) top-repair --log $(TOP)/logs/5_repair.log --outputs $(TOP)/5_repair.odb \
	    --inputs $(TOP)/4_global_place.odb flow/repair.tcl $(COMMON_TCL) $(TOP_SDC) $(SLICE_VIEWS) \
	    -- env LEVEL=jtr_top $(OPENROAD) flow/repair.tcl

top-detail-place: top-repair
	$(STAGE) top-detail-place --log $(TOP)/logs/6_detail_place.log --outputs $(TOP)/placed.odb \
	    --inputs $(TOP)/5_repair.odb flow/detail_place.tcl $(COMMON_TCL) $(TOP_SDC) $(SLICE_VIEWS) \
	    -- env LEVEL=jtr_top $(OPENROAD) flow/detail_place.tcl

top-timing: top-detail-place
	$(STAGE) top-timing --log $(TOP)/logs/7_timing.log --outputs $(TOP)/reports/placed_timing.txt \
	    --inputs $(TOP)/placed.odb flow/report_timing.tcl $(COMMON_TCL) flow/jtr_top/constraints.sdc flow/jtr_top/func.sdc $(SLICE_VIEWS) \
	    -- env LEVEL=jtr_top $(OPENROAD) flow/report_timing.tcl

place-top: top-timing check-floorplan-top

# The bump feed points for the top's power table, read from the M9 straps of its grid and written
# into the top's sign-off configuration.
top-bumps: top-pdn
	$(OPENROAD) flow/jtr_top/bumps.tcl
	python3 scripts/bump_table.py build/jtr_top/bump_sources.toml signoff/jtr_top.toml


# LAYOUT AFTER PLACEMENT
# Clock tree, global route with repair, detailed route with fill, and the hand-off files. Each
# stage saves its database and runs again only when its inputs change.
define layout_stages
$(1)-clock-tree: $(1)-detail-place
	$$(STAGE) $(1)-clock-tree --log $(2)/logs/9_clock_tree.log --outputs $(2)/clock_tree.odb \
	    --inputs $(2)/placed.odb flow/clock_tree.tcl flow/cell_edits.tcl $$(wildcard flow/$(4)/clock_tree.tcl) $$(COMMON_TCL) $(3) \
	    -- env LEVEL=$(4) $$(OPENROAD) flow/clock_tree.tcl

$(1)-global-route: $(1)-clock-tree
	$$(STAGE) $(1)-global-route --log $(2)/logs/10_global_route.log --outputs $(2)/global_route.odb \
	    --inputs $(2)/clock_tree.odb flow/global_route.tcl flow/cell_edits.tcl $$(wildcard flow/$(4)/global_route.tcl) $$(COMMON_TCL) $(3) \
	    -- env LEVEL=$(4) $$(OPENROAD) flow/global_route.tcl

$(1)-detail-route: $(1)-global-route
	$$(STAGE) $(1)-detail-route --log $(2)/logs/11_detail_route.log --outputs $(2)/route.odb \
	    --inputs $(2)/global_route.odb flow/detail_route.tcl flow/cell_edits.tcl $$(COMMON_TCL) \
	    -- env LEVEL=$(4) $$(OPENROAD) flow/detail_route.tcl

$(1)-eco: $(1)-$(6)
	$$(STAGE) $(1)-eco --log $(2)/logs/12_eco.log --outputs $(2)/eco.odb \
	    --inputs $(2)/$(9) $$($(1)_ECO) flow/cell_edits.tcl $$(COMMON_TCL) $(3) \
	    -- env LEVEL=$(4) $$(firstword $$($(1)_ECO)) $$(or $$($(1)_ECO_OPENROAD),$$(OPENROAD))

$(1)-finish: $(1)-$(7)
	$$(STAGE) $(1)-finish --log $(2)/logs/13_finish.log \
	    --outputs $(2)/final.odb $(2)/final.def $(2)/final.v $(2)/final.spef $(2)/reports/final_timing.txt \
	    --inputs $(2)/$(8) flow/finish.tcl $$(COMMON_TCL) $(3) \
	    -- env LEVEL=$(4) FINISH_SOURCE=$(8) $$(OPENROAD) flow/finish.tcl
	$$(STAGE) $(1)-gds --log $(2)/logs/13_gds.log --outputs $(2)/final.gds \
	    --inputs $(2)/final.def flow/gds.sh flow/def_paths.py flow/gds_dates.py $(5) \
	    -- flow/gds.sh $(4)
endef

# HAND-OFF VIEWS
# A level's LEF abstract, and its late and early timing views for each corner, each corner in
# sessions of its own from the level's views.sdc (flow/timing_view.sh). The views are moved to the
# netlist's port slacks at the slew budget. The top reads the slice's; chip integration reads the top's.
VIEW_SCRIPTS := flow/timing_view.sh flow/timing_view.tcl flow/view_session.tcl flow/view_netlist.tcl \
    flow/view_model.tcl flow/view_slacks.tcl flow/view_wrapper.py flow/view_calibrate.py flow/slew_budget.tcl
define hand_off_views
views-$(1): $(1)-finish
	$$(STAGE) $(1)-abstract --log $(2)/logs/14_abstract.log --outputs $(2)/$(3).lef \
	    --inputs $(2)/final.odb flow/abstract.tcl \
	    -- env LEVEL=$(3) $$(OPENROAD) flow/abstract.tcl
	for corner in slow typical fast; do \
	    $$(STAGE) $(1)-view-$$$$corner --log $(2)/logs/14_view_$$$$corner.log \
	        --outputs $(2)/$(3)_$$$$corner.lib $(2)/$(3)_$$$${corner}_early.lib \
	        --inputs $(2)/final.odb $(2)/final.spef $(2)/final.v $$(VIEW_SCRIPTS) $$(COMMON_TCL) flow/$(3)/constraints.sdc \
	            flow/$(3)/views.sdc $(4) \
	        -- $$(PINNED) flow/timing_view.sh $(3) $$$$corner sta -no_init -no_splash -threads $$(THREADS) -exit \
	            -- openroad -no_init -threads $$(THREADS) -exit; \
	done
endef
$(eval $(call hand_off_views,slice,$(SLICE),jtr_slice,))
$(eval $(call hand_off_views,top,$(TOP),jtr_top,$(SLICE_VIEWS)))

# VIEW PROBE
# Each level's views against its own netlist timing at every data port, at SS and FF, as a parent
# times them (scripts/view_probe.sh). It fails where a view is more than 1 ps optimistic.
probe-views: views-slice views-top
	$(PINNED) env THREADS=$(THREADS) scripts/view_probe.sh jtr_slice "slow fast" build/probe/jtr_slice
	$(PINNED) env THREADS=$(THREADS) scripts/view_probe.sh jtr_top "slow fast" build/probe/jtr_top
.PHONY: probe-views

# Each level's ECO script, its runner first. Each round of either level removes every signal wire
# and routes the level again, the slice from a fresh global route and the top on the guides of its
# incremental one.
slice_ECO := flow/eco.sh flow/eco.tcl
top_ECO := flow/jtr_top/eco.sh flow/jtr_top/eco.tcl

# The top's ECO routes the whole top in each round, which takes over an hour on eight threads, so
# it runs on twelve, pinned like every other stage.
TOP_ECO_CPUS ?= 0-11
top_ECO_OPENROAD := taskset -c $(TOP_ECO_CPUS) openroad -no_init -threads 12 -exit
$(eval $(call layout_stages,slice,$(SLICE),$(SLICE_SDC),jtr_slice,,ir-repair,eco,eco.odb,ir_repair.odb))
$(eval $(call layout_stages,top,$(TOP),$(TOP_SDC) $(SLICE_VIEWS),jtr_top,$(SLICE)/final.gds $(SLICE)/jtr_slice.lef,detail-route,eco-vt,eco_vt.odb,route.odb))

# After the top's ECO rounds, threshold swaps chosen on the flat timing of the whole block (data
# paths, then the clock buffers of the paths that still miss) and on the top's own timing
# (flow/jtr_top/vt_swap.sh). A swap keeps the cell's outline and pins, so the stage routes nothing.
top-eco-vt: top-eco
	$(STAGE) top-eco-vt --log $(TOP)/logs/12_eco_vt.log --outputs $(TOP)/eco_vt.odb \
	    --inputs $(TOP)/eco.odb flow/jtr_top/vt_swap.sh flow/jtr_top/vt_swap.tcl flow/jtr_top/vt_flat.tcl \
	        flow/jtr_top/vt_common.tcl flow/cell_edits.tcl \
	        scripts/own_flat_design.tcl scripts/own_liberty.tcl $(SLICE)/final.v $(SLICE)/final.spef \
	        $(COMMON_TCL) $(TOP_SDC) flow/jtr_top/shift.sdc $(SLICE_VIEWS) \
	    -- env LEVEL=jtr_top VT_STA="sta -no_init -no_splash -threads $(THREADS) -exit" \
	        $(PINNED) flow/jtr_top/vt_swap.sh openroad -no_init -threads $(THREADS) -exit

slice: slice-finish views-slice
top: top-finish views-top
.PHONY: slice top slice-clock-tree slice-global-route slice-detail-route slice-eco slice-finish
.PHONY: top-clock-tree top-global-route top-detail-route top-eco top-eco-vt top-finish views-top

# SIGN-OFF
# Both levels from their committed sources to GDS, the whole sign-off of each level with its
# figures recorded, and the project's own checks on the final databases. The slice's sign-off runs
# on the other cores while the top is built, and the own checks there while the top's sign-off
# runs (log in build/own_checks.log); the top's bump table is written from its grid before its
# sign-off (a changed table shows as a change to signoff/jtr_top.toml). Every step runs, and the
# target fails if any of them failed.
SIGNOFF_CPUS ?= 8-14
SIGNOFF_THREADS := 7

signoff: slice
	status=0; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/jtr_slice.toml -j $(SIGNOFF_THREADS) --record \
	    > build/signoff_jtr_slice.log 2>&1 & slice_run=$$!; \
	$(MAKE) top top-bumps || status=1; \
	wait $$slice_run || status=1; \
	tail -n 1 build/signoff_jtr_slice.log; \
	taskset -c $(SIGNOFF_CPUS) $(MAKE) own-checks FLOW_CPUS=$(SIGNOFF_CPUS) > build/own_checks.log 2>&1 & own_run=$$!; \
	if [ $$status = 0 ]; then \
	    $(PINNED) signoff run signoff/jtr_top.toml -j $(THREADS) --record || status=1; \
	fi; \
	wait $$own_run || status=1; \
	tail -n 5 build/own_checks.log; \
	exit $$status

# The own checks read one SPEF a corner. The kit has one set of extraction rules, so every corner
# reads the level's one file.
own-checks:
	for level in jtr_slice jtr_top; do \
	    for corner in slow typical fast; do ln -sf final.spef build/$$level/final_$$corner.spef; done; \
	done
	status=0; \
	$(MAKE) -k check-own || status=1; \
	$(MAKE) scan-shift-slice scan-shift-top || status=1; \
	exit $$status

.PHONY: signoff own-checks

include mk/checks.mk mk/scan.mk mk/ir.mk

# CHECKS
bench:
	signoff run signoff/jtr_top.toml --only design,bench --out build/signoff-bench

model-test:
	python3 -m pytest -q tests

# The slice through global placement, held to its constraints, macros and supplies.
ci-flow: slice-global-place
	env LEVEL=jtr_slice DATABASE=4_global_place.odb $(OPENROAD) scripts/check_flow.tcl

check-floorplan-slice: slice-detail-place
	env LEVEL=jtr_slice DATABASE=placed.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: top-detail-place
	env LEVEL=jtr_top DATABASE=placed.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: check-floorplan-slice check-floorplan-top

# Each level's constraints and taps, on what CI places of it: the slice after global placement,
# the top as synthesized.
early-slice: slice-global-place
	signoff run signoff/jtr_slice.toml --early $(SLICE)/4_global_place.odb -j $(THREADS)

early-top: synth-top
	signoff run signoff/jtr_top.toml --early $(TOP)/synth.v -j $(THREADS)

early: early-slice early-top

# CONTINUOUS INTEGRATION
# Function checks run beside the slice flow, so CI keeps to one flow of eight threads and two
# sign-off runs of three. The floorplan check reads the legalized slice, since global placement
# still lets cells overlap the SRAM keep-outs.
.PHONY: check check-model check-fourstate check-bench-top check-bench-slice

check-model:
	python3 -m pytest -q tests
	python3 model/make_vectors.py --check

check-fourstate:
	scripts/fourstate.sh

check-bench-top:
	signoff run signoff/jtr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-top -j 3

check-bench-slice:
	signoff run signoff/jtr_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-slice -j 3

check: check-model check-fourstate check-bench-top check-bench-slice ci-flow early check-floorplan-slice
	@echo "check: 7 passed, 0 failed"
include mk/handoff.mk
include mk/bist.mk
