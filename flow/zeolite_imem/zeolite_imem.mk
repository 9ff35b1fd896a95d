# Zeolite-IMEM top and partition abstracts

zeolite_imem_src := $(BUILD)/zeolite_imem/src
zeolite_imem_results := $(BUILD)/zeolite_imem/orfs/results/asap7/zeolite_imem/base
zeolite_imem_reports := $(BUILD)/zeolite_imem/reports
zeolite_imem_abstract := $(BUILD)/zeolite_imem/abstract
zeolite_imem_rtl := $(call rtl_files,zeolite_imem)
zeolite_imem_flow := $(wildcard flow/zeolite_imem/*.tcl flow/zeolite_imem/*.mk) flow/common/supply.tcl flow/common/pin_tracks.tcl
zeolite_imem_sdc := constraints/zeolite_imem.func.sdc constraints/zeolite_imem.scan_shift.sdc
zeolite_imem_views := $(foreach block,$(PARTITIONS),$(block).lef $(block)_slow.lib $(block)_fast.lib $(block)_typ.lib)
zeolite_imem_copies := $(addprefix $(zeolite_imem_src)/,$(zeolite_imem_rtl) $(zeolite_imem_flow) $(zeolite_imem_sdc))
zeolite_imem_inputs := $(zeolite_imem_src)/rtl/files.txt $(zeolite_imem_copies) \
  $(addprefix $(zeolite_imem_src)/abstract/,$(zeolite_imem_views))
zeolite_imem_orfs = $(MAKE) -j1 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(zeolite_imem_src))/flow/zeolite_imem/config.mk \
  WORK_HOME=$(abspath $(BUILD)/zeolite_imem/orfs) NUM_CORES=$(NUM_CORES)

.PHONY: synth-zeolite_imem floorplan-zeolite_imem place-zeolite_imem report-zeolite_imem \
  image-zeolite_imem abstracts-zeolite_imem corridor-zeolite_imem
synth-zeolite_imem: $(zeolite_imem_results)/1_synth.odb
floorplan-zeolite_imem: $(zeolite_imem_results)/2_floorplan.odb
place-zeolite_imem: $(zeolite_imem_results)/3_place.odb
abstracts-zeolite_imem: $(addprefix $(zeolite_imem_src)/abstract/,$(zeolite_imem_views))

# Sources, copied only when their content changes
$(zeolite_imem_copies): $(zeolite_imem_src)/%: % FORCE
	$(copy_if_different)

$(zeolite_imem_src)/rtl/files.txt: FORCE
	@mkdir -p $(@D)
	@echo $(zeolite_imem_rtl) | tr ' ' '\n' > $@.new
	@cmp -s $@.new $@ || { echo "file list of zeolite_imem changed"; cp $@.new $@; }
	@rm -f $@.new

$(zeolite_imem_src)/abstract/%: $(zeolite_imem_abstract)/% FORCE
	$(copy_if_different)

# Partition abstracts from the routed database where the partition has one,
# else from the placed one. Each Liberty corner is written in a session of
# its own, from the partition's SDC without its driving cell, which
# write_timing_model would otherwise add to every arc. The rules read the
# databases that the partitions publish under a fixed name, so that building
# the top never reruns a partition's flow.
define abstract_rules
$(1)_abstract_odb := $$(firstword $$(wildcard $(BUILD)/$(1)/$(1).final.odb) $(BUILD)/$(1)/$(1).placed.odb)

$(zeolite_imem_abstract)/$(1).sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(zeolite_imem_abstract)/$(1).lef: $$($(1)_abstract_odb) flow/zeolite_imem/abstract.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) ODB=$$< VIEW=lef OUT=$$@ FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/zeolite_imem/abstract.tcl \
	  > $(zeolite_imem_abstract)/$(1).lef.log 2>&1 || { tail -20 $(zeolite_imem_abstract)/$(1).lef.log; exit 1; }

$(zeolite_imem_abstract)/$(1).v: $$($(1)_abstract_odb) flow/zeolite_imem/abstract.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) ODB=$$< VIEW=verilog OUT=$$@ FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/zeolite_imem/abstract.tcl \
	  > $(zeolite_imem_abstract)/$(1).v.log 2>&1 || { tail -20 $(zeolite_imem_abstract)/$(1).v.log; exit 1; }

$(zeolite_imem_abstract)/$(1)_%.lib: $$($(1)_abstract_odb) $(zeolite_imem_abstract)/$(1).sdc \
    flow/zeolite_imem/abstract.tcl
	LEVEL=$(1) ODB=$$< SDC=$(zeolite_imem_abstract)/$(1).sdc VIEW=lib CORNER=$$* OUT=$$@ \
	  FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/zeolite_imem/abstract.tcl \
	  > $(zeolite_imem_abstract)/$(1)_$$*.lib.log 2>&1 || { tail -20 $(zeolite_imem_abstract)/$(1)_$$*.lib.log; exit 1; }
endef

$(foreach block,$(PARTITIONS),$(eval $(call abstract_rules,$(block))))

# Synthesis with the partitions as black boxes
$(zeolite_imem_results)/1_synth.odb: $(zeolite_imem_inputs)
	$(zeolite_imem_orfs) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth
	@mkdir -p $(zeolite_imem_reports)
	cp $(BUILD)/zeolite_imem/orfs/reports/asap7/zeolite_imem/base/synth_stat.txt $(zeolite_imem_reports)/synth_stat.txt
	ln -sf orfs/results/asap7/zeolite_imem/base/1_2_yosys.v $(BUILD)/zeolite_imem/zeolite_imem.synth.v

# Floorplan: blocks, pins, taps and grid
$(zeolite_imem_results)/2_floorplan.odb: $(zeolite_imem_results)/1_synth.odb $(zeolite_imem_inputs)
	$(zeolite_imem_orfs) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-floorplan

# Placement through detailed placement
$(zeolite_imem_results)/3_place.odb: $(zeolite_imem_results)/2_floorplan.odb
	$(zeolite_imem_orfs) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-place
	ln -sf orfs/results/asap7/zeolite_imem/base/3_place.odb $(BUILD)/zeolite_imem/zeolite_imem.placed.odb

# Timing at SS in a fresh session, with the partitions' slow views, and its
# summary
report-zeolite_imem: $(zeolite_imem_results)/3_place.odb
	@mkdir -p $(zeolite_imem_reports)
	set -o pipefail; ODB=$< SDC=constraints/zeolite_imem.func.sdc \
	  LIBS="$(addprefix $(abspath $(zeolite_imem_src))/abstract/,$(addsuffix _slow.lib,$(PARTITIONS)))" \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads $(NUM_CORES) -exit flow/zeolite_imem/timing.tcl \
	  2>&1 | tee $(zeolite_imem_reports)/place_timing.txt
	sed -n '/^== zeolite_imem placed/,/^utilization:/p' $(zeolite_imem_reports)/place_timing.txt \
	  > $(zeolite_imem_reports)/place_summary.txt
	grep -q '^utilization:' $(zeolite_imem_reports)/place_summary.txt

# Picture of the placed top, drawn as SVG without the GUI, whose
# save_image stops with GUI-0078 in a session without a display
image-zeolite_imem: $(zeolite_imem_results)/3_place.odb
	@mkdir -p $(zeolite_imem_reports)
	ODB=$< SVG=$(zeolite_imem_reports)/zeolite_imem_placed.svg \
	  openroad -no_init -exit flow/common/save_image.tcl
	convert $(zeolite_imem_reports)/zeolite_imem_placed.svg -resize 2400x -colors 16 \
	  $(zeolite_imem_reports)/zeolite_imem_placed.png

# M6 use over u_slice1 from a global route of the placed top
corridor-zeolite_imem: $(zeolite_imem_results)/3_place.odb
	@mkdir -p $(zeolite_imem_reports)
	set -o pipefail; ODB=$< GUIDES=$(BUILD)/zeolite_imem/place_route.guide FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/zeolite_imem/corridor.tcl \
	  2>&1 | tee $(zeolite_imem_reports)/place_corridor.txt
