# IR HOT-SPOT REPAIR
# The slice's stage sits between its detailed route and its ECO, which repairs the timing of the
# wires that the new straps displace. Its hot-spot threshold is three quarters of the level's
# locked share of the limit (ir_drop_pct) at 1.25 times the power-virus power. Instance powers come
# from the workload run's activity of the slice that sign-off names (gen_slice[0]), from the RTL
# bench, so the stage needs no final netlist.
ACTIVITY_DIR := build/activity
IR_ACTIVITY := $(ACTIVITY_DIR)/workload_slice0.txt
BENCH_FILES := $(shell python3 -c "import json; print(*json.load(open('design.json'))['bench']['files'])")
SLICE_SCOPES := $(foreach index,0 1 2 3 4 5 6 7,gen_slice[$(index)]/u_slice)

ir-activity:
	$(STAGE) ir-activity --log $(ACTIVITY_DIR)/logs/activity.log \
	    --outputs $(ACTIVITY_DIR)/workload_top.txt $(foreach index,0 1 2 3 4 5 6 7,$(ACTIVITY_DIR)/workload_slice$(index).txt) \
	    --inputs $(TOP_RTL) $(BENCH_FILES) $(wildcard tb/vectors/*) tb/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.v \
	        scripts/own_idle_power.sh scripts/own_activity.py \
	    -- env ACTIVITY_ONLY=1 SLICE_SCOPES="$(SLICE_SCOPES)" THREADS=$(THREADS) PERIOD_NS=0.909 \
	        WORKLOAD_PLUSARGS=+test=workload BENCH_DIR=$(ACTIVITY_DIR)/bench SCRATCH=$(ACTIVITY_DIR) \
	        $(PINNED) scripts/own_idle_power.sh

IR_SLICE_ENV := LEVEL=jtr_slice IR_ACTIVITY=$(IR_ACTIVITY) \
    IR_SHARE_PCT=$(shell sed -n 's/^ir_drop_pct = //p' signoff/jtr_slice.limits.toml) IR_HOT_FRACTION=0.75 \
    IR_VIRUS_SCALE=1.25 IR_MACRO_MW=1.5 IR_PERIOD_NS=0.909 \
    IR_STA="$(PINNED) sta -no_init -no_splash -threads $(THREADS) -exit" IR_OPENROAD="$(OPENROAD)"

slice-ir-repair: slice-detail-route ir-activity
	$(STAGE) slice-ir-repair --log $(SLICE)/logs/11_ir_repair.log --outputs $(SLICE)/ir_repair.odb \
	    --inputs $(SLICE)/route.odb $(IR_ACTIVITY) flow/jtr_slice/ir_repair.tcl flow/ir_common.tcl \
	        flow/ir_analyze.tcl flow/ir_power.tcl flow/cell_edits.tcl scripts/own_liberty.tcl $(COMMON_TCL) $(SLICE_SDC) \
	    -- env $(IR_SLICE_ENV) $(OPENROAD) flow/jtr_slice/ir_repair.tcl
.PHONY: ir-activity slice-ir-repair

# The top's stage reads the threshold-swap database. Its local straps are on M8, which carries no
# signal, so it routes nothing. They moved no hot spot of the tenth top by more than 0.17 mV, since
# the drop there lies in the rails and in the solver's slice loading (runs/ir_repair.rst), so the
# finish stage does not read its database. The top's own cells take the workload activity of the
# top; each slice draws the power of the slice's own sign-off run, as sign-off's top run loads it,
# and the grid is fed at the bump points of the top's sign-off configuration.
IR_TOP_ACTIVITY := $(ACTIVITY_DIR)/workload_top.txt
IR_SLICE_REPORT := build/signoff/jtr_slice/report.json
IR_TOP_ENV := LEVEL=jtr_top IR_ACTIVITY=$(IR_TOP_ACTIVITY) IR_SOURCES=signoff/jtr_top.toml \
    IR_SLICE_REPORT=$(IR_SLICE_REPORT) \
    IR_SHARE_PCT=$(shell sed -n 's/^ir_drop_pct = //p' signoff/jtr_top.limits.toml) IR_HOT_FRACTION=0.75 \
    IR_VIRUS_SCALE=1.25 IR_MACRO_MW=1.5 IR_PERIOD_NS=0.909 \
    IR_STA="$(PINNED) sta -no_init -no_splash -threads $(THREADS) -exit" IR_OPENROAD="$(OPENROAD)"

top-ir-repair: top-eco-vt ir-activity
	$(STAGE) top-ir-repair --log $(TOP)/logs/12_ir_repair.log --outputs $(TOP)/ir_repair.odb \
	    --inputs $(TOP)/eco_vt.odb $(IR_TOP_ACTIVITY) $(IR_SLICE_REPORT) signoff/jtr_top.toml \
	        flow/jtr_top/ir_repair.tcl flow/ir_common.tcl flow/ir_analyze.tcl flow/ir_power.tcl \
	        scripts/own_liberty.tcl $(COMMON_TCL) $(TOP_SDC) $(SLICE)/final.gds $(SLICE_VIEWS) \
	    -- env $(IR_TOP_ENV) $(OPENROAD) flow/jtr_top/ir_repair.tcl
.PHONY: top-ir-repair

# The stage must stop on a bump point that lies on a strap of the other net, before it empties its
# work folder.
top-ir-repair-bad:
	mkdir -p $(TOP)/logs
	! env $(IR_TOP_ENV) IR_SOURCES=tests/cases/ir_top_source_off_strap.toml \
	    $(OPENROAD) flow/jtr_top/ir_repair.tcl > $(TOP)/logs/12_ir_repair_bad.log 2>&1
	grep -q "IR REPAIR FAIL: the source VDD M9 (9.08, 17.712) lies on no M9 strap of VDD" $(TOP)/logs/12_ir_repair_bad.log
	@echo "top-ir-repair-bad: the stage failed on its bad case"
.PHONY: top-ir-repair-bad
