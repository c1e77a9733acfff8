# The alpha port across a clk_isp reset, at the ports of each block, and a copy of the
# derivative's RTL with a planted fault that the bench must catch.
# The simulator is called only through simulate_unit and SIM_ZERO_START of tools/tools.mk.
#
#   make -C tests/unit/ports run     every run; exits non-zero if any run ends other than expected

SHELL := /bin/bash
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/ports

include $(ROOT)/tools/tools.mk

# Runs as name:design file:planted fault:start:outcome. Registers start unknown (x) or at
# 0 (zero). The fault dk_slice_skid_valid_not_reset leaves the slice's skid valid bit out
# of the reset: from an unknown start m_axis_tvalid is unknown after the power-up reset,
# and from a zero start a beat held in the skid register leaves the port after a reset.
# The fault dk_slice_port_valid_not_reset leaves the port register's valid bit out of the
# reset, and from either start the beat held there is offered at the port after a reset.
#   pass            the run ends in the bench's PASS line
#   x_power_up      the bench fails on m_axis_tvalid unknown after the power-up reset
#   one_after_stall the bench fails on m_axis_tvalid high after the reset of the stalled
#                   port, while m_axis_tready is still low
RUNS := \
  mar2k:design_2k.json::x:pass \
  mar2k_zero:design_2k.json::zero:pass \
  mar:design.json::x:pass \
  mar_zero:design.json::zero:pass \
  skid_not_reset:design_2k.json:tests/faults/dk_slice_skid_valid_not_reset.patch:x:x_power_up \
  skid_not_reset_zero:design_2k.json:tests/faults/dk_slice_skid_valid_not_reset.patch:zero:one_after_stall \
  port_valid_not_reset:design_2k.json:tests/faults/dk_slice_port_valid_not_reset.patch:x:one_after_stall \
  port_valid_not_reset_zero:design_2k.json:tests/faults/dk_slice_port_valid_not_reset.patch:zero:one_after_stall

RUN_TIMEOUT ?= 300

.PHONY: all run clean

all: run

# A passing run exits 0, prints the bench's PASS line and logs no ERROR line. A failing
# run must print the bench's FAIL line and the ERROR line of its outcome, so that a copy
# that does not build or stops early never counts as caught.
run:
	@mkdir -p $(BUILD); \
	passed=0; failed=0; start_all=$$(date +%s.%N); \
	for entry in $(RUNS); do \
	  IFS=: read -r name design patch start outcome <<< "$$entry"; \
	  work=$(BUILD)/$$name; rm -rf $$work; log=$$work/run.log; \
	  python3 $(ROOT)/tests/unit/ports/sources.py $$work --design $$design $${patch:+--patch=$$patch} \
	    || { failed=$$((failed + 1)); echo "FAIL  $$name: no file list"; continue; }; \
	  options=; [ $$start = zero ] && options="$(SIM_ZERO_START)"; \
	  start_time=$$(date +%s.%N); \
	  (cd $(ROOT) && timeout $(RUN_TIMEOUT) $(call simulate_unit,$$work/files.f,tb_mar_port_reset,1) $$options) > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  seconds=$$(awk -v a=$$start_time -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	  case $$outcome in \
	    x_power_up)      pattern='^ERROR cycle [0-9]+: after the power-up reset: m_axis_tvalid is x ' ;; \
	    one_after_stall) pattern='^ERROR cycle [0-9]+: after a clk_isp reset with the alpha stream stalled, m_axis_tready low: m_axis_tvalid is 1 ' ;; \
	    *)               pattern= ;; \
	  esac; \
	  if [ $$outcome = pass ] && [ $$code -eq 0 ] && grep -q '^tb_mar_port_reset: PASS$$' $$log \
	      && ! grep -q -E '^(ERROR|FATAL)' $$log; then \
	    passed=$$((passed + 1)); printf 'PASS  %-20s %-5s start %-4s passes  %5.1f s\n' $$name "$${design%%.json}" $$start $$seconds; \
	  elif [ $$outcome != pass ] && [ -n "$$pattern" ] && grep -q '^tb_mar_port_reset: FAIL' $$log \
	      && grep -q -E "$$pattern" $$log; then \
	    passed=$$((passed + 1)); printf 'PASS  %-20s %-5s start %-4s fails (%s)  %5.1f s\n' $$name "$${design%%.json}" $$start $$outcome $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-20s %-5s start %-4s expected %s  %5.1f s  (exit %s, log %s)\n' $$name "$${design%%.json}" $$start $$outcome $$seconds $$code $$log; \
	    grep -E '^(ERROR|FATAL)|tb_mar_port_reset: FAIL|%Error' $$log | head -5 | sed 's/^/      /'; \
	  fi; \
	done; \
	seconds=$$(awk -v a=$$start_all -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	printf 'port reset benches: %d passed, %d failed, %.1f s\n' $$passed $$failed $$seconds; \
	test $$failed -eq 0 && test $$passed -gt 0

clean:
	rm -rf $(BUILD)
