# included by the Makefile: regs on the RTL kept running for four more half subframes, so
# that TIME[21] is read at 0, then 1, then 0 again, and timing_gen's mutant of that bit

TIME_DIR ?= build/time
TIME_JOBS ?= 4
TIME_HALVES ?= 4

TIME_PERIOD := $(shell jq -r '.clocks[0].period_ns' designs/txdfe.json)
TIME_RTL := $(shell jq -r '.files[]' designs/txdfe.json)
TIME_BENCH := $(shell jq -r '.bench.files[]' designs/txdfe.json)
TIME_MODELS := $(wildcard sim/cells/*.v) $(wildcard sim/macros/*.sv)
TIME_REGS_RUN := $(shell jq -r '.bench.plusargs[] | select(startswith("+test=regs"))' designs/txdfe.json)
TIME_RUN_ARGS := $(TIME_REGS_RUN) +halves=$(TIME_HALVES) +period_ns=$(TIME_PERIOD)

# the bench is built as the sign-off command builds it
TIME_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(TIME_JOBS) --x-initial unique \
  --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-MODDUP -DFUNCTIONAL -DUNIT_DELAY=

# a run passes when its last line before the simulator's report is BENCH PASS and no
# line says BENCH FAIL; a crash leaves neither
time_passed = test "$$(grep -v '^- ' $(1) | tail -1)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(1)
time_failed = grep -v '^- ' $(1) | tail -1 | grep -q "^BENCH FAIL"

# the half-subframe number of each TIME read, in the order read; a word that is not eight hex
# digits prints as bad
time_halves = awk '/^TIME / { if (length($$2) != 8 || $$2 !~ /^[0-9a-f]+$$/) { print "bad"; next } \
  print (index("0123456789abcdef", substr($$2, 2, 1)) - 1) * 16 + index("0123456789abcdef", substr($$2, 3, 1)) - 1 }' $(1)

# bit 1 of those numbers with repeats squeezed out must hold 010, both changes of TIME[21],
# and no read may be bad
time_seen = halves=$$($(call time_halves,$(1)) | tr '\n' ' '); \
  bits=$$(for half in $$halves; do case $$half in bad) printf x;; *) printf %d $$((half / 2 % 2));; esac; done); \
  echo "TIME reads in $(1): half subframes $$(echo $$halves), bit 21 $$bits"; \
  echo "$$bits" | grep -v x | tr -s 01 | grep -q 010

time_build = $(TIME_VERILATOR) --top-module txdfe_tb --Mdir $(1)/obj -o bench $(TIME_MODELS) $(2) $(TIME_BENCH) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

.PHONY: check-time-long check-time-mutant

# the run must pass and read TIME[21] through both changes; the same log without its last
# TIME read must then fail the read check
check-time-long:
	@test -n "$(TIME_REGS_RUN)" || { echo "FAIL: designs/txdfe.json has no regs run"; exit 1; }
	@mkdir -p $(TIME_DIR)/rtl
	$(call time_build,$(TIME_DIR)/rtl,$(TIME_RTL))
	@log=$(TIME_DIR)/rtl/regs.log; \
	  start=$$(date +%s); \
	  $(TIME_DIR)/rtl/obj/bench $(TIME_RUN_ARGS) > $$log 2>&1; \
	  echo "regs $(TIME_RUN_ARGS): $$(($$(date +%s) - start)) s"; \
	  grep -E "^TIME |BENCH FAIL|^test .*cycles" $$log | head -12; \
	  $(call time_passed,$$log) || { echo "FAIL: the run did not pass, see $$log"; exit 1; }; \
	  $(call time_seen,$$log) || { echo "FAIL: TIME[21] is not read at 0, 1 and 0 again, see $$log"; exit 1; }; \
	  damaged=$(TIME_DIR)/rtl/damaged.log; \
	  sed "$$(grep -n '^TIME ' $$log | tail -1 | cut -d: -f1)d" $$log > $$damaged; \
	  if $(call time_seen,$$damaged); then echo "FAIL: the read check passed $$damaged"; exit 1; fi; \
	  echo "as it must: the read check fails without the last TIME read"; \
	  echo "check-time-long: BENCH PASS, TIME[21] read at 0, 1 and 0"

# timing_gen's number[1] held at 0, as if its flop's output were stuck, on a copy of the RTL;
# the same run must fail on a TIME read
TIME_MUTANT_DIR := $(TIME_DIR)/mutant

check-time-mutant:
	@test -n "$(TIME_REGS_RUN)" || { echo "FAIL: designs/txdfe.json has no regs run"; exit 1; }
	@rm -rf $(TIME_MUTANT_DIR)
	@mkdir -p $(TIME_MUTANT_DIR)
	@cp -r rtl $(TIME_MUTANT_DIR)/rtl
	@sed -i "s/number <= number + 8'd1;/number <= (number + 8'd1) \& 8'hFD;/" $(TIME_MUTANT_DIR)/rtl/top/timing_gen.sv
	@changed=$$(diff rtl/top/timing_gen.sv $(TIME_MUTANT_DIR)/rtl/top/timing_gen.sv | grep -c '^>'); \
	  diff -r -q rtl $(TIME_MUTANT_DIR)/rtl; \
	  if [ "$$changed" != 1 ]; then echo "FAIL: the mutant edit changed $$changed lines of timing_gen.sv"; exit 1; fi
	$(call time_build,$(TIME_MUTANT_DIR),$(patsubst rtl/%,$(TIME_MUTANT_DIR)/rtl/%,$(TIME_RTL)))
	@log=$(TIME_MUTANT_DIR)/regs.log; \
	  start=$$(date +%s); \
	  $(TIME_MUTANT_DIR)/obj/bench $(TIME_RUN_ARGS) > $$log 2>&1; \
	  echo "regs $(TIME_RUN_ARGS) on the mutant: $$(($$(date +%s) - start)) s"; \
	  grep -E "^TIME |BENCH FAIL|^test .*cycles" $$log | head -12; \
	  $(call time_failed,$$log) || { echo "FAIL: the mutant was not caught: $$(grep -v '^- ' $$log | tail -1)"; exit 1; }; \
	  grep -m 1 "BENCH FAIL" $$log | grep -q "BENCH FAIL: TIME reads half subframe" \
	    || { echo "FAIL: the mutant's first failure is not a TIME read, see $$log"; exit 1; }; \
	  echo "check-time-mutant: caught by a TIME read"
