# ------------------------------------------------------------------
# Makefile                Theremin-VRC implementation flow
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

export TMPDIR := /tmp

YOSYS    ?= yosys
OPENROAD ?= openroad
THREADS  := 8

ifndef FLOW_HOME
$(error FLOW_HOME must point at the OpenROAD flow installation)
endif

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

common_rtl   := $(sort $(wildcard rtl/common/*.sv))
vrc_pipe_rtl ?= $(common_rtl) $(sort $(wildcard rtl/pipe/*.sv))

flow_lib     := flow/lib/asap7.tcl flow/lib/session.tcl flow/lib/checks.tcl flow/lib/scan.tcl

# ------------------------------------------------------------------
# Stage checksums
# ------------------------------------------------------------------

# Every stage target is remade on each call, but its recipe runs the
# tool only when the checksum of the stage's inputs differs from the one
# kept beside its output since its last good run. A new date alone
# reruns nothing.
changed = sha256sum $(1) > $@.sum.new && ! { [ -e $@ ] && cmp -s $@.sum.new $@.sum; }
record  = mv $@.sum.new $@.sum
openroad_stage = BLOCK=$* $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/$(1).log flow/lib/$(2).tcl

FORCE:

# ------------------------------------------------------------------
# Partition stages
# ------------------------------------------------------------------

build/%/1_synth.v: FORCE
	@mkdir -p $(@D)/logs
	@if $(call changed,$($*_rtl) flow/lib/asap7.tcl flow/lib/synth.tcl flow/$*/setup.tcl); then \
	  echo "synthesis of $*"; \
	  BLOCK=$* RTL_FILES="$($*_rtl)" $(YOSYS) -q -l $(@D)/logs/1_synth.log -c flow/lib/synth.tcl; \
	  cat $(@D)/reports/1_synth_summary.txt; \
	  $(record); \
	fi

build/%/2_floorplan.odb: build/%/1_synth.v FORCE
	@if $(call changed,$< $(flow_lib) flow/lib/floorplan.tcl flow/$*/setup.tcl flow/$*/floorplan.tcl constraints/$*.sdc); then \
	  echo "floorplan of $*"; \
	  $(call openroad_stage,2_floorplan,floorplan); \
	  $(record); \
	fi

build/%/3_place.odb: build/%/2_floorplan.odb FORCE
	@if $(call changed,$< $(flow_lib) flow/lib/place.tcl flow/$*/setup.tcl constraints/$*.sdc); then \
	  echo "placement of $*"; \
	  $(call openroad_stage,3_place,place); \
	  $(record); \
	fi

build/%/4_cts.odb: build/%/3_place.odb FORCE
	@if $(call changed,$< $(flow_lib) flow/lib/repair.tcl flow/lib/cts.tcl flow/$*/setup.tcl constraints/$*.sdc); then \
	  echo "clock tree of $*"; \
	  $(call openroad_stage,4_cts,cts); \
	  $(record); \
	fi

build/%/5_route.odb: build/%/4_cts.odb FORCE
	@if $(call changed,$< $(flow_lib) flow/lib/repair.tcl flow/lib/route.tcl flow/$*/setup.tcl constraints/$*.sdc); then \
	  echo "routing of $*"; \
	  $(call openroad_stage,5_route,route); \
	  $(record); \
	fi

build/%/6_final.odb: build/%/5_route.odb FORCE
	@if $(call changed,$< $(flow_lib) flow/lib/repair.tcl flow/lib/clock_leaves.tcl flow/lib/drc_count.tcl flow/lib/finish.tcl flow/lib/gds_untimed.py flow/$*/setup.tcl constraints/$*.sdc); then \
	  echo "fill, GDS and routed timing of $*"; \
	  $(call openroad_stage,6_final,finish); \
	  $(record); \
	fi

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

synth-%: build/%/1_synth.v ;

floorplan-%: build/%/2_floorplan.odb ;

place-%: build/%/3_place.odb ;

cts-%: build/%/4_cts.odb ;

route-%: build/%/5_route.odb ;

final-%: build/%/6_final.odb ;

check-%: build/%/3_place.odb
	BLOCK=$* $(OPENROAD) -exit -no_init -log build/$*/logs/check_floorplan.log scripts/check_floorplan.tcl

ci-flow: check-vrc_pipe

# ------------------------------------------------------------------
# Top level and partition views
# ------------------------------------------------------------------

include flow/vrc/vrc.mk

# ------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------

PYTHON_EXE   ?= python3
platform_lef := $(FLOW_HOME)/platforms/asap7/lef
picture_lefs := $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
                  fakeram_256x64 fakeram7_256x32,--lef $(platform_lef)/$(lef).lef)

# A small PNG of a block's stage (placement unless PICTURE_STAGE says
# otherwise); the top shows its partitions as abstracts.
PICTURE_STAGE ?= 3_place

picture-%: build/%/$(PICTURE_STAGE).odb
	@mkdir -p build/$*/pictures
	DATABASE=$< DEF_FILE=build/$*/pictures/$(PICTURE_STAGE).def \
	  $(OPENROAD) -exit -no_init -log build/$*/logs/picture.log scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_png.py build/$*/pictures/$(PICTURE_STAGE).def build/$*/pictures/$(PICTURE_STAGE).png \
	  $(picture_lefs) $(if $(filter vrc,$*),--lef $(vrc_pipe_views)/vrc_pipe.lef) --width 640 --height 360

# ------------------------------------------------------------------
# Targets that sign-off does not measure
# ------------------------------------------------------------------

# Each script writes a table of target, limit, figure and verdict, and
# fails on a missed target or a figure that it cannot measure.
target_script = BLOCK=$(1) REPORT=build/targets/$(1)/$(2).txt $(3) \
  $(OPENROAD) -exit -no_init -threads 1 -log build/targets/$(1)/$(2).log scripts/target_$(2).tcl > /dev/null

targets-vrc_pipe: build/vrc_pipe/2_floorplan.odb build/vrc_pipe/6_final.odb abstract-vrc_pipe
	@mkdir -p build/targets/vrc_pipe && rm -f build/targets/vrc_pipe/{utilisation,vt,clock}.txt
	@status=0; \
	$(call target_script,vrc_pipe,utilisation,DATABASE=build/vrc_pipe/2_floorplan.odb) || status=1; \
	$(call target_script,vrc_pipe,vt,DATABASE=build/vrc_pipe/6_final.odb) || status=1; \
	$(call target_script,vrc_pipe,clock,DATABASE=build/vrc_pipe/6_final.odb SPEF=build/vrc_pipe/6_final.spef \
	  ARRIVALS=build/targets/vrc_pipe/clock_arrivals.txt) || status=1; \
	for name in utilisation vt clock; do cat build/targets/vrc_pipe/$$name.txt || status=1; done; \
	exit $$status

# The IR split reads both levels' sign-off runs, and the clock check the
# partition's arrivals from targets-vrc_pipe. The slew at the partition
# pins, which sign-off does not judge, is held to the library's limit.
targets-vrc: build/vrc/2_floorplan.odb build/vrc/6_final.odb
	@mkdir -p build/targets/vrc && rm -f build/targets/vrc/{vt,channels,clock,ir,pin_slew}.txt
	@status=0; \
	$(call target_script,vrc,vt,DATABASE=build/vrc/6_final.odb) || status=1; \
	$(call target_script,vrc,channels,DATABASE=build/vrc/2_floorplan.odb) || status=1; \
	$(call target_script,vrc,clock,DATABASE=build/vrc/6_final.odb SPEF=build/vrc/6_final.spef \
	  PARTITION_ARRIVALS=build/targets/vrc_pipe/clock_arrivals.txt) || status=1; \
	$(call target_script,vrc,ir,DATABASE=build/vrc/6_final.odb PARTITION_IR=build/signoff/vrc_pipe/ir \
	  TOP_IR=build/signoff/vrc/ir) || status=1; \
	$(call target_script,vrc,pin_slew,DATABASE=build/vrc/6_final.odb SPEF=build/vrc/6_final.spef) || status=1; \
	for name in vt channels clock ir pin_slew; do cat build/targets/vrc/$$name.txt || status=1; done; \
	exit $$status

# ------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------

# Both levels' final netlists and parasitics, the partition read once
# for each of its eight copies, timed flat in sta at every corner.
# The sessions run again only when an input's content changes.
flat_inputs = scripts/flat_timing.sh scripts/flat_timing.tcl flow/lib/asap7.tcl flow/vrc_pipe/setup.tcl \
              constraints/vrc.sdc constraints/vrc.func.sdc constraints/vrc.shift.sdc

build/flat/reports/flat_timing.txt: build/vrc/6_final.odb build/vrc_pipe/6_final.odb abstract-vrc_pipe FORCE
	@mkdir -p $(@D)
	@if $(call changed,$(flat_inputs) signoff/vrc_pipe.toml build/vrc/6_final.v build/vrc/6_final.spef \
	    build/vrc_pipe/6_final.v build/vrc_pipe/6_final.spef $(vrc_pipe_libs)); then \
	  THREADS=2 scripts/flat_timing.sh && $(record); \
	fi

flat-timing: build/flat/reports/flat_timing.txt
	@cat $<

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

# Every chain of both levels shifts a pattern through the routed
# netlists, with each chain's length and inversion from its chain file.
scan-shift: build/vrc_pipe/6_final.odb build/vrc/6_final.odb
	tests/scan/run.sh vrc_pipe build/vrc_pipe/6_final.v build/vrc_pipe/scan_chains.txt
	tests/scan/run.sh vrc build/vrc/6_final.v build/vrc/scan_chains.txt build/vrc_pipe/6_final.v build/vrc_pipe/scan_chains.txt

# The same on the early termination partition, whose threshold flops
# join one of its chains, alone and in the reassembled top.
scan-shift-eco: build/eco/vrc_pipe/6_final.odb build/eco/vrc/6_final.odb
	SCAN_WORK=build/eco/scan_shift tests/scan/run.sh vrc_pipe build/eco/vrc_pipe/6_final.v build/eco/vrc_pipe/scan_chains.txt
	SCAN_WORK=build/eco/scan_shift tests/scan/run.sh vrc build/vrc/6_final.v build/vrc/scan_chains.txt build/eco/vrc_pipe/6_final.v build/eco/vrc_pipe/scan_chains.txt

# ------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------

fourstate: build/vrc_pipe/1_synth.v build/vrc/1_synth.v
	tests/fourstate/run.sh

# ------------------------------------------------------------------
# Slot register hold
# ------------------------------------------------------------------

# The top's slot register holds in every freeze, which no port shows.
slot-hold:
	tests/slot_hold/run.sh

# ------------------------------------------------------------------
# Clip slice 511
# ------------------------------------------------------------------

# A 512-slice frame with rays clipped at 509 to 511, written from the
# model at run time, on the RTL bench.
deep-clip:
	tests/deep_clip/run.sh

# The same on the early termination RTL, with TERM left at zero
deep-clip-eco: build/eco/rtl.files
	DEEP_CLIP_WORK=build/eco/deep_clip tests/deep_clip/run.sh build/eco/rtl

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------

# RAM accesses and control outputs after reset, equal from an all-zero
# and an all-one start, on the RTL and then also on the routed netlists
start-state:
	tests/start_state/run.sh

start-state-eco: build/eco/rtl.files
	START_STATE_WORK=build/eco/start_state tests/start_state/run.sh build/eco/rtl

start-state-gates: build/vrc/6_final.odb build/vrc_pipe/6_final.odb
	START_STATE_WORK=build/start_state_gates tests/start_state/run.sh gates build/vrc/6_final.v build/vrc_pipe/6_final.v

start-state-gates-eco: build/eco/rtl.files build/eco/vrc_pipe/6_final.odb
	START_STATE_WORK=build/eco/start_state_gates tests/start_state/run.sh gates build/vrc/6_final.v build/eco/vrc_pipe/6_final.v build/eco/rtl

# ------------------------------------------------------------------
# Hand-off views and sign-off
# ------------------------------------------------------------------

# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of a level:
# hand-off folder, level's build folder, level, netlist, and at the top
# the partition views that it was timed with. The SDC of each mode is
# written without the project's paths or the sign-off helper, and
# checked in the folder.
define handoff_views
	rm -rf $(1) && mkdir -p $(1)
	cp $(2)/6_final.gds $(1)/$(3).gds
	cp $(4) $(1)/$(3).v
	cp $(2)/6_final.spef $(1)/$(3).spef
	cp $(2)/views/$(3).lef $(1)/
	cp $(foreach corner,$(vrc_pipe_corners),$(2)/views/$(3)_$(corner).lib) $(1)/
	scripts/handoff_sdc.sh $(3) $(2)/6_final.odb $(2)/6_final.spef $(1) $(5)
	@echo "$(1): $$(ls $(1) | tr '\n' ' ')"
endef

views: abstract-vrc_pipe abstract-vrc
	$(call handoff_views,build/handoff/vrc_pipe,build/vrc_pipe,vrc_pipe,build/vrc_pipe/6_final.v)
	$(call handoff_views,build/handoff/vrc,build/vrc,vrc,build/vrc/6_final.v,build/vrc_pipe/views)

# The package for chip integration: the frozen views, the early
# termination databases with their views, both flat timing reports, the
# ECO's change list, and the documents on budgets, integration and the
# change. The reassembled top keeps the frozen top's netlist.
handoff_docs := doc/interface.rst doc/budgets.rst doc/integration.rst doc/eco.rst

handoff: views eco-views flat-timing flat-timing-eco
	$(call handoff_views,build/handoff/eco/vrc_pipe,build/eco/vrc_pipe,vrc_pipe,build/eco/vrc_pipe/6_final.v)
	$(call handoff_views,build/handoff/eco/vrc,build/eco/vrc,vrc,build/vrc/6_final.v,build/eco/vrc_pipe/views)
	cp build/eco/vrc_pipe/6_final.odb build/eco/vrc_pipe/6_final.def build/handoff/eco/vrc_pipe/
	cp build/eco/vrc/6_final.odb build/eco/vrc/6_final.def build/handoff/eco/vrc/
	rm -rf build/handoff/reports build/handoff/doc && mkdir -p build/handoff/reports build/handoff/doc
	cp build/flat/reports/flat_timing.txt build/handoff/reports/flat_timing.txt
	cp build/eco/flat/reports/flat_timing.txt build/handoff/reports/flat_timing_eco.txt
	cp build/eco/vrc_pipe/reports/eco_changes.txt build/handoff/reports/
	cp $(handoff_docs) build/handoff/doc/
	@if commit=$$(git rev-parse HEAD 2> /dev/null); then \
	  printf "commit                 %s\nmodified tracked files %s\n" $$commit \
	    $$(git status --porcelain --untracked-files=no | wc -l) > build/handoff/SOURCE; \
	else \
	  echo "not made in a git work tree, so no commit is known" > build/handoff/SOURCE; \
	fi
	cd build/handoff && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "build/handoff: $$(wc -l < build/handoff/MANIFEST.sha256) files, listed in build/handoff/MANIFEST.sha256"

# Both levels from the committed files to GDS, the sign-off of each,
# then the project's own checks, then the early termination ECO at both
# levels, its sign-off and its flat timing, and last the hand-off
# package. Every step runs, and the target fails if any of them failed.
# Sign-off runs at the release bars, which fail on any open item.
signoff: final-vrc_pipe final-vrc views
	@status=0; \
	$(SIGNOFF) run signoff/vrc_pipe.toml --release -j $(signoff_cores) || status=1; \
	$(SIGNOFF) run signoff/vrc.toml --release -j $(signoff_cores) || status=1; \
	$(MAKE) --no-print-directory targets-vrc_pipe || status=1; \
	$(MAKE) --no-print-directory targets-vrc || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory slot-hold || status=1; \
	$(MAKE) --no-print-directory deep-clip || status=1; \
	$(MAKE) --no-print-directory start-state-gates || status=1; \
	$(MAKE) --no-print-directory eco-rtl eco-vrc_pipe eco-vrc || status=1; \
	$(MAKE) --no-print-directory deep-clip-eco || status=1; \
	$(MAKE) --no-print-directory start-state-gates-eco || status=1; \
	$(SIGNOFF) run signoff/vrc_pipe_eco.toml --release -j $(signoff_cores) || status=1; \
	$(SIGNOFF) run signoff/vrc_eco.toml --release -j $(signoff_cores) || status=1; \
	$(MAKE) --no-print-directory flat-timing-eco || status=1; \
	$(MAKE) --no-print-directory scan-shift-eco || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

SIGNOFF       ?= signoff
signoff_cores ?= 14

# Model, bench and mutants at both levels, the project's faults at the
# top, the partition through global placement with its floorplan check,
# and the early sign-off of the placed partition and of the synthesized
# top. The partition's views are written from its placement here. The
# partition's faults run in make signoff, to keep CI near 20 minutes.
ci: ci-flow synth-vrc
	$(MAKE) --no-print-directory abstract-vrc_pipe VRC_PIPE_VIEW_STAGE=3_place
	python3 model/test_model.py
	tclsh tests/drc_count/test.tcl
	tests/fourstate/run.sh
	tests/slot_hold/run.sh
	tests/deep_clip/run.sh
	tests/start_state/run.sh
	$(SIGNOFF) run signoff/vrc_pipe.toml --only lock,design,bench,coverage,mutants -j $(signoff_cores) --out build/signoff/ci_vrc_pipe
	$(SIGNOFF) run signoff/vrc.toml --only lock,design,bench,coverage,mutants,faults -j $(signoff_cores) --out build/signoff/ci_vrc
	$(SIGNOFF) run signoff/vrc_pipe.toml --early build/vrc_pipe/3_place.odb -j $(signoff_cores)
	$(SIGNOFF) run signoff/vrc.toml --early build/vrc/1_synth.v -j $(signoff_cores)

.PHONY: FORCE ci-flow ci picture-% fourstate slot-hold deep-clip deep-clip-eco start-state start-state-eco start-state-gates start-state-gates-eco targets-vrc_pipe targets-vrc scan-shift scan-shift-eco views handoff signoff flat-timing
include eco/eco.mk
include eco/layout.mk
