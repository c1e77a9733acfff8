# Control and test unit benches in Verilator

ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/control
VERILATOR ?= verilator
VFLAGS    := --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-TIMESCALEMOD \
             --x-assign unique --x-initial unique

BENCHES := tap regs bist

# bench and plusargs of each run; every run starts from a random state
RUNS := \
  tap: \
  regs:+verilator+seed+1 \
  regs:+verilator+seed+2 \
  regs:+verilator+seed+3 \
  bist:+verilator+seed+1 \
  bist:+verilator+seed+2,+mar_fault_macro=u_coef2,+mar_fault_addr=77 \
  bist:+verilator+seed+3,+mar_fault_macro=u_band_hist,+mar_fault_addr=255 \
  bist:+verilator+seed+4,+mar_fault_macro=u_guide0,+mar_fault_addr=0

.PHONY: all run build clean

all: run

build: $(foreach b,$(BENCHES),$(BUILD)/$(b)/Vtb_mar_$(b))

SOURCES := $(shell sed 's|^|$(ROOT)/|' $(addsuffix .f,$(BENCHES)))

define bench_rule
$(BUILD)/$(1)/Vtb_mar_$(1): $(1).f $(SOURCES)
	mkdir -p $(BUILD)/$(1)
	cd $(ROOT) && $(VERILATOR) $(VFLAGS) --top-module tb_mar_$(1) -Mdir $(BUILD)/$(1)/obj \
	  -f tests/unit/control/$(1).f > $(BUILD)/$(1)/build.log 2>&1 || (tail -20 $(BUILD)/$(1)/build.log; exit 1)
	cp $(BUILD)/$(1)/obj/Vtb_mar_$(1) $$@
endef

$(foreach b,$(BENCHES),$(eval $(call bench_rule,$(b))))

# A run passes only if it exits 0 and prints its bench's PASS line.
run: build
	@passed=0; failed=0; \
	for run in $(RUNS); do \
	  bench=$${run%%:*}; args=$$(echo "$${run#*:}" | tr ',' ' '); \
	  log=$(BUILD)/$$bench/run.log; \
	  if timeout 300 $(BUILD)/$$bench/Vtb_mar_$$bench +verilator+rand+reset+2 $$args > $$log 2>&1 \
	     && grep -q "^tb_mar_$$bench: PASS" $$log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  echo "$$result  $$bench $$args"; grep -E "ERROR|BIST run|fault in|COMMIT ack" $$log | head -5 | sed 's/^/      /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(addprefix $(BUILD)/,$(BENCHES))
