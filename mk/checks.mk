# FINAL VIEWS
# The own checks read each level's final database, netlist and parasitics (one SPEF per corner,
# STEM_slow.spef, STEM_typical.spef and STEM_fast.spef), the slice's timing views, and the bench's
# workload run as the bench target writes it. Any of them can be given on make's command line.
SLICE_FINAL_ODB ?= build/jtr_slice/final.odb
TOP_FINAL_ODB ?= build/jtr_top/final.odb
SLICE_FINAL_NETLIST ?= build/jtr_slice/final.v
TOP_FINAL_NETLIST ?= build/jtr_top/final.v
SLICE_FINAL_SPEF ?= build/jtr_slice/final
TOP_FINAL_SPEF ?= build/jtr_top/final
SLICE_VIEW_STEM ?= build/jtr_slice/jtr_slice
BENCH_WORKLOAD_LOG ?= build/signoff-bench/bench/run.test=workload.log

# LIMITS
# Limits that the specification does not yet state as rules of its own. The utilization target and
# the latency are read from the specification itself.
SLVT_LIMIT_PCT := 32
CHANNEL_LIMIT_UM := 12
IDLE_LIMIT_PCT := 15
UTILIZATION_TOLERANCE_PTS := 1

# SESSIONS
# Each check runs one tool at a time on at most four threads.
CHECK_THREADS := 4
CHECK_SCRATCH := build/checks
CHECK_OPENROAD := openroad -no_init -threads $(CHECK_THREADS) -exit
CHECK_STA := sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_LIBERTY := $(CHECK_SCRATCH)/liberty
EXPECT_FAILURE := scripts/own_expect_failure.sh

.PHONY: check-slvt check-utilization check-channels check-clock-slew check-latency check-idle-power
.PHONY: check-flat-timing check-shift-exemption check-views check-own check-own-bad

# LAYOUT
check-slvt:
	env SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) SLICE_ODB=$(SLICE_FINAL_ODB) TOP_ODB=$(TOP_FINAL_ODB) \
	    $(CHECK_OPENROAD) scripts/own_slvt.tcl

check-utilization:
	env SPEC=doc/specification.rst TOLERANCE_PTS=$(UTILIZATION_TOLERANCE_PTS) SLICE_ODB=$(SLICE_FINAL_ODB) \
	    $(CHECK_OPENROAD) scripts/own_utilization.tcl

check-channels:
	env CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) SLICE_MASTER=jtr_slice TOP_ODB=$(TOP_FINAL_ODB) \
	    $(CHECK_OPENROAD) scripts/own_channels.tcl

# TIMING
CLOCK_SLEW_ENV = THREADS=$(CHECK_THREADS) LIBERTY_SCRATCH=$(CHECK_LIBERTY) SLICE_DESIGN=jtr_slice \
    SLICE_NETLIST=$(SLICE_FINAL_NETLIST) SLICE_SPEF_STEM=$(SLICE_FINAL_SPEF) \
    TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF_STEM=$(TOP_FINAL_SPEF) SLICE_LIBERTY_STEM=$(SLICE_VIEW_STEM)

check-clock-slew:
	env $(CLOCK_SLEW_ENV) LEVELS="jtr_slice jtr_top" CONSTRAINTS_ROOT=flow MODES="func idle shift" \
	    CORNERS="slow typical fast" REPORT_DIR=$(CHECK_SCRATCH)/clock_slew scripts/own_clock_slew.sh

FLAT_TIMING_ENV = THREADS=$(CHECK_THREADS) LIBERTY_SCRATCH=$(CHECK_LIBERTY) TOP_DESIGN=jtr_top \
    SLICE_DESIGN=jtr_slice TOP_NETLIST=$(TOP_FINAL_NETLIST) SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
    TOP_SPEF_STEM=$(TOP_FINAL_SPEF) SLICE_SPEF_STEM=$(SLICE_FINAL_SPEF)

check-flat-timing:
	env $(FLAT_TIMING_ENV) TOP_SDC_DIR=flow/jtr_top REPORT_DIR=$(CHECK_SCRATCH)/flat_timing \
	    scripts/own_flat_timing.sh "func idle shift" "slow fast"

check-latency: bench
	python3 scripts/own_latency.py --bench-log "$(BENCH_WORKLOAD_LOG)" --package rtl/jtr_pkg.sv \
	    --spec doc/specification.rst

# POWER
# The idle window starts after the power-on reset of the idle run.
IDLE_POWER_ENV = THREADS=$(CHECK_THREADS) LIBERTY_SCRATCH=$(CHECK_LIBERTY) TOP_DESIGN=jtr_top \
    SLICE_DESIGN=jtr_slice TOP_NETLIST=$(TOP_FINAL_NETLIST) SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
    TOP_SPEF=$(TOP_FINAL_SPEF)_typical.spef SLICE_SPEF=$(SLICE_FINAL_SPEF)_typical.spef \
    SLICE_LIBERTY=$(SLICE_VIEW_STEM)_typical.lib TOP_SDC_DIR=flow/jtr_top SLICE_SDC_DIR=flow/jtr_slice \
    PERIOD_NS=0.909 WORKLOAD_PLUSARGS=+test=workload IDLE_FROM_NS=100 IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) \
    ANNOTATION_MIN_PCT=90 BENCH_DIR=$(CHECK_SCRATCH)/activity_bench

check-idle-power:
	env $(IDLE_POWER_ENV) IDLE_PLUSARGS=+test=idle SCRATCH=$(CHECK_SCRATCH)/idle_power scripts/own_idle_power.sh

# The top's shift-mode hold exemptions rest on every exempted D pin belonging to a mux-scan flop
# whose enable follows scan_en (flow/jtr_top/constraints.sdc, CROSSINGS), the removal exemptions
# in shift on the bypass of the two reset synchronizers, and the exemption of the reset ports'
# paths into config_clear and sym_reset on those registers' enables (flow/jtr_top/shift.sdc).
RESET_BYPASS_ENV = SLICE_LIBERTY=$(SLICE_VIEW_STEM)_slow.lib LIBERTY_SCRATCH=$(CHECK_LIBERTY) \
    SYNCHRONIZER=u_fab_reset_sym_sync

check-shift-exemption:
	env TOP_ODB=$(TOP_FINAL_ODB) $(CHECK_OPENROAD) scripts/own_shift_exemption.tcl
	env $(RESET_BYPASS_ENV) TOP_NETLIST=$(TOP_FINAL_NETLIST) $(CHECK_STA) scripts/own_reset_bypass.tcl
	env $(RESET_BYPASS_ENV) SYNCHRONIZER=u_sym_reset_sync TOP_NETLIST=$(TOP_FINAL_NETLIST) $(CHECK_STA) scripts/own_reset_bypass.tcl
	env $(RESET_BYPASS_ENV) TOP_NETLIST=$(TOP_FINAL_NETLIST) $(CHECK_STA) scripts/own_shift_reset_capture.tcl

# Each level's late and early views against its own netlist timing, at SS and FF (scripts/view_probe.sh).
check-views:
	env THREADS=$(CHECK_THREADS) scripts/view_probe.sh jtr_slice "slow fast" $(CHECK_SCRATCH)/views/jtr_slice
	env THREADS=$(CHECK_THREADS) scripts/view_probe.sh jtr_top "slow fast" $(CHECK_SCRATCH)/views/jtr_top

check-own: check-slvt check-utilization check-channels check-clock-slew check-latency check-idle-power check-flat-timing \
    check-shift-exemption check-views

# BAD CASES
# Each check runs once on a case built to break it, and must fail with its own verdict line.
CHECK_BAD := $(CHECK_SCRATCH)/bad
# The threshold-swap stage's flat check (flow/jtr_top/vt_swap.sh) on the final netlists at the fast
# corner, given swaps on the worst hold paths. Its apply step on the ECO database, given a flat swap
# list (tests/cases/vt_flat_swaps_early_capture.txt) that gives the clock buffers above slices 2 to
# 5 their super-low-threshold twins, so that the slices capture early in the top's own timing.
VT_BAD_ENV = $(FLAT_TIMING_ENV) MODE=func CORNER=fast TOP_SDC=flow/jtr_top/func.sdc \
    TOP_SPEF=$(TOP_FINAL_SPEF)_fast.spef SLICE_SPEF=$(SLICE_FINAL_SPEF)_fast.spef

check-own-bad:
	env SLICE_ODB=$(SLICE_FINAL_ODB) BAD_ODB=$(CHECK_BAD)/slvt_slice.odb $(CHECK_OPENROAD) tests/cases/own_slvt_swapped.tcl
	$(EXPECT_FAILURE) "^SLVT FAIL: jtr_slice is [0-9.]+% SLVT" \
	    env SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) SLICE_ODB=$(CHECK_BAD)/slvt_slice.odb TOP_ODB=$(TOP_FINAL_ODB) \
	    $(CHECK_OPENROAD) scripts/own_slvt.tcl
	env SLICE_ODB=$(SLICE_FINAL_ODB) BAD_ODB=$(CHECK_BAD)/utilization_slice.odb $(CHECK_OPENROAD) tests/cases/own_utilization_narrow_core.tcl
	$(EXPECT_FAILURE) "^UTILIZATION FAIL: [0-9.]+% is [0-9.]+ points over" \
	    env SPEC=doc/specification.rst TOLERANCE_PTS=$(UTILIZATION_TOLERANCE_PTS) SLICE_ODB=$(CHECK_BAD)/utilization_slice.odb \
	    $(CHECK_OPENROAD) scripts/own_utilization.tcl
	env TOP_ODB=$(TOP_FINAL_ODB) BAD_ODB=$(CHECK_BAD)/channels_top.odb $(CHECK_OPENROAD) tests/cases/own_channels_wide.tcl
	$(EXPECT_FAILURE) "^CHANNELS FAIL: [0-9]+ of [0-9]+ plain channels are wider" \
	    env CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) SLICE_MASTER=jtr_slice TOP_ODB=$(CHECK_BAD)/channels_top.odb \
	    $(CHECK_OPENROAD) scripts/own_channels.tcl
	$(EXPECT_FAILURE) "^CLOCK SLEW FAIL: clock pins over" \
	    env $(CLOCK_SLEW_ENV) LEVELS=jtr_slice CONSTRAINTS_ROOT=tests/cases/own_clock_slew_limit MODES=func \
	    CORNERS=slow REPORT_DIR=$(CHECK_BAD)/clock_slew scripts/own_clock_slew.sh
	$(EXPECT_FAILURE) "^LATENCY FAIL: the bench measures" \
	    python3 scripts/own_latency.py --bench-log tests/cases/own_latency_one_late.txt --package rtl/jtr_pkg.sv \
	    --spec doc/specification.rst
	$(EXPECT_FAILURE) "^IDLE POWER FAIL: idle standard-cell power is [0-9.]+% of full load" \
	    env $(IDLE_POWER_ENV) IDLE_PLUSARGS="$$(grep -v '^#' tests/cases/own_idle_power_enabled.txt)" \
	    SCRATCH=$(CHECK_BAD)/idle_power scripts/own_idle_power.sh
	$(EXPECT_FAILURE) "^FLAT TIMING FAIL: negative slack" \
	    env $(FLAT_TIMING_ENV) TOP_SDC_DIR=tests/cases/own_flat_timing_uncertain REPORT_DIR=$(CHECK_BAD)/flat_timing \
	    scripts/own_flat_timing.sh func slow
	env $(VT_BAD_ENV) BAD_SWAPS=$(CHECK_BAD)/vt_swaps.txt $(CHECK_STA) tests/cases/vt_swaps_on_hold_paths.tcl
	$(EXPECT_FAILURE) "^VT FAIL check func fast: the swaps take hold" \
	    env $(VT_BAD_ENV) VT_STEP=check VT_SWAPS=$(CHECK_BAD)/vt_swaps.txt VT_SETUP_MARGIN_PS=5 VT_HOLD_GUARD_PS=4 VT_PORT_WINDOW_PS=44 \
	    $(CHECK_STA) flow/jtr_top/vt_flat.tcl
	rm -rf $(CHECK_BAD)/vt_apply && mkdir -p $(CHECK_BAD)/vt_apply
	cp tests/cases/vt_flat_swaps_early_capture.txt $(CHECK_BAD)/vt_apply/flat_swaps.txt
	env LEVEL=jtr_top VT_STEP=extract VT_WORK=$(CHECK_BAD)/vt_apply $(CHECK_OPENROAD) flow/jtr_top/vt_swap.tcl
	$(EXPECT_FAILURE) "the flat step's swaps take the top's setup" \
	    env LEVEL=jtr_top VT_STEP=apply VT_WORK=$(CHECK_BAD)/vt_apply VT_HOLD_GUARD_PS=4 \
	    $(CHECK_OPENROAD) flow/jtr_top/vt_swap.tcl
	env TOP_ODB=$(TOP_FINAL_ODB) BAD_ODB=$(CHECK_BAD)/shift_exemption_top.odb $(CHECK_OPENROAD) tests/cases/own_shift_exemption_rewired.tcl
	$(EXPECT_FAILURE) "^SHIFT EXEMPTION FAIL: [0-9]+ exempted" \
	    env TOP_ODB=$(CHECK_BAD)/shift_exemption_top.odb $(CHECK_OPENROAD) scripts/own_shift_exemption.tcl
	env $(RESET_BYPASS_ENV) TOP_NETLIST=$(TOP_FINAL_NETLIST) BAD_NETLIST=$(CHECK_BAD)/reset_bypass_top.v \
	    $(CHECK_STA) tests/cases/own_reset_bypass_tapped.tcl
	$(EXPECT_FAILURE) "^RESET BYPASS FAIL: in shift the stages" \
	    env $(RESET_BYPASS_ENV) TOP_NETLIST=$(CHECK_BAD)/reset_bypass_top.v $(CHECK_STA) scripts/own_reset_bypass.tcl
	env $(RESET_BYPASS_ENV) SYNCHRONIZER=u_sym_reset_sync TOP_NETLIST=$(TOP_FINAL_NETLIST) \
	    BAD_NETLIST=$(CHECK_BAD)/reset_bypass_symbol_top.v $(CHECK_STA) tests/cases/own_reset_bypass_tapped.tcl
	$(EXPECT_FAILURE) "^RESET BYPASS FAIL: in shift the stages" \
	    env $(RESET_BYPASS_ENV) SYNCHRONIZER=u_sym_reset_sync TOP_NETLIST=$(CHECK_BAD)/reset_bypass_symbol_top.v \
	    $(CHECK_STA) scripts/own_reset_bypass.tcl
	env $(RESET_BYPASS_ENV) TOP_NETLIST=$(TOP_FINAL_NETLIST) BAD_NETLIST=$(CHECK_BAD)/shift_reset_capture_top.v \
	    $(CHECK_STA) tests/cases/own_shift_reset_capture_enable_cut.tcl
	$(EXPECT_FAILURE) "^SHIFT RESET CAPTURE FAIL: in shift the SE pin" \
	    env $(RESET_BYPASS_ENV) TOP_NETLIST=$(CHECK_BAD)/shift_reset_capture_top.v $(CHECK_STA) scripts/own_shift_reset_capture.tcl
	$(EXPECT_FAILURE) "^VIEW PROBE FAIL: jtr_slice: [0-9]+ checks where a view is more than" \
	    env THREADS=$(CHECK_THREADS) scripts/view_probe.sh jtr_slice slow $(CHECK_BAD)/views build/jtr_slice/views/raw_CORNER.lib
	@echo "check-own-bad: every own check failed on its bad case"
