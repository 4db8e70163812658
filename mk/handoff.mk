# HAND-OFF
# What chip integration receives of each level, copied from the build into build/handoff with a
# manifest and checksums. The target depends on both levels' builds, so a changed source is built
# again before it is collected, and a file that is missing, or older than its level's final
# database, stops it.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LEVELS := jtr_slice jtr_top
HANDOFF_MODES := func idle shift
HANDOFF_CPUS ?= $(FLOW_CPUS)
HANDOFF_THREADS ?= 4
HANDOFF_STA := taskset -c $(HANDOFF_CPUS) sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# Liberty views, named LEVEL_VIEW.lib: those that every hand-off holds, and those that it holds once
# the level's build writes them.
HANDOFF_VIEWS := slow typical fast
HANDOFF_OPTIONAL_VIEWS := slow_early typical_early fast_early

# Each level's SDC for each mode, written by write_sdc on the final netlist and parasitics at every
# corner, with the worst slacks that the source constraints give there.
define handoff_sdc
handoff-sdc-$(1)-$(2): $(3)
	$$(STAGE) handoff-sdc-$(1)-$(2) --log $$(HANDOFF_WORK)/logs/$(1)_$(2).log \
	    --outputs $$(HANDOFF_WORK)/$(1)_$(2).sdc $$(HANDOFF_WORK)/$(1)_$(2).slacks \
	    --inputs build/$(1)/final.v build/$(1)/final.spef flow/$(1)/constraints.sdc flow/$(1)/$(2).sdc \
	        /opt/signoff/sdc.tcl flow/handoff_session.tcl flow/handoff_sdc.tcl scripts/own_liberty.tcl $(4) \
	    -- env LEVEL=$(1) MODE=$(2) NETLIST=build/$(1)/final.v SPEF=build/$(1)/final.spef \
	        SLICE_VIEW_STEM=build/jtr_slice/jtr_slice LIBERTY_SCRATCH=$$(HANDOFF_WORK)/liberty \
	        SDC_OUT=$$(HANDOFF_WORK)/$(1)_$(2).sdc SLACKS=$$(HANDOFF_WORK)/$(1)_$(2).slacks \
	        $$(HANDOFF_STA) flow/handoff_sdc.tcl
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,jtr_slice,$(mode),slice,)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,jtr_top,$(mode),top,$(SLICE_VIEWS))))

# The hand-off SDC read back by OpenSTA from the collected files alone, without a warning, and
# timed to the worst slacks of the source constraints.
HANDOFF_CHECK_ENV = NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1).spef \
    SLICE_VIEW_STEM=$(HANDOFF)/jtr_slice/jtr_slice LIBERTY_SCRATCH=$(HANDOFF_WORK)/liberty
define handoff_check
handoff-check-$(1)-$(2): handoff-collect
	$$(STAGE) handoff-check-$(1)-$(2) --log $$(HANDOFF_WORK)/logs/$(1)_$(2)_check.log \
	    --outputs $$(HANDOFF_WORK)/$(1)_$(2).readback \
	    --inputs $$(HANDOFF)/$(1)/$(1).v $$(HANDOFF)/$(1)/$(1).spef $$(HANDOFF)/$(1)/$(1)_$(2).sdc \
	        $$(HANDOFF_WORK)/$(1)_$(2).slacks flow/handoff_session.tcl scripts/handoff_sdc_check.tcl \
	        scripts/own_liberty.tcl $(3) \
	    -- env LEVEL=$(1) MODE=$(2) $$(call HANDOFF_CHECK_ENV,$(1)) SDC=$$(HANDOFF)/$(1)/$(1)_$(2).sdc \
	        SLACKS=$$(HANDOFF_WORK)/$(1)_$(2).slacks READBACK=$$(HANDOFF_WORK)/$(1)_$(2).readback \
	        $$(HANDOFF_STA) scripts/handoff_sdc_check.tcl
endef
HANDOFF_SLICE_VIEWS := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/jtr_slice/jtr_slice_$(view).lib)
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_check,jtr_slice,$(mode),)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_check,jtr_top,$(mode),$(HANDOFF_SLICE_VIEWS))))

HANDOFF_ENV := HANDOFF_DIR=$(HANDOFF) LEVELS="$(HANDOFF_LEVELS)" VIEWS="$(HANDOFF_VIEWS)" \
    OPTIONAL_VIEWS="$(HANDOFF_OPTIONAL_VIEWS)" MODES="$(HANDOFF_MODES)" SDC_DIR=$(HANDOFF_WORK)

handoff-collect: slice top $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(level)-$(mode)))
	env $(HANDOFF_ENV) flow/handoff.sh collect

# The manifest is written last, so a hand-off without one is incomplete.
handoff: handoff-collect $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),handoff-check-$(level)-$(mode)))
	env $(HANDOFF_ENV) flow/handoff.sh manifest

# The collection and the read-back on their bad cases, each of which must fail: a view that no rule
# writes, a level whose final database is newer than the files written from it, a hand-off SDC
# without its reference registers, and one that still sources the sign-off tool's SDC procedures.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
handoff-bad: handoff
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/build/jtr_slice
	$(EXPECT_FAILURE) "^HANDOFF FAIL: build/jtr_slice/jtr_slice_[a-z_]+.lib is missing" \
	    env $(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_BAD)/missing LEVELS=jtr_slice \
	    VIEWS="$$(grep -v '^#' tests/cases/handoff_views_unbuilt.txt)" flow/handoff.sh collect
	ln -s $(CURDIR)/build/jtr_slice/* $(HANDOFF_BAD)/build/jtr_slice/
	rm $(HANDOFF_BAD)/build/jtr_slice/final.odb && touch $(HANDOFF_BAD)/build/jtr_slice/final.odb
	$(EXPECT_FAILURE) "^HANDOFF FAIL: .*final.gds is older than .*final.odb" \
	    env $(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_BAD)/stale LEVELS=jtr_slice BUILD_DIR=$(HANDOFF_BAD)/build \
	    flow/handoff.sh collect
	sed -f tests/cases/handoff_sdc_no_reference.sed $(HANDOFF)/jtr_slice/jtr_slice_func.sdc > $(HANDOFF_BAD)/no_reference.sdc
	$(EXPECT_FAILURE) "^HANDOFF SDC FAIL jtr_slice func: [0-9]+ of [0-9]+ worst slacks differ" \
	    env LEVEL=jtr_slice MODE=func $(call HANDOFF_CHECK_ENV,jtr_slice) SDC=$(HANDOFF_BAD)/no_reference.sdc \
	    SLACKS=$(HANDOFF_WORK)/jtr_slice_func.slacks READBACK=$(HANDOFF_BAD)/no_reference.readback \
	    $(HANDOFF_STA) scripts/handoff_sdc_check.tcl
	sed -f tests/cases/handoff_sdc_sourced.sed $(HANDOFF)/jtr_slice/jtr_slice_func.sdc > $(HANDOFF_BAD)/sourced.sdc
	$(EXPECT_FAILURE) "^HANDOFF SDC FAIL jtr_slice func: line [0-9]+ reads from outside the file" \
	    env LEVEL=jtr_slice MODE=func $(call HANDOFF_CHECK_ENV,jtr_slice) SDC=$(HANDOFF_BAD)/sourced.sdc \
	    SLACKS=$(HANDOFF_WORK)/jtr_slice_func.slacks READBACK=$(HANDOFF_BAD)/sourced.readback \
	    $(HANDOFF_STA) scripts/handoff_sdc_check.tcl

.PHONY: handoff handoff-collect handoff-bad
.PHONY: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(level)-$(mode) handoff-check-$(level)-$(mode)))
