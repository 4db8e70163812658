# IR HOT-SPOT REPAIR
# The slice's stage sits between its ECO and its finish stage. Its hot-spot threshold is the
# locked share of the level (ir_drop_pct) at 1.25 times the power-virus power, of which three
# quarters may be used. Instance powers come from the workload activity of the slice that
# sign-off names (gen_slice[0]), in the table that make check-idle-power writes. That check needs
# the top's final netlist, so a build from a clean checkout must run the activity part first.
IR_ACTIVITY ?= $(CHECK_SCRATCH)/idle_power/workload_slice0.txt
IR_SLICE_ENV := LEVEL=jtr_slice IR_ACTIVITY=$(IR_ACTIVITY) \
    IR_SHARE_PCT=$(shell sed -n 's/^ir_drop_pct = //p' signoff/jtr_slice.limits.toml) IR_HOT_FRACTION=0.75 \
    IR_VIRUS_SCALE=1.25 IR_MACRO_MW=1.5 IR_PERIOD_NS=0.909 \
    IR_STA="$(PINNED) sta -no_init -no_splash -threads $(THREADS) -exit" IR_OPENROAD="$(OPENROAD)"

slice-ir-repair: slice-eco
	$(STAGE) slice-ir-repair --log $(SLICE)/logs/12_ir_repair.log --outputs $(SLICE)/ir_repair.odb \
	    --inputs $(SLICE)/eco.odb $(IR_ACTIVITY) flow/jtr_slice/ir_repair.tcl flow/ir_common.tcl \
	        flow/ir_analyze.tcl flow/ir_power.tcl scripts/own_liberty.tcl $(COMMON_TCL) $(SLICE_SDC) \
	    -- env $(IR_SLICE_ENV) $(OPENROAD) flow/jtr_slice/ir_repair.tcl
.PHONY: slice-ir-repair
