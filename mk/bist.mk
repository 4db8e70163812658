# MEMORY TEST
# The memory test bench (tb/bist_tb.sv) takes each line of tests/cases/bist_runs.txt, fault-free
# and with one faulty register file, on the RTL and on the final netlists of both levels.
BIST_CPUS ?= 11-12
BIST_JOBS ?= 2
BIST_PINNED := taskset -c $(BIST_CPUS)
BIST_TOP_NETLIST ?= build/jtr_top/final.v
BIST_SLICE_NETLIST ?= build/jtr_slice/final.v
BIST_NETLISTS = --top $(BIST_TOP_NETLIST) --slice $(BIST_SLICE_NETLIST)

.PHONY: bist-rtl bist-final bist-bad bist-bad-final

bist-rtl:
	$(BIST_PINNED) scripts/bist.sh rtl

bist-final:
	$(BIST_PINNED) scripts/bist.sh final $(BIST_NETLISTS) --jobs $(BIST_JOBS)

# A fault that the test must catch, checked against the wrong slice's fail bit, must fail its run.
# The final case reuses the simulation that the last make bist-final built.
BIST_BAD_RUNS := tests/cases/bist_wrong_expectation.txt
BIST_BAD_LINE := stuck1_slice3_x_expected_slice2 BIST_RESULT 0x000040ff expected 0x000010ff .* FAIL

bist-bad:
	scripts/own_expect_failure.sh "^rtl $(BIST_BAD_LINE)" \
	    $(BIST_PINNED) scripts/bist.sh rtl --runs $(BIST_BAD_RUNS) --out build/bist/bad

bist-bad-final:
	scripts/own_expect_failure.sh "^final $(BIST_BAD_LINE)" \
	    $(BIST_PINNED) scripts/bist.sh final $(BIST_NETLISTS) --reuse build/bist/final --runs $(BIST_BAD_RUNS) \
	    --out build/bist/bad_final
