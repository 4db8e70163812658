# MEMORY TEST
# The memory test bench (tb/bist_tb.sv) takes each line of tests/cases/bist_runs.txt, fault-free
# and with one faulty register file, on the RTL and on the final netlists of both levels.
BIST_CPUS ?= 11-12
BIST_JOBS ?= 2
BIST_PINNED := taskset -c $(BIST_CPUS)
BIST_TOP_NETLIST ?= build/jtr_top/final.v
BIST_SLICE_NETLIST ?= build/jtr_slice/final.v

.PHONY: bist-rtl bist-final bist-bad bist-bad-final

bist-rtl:
	$(BIST_PINNED) scripts/bist.sh rtl

bist-final:
	$(BIST_PINNED) scripts/bist.sh final --top $(BIST_TOP_NETLIST) --slice $(BIST_SLICE_NETLIST) --jobs $(BIST_JOBS)

# A fault that the test must catch, checked against the wrong slice's fail bit, must fail its run.
bist-bad:
	scripts/own_expect_failure.sh "^rtl stuck1_slice3_x_expected_slice2 BIST_RESULT 0x000040ff expected 0x000010ff .* FAIL" \
	    $(BIST_PINNED) scripts/bist.sh rtl --runs tests/cases/bist_wrong_expectation.txt --out build/bist/bad

# The same case on the simulation that the last make bist-final built.
bist-bad-final:
	scripts/own_expect_failure.sh "^final stuck1_slice3_x_expected_slice2 BIST_RESULT 0x000040ff expected 0x000010ff .* FAIL" \
	    $(BIST_PINNED) scripts/bist.sh final --reuse build/bist/final --runs tests/cases/bist_wrong_expectation.txt \
	    --top $(BIST_TOP_NETLIST) --slice $(BIST_SLICE_NETLIST) --out build/bist/bad_final
