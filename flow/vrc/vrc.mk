# ------------------------------------------------------------------
# vrc.mk                  Top-level stages and partition views
# ------------------------------------------------------------------

# Included by the Makefile after its stage rules, whose checksum macros
# (changed, record), FORCE target and tool variables these rules use.

vrc_threads := 6

# ------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------

vrc_pipe_views   := build/vrc_pipe/views
vrc_pipe_corners := slow fast typical
vrc_pipe_libs    := $(foreach corner,$(vrc_pipe_corners),$(vrc_pipe_views)/vrc_pipe_$(corner).lib)

# The views come from the partition's finished database, so that the
# top is placed, clocked and routed on the partition's own clock tree
# and wires. VRC_PIPE_VIEW_STAGE names an earlier stage for a look at
# the top before the partition is routed; CI writes its views from the
# placed partition so. Up to commit 3e3652f the views came from the
# newest partition database found when they were written, so a build
# from an empty folder wrote them before the partition had its clock
# tree, and a second make laid the top out again on the final views;
# R30's rebuild ran so.
VRC_PIPE_VIEW_STAGE ?= 6_final
vrc_pipe_source_db  := build/vrc_pipe/$(VRC_PIPE_VIEW_STAGE).odb
vrc_pipe_view_input  = $(vrc_pipe_source_db) flow/lib/abstract.tcl $(flow_lib) \
                       flow/vrc_pipe/setup.tcl constraints/vrc_pipe.sdc

# Each view is written in an openroad session of its own, on one thread.
define vrc_pipe_view
	@mkdir -p $(@D)/logs
	@if $(call changed,$(vrc_pipe_view_input)); then \
	  echo "$(1) view of vrc_pipe from $(vrc_pipe_source_db)"; \
	  BLOCK=vrc_pipe VIEW=$(1) SOURCE_DB=$(vrc_pipe_source_db) \
	    $(OPENROAD) -exit -no_init -threads 1 -log $(@D)/logs/$(1).log flow/lib/abstract.tcl; \
	  $(record); \
	fi
endef

$(vrc_pipe_views)/vrc_pipe.lef: $(vrc_pipe_source_db) FORCE
	$(call vrc_pipe_view,lef)

$(vrc_pipe_views)/vrc_pipe_%.lib: $(vrc_pipe_source_db) FORCE
	$(call vrc_pipe_view,$*)

# ------------------------------------------------------------------
# Top stages
# ------------------------------------------------------------------

vrc_rtl := $(common_rtl) build/vrc/vrc_pipe_blackbox.v $(sort $(wildcard rtl/top/*.sv))

# Synthesis reads the partition as a black box with its ports alone.
build/vrc/vrc_pipe_blackbox.v: FORCE
	@mkdir -p $(@D)/logs
	@if $(call changed,$(vrc_pipe_rtl) flow/lib/asap7.tcl flow/vrc_pipe/setup.tcl flow/vrc/blackbox.tcl); then \
	  echo "partition ports for the top"; \
	  RTL_FILES="$(vrc_pipe_rtl)" $(YOSYS) -q -l $(@D)/logs/0_blackbox.log -c flow/vrc/blackbox.tcl; \
	  $(record); \
	fi

# Synthesis itself runs by the Makefile's stage rule, on vrc_rtl.
build/vrc/1_synth.v: build/vrc/vrc_pipe_blackbox.v

# The floorplan takes the partition's outline and pins from its LEF. It
# reads the timing views only to check the constraints, so they do not
# enter its checksum.
build/vrc/2_floorplan.odb: build/vrc/1_synth.v $(vrc_pipe_views)/vrc_pipe.lef $(vrc_pipe_libs) FORCE
	@if $(call changed,$< $(flow_lib) flow/vrc/setup.tcl flow/vrc/floorplan.tcl flow/vrc/pdn.tcl \
	    constraints/vrc.sdc $(vrc_pipe_views)/vrc_pipe.lef); then \
	  echo "floorplan of vrc"; \
	  BLOCK=vrc $(OPENROAD) -exit -no_init -threads $(vrc_threads) -log $(@D)/logs/2_floorplan.log flow/vrc/floorplan.tcl; \
	  $(record); \
	fi

build/vrc/3_place.odb: build/vrc/2_floorplan.odb $(vrc_pipe_libs) FORCE
	@if $(call changed,$< $(flow_lib) flow/vrc/setup.tcl flow/vrc/place.tcl \
	    constraints/vrc.sdc $(vrc_pipe_views)/vrc_pipe_slow.lib $(vrc_pipe_views)/vrc_pipe_fast.lib); then \
	  echo "placement of vrc"; \
	  BLOCK=vrc $(OPENROAD) -exit -no_init -threads $(vrc_threads) -log $(@D)/logs/3_place.log flow/vrc/place.tcl; \
	  $(record); \
	fi

# The clock tree reaches each partition pin early by the insertion
# delay that the partition's views give.
vrc_pipe_timing := $(vrc_pipe_views)/vrc_pipe_slow.lib $(vrc_pipe_views)/vrc_pipe_fast.lib

build/vrc/4_cts.odb: build/vrc/3_place.odb FORCE
	@if $(call changed,$< $(flow_lib) flow/lib/repair.tcl flow/vrc/setup.tcl flow/vrc/cts.tcl flow/vrc/facing_clock.tcl \
	    constraints/vrc.sdc $(vrc_pipe_timing)); then \
	  echo "clock tree of vrc"; \
	  BLOCK=vrc $(OPENROAD) -exit -no_init -threads $(vrc_threads) -log $(@D)/logs/4_cts.log flow/vrc/cts.tcl; \
	  $(record); \
	fi

# Routing and finishing share the partition's scripts, which read the
# partition views and merge its GDS at the top.
build/vrc/5_route.odb: build/vrc/4_cts.odb FORCE
	@if $(call changed,$< $(flow_lib) flow/lib/repair.tcl flow/lib/route.tcl flow/vrc/setup.tcl \
	    constraints/vrc.sdc $(vrc_pipe_timing)); then \
	  echo "routing of vrc"; \
	  BLOCK=vrc $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_route.log flow/lib/route.tcl; \
	  $(record); \
	fi

# The last misses are repaired on the routed wires' extracted parasitics.
build/vrc/5_2_repair.odb: build/vrc/5_route.odb FORCE
	@if $(call changed,$< $(flow_lib) flow/lib/repair.tcl flow/lib/clock_leaves.tcl flow/vrc/extract.tcl flow/vrc/routed_repair.tcl flow/vrc/reroute.tcl flow/vrc/facing_clock.tcl flow/vrc/facing_routed.tcl flow/vrc/setup.tcl \
	    constraints/vrc.sdc $(vrc_pipe_timing)); then \
	  echo "repair of vrc on extracted parasitics"; \
	  BLOCK=vrc $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_2_extract.log flow/vrc/extract.tcl; \
	  BLOCK=vrc $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_2_repair.log flow/vrc/routed_repair.tcl; \
	  $(record); \
	fi

# The last misses after that repair are mended by a scripted ECO on
# the routed database and its own extraction: crossing nets routed
# again on M6 and M7, far gates moved to their partition pins, wide
# clock leaves split.
build/vrc/5_3_eco.odb: build/vrc/5_2_repair.odb FORCE
	@if $(call changed,$< $(flow_lib) flow/lib/repair.tcl flow/vrc/extract_stage.tcl flow/vrc/routed_eco.tcl flow/vrc/facing_clock.tcl flow/vrc/facing_routed.tcl flow/vrc/setup.tcl \
	    constraints/vrc.sdc $(vrc_pipe_timing)); then \
	  echo "routed ECO of vrc on extracted parasitics"; \
	  BLOCK=vrc STAGE=5_2_repair $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_3_extract.log flow/vrc/extract_stage.tcl; \
	  BLOCK=vrc $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_3_eco.log flow/vrc/routed_eco.tcl; \
	  $(record); \
	fi

# The ECO's crossing nets still detour through the column channels, so
# their drivers are strengthened on the ECO's own extraction.
build/vrc/5_4_size.odb: build/vrc/5_3_eco.odb FORCE
	@if $(call changed,$< $(flow_lib) flow/lib/repair.tcl flow/vrc/extract_stage.tcl flow/vrc/routed_size.tcl flow/vrc/reroute.tcl flow/vrc/facing_clock.tcl flow/vrc/facing_routed.tcl flow/vrc/setup.tcl \
	    constraints/vrc.sdc $(vrc_pipe_timing)); then \
	  echo "driver sizing of vrc on extracted parasitics"; \
	  BLOCK=vrc STAGE=5_3_eco $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_4_extract.log flow/vrc/extract_stage.tcl; \
	  BLOCK=vrc $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_4_size.log flow/vrc/routed_size.tcl; \
	  $(record); \
	fi

# Wires that no driver size mends, and the clock leaves whose sinks still
# see too much slew, get repeaters and second leaf buffers along their
# routed wires, on the extraction of the driver sizing.
build/vrc/5_5_repeat.odb: build/vrc/5_4_size.odb FORCE
	@if $(call changed,$< $(flow_lib) flow/lib/repair.tcl flow/vrc/extract_stage.tcl flow/vrc/routed_repeat.tcl flow/vrc/facing_clock.tcl flow/vrc/facing_routed.tcl flow/vrc/reroute.tcl flow/vrc/setup.tcl \
	    constraints/vrc.sdc $(vrc_pipe_timing)); then \
	  echo "repeaters of vrc on extracted parasitics"; \
	  BLOCK=vrc STAGE=5_4_size $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_5_extract.log flow/vrc/extract_stage.tcl; \
	  BLOCK=vrc $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_5_repeat.log flow/vrc/routed_repeat.tcl; \
	  $(record); \
	fi

# A second pass of the same stage, on the first pass's own extraction,
# takes the nets whose routes changed when the first pass routed its
# nets again, and the repeater inputs that its wire estimate left over
# the limit.
build/vrc/5_6_repeat.odb: build/vrc/5_5_repeat.odb FORCE
	@if $(call changed,$< $(flow_lib) flow/lib/repair.tcl flow/vrc/extract_stage.tcl flow/vrc/routed_repeat.tcl flow/vrc/facing_clock.tcl flow/vrc/facing_routed.tcl flow/vrc/reroute.tcl flow/vrc/setup.tcl \
	    constraints/vrc.sdc $(vrc_pipe_timing)); then \
	  echo "second repeater pass of vrc on extracted parasitics"; \
	  BLOCK=vrc STAGE=5_5_repeat $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_6_extract.log flow/vrc/extract_stage.tcl; \
	  BLOCK=vrc SOURCE_STAGE=5_5_repeat REPEAT_STAGE=5_6_repeat MOVE_CLOCK_LEAVES=0 $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_6_repeat.log flow/vrc/routed_repeat.tcl; \
	  $(record); \
	fi

# A third pass, on the second pass's extraction, takes the nets that the
# second pass's own wires pushed over: in R18's first build four nets of
# 248 to 279 ps rose by 19 to 25% through the coupling of the second
# pass's new wires, one of them to 345 ps. Selecting from 250 ps in the second
# pass instead (R18's second build) took 108 nets, and two of its new
# repeater spans, planned on the old wires' layers, were routed again on
# M3 alone over 118 um, which left 20.9 ps of setup and one slew pin.
build/vrc/5_7_repeat.odb: build/vrc/5_6_repeat.odb FORCE
	@if $(call changed,$< $(flow_lib) flow/lib/repair.tcl flow/vrc/extract_stage.tcl flow/vrc/routed_repeat.tcl flow/vrc/facing_clock.tcl flow/vrc/facing_routed.tcl flow/vrc/reroute.tcl flow/vrc/setup.tcl \
	    constraints/vrc.sdc $(vrc_pipe_timing)); then \
	  echo "third repeater pass of vrc on extracted parasitics"; \
	  BLOCK=vrc STAGE=5_6_repeat $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_7_extract.log flow/vrc/extract_stage.tcl; \
	  BLOCK=vrc SOURCE_STAGE=5_6_repeat REPEAT_STAGE=5_7_repeat MOVE_CLOCK_LEAVES=0 $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_7_repeat.log flow/vrc/routed_repeat.tcl; \
	  $(record); \
	fi

# The last misses after the repeater passes, on the third pass's
# extraction: strong drivers for the nets that the passes select but
# leave, since their wires need no repeater (in R30 two flop outputs of
# 310 and 352 ps, each driving an INVx8), the clock leaves over the
# slew limit moved to their sinks' middle, and setup repaired with the
# port budgets' reference register chosen on the extraction.
build/vrc/5_8_drive.odb: build/vrc/5_7_repeat.odb FORCE
	@if $(call changed,$< $(flow_lib) flow/lib/repair.tcl flow/vrc/extract_stage.tcl flow/vrc/routed_drive.tcl flow/vrc/facing_clock.tcl flow/vrc/facing_routed.tcl flow/vrc/reroute.tcl flow/vrc/setup.tcl \
	    constraints/vrc.sdc $(vrc_pipe_timing)); then \
	  echo "last misses of vrc after the repeater passes"; \
	  BLOCK=vrc STAGE=5_7_repeat $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_8_extract.log flow/vrc/extract_stage.tcl; \
	  BLOCK=vrc $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_8_drive.log flow/vrc/routed_drive.tcl; \
	  $(record); \
	fi

# The same stage again on the first run's extraction: the hold that the
# first run's rerouted clock trunks moved, read on their routed wires.
build/vrc/5_9_drive.odb: build/vrc/5_8_drive.odb FORCE
	@if $(call changed,$< $(flow_lib) flow/lib/repair.tcl flow/vrc/extract_stage.tcl flow/vrc/routed_drive.tcl flow/vrc/facing_clock.tcl flow/vrc/facing_routed.tcl flow/vrc/reroute.tcl flow/vrc/setup.tcl \
	    constraints/vrc.sdc $(vrc_pipe_timing)); then \
	  echo "second run of the last misses of vrc"; \
	  BLOCK=vrc STAGE=5_8_drive $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_9_extract.log flow/vrc/extract_stage.tcl; \
	  BLOCK=vrc SOURCE_STAGE=5_8_drive DRIVE_STAGE=5_9_drive $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/5_9_drive.log flow/vrc/routed_drive.tcl; \
	  $(record); \
	fi

build/vrc/6_final.odb: build/vrc/5_9_drive.odb build/vrc_pipe/6_final.odb FORCE
	@if $(call changed,$< $(flow_lib) flow/lib/repair.tcl flow/lib/clock_leaves.tcl flow/lib/drc_count.tcl flow/lib/finish.tcl flow/lib/gds_untimed.py flow/vrc/setup.tcl \
	    constraints/vrc.sdc $(vrc_pipe_timing) $(vrc_pipe_views)/vrc_pipe.lef build/vrc_pipe/6_final.gds); then \
	  echo "fill, GDS and routed timing of vrc"; \
	  BLOCK=vrc ROUTED_STAGE=5_9_drive $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(@D)/logs/6_final.log flow/lib/finish.tcl; \
	  $(record); \
	fi

# ------------------------------------------------------------------
# Top views
# ------------------------------------------------------------------

vrc_views      := build/vrc/views
vrc_view_input := build/vrc/6_final.odb build/vrc/6_final.spef flow/lib/abstract.tcl $(flow_lib) \
                  flow/vrc/setup.tcl constraints/vrc.sdc $(vrc_pipe_libs)

define vrc_view
	@mkdir -p $(@D)/logs
	@if $(call changed,$(vrc_view_input)); then \
	  echo "$(1) view of vrc"; \
	  BLOCK=vrc VIEW=$(1) SOURCE_DB=build/vrc/6_final.odb \
	    $(OPENROAD) -exit -no_init -threads 1 -log $(@D)/logs/$(1).log flow/lib/abstract.tcl; \
	  $(record); \
	fi
endef

$(vrc_views)/vrc.lef: build/vrc/6_final.odb FORCE
	$(call vrc_view,lef)

$(vrc_views)/vrc_%.lib: build/vrc/6_final.odb FORCE
	$(call vrc_view,$*)

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: abstract-vrc_pipe abstract-vrc synth-vrc floorplan-vrc place-vrc cts-vrc route-vrc repair-vrc eco-route-vrc size-vrc repeat-vrc repeat2-vrc repeat3-vrc drive-vrc drive2-vrc final-vrc

abstract-vrc_pipe: $(vrc_pipe_views)/vrc_pipe.lef $(vrc_pipe_libs) ;

abstract-vrc: $(vrc_views)/vrc.lef $(foreach corner,$(vrc_pipe_corners),$(vrc_views)/vrc_$(corner).lib) ;

synth-vrc: build/vrc/1_synth.v ;

floorplan-vrc: build/vrc/2_floorplan.odb ;

place-vrc: build/vrc/3_place.odb ;

cts-vrc: build/vrc/4_cts.odb ;

route-vrc: build/vrc/5_route.odb ;

repair-vrc: build/vrc/5_2_repair.odb ;

eco-route-vrc: build/vrc/5_3_eco.odb ;

size-vrc: build/vrc/5_4_size.odb ;

repeat-vrc: build/vrc/5_5_repeat.odb ;

repeat2-vrc: build/vrc/5_6_repeat.odb ;

repeat3-vrc: build/vrc/5_7_repeat.odb ;

drive-vrc: build/vrc/5_8_drive.odb ;

drive2-vrc: build/vrc/5_9_drive.odb ;

final-vrc: build/vrc/6_final.odb ;
