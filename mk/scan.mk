# SCAN SHIFT
# The top is shifted with its eight slices, whose netlist comes from the slice database.
DB_SLICE ?= build/jtr_slice/final.odb
DB_TOP ?= build/jtr_top/final.odb
SCAN_CPUS ?= 12-14
SCAN_PINNED := taskset -c $(SCAN_CPUS)

.PHONY: scan-shift-slice scan-shift-top scan-shift-bad

scan-shift-slice:
	$(SCAN_PINNED) scripts/scan_shift.sh slice $(DB_SLICE)

scan-shift-top:
	$(SCAN_PINNED) scripts/scan_shift.sh top $(DB_TOP) $(DB_SLICE)

# Each broken netlist must fail on its chains, not earlier in the set-up. A case's name gives the
# level that it patches.
scan-shift-bad:
	mkdir -p build/scan
	for patch in tests/cases/scan_slice_*.sed tests/cases/scan_top_*.sed; do \
	    name=$$(basename $$patch .sed); \
	    case $$name in \
	        scan_top_*) level=top; databases="$(DB_TOP) $(DB_SLICE)" ;; \
	        *) level=slice; databases="$(DB_SLICE)" ;; \
	    esac; \
	    if $(SCAN_PINNED) scripts/scan_shift.sh $$level $$databases --patch $$patch --out build/scan/$$name > build/scan/$$name.log; then \
	        cat build/scan/$$name.log; echo "$$name: the broken netlist passed"; exit 1; \
	    fi; \
	    cat build/scan/$$name.log; \
	    grep -q "^SCAN SHIFT FAIL: $$level, [1-8] of 8 chains failed" build/scan/$$name.log \
	        || { echo "$$name: the run stopped before judging the chains"; exit 1; }; \
	    echo "$$name: failed as expected"; \
	done
