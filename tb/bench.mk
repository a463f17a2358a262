BENCH_BUILD   ?= build/tb
BENCH_MODEL   := $(BENCH_BUILD)/obj/Veat_tb
BENCH_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL      = $(shell awk '!seen[$$0]++' rtl/top.f rtl/slice.f)
BENCH_SOURCES  = $(BENCH_RTL) tb/sram/fakeram_256x128.sv tb/sram/fakeram7_64x256.sv $(BENCH_CELLS) \
                 $(shell cat tb/bench.f)

# one run per entry, commas between plusargs
BENCH_RUNS := test=workload test=latency test=ways test=hot_class test=stalled test=invalidate \
              test=core_reset test=apb_reset test=fault test=stress test=random,seed=1 test=random,seed=2

.PHONY: bench
bench: $(BENCH_MODEL)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  arguments=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  $(BENCH_MODEL) $$arguments +period_ns=1.0 > $(BENCH_BUILD)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/$$run.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict}"; \
	  grep -E '^FIGURE' $(BENCH_BUILD)/$$run.log || true; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# The sustained rate: the workload run made long enough for the ingress FIFOs' backlogs to build up.
.PHONY: bench-sustained
bench-sustained: $(BENCH_MODEL)
	$(BENCH_MODEL) +test=workload +commands=120000 +period_ns=1.0 > $(BENCH_BUILD)/sustained.log 2>&1; \
	grep -E '^(FIGURE|NOTE|BENCH)' $(BENCH_BUILD)/sustained.log; \
	grep -q '^BENCH PASS' $(BENCH_BUILD)/sustained.log

$(BENCH_MODEL): rtl/top.f rtl/slice.f tb/bench.f $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module eat_tb \
	  -Mdir $(BENCH_BUILD)/obj $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 || \
	  { tail -40 $(BENCH_BUILD)/build.log; exit 1; }

# COVERAGE
# The same runs on a model built with line and toggle coverage, merged and annotated for reading.
BENCH_COVERAGE ?= build/tb_cov

.PHONY: bench-coverage
bench-coverage: rtl/top.f rtl/slice.f tb/bench.f $(BENCH_SOURCES)
	mkdir -p $(BENCH_COVERAGE)
	rm -f $(BENCH_COVERAGE)/*.dat
	verilator --binary --timing --coverage-line --coverage-toggle -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module eat_tb -Mdir $(BENCH_COVERAGE)/obj $(BENCH_SOURCES) > $(BENCH_COVERAGE)/build.log 2>&1 || \
	  { tail -40 $(BENCH_COVERAGE)/build.log; exit 1; }
	@for run in $(BENCH_RUNS); do \
	  arguments=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  $(BENCH_COVERAGE)/obj/Veat_tb $$arguments +period_ns=1.0 +verilator+coverage+file+$(BENCH_COVERAGE)/$$run.dat \
	    > $(BENCH_COVERAGE)/$$run.log 2>&1; \
	  echo "$$run: $$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_COVERAGE)/$$run.log | tail -1)"; \
	done
	verilator_coverage --write $(BENCH_COVERAGE)/merged.cov $(BENCH_COVERAGE)/*.dat
	rm -rf $(BENCH_COVERAGE)/annotated
	verilator_coverage --annotate $(BENCH_COVERAGE)/annotated --annotate-min 1 $(BENCH_COVERAGE)/merged.cov
