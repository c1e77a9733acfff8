# Control and test unit benches: TAP, register file and set crossing, March C- BIST.
# The simulator is called only through simulate_unit of tools/tools.mk.
#
#   make -C tests/unit/control run     every run; exits non-zero if any run fails

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/control

include $(ROOT)/tools/tools.mk

# Runs as bench:seed:plusargs (plusargs separated by commas). Registers start unknown.
# The seed sets clk_isp's phase against clk_cfg in the register bench, and the random
# memory start in the BIST bench (+mem_start=random or ones, as the netlist BIST check
# starts). A fault keeps bit 0 of one word at 1; only that macro may fail, at that
# address (the last run is the test protocol's example, u_guide1 at 0x5A).
RUNS := \
  tap:1: \
  regs:1: \
  regs:2: \
  regs:3: \
  bist:1: \
  bist:2:+mem_start=random \
  bist:3:+mem_start=ones \
  bist:4:+mem_start=random,+mar_fault_macro=u_coef2,+mar_fault_addr=77 \
  bist:5:+mem_start=ones,+mar_fault_macro=u_band_hist,+mar_fault_addr=255 \
  bist:6:+mem_start=random,+mar_fault_macro=u_guide0,+mar_fault_addr=0 \
  bist:7:+mar_fault_macro=u_guide1,+mar_fault_addr=90

RUN_TIMEOUT ?= 300

.PHONY: all run clean

all: run

# A run passes only if the simulator exits 0, the bench prints its PASS line and the log
# holds no ERROR or FATAL line.
run:
	@mkdir -p $(BUILD); \
	passed=0; failed=0; start_all=$$(date +%s.%N); \
	for run in $(RUNS); do \
	  bench=$${run%%:*}; rest=$${run#*:}; seed=$${rest%%:*}; args=$$(echo "$${rest#*:}" | tr ',' ' '); \
	  log=$(BUILD)/$$bench.$$seed.log; \
	  start=$$(date +%s.%N); \
	  (cd $(ROOT) && timeout $(RUN_TIMEOUT) $(call simulate_unit,tests/unit/control/$$bench.f,tb_mar_$$bench,$$seed) $$args) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	  if [ $$code -eq 0 ] && grep -q "^tb_mar_$$bench: PASS$$" $$log && ! grep -q -E "^(ERROR|FATAL)" $$log; then \
	    passed=$$((passed + 1)); printf 'PASS  %-4s seed %s %-64s %5.1f s\n' $$bench $$seed "$$args" $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-4s seed %s %-64s %5.1f s  (exit %s, log %s)\n' $$bench $$seed "$$args" $$seconds $$code $$log; \
	    grep -E "^(ERROR|FATAL)|time-out|%Error" $$log | head -5 | sed 's/^/      /'; \
	  fi; \
	done; \
	seconds=$$(awk -v a=$$start_all -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	printf 'control unit benches: %d passed, %d failed, %.1f s\n' $$passed $$failed $$seconds; \
	test $$failed -eq 0 && test $$passed -gt 0

clean:
	rm -rf $(BUILD)
