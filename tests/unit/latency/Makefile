# The testbench on copies of the RTL with another solver multiplier latency.
# The simulator is called only through simulate_unit of tools/tools.mk.
#
#   make -C tests/unit/latency run     every run; exits non-zero if any run ends other than expected

SHELL := /bin/bash
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/latency

include $(ROOT)/tools/tools.mk

# Copies as name:latency:offset:runs:outcome. The latency is SOLVER_MUL_LATENCY, which sets
# the solver's schedule and, through mar_mul's own parameter, every multiplier's stage count.
# An offset puts a wrapper around mar_mul that gives each multiplier that many stages more
# than the schedule asks for. Runs are all of the bench's, or the workload alone.
#   latency4      the schedule and the multipliers at four stages: every run passes
#   released      latency 3, for the workload's cycle count
#   wrapper       latency 4 through the wrapper at offset 0, which must change nothing
#   mul_late      schedule at 3, multipliers at 4: alpha is wrong
#   mul_short     schedule at 4, multipliers kept at 3 (the fault of GR5): alpha is wrong
COPIES := \
  latency4:4::all:pass \
  released:3::workload:pass \
  wrapper:4:0:workload:pass \
  mul_late:3:1:workload:fail \
  mul_short:4:-1:workload:fail

RUN_TIMEOUT ?= 300

.PHONY: all run clean

all: run

# A passing run exits 0, ends in BENCH PASS and logs no ERROR line. A failing run must reach
# BENCH FAIL on a wrong alpha, so that a copy that does not build never counts as a failure.
run:
	@mkdir -p $(BUILD); \
	passed=0; failed=0; start_all=$$(date +%s.%N); \
	for copy in $(COPIES); do \
	  IFS=: read -r name latency offset runs outcome <<< "$$copy"; \
	  work=$(BUILD)/$$name; rm -rf $$work; \
	  python3 $(ROOT)/tests/unit/latency/sources.py $$work --schedule $$latency $${offset:+--offset=$$offset} \
	    || { failed=$$((failed + 1)); continue; }; \
	  [ $$runs = all ] || grep -m 1 '^+test=workload ' $$work/runs.txt > $$work/chosen.txt || : ; \
	  [ $$runs = all ] && cp $$work/runs.txt $$work/chosen.txt; \
	  [ -s $$work/chosen.txt ] || { failed=$$((failed + 1)); echo "FAIL  $$name: no workload run in the bench"; continue; }; \
	  number=0; \
	  while read -r args; do \
	    number=$$((number + 1)); log=$$work/run$$number.log; \
	    start=$$(date +%s.%N); \
	    (cd $(ROOT) && timeout $(RUN_TIMEOUT) $(call simulate_unit,$$work/files.f,mar_tb,1) $$args) > $$log 2>&1 < /dev/null; \
	    code=$$?; \
	    seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	    label=$$(echo "$$args" | sed 's/ *+period_ns=[^ ]*//'); \
	    if [ $$outcome = pass ] && [ $$code -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ] \
	        && ! grep -q -E '^(ERROR|FATAL)' $$log; then \
	      passed=$$((passed + 1)); printf 'PASS  %-9s %-62s passes %5.1f s\n' $$name "$$label" $$seconds; \
	    elif [ $$outcome = fail ] && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH FAIL" ] \
	        && grep -q -E '^ERROR .*expected .*alpha=' $$log; then \
	      passed=$$((passed + 1)); printf 'PASS  %-9s %-62s fails %5.1f s\n' $$name "$$label" $$seconds; \
	      grep -m 1 '^ERROR' $$log | cut -c 1-150 | sed 's/^/      /'; \
	    else \
	      failed=$$((failed + 1)); printf 'FAIL  %-9s %-62s should %s %5.1f s  (exit %s, log %s)\n' $$name "$$label" $$outcome $$seconds $$code $$log; \
	      grep -E "^(ERROR|FATAL|BENCH)|time-out|%Error" $$log | head -5 | sed 's/^/      /'; \
	    fi; \
	  done < $$work/chosen.txt; \
	done; \
	cycles3=$$(sed -n 's/^FIGURE cycles \([0-9]*\)$$/\1/p' $(BUILD)/released/run1.log 2> /dev/null); \
	cycles4=$$(sed -n 's/^FIGURE cycles \([0-9]*\)$$/\1/p' $(BUILD)/latency4/run1.log 2> /dev/null); \
	if [ -n "$$cycles3" ] && [ -n "$$cycles4" ] && [ $$cycles4 -gt $$cycles3 ]; then \
	  passed=$$((passed + 1)); echo "PASS  workload cycles $$cycles3 at latency 3, $$cycles4 at latency 4"; \
	else \
	  failed=$$((failed + 1)); echo "FAIL  workload cycles '$$cycles3' at latency 3, '$$cycles4' at latency 4: the copy did not take the latency"; \
	fi; \
	seconds=$$(awk -v a=$$start_all -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	printf 'latency unit bench: %d passed, %d failed, %.1f s\n' $$passed $$failed $$seconds; \
	test $$failed -eq 0 && test $$passed -gt 0

clean:
	rm -rf $(BUILD)
