# Testbench runs and checks
SIM_DIR ?= build/tb
SIM_THREADS ?= 4

SIM_RTL := $(shell jq -er '.files[]' design.json)
SIM_MACROS := $(sort $(wildcard tb/macros/*.v))
SIM_BENCH := tb/serpa_tb_pkg.sv tb/serpa_tb_driver.sv tb/serpa_tb_dfi_monitor.sv \
  tb/serpa_tb_protocol.sv tb/serpa_tb_scoreboard.sv tb/serpa_tb_ring_master.sv \
  tb/serpa_tb_watchdog.sv tb/serpa_tb.sv
SIM_CASES := $(wildcard tests/cases/*.hex)
SIM_TESTS := workload bank_group same_address bank_contention miss_then_hit refresh \
  core_reset ring_reset training tracker turnaround backpressure
SIM_SEED_refresh := 3
SIM_SEED_core_reset := 5
SIM_SEED_ring_reset := 7
SIM_SEED_training := 11
SIM_SEED_backpressure := 13
SIM_SEED_workload := 1
SIM_PERIOD_NS := $(shell jq -er '.clocks[0].period_ns' design.json)

VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module serpa_tb

TEST ?=
sim_tests = $(if $(TEST),$(TEST),$(SIM_TESTS))
sim_plusargs = +test=$(1)$(if $(SIM_SEED_$(1)), +seed=$(SIM_SEED_$(1)))

.PHONY: sim cases xcheck tbcheck

$(SIM_DIR)/obj/Vserpa_tb: $(SIM_RTL) $(SIM_MACROS) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_DIR)/obj $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -30 $(SIM_DIR)/build.log; exit 1; }

# one run, from the project's root as sign-off runs it
define sim_run
log=$(SIM_DIR)/$(1).log; begin=$$(date +%s.%N); \
timeout 300 $(SIM_DIR)/obj/Vserpa_tb $(call sim_plusargs,$(1)) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^ *$$' | tail -1); \
printf '%-16s %6.2f s  %s\n' $(1) $$(echo "$$(date +%s.%N) - $$begin" | bc) "$$verdict"; \
grep '^FIGURE ' $$log | sed 's/^/                  /'; \
[ "$$verdict" = "BENCH PASS" ] || failed="$$failed $(1)";
endef

# A run passes only when its last bench line is BENCH PASS.
sim: $(SIM_DIR)/obj/Vserpa_tb $(SIM_CASES)
	@failed=""; start=$$(date +%s.%N); \
	$(foreach test,$(sim_tests),$(call sim_run,$(test))) \
	printf 'all runs: %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

cases:
	python3 model/gen_cases.py tests/cases

# Four-state run: no control output may be X or Z once reset has acted.
# XCHECK_REPLACE names a changed copy of one RTL file, to see the check fail.
XCHECK_REPLACE ?=
xcheck_rtl = $(foreach file,$(SIM_RTL),$(if $(filter $(notdir $(file)),$(notdir $(XCHECK_REPLACE))),$(XCHECK_REPLACE),$(file)))
xcheck:
	@mkdir -p $(SIM_DIR)
	iverilog -g2012 -o $(SIM_DIR)/xcheck.vvp -s serpa_xcheck_tb \
	  $(SIM_MACROS) $(xcheck_rtl) tb/serpa_xcheck_tb.sv 2>&1 | grep -v 'sorry: constant selects' || true
	vvp -n $(SIM_DIR)/xcheck.vvp > $(SIM_DIR)/xcheck.log 2>&1; status=$$?; \
	  grep -v -e '$$finish called' -e '^ *$$' $(SIM_DIR)/xcheck.log | tail -12; \
	  [ $$status -eq 0 ] && grep -v -e '$$finish called' -e '^ *$$' $(SIM_DIR)/xcheck.log | tail -1 | grep -qx 'XCHECK PASS'

# The checkers against the model's output trace, played back by a stand-in
# block: the good trace must pass and every spoiled one must fail as listed.
SELFTEST_DIR := $(SIM_DIR)/selftest
tbcheck: $(SIM_CASES)
	@mkdir -p $(SELFTEST_DIR)
	python3 model/gen_cases.py --selftest $(SELFTEST_DIR)
	verilator $(VERILATOR_FLAGS) -DSERPA_TB_REPLAY -Mdir $(SELFTEST_DIR)/obj \
	  $(filter-out tb/serpa_tb.sv,$(SIM_BENCH)) tb/serpa_tb_replay.sv tb/serpa_tb.sv > $(SELFTEST_DIR)/build.log 2>&1 \
	  || { tail -30 $(SELFTEST_DIR)/build.log; exit 1; }
	@failed=""; \
	while IFS='	' read -r name expected; do \
	  $(SELFTEST_DIR)/obj/Vserpa_tb +test=replay +stream=$(SELFTEST_DIR)/stream.hex \
	    +trace=$(SELFTEST_DIR)/$$name.hex +period_ns=$(SIM_PERIOD_NS) > $(SELFTEST_DIR)/$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SELFTEST_DIR)/$$name.log | tail -1); \
	  if [ -z "$$expected" ]; then \
	    [ "$$verdict" = "BENCH PASS" ] && result=ok || result=WRONG; \
	  else \
	    [ "$$verdict" = "BENCH FAIL" ] && grep -q "^ERROR.*$$expected" $(SELFTEST_DIR)/$$name.log && result=ok || result=WRONG; \
	  fi; \
	  printf '%-12s %-10s %-6s %s\n' $$name "$${verdict#BENCH }" $$result "$$(grep -m1 "^ERROR.*$$expected" $(SELFTEST_DIR)/$$name.log | cut -c1-110)"; \
	  [ $$result = ok ] || failed="$$failed $$name"; \
	done < $(SELFTEST_DIR)/expect.txt; \
	if [ -n "$$failed" ]; then echo "checker self-test failed:$$failed"; exit 1; fi
