# Zeolite-IMEM build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := build
PARTITIONS := imem_slice imem_adu

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the
# command line. DFFHQx4 has no scan twin, and RVT serves only as the SDC's
# port driver.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
FLOW_DONT_USE := $(PLATFORM_DONT_USE) DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_SL *_ASAP7_75t_R

# Synthesis maps to LVT alone, so that SLVT enters only through timing repair
SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

# Hold ECO on the routed slice: margin at FF (ps) and router passes. Flat
# timing read hold inside a block 4 to 6 ps worse than the block alone. The
# unit's route meets hold and is left as the router wrote it.
HOLD_ECO_LEVELS := imem_slice
HOLD_ECO_MARGIN ?= 5
HOLD_ECO_ITERATIONS ?= 20

.PHONY: all synth floorplan place cts route final report check image clean ci FORCE
all: place

synth: $(addprefix synth-,$(PARTITIONS))
floorplan: $(addprefix floorplan-,$(PARTITIONS))
place: $(addprefix place-,$(PARTITIONS))
cts: $(addprefix cts-,$(PARTITIONS))
route: $(addprefix route-,$(PARTITIONS))
final: $(addprefix final-,$(PARTITIONS))
report: $(addprefix report-,$(PARTITIONS))
check: $(addprefix check-,$(PARTITIONS))
image: $(addprefix image-,$(PARTITIONS))

# Checks that continuous integration runs
ci:
	bash scripts/ci.sh

# Four-state reset check of the RTL
xcheck:
	bash scripts/reset_xcheck.sh

# Access sequencer multicycle check in the bench
multicycle:
	MULTICYCLE_JOBS=$(NUM_CORES) bash scripts/multicycle_check.sh

clean:
	rm -rf $(addprefix $(BUILD)/,$(PARTITIONS))

# RTL of a level: the design file's list, else every file in rtl/ with the package first
rtl_files = $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))' 2>/dev/null),rtl/imem_pkg.sv $(filter-out rtl/imem_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# Copy a file only when its content changed, so that a fresh checkout with
# new dates rebuilds nothing that was already built from the same sources
define copy_if_different
	@mkdir -p $(@D)
	@cmp -s $< $@ || { echo "copy $<"; cp $< $@; }
endef

define partition_rules
$(1)_src := $(BUILD)/$(1)/src
$(1)_results := $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
$(1)_reports := $(BUILD)/$(1)/reports
$(1)_rtl := $$(call rtl_files,$(1))
$(1)_flow := $$(filter-out %/timing_report.tcl %/save_image.tcl,\
  $$(wildcard flow/common/*.tcl flow/common/*.mk flow/$(1)/*.tcl flow/$(1)/*.mk flow/$(1)/route_eco/*.tcl))
$(1)_sdc := constraints/$(1).func.sdc constraints/$(1).scan_shift.sdc
$(1)_copies := $$(addprefix $$($(1)_src)/,$$($(1)_rtl) $$($(1)_flow) $$($(1)_sdc))
$(1)_orfs = $$(MAKE) -j1 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(abspath $$($(1)_src))/flow/$(1)/config.mk \
  WORK_HOME=$$(abspath $(BUILD)/$(1)/orfs) NUM_CORES=$(NUM_CORES)

# Flow files by the stage that reads them. The stages from the clock tree on
# read the level's route.mk, which adds their settings to config.mk, so that
# a change to them leaves synthesis, floorplan and placement alone.
$(1)_floorplan_flow := $$(filter-out %/route.mk %/cts_pre.tcl %/cts_post.tcl %/global_route.tcl %/scan_tails.tcl %/fill_pre.tcl,$$(wildcard flow/$(1)/*.tcl flow/$(1)/*.mk)) \
  $$(addprefix flow/common/,common.mk supply.tcl pin_tracks.tcl scan.tcl taps.tcl pdn.tcl supply_pads.tcl)
$(1)_place_flow := flow/common/place_repair.tcl
$(1)_cts_flow := $$(addprefix flow/common/,cts_pre.tcl cts_post.tcl scan_chains.tcl) $$(wildcard flow/$(1)/cts_pre.tcl flow/$(1)/cts_post.tcl)
$(1)_grt_flow := flow/common/global_route.tcl $$(wildcard flow/$(1)/global_route.tcl)
$(1)_grt_hook := $$(lastword $$($(1)_grt_flow))
$(1)_drt_flow := flow/$(1)/route.mk flow/common/route.mk
$(1)_eco_edit := $$(wildcard flow/$(1)/scan_tails.tcl) $$(sort $$(wildcard flow/$(1)/route_eco/*.tcl))
$(1)_fill_pre := $$(wildcard flow/$(1)/fill_pre.tcl)
$(1)_late_orfs = $$(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(abspath $$($(1)_src))/flow/$(1)/route.mk \
  WORK_HOME=$$(abspath $(BUILD)/$(1)/orfs) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

$$($(1)_copies): $$($(1)_src)/%: % FORCE
	$$(copy_if_different)

# Settings of route.mk that the clock tree reads: all but comments, the
# global route's and the detailed router's, so that a change to those
# redoes only the stages that read them
$$($(1)_src)/tree_settings.txt: flow/$(1)/route.mk flow/common/route.mk FORCE
	@mkdir -p $$(@D)
	@grep -h -v -E '^ *(#|$$$$)|^export (GLOBAL_ROUTE_|DETAILED_ROUTE_|SKIP_ANTENNA_REPAIR_POST_DRT)' flow/$(1)/route.mk flow/common/route.mk > $$@.new
	@cmp -s $$@.new $$@ || { echo "tree settings of $(1) changed"; cp $$@.new $$@; }
	@rm -f $$@.new

# Settings of route.mk that the global route reads
$$($(1)_src)/grt_settings.txt: flow/$(1)/route.mk flow/common/route.mk FORCE
	@mkdir -p $$(@D)
	@grep -h -E '^export GLOBAL_ROUTE_' flow/$(1)/route.mk flow/common/route.mk > $$@.new || true
	@cmp -s $$@.new $$@ || { echo "global route settings of $(1) changed"; cp $$@.new $$@; }
	@rm -f $$@.new

$$($(1)_src)/rtl/files.txt: FORCE
	@mkdir -p $$(@D)
	@echo $$($(1)_rtl) | tr ' ' '\n' > $$@.new
	@cmp -s $$@.new $$@ || { echo "file list of $(1) changed"; cp $$@.new $$@; }
	@rm -f $$@.new

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) \
  report-$(1) check-$(1) image-$(1) image-routed-$(1)
synth-$(1): $$($(1)_results)/1_synth.odb
floorplan-$(1): $$($(1)_results)/2_floorplan.odb
place-$(1): $$($(1)_results)/3_place.odb
cts-$(1): $$($(1)_results)/4_cts.odb
grt-$(1): $$($(1)_results)/5_1_grt.odb
route-$(1): $$($(1)_results)/5_2_hold.odb
final-$(1): $$($(1)_results)/6_final.gds

# Synthesis
$$($(1)_results)/1_synth.odb: $$($(1)_src)/rtl/files.txt $$(addprefix $$($(1)_src)/,$$($(1)_rtl) $$($(1)_sdc)) \
    $$($(1)_src)/flow/common/common.mk $$($(1)_src)/flow/$(1)/config.mk
	$$($(1)_orfs) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

# Floorplan: outline, pins, scan, macros, taps and supply
$$($(1)_results)/2_floorplan.odb: $$($(1)_results)/1_synth.odb \
    $$(addprefix $$($(1)_src)/,$$($(1)_floorplan_flow))
	$$($(1)_orfs) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-floorplan

# Placement through detailed placement, then a copy under a fixed name
$$($(1)_results)/3_place.odb: $$($(1)_results)/2_floorplan.odb \
    $$(addprefix $$($(1)_src)/,$$($(1)_place_flow))
	$$($(1)_orfs) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-place
	ln -sf orfs/results/asap7/$(1)/base/3_place.odb $(BUILD)/$(1)/$(1).placed.odb
	ln -sf orfs/results/asap7/$(1)/base/3_place.sdc $(BUILD)/$(1)/$(1).placed.sdc

# Clock tree with the scan chains stitched again by location, then timing
# repair at both corners against the propagated clock
$$($(1)_results)/4_cts.odb: $$($(1)_results)/3_place.odb \
    $$(addprefix $$($(1)_src)/,$$($(1)_cts_flow) constraints/$(1).func.sdc) $$($(1)_src)/tree_settings.txt \
    | $$(addprefix $$($(1)_src)/,$$($(1)_drt_flow))
	$$($(1)_late_orfs) do-cts

# Global route alone, to judge congestion before a detailed route is spent
$$($(1)_results)/5_1_grt.odb: $$($(1)_results)/4_cts.odb $$(addprefix $$($(1)_src)/,$$($(1)_grt_flow)) $$($(1)_src)/grt_settings.txt
	$$($(1)_late_orfs) PRE_GLOBAL_ROUTE_TCL=$$(abspath $$($(1)_src))/$$($(1)_grt_hook) do-5_1_grt

$$($(1)_results)/5_2_route_drt.odb: $$($(1)_results)/5_1_grt.odb $$(addprefix $$($(1)_src)/,$$($(1)_drt_flow))
	$$($(1)_late_orfs) do-5_2_route
	cp $$($(1)_results)/5_2_route.odb $$@

# Hold repair on the routed database, from its own extraction, then the
# new cells' nets routed again. A level's flow/LEVEL/scan_tails.tcl and
# flow/LEVEL/route_eco/*.tcl edit the netlist first, in the same session
# and route. The result takes the
# detailed route's name, which the fill stage reads.
$$($(1)_results)/5_2_hold.odb: $$($(1)_results)/5_2_route_drt.odb \
    $(if $(filter $(1),$(HOLD_ECO_LEVELS)),$$($(1)_src)/flow/common/hold_eco.tcl $$(addprefix $$($(1)_src)/,$$($(1)_eco_edit)))
	rm -f $$@
	$(if $(filter $(1),$(HOLD_ECO_LEVELS)),$$($(1)_late_orfs) HOLD_ECO_IN=$$(abspath $$<) HOLD_ECO_OUT=$$(abspath $$@) \
	  ECO_EDIT_TCL="$$(abspath $$(addprefix $$($(1)_src)/,$$($(1)_eco_edit)))" \
	  HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN) HOLD_ECO_ITERATIONS=$(HOLD_ECO_ITERATIONS) \
	  RUN_SCRIPT=$$(abspath $$($(1)_src))/flow/common/hold_eco.tcl RUN_LOG_NAME_STEM=5_2_hold_eco run,cp $$< $$@)
	cp $$@ $$($(1)_results)/5_2_route.odb

# Filler, the timing ECO, final report and GDS, then the routed database
# under a fixed name
$$($(1)_results)/6_final.gds: $$($(1)_results)/5_2_hold.odb $$($(1)_src)/flow/common/eco_timing.tcl \
    $$(addprefix $$($(1)_src)/,$$($(1)_fill_pre) $$(if $$($(1)_fill_pre),flow/common/supply_late.tcl))
	$$($(1)_late_orfs) PRE_FINAL_REPORT_TCL=$$(abspath $$($(1)_src))/flow/common/eco_timing.tcl \
	  $$(if $$($(1)_fill_pre),PRE_FILLCELL_TCL=$$(abspath $$($(1)_src)/$$($(1)_fill_pre))) \
	  do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	ln -sf orfs/results/asap7/$(1)/base/6_final.odb $(BUILD)/$(1)/$(1).final.odb
	ln -sf orfs/results/asap7/$(1)/base/6_final.gds $(BUILD)/$(1)/$(1).final.gds

# Timing at SS in a fresh session, picture and floorplan check
report-$(1): $$($(1)_results)/3_place.odb $$($(1)_src)/constraints/$(1).func.sdc
	@mkdir -p $$($(1)_reports)
	LEVEL=$(1) ODB=$$< SDC=$$($(1)_src)/constraints/$(1).func.sdc FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/common/timing_report.tcl \
	  2>&1 | tee $$($(1)_reports)/place_timing.txt

image-$(1): $$($(1)_results)/3_place.odb
	@mkdir -p $$($(1)_reports)
	ODB=$$< SVG=$$($(1)_reports)/$(1)_placed.svg \
	  openroad -no_init -exit flow/common/save_image.tcl
	convert $$($(1)_reports)/$(1)_placed.svg -colors 16 $$($(1)_reports)/$(1)_placed.png

image-routed-$(1): $$($(1)_results)/5_2_hold.odb
	@mkdir -p $$($(1)_reports)
	ODB=$$< SVG=$$($(1)_reports)/$(1)_routed.svg \
	  openroad -no_init -exit flow/common/save_image.tcl
	convert $$($(1)_reports)/$(1)_routed.svg -colors 16 $$($(1)_reports)/$(1)_routed.png

check-$(1): $$($(1)_results)/3_place.odb
	LEVEL=$(1) ODB=$$< CONFIG=flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/check_floorplan.tcl
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

# ---------------------------------------------------------------------------
# Top level (zeolite_imem): its targets and abstracts come from this file
# ---------------------------------------------------------------------------
-include flow/zeolite_imem/zeolite_imem.mk
-include flow/signoff.mk
-include eco/eco.mk
-include flow/handoff.mk
