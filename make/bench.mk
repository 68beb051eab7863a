# One run of the slice bench in Verilator, outside the sign-off tool:
# make bench-run BENCH_TEST=skew_retrain BENCH_SEED=2. Included from the Makefile.

PROJECT_DIR ?= $(CURDIR)
BENCH_BUILD ?= $(PROJECT_DIR)/build/bench
BENCH_TEST ?= workload
BENCH_SEED ?= 1
BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(*d['files'], *d['bench']['files'])")
BENCH_LOG = $(BENCH_BUILD)/$(BENCH_TEST)_seed$(BENCH_SEED).log

.PHONY: bench-build bench-run

bench-build:
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --build-jobs 3 --Mdir $(BENCH_BUILD)/obj --top-module link_slice_tb -o bench \
		--x-initial unique --x-assign unique -Itb -Irtl tb/kit_cells.sv $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1

# Passes on a last line of BENCH PASS with no BENCH FAIL before it
bench-run: bench-build
	rm -f $(BENCH_LOG)
	$(BENCH_BUILD)/obj/bench +verilator+seed+$(BENCH_SEED) +test=$(BENCH_TEST) > $(BENCH_LOG) 2>&1; echo "exit $$?" >> $(BENCH_LOG)
	grep -E "^(test|BENCH|port [0-9]: (comma|up)|widest)" $(BENCH_LOG) || true
	! grep -q "BENCH FAIL" $(BENCH_LOG) && grep -q "^BENCH PASS" $(BENCH_LOG) && test "$$(tail -n 1 $(BENCH_LOG))" = "exit 0"
