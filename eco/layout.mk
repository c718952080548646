# ------------------------------------------------------------------
# layout.mk               Early termination in the routed partition
# ------------------------------------------------------------------

# Included by the Makefile after its stage rules, whose checksum macros
# (changed, record), FORCE target and tool variables these rules use.
# The frozen database stays as the partition flow builds it, and the
# change is a script on a copy of it.

eco_pipe_dir    := build/eco/vrc_pipe
eco_pipe_work   := build/eco/vrc_pipe-work
eco_pipe_frozen ?= build/vrc_pipe/6_final.odb
eco_pipe_chains  = $(dir $(eco_pipe_frozen))scan_chains.txt
eco_pipe_patch  := eco/early_termination.patch
eco_threads     := 4

# The flow's synthesis, finishing and view scripts write under
# build/BLOCK. They run from a scratch root whose build/vrc_pipe is the
# ECO folder, so they serve unchanged and leave the frozen folder alone.
eco_pipe_root   := $(eco_pipe_work)/root
eco_pipe_links  := mkdir -p $(eco_pipe_root)/build $(eco_pipe_dir)/logs \
                   && ln -sfn $(CURDIR)/flow $(eco_pipe_root)/flow \
                   && ln -sfn $(CURDIR)/constraints $(eco_pipe_root)/constraints \
                   && ln -sfn $(CURDIR)/$(eco_pipe_dir) $(eco_pipe_root)/build/vrc_pipe

# ------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------

# A fresh copy of rtl/ takes the patch whenever the frozen RTL or the
# patch changes. A hunk that does not apply exactly fails the rule.
$(eco_pipe_work)/rtl.files: FORCE
	@mkdir -p $(@D)
	@if $(call changed,$(sort $(wildcard rtl/*/*.sv)) $(eco_pipe_patch)) || [ ! -d $(@D)/rtl ]; then \
	  echo "patched RTL copy in $(@D)/rtl"; \
	  rm -rf $(@D)/rtl && cp -r rtl $(@D)/rtl; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(@D) -i $(CURDIR)/$(eco_pipe_patch); \
	  ls $(@D)/rtl/common/*.sv | sort > $@; \
	  ls $(@D)/rtl/pipe/*.sv | sort >> $@; \
	  $(record); \
	fi

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The whole patched partition, by the flow's own script; sign-off
# compares the changed layout with this netlist.
$(eco_pipe_dir)/1_synth.v: $(eco_pipe_work)/rtl.files FORCE
	@$(eco_pipe_links)
	@if $(call changed,$$(cat $<) flow/lib/asap7.tcl flow/lib/synth.tcl flow/vrc_pipe/setup.tcl); then \
	  echo "synthesis of the patched vrc_pipe"; \
	  (cd $(eco_pipe_root) && BLOCK=vrc_pipe RTL_FILES="$$(sed 's|^|$(CURDIR)/|' $(CURDIR)/$<)" \
	    $(YOSYS) -q -l build/vrc_pipe/logs/1_synth.log -c flow/lib/synth.tcl); \
	  cat $(@D)/reports/1_synth_summary.txt; \
	  $(record); \
	fi

# The gates of the new term alone, cut from the same synthesis
$(eco_pipe_dir)/termination.v: $(eco_pipe_dir)/1_synth.v FORCE
	@if $(call changed,$$(cat $(eco_pipe_work)/rtl.files) $< eco/vrc_pipe_termination.tcl flow/lib/asap7.tcl flow/vrc_pipe/setup.tcl); then \
	  echo "termination fragment"; \
	  RTL_FILES="$$(cat $(eco_pipe_work)/rtl.files)" SYNTH_DIR=$(@D) FRAGMENT=$@ \
	    $(YOSYS) -q -l $(@D)/logs/termination.log -c eco/vrc_pipe_termination.tcl; \
	  echo "$$(grep -c '_ASAP7_75t_' $@) cells, the registers it reads among them"; \
	  $(record); \
	fi

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# The change on a copy of the frozen database and its SPEF, routed, and
# repaired where it misses. The frozen database is no prerequisite,
# because the partition's own stage rule would then rebuild it whenever
# a flow script changes.
$(eco_pipe_dir)/5_route.odb: $(eco_pipe_dir)/termination.v FORCE
	@for file in $(eco_pipe_frozen) $(basename $(eco_pipe_frozen)).spef $(eco_pipe_chains); do \
	  [ -e $$file ] || { echo "$$file not found: the frozen partition is built by make final-vrc_pipe"; exit 1; }; \
	done
	@if $(call changed,$(eco_pipe_frozen) $(basename $(eco_pipe_frozen)).spef $(eco_pipe_chains) $(eco_pipe_dir)/termination.v eco/vrc_pipe_eco.tcl \
	    $(flow_lib) flow/lib/repair.tcl flow/vrc_pipe/setup.tcl constraints/vrc_pipe.sdc); then \
	  echo "termination ECO on $(eco_pipe_frozen)"; \
	  mkdir -p $(eco_pipe_work)/start $(@D)/logs; \
	  cp $(eco_pipe_frozen) $(eco_pipe_work)/start/frozen.odb; \
	  cp $(basename $(eco_pipe_frozen)).spef $(eco_pipe_work)/start/frozen.spef; \
	  cp $(eco_pipe_chains) $(eco_pipe_work)/start/scan_chains.txt; \
	  BLOCK=vrc_pipe FROZEN_DB=$(eco_pipe_work)/start/frozen.odb FROZEN_CHAINS=$(eco_pipe_work)/start/scan_chains.txt FRAGMENT=$(eco_pipe_dir)/termination.v ECO_DIR=$(@D) \
	    $(OPENROAD) -exit -no_init -threads $(eco_threads) -log $(@D)/logs/5_eco.log eco/vrc_pipe_eco.tcl; \
	  $(record); \
	fi

# Fill, checks, GDS, netlist, DEF and SPEF by the flow's final stage
$(eco_pipe_dir)/6_final.odb: $(eco_pipe_dir)/5_route.odb FORCE
	@$(eco_pipe_links)
	@if $(call changed,$< $(flow_lib) flow/lib/repair.tcl flow/lib/clock_leaves.tcl flow/lib/finish.tcl flow/lib/gds_untimed.py flow/vrc_pipe/setup.tcl constraints/vrc_pipe.sdc); then \
	  echo "fill, GDS and routed timing of the changed vrc_pipe"; \
	  (cd $(eco_pipe_root) && BLOCK=vrc_pipe $(OPENROAD) -exit -no_init -threads $(eco_threads) \
	    -log build/vrc_pipe/logs/6_final.log flow/lib/finish.tcl); \
	  $(record); \
	fi

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

eco_pipe_views      := $(eco_pipe_dir)/views
eco_pipe_view_input := $(eco_pipe_dir)/6_final.odb $(eco_pipe_dir)/6_final.spef flow/lib/abstract.tcl $(flow_lib) \
                       flow/vrc_pipe/setup.tcl constraints/vrc_pipe.sdc

# Each view is written in an openroad session of its own, on one thread.
define eco_pipe_view
	@$(eco_pipe_links)
	@if $(call changed,$(eco_pipe_view_input)); then \
	  echo "$(1) view of the changed vrc_pipe"; \
	  (cd $(eco_pipe_root) && BLOCK=vrc_pipe VIEW=$(1) SOURCE_DB=$(CURDIR)/$(eco_pipe_dir)/6_final.odb \
	    $(OPENROAD) -exit -no_init -threads 1 -log build/vrc_pipe/views/logs/$(1).log flow/lib/abstract.tcl); \
	  $(record); \
	fi
endef

$(eco_pipe_views)/vrc_pipe.lef: $(eco_pipe_dir)/6_final.odb FORCE
	@mkdir -p $(@D)/logs
	$(call eco_pipe_view,lef)

$(eco_pipe_views)/vrc_pipe_%.lib: $(eco_pipe_dir)/6_final.odb FORCE
	@mkdir -p $(@D)/logs
	$(call eco_pipe_view,$*)

# ------------------------------------------------------------------
# Target
# ------------------------------------------------------------------

eco-vrc_pipe: $(eco_pipe_dir)/6_final.odb $(eco_pipe_views)/vrc_pipe.lef \
              $(foreach corner,$(vrc_pipe_corners),$(eco_pipe_views)/vrc_pipe_$(corner).lib)
	@cat $(eco_pipe_dir)/reports/eco_changes.txt | sed -n '3,19p'
	@awk -f eco/slack_gate.awk $(eco_pipe_dir)/reports/6_final_summary.txt

.PHONY: eco-vrc_pipe

# ------------------------------------------------------------------
# Top
# ------------------------------------------------------------------

# The routed top on the changed partition's abstract and GDS. Its
# netlist, cells and wires are the frozen top's, which the script checks
# it may keep.
eco_top_dir := build/eco/vrc

$(eco_top_dir)/6_final.odb: build/vrc/6_final.odb $(eco_pipe_views)/vrc_pipe.lef $(eco_pipe_dir)/6_final.gds FORCE
	@mkdir -p $(@D)
	@if $(call changed,build/vrc/6_final.odb build/vrc/1_synth.v build/vrc_pipe/views/vrc_pipe.lef \
	    build/vrc/6_final.def build/vrc/6_final.spef $(eco_pipe_views)/vrc_pipe.lef $(eco_pipe_dir)/6_final.gds \
	    $(eco_pipe_patch) eco/vrc_reassemble.sh eco/vrc_reassemble.tcl flow/lib/gds_untimed.py $(flow_lib) flow/vrc/setup.tcl); then \
	  eco/vrc_reassemble.sh; \
	  $(record); \
	fi

eco-vrc: $(eco_top_dir)/6_final.odb $(foreach corner,$(vrc_pipe_corners),$(eco_pipe_views)/vrc_pipe_$(corner).lib)

# ------------------------------------------------------------------
# Top views
# ------------------------------------------------------------------

# The top's view script runs from a scratch root whose build/vrc and
# build/vrc_pipe are the ECO folders, so that its Liberty views time the
# paths through the changed partition's views.
eco_top_root      := build/eco/vrc-work/root
eco_top_links     := mkdir -p $(eco_top_root)/build $(eco_top_dir)/views/logs \
                     && ln -sfn $(CURDIR)/flow $(eco_top_root)/flow \
                     && ln -sfn $(CURDIR)/constraints $(eco_top_root)/constraints \
                     && ln -sfn $(CURDIR)/$(eco_top_dir) $(eco_top_root)/build/vrc \
                     && ln -sfn $(CURDIR)/$(eco_pipe_dir) $(eco_top_root)/build/vrc_pipe
eco_top_views     := $(eco_top_dir)/views
eco_top_view_input = $(eco_top_dir)/6_final.odb $(eco_top_dir)/6_final.spef flow/lib/abstract.tcl $(flow_lib) \
                     flow/vrc/setup.tcl constraints/vrc.sdc \
                     $(foreach corner,$(vrc_pipe_corners),$(eco_pipe_views)/vrc_pipe_$(corner).lib)

define eco_top_view
	@$(eco_top_links)
	@if $(call changed,$(eco_top_view_input)); then \
	  echo "$(1) view of vrc with the changed partitions"; \
	  (cd $(eco_top_root) && BLOCK=vrc VIEW=$(1) SOURCE_DB=$(CURDIR)/$(eco_top_dir)/6_final.odb \
	    $(OPENROAD) -exit -no_init -threads 1 -log build/vrc/views/logs/$(1).log flow/lib/abstract.tcl); \
	  $(record); \
	fi
endef

$(eco_top_views)/vrc.lef: $(eco_top_dir)/6_final.odb FORCE
	$(call eco_top_view,lef)

$(eco_top_views)/vrc_%.lib: $(eco_top_dir)/6_final.odb FORCE
	$(call eco_top_view,$*)

eco-views: eco-vrc_pipe $(eco_top_views)/vrc.lef $(foreach corner,$(vrc_pipe_corners),$(eco_top_views)/vrc_$(corner).lib)

# ------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------

# The reassembled top keeps the frozen top's netlist and parasitics,
# which eco/vrc_reassemble.sh compares byte for byte.
build/eco/flat/reports/flat_timing.txt: eco-vrc FORCE
	@mkdir -p $(@D)
	@if $(call changed,$(flat_inputs) signoff/vrc_pipe_eco.toml build/vrc/6_final.v $(eco_top_dir)/6_final.spef \
	    $(eco_pipe_dir)/6_final.v $(eco_pipe_dir)/6_final.spef \
	    $(foreach corner,$(vrc_pipe_corners),$(eco_pipe_views)/vrc_pipe_$(corner).lib)); then \
	  TOP_NETLIST=build/vrc/6_final.v TOP_SPEF=$(eco_top_dir)/6_final.spef \
	  PARTITION_NETLIST=$(eco_pipe_dir)/6_final.v PARTITION_SPEF=$(eco_pipe_dir)/6_final.spef \
	  PARTITION_VIEWS=$(eco_pipe_views) BUDGET_TOML=signoff/vrc_pipe_eco.toml \
	  REPORT_DIR=$(@D) LOG_DIR=build/eco/flat/logs THREADS=2 scripts/flat_timing.sh && $(record); \
	fi

flat-timing-eco: build/eco/flat/reports/flat_timing.txt
	@cat $<

.PHONY: eco-vrc eco-views flat-timing-eco
