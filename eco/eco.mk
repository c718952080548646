# ------------------------------------------------------------------
# eco.mk                  Early ray termination change
# ------------------------------------------------------------------

# Included at the end of the Makefile, whose checksum macros (changed,
# record) and FORCE target these rules use. The frozen RTL stays as it
# is, and the change is made on a patched copy under build/eco.

eco_patch       := eco/early_termination.patch
eco_rtl         := build/eco/rtl
eco_frozen_rtl  := $(sort $(wildcard rtl/common/*.sv rtl/pipe/*.sv rtl/top/*.sv))
eco_case_names  := $(sort $(notdir $(wildcard eco/cases/*)))
eco_case_files  := $(sort $(wildcard eco/cases/*/*.hex))

# ------------------------------------------------------------------
# Patched RTL copy
# ------------------------------------------------------------------

# A fresh copy of rtl/ takes the patch whenever the frozen RTL or the
# patch changes. A hunk that does not apply exactly fails the rule.
build/eco/rtl.files: FORCE
	@mkdir -p $(@D)
	@command -v patch > /dev/null || { echo "eco: patch is not installed"; exit 1; }
	@if $(call changed,$(eco_frozen_rtl) $(eco_patch)) || [ ! -d $(eco_rtl) ]; then \
	  echo "patched RTL copy in $(eco_rtl)"; \
	  rm -rf $(eco_rtl) && mkdir -p $(eco_rtl); \
	  cp -r rtl/. $(eco_rtl)/; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d build/eco -i $(CURDIR)/$(eco_patch); \
	  find $(eco_rtl) -name '*.sv' | sort > $@; \
	  $(record); \
	fi

# ------------------------------------------------------------------
# Case folders for the testbench
# ------------------------------------------------------------------

# The testbench reads the case of a run from CASES/NAME, where NAME
# follows from +test. Each change case runs as a plain frame (+test=edges),
# so its files are copied to build/eco/cases/CASE/edges on every call.
build/eco/cases.files: FORCE
	@[ -n "$(eco_case_files)" ] || { echo "eco: no case files under eco/cases"; exit 1; }
	@rm -rf build/eco/cases
	@for name in $(eco_case_names); do \
	  mkdir -p build/eco/cases/$$name/edges; \
	  cp eco/cases/$$name/*.hex build/eco/cases/$$name/edges/; \
	done
	@find build/eco/cases -name '*.hex' | sort > $@

# ------------------------------------------------------------------
# Design descriptions for sign-off
# ------------------------------------------------------------------

# The frozen design's descriptions, on the patched RTL, with a run for
# each change case after the frozen runs.
eco_case_runs     := $(foreach name,$(eco_case_names),"+test=edges +cases=build/eco/cases/$(name)")
eco_design_filter := .files |= map(sub("^rtl/"; "$(eco_rtl)/")) \
                     | .bench.files |= map(sub("^rtl/"; "$(eco_rtl)/")) \
                     | .bench.data += ["eco/cases", "build/eco/cases"] \
                     | .bench.plusargs += $$ARGS.positional

build/eco/designs/%.json: designs/%.json FORCE
	@mkdir -p $(@D)
	@command -v jq > /dev/null || { echo "eco: jq is not installed"; exit 1; }
	@jq '$(eco_design_filter)' $< --args $(eco_case_runs) > $@

eco-rtl: build/eco/rtl.files build/eco/cases.files build/eco/designs/vrc_pipe.json build/eco/designs/vrc.json ;

# ------------------------------------------------------------------
# Testbench on the patched RTL
# ------------------------------------------------------------------

eco_bench      := build/eco/bench
eco_kit_rams   := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v
eco_bench_jobs := 4

# The kit's RAM models OR the written data into the old word, so they
# are turned into a plain write. The clock gate, the one kit cell that
# the RTL instantiates, latches ENA or SE while CLK is low.
$(eco_bench)/models.v: $(eco_kit_rams) rtl/common/vrc_clock_gate.sv
	@mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' $(eco_kit_rams) > $@
	@[ $$(grep -c 'mem\[addr_in\] <= wd_in;' $@) -eq 2 ] || { echo "eco: the kit's RAM write was not found"; rm -f $@; exit 1; }
	@grep -q '^  ICGx2_ASAP7_75t_L ' rtl/common/vrc_clock_gate.sv || { echo "eco: the clock gate wrapper names another cell"; rm -f $@; exit 1; }
	@printf '%s\n' 'module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);' \
	  '  reg enabled;' '  always @* if (!CLK) enabled = ENA | SE;' '  assign GCLK = CLK & enabled;' 'endmodule' >> $@

$(eco_bench)/obj/vrc_tb: build/eco/rtl.files $(eco_bench)/models.v FORCE
	@command -v verilator > /dev/null || { echo "eco: verilator is not installed"; exit 1; }
	@mkdir -p $(@D)
	@if $(call changed,$$(cat build/eco/rtl.files) $(eco_bench)/models.v tb/*.sv); then \
	  echo "testbench on the patched RTL"; \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique --top-module vrc_tb -j $(eco_bench_jobs) \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(@D) -o vrc_tb \
	    $(eco_bench)/models.v $$(cat build/eco/rtl.files) tb/*.sv > $(eco_bench)/build.log 2>&1 \
	    || { tail -n 20 $(eco_bench)/build.log; exit 1; }; \
	  $(record); \
	fi

# Runs of the frozen cases leave TERM at zero, so their pixels must equal
# the frozen design's. A run passes when the simulation ends without
# error, its last line other than the simulator's report is BENCH PASS,
# and no line reports a failure, an error or a warning.
eco_run_workload  := +test=workload
eco_run_edges     := +test=edges
eco_run_registers := +test=registers
$(foreach name,$(eco_case_names),$(eval eco_run_$(name) := +test=edges +cases=build/eco/cases/$(name)))
eco_run_names     := workload edges registers $(eco_case_names)
eco_run_seconds   := 300

eco-bench: $(eco_bench)/obj/vrc_tb build/eco/cases.files
	@failed=0; \
	judge() { \
	  local name=$$1 log=$(eco_bench)/$$1.log code=0 last; \
	  shift; \
	  timeout $(eco_run_seconds) $(eco_bench)/obj/vrc_tb +verilator+seed+1 "$$@" +period_ns=0.909 > $$log 2>&1 || code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Warning|[Aa]ssertion' $$log; then \
	    echo "PASS $$name ($$*): $$(grep -m 1 ' cycles, ' $$log || true)"; \
	  else \
	    [ $$code -ne 124 ] || last="timed out after $(eco_run_seconds) s"; \
	    echo "FAIL $$name ($$*): $$(grep -m 1 -E 'BENCH FAIL|%Error|%Warning|[Aa]ssertion' $$log || echo "$$last")"; \
	    grep '^error:' $$log | head -n 5 | sed 's/^/  /' || true; \
	    return 1; \
	  fi; \
	}; \
	$(foreach name,$(eco_run_names),judge $(name) $(eco_run_$(name)) || failed=$$((failed + 1));) \
	echo "$$(( $(words $(eco_run_names)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: eco-rtl eco-bench
