# ============================================================================
# Makefile : synthesis and layout of both levels
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

.DEFAULT_GOAL := all

BUILD ?= build

include tools/tools.mk
-include mk/ci.mk
-include mk/checks.mk
-include mk/verif.mk
-include mk/model.mk
-include mk/release.mk
-include mk/reports.mk
-include mk/eco.mk
-include mk/lp.mk
-include mk/lp_runs.mk
-include mk/eco2.mk
-include mk/r22.mk

RTL_FILES ?= rtl/va_pkg.sv $(filter-out rtl/va_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PDK_LIBS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PLATFORM   = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF   = $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF   = $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEF   = $(PDK_LIBS)/sg13g2_sram/lef
SRAM_LIB   = $(PDK_LIBS)/sg13g2_sram/lib
SRAM_GDS   = $(PDK_LIBS)/sg13g2_sram/gds
CELL_GDS   = $(PLATFORM)/gds/sg13g2_stdcell.gds
KLAYOUT    = klayout
OPENROAD   = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
comma     := ,
space     := $(subst ,, )

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

lane_slice_SRAMS       = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
lane_slice_BLOCKS      =
volume_assembler_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                         RM_IHPSG13_2P_256x16_c2_bm_bist
volume_assembler_BLOCKS = lane_slice

COMMON_FLOW = flow/setup.tcl flow/rc.tcl flow/report.tcl

.PHONY: all synth floorplan place abstract cts check images congestion ci clean FORCE
all: place check images congestion cts handoff

synth:     lane_slice-synth volume_assembler-synth
floorplan: lane_slice-floorplan volume_assembler-floorplan
place:     lane_slice-place volume_assembler-place
check:     lane_slice-check lane_slice-check-case volume_assembler-check
images:    lane_slice-image volume_assembler-image
congestion: lane_slice-congestion volume_assembler-congestion
abstract:  lane_slice-abstract
cts:       lane_slice-cts volume_assembler-cts

# Content stamp: the file changes only when the listed inputs or settings
# change, so a stage reruns on content and never on dates alone
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "changed: $@"; fi
endef

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# Settings of the layout scripts
# $(1) level, $(2) its folder
layout_env = LEVEL=$(1) RESULTS=$(2) THREADS=$(THREADS) SDC=$($(1)_SDC) \
             NETLIST=$(2)/synth/$(1).v BLOCK_VIEWS=$(abspath $(BUILD))/lane_slice/views \
             $(if $(LAYOUT_VARIANT),VARIANT=$(LAYOUT_VARIANT))

define level_rules
$(1)_DIR   = $(BUILD)/$(1)
$(1)_SDC       ?= constraints/$(1)_func.sdc
$(1)_SHIFT_SDC ?= constraints/$(1)_shift.sdc
$(1)_VIEWS = $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block)_slow.lib $(BUILD)/$$(block)/views/$$(block).lef)
$(1)_ENV   = $$(call layout_env,$(1),$$($(1)_DIR))

.PHONY: $(1)-cts $(1)-congestion $(1)-synth $(1)-floorplan $(1)-grid $(1)-place $(1)-check $(1)-check-case $(1)-image $(1)-equivalence \
        $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-gds $(1)-routed-image
$(1)-synth:     $$($(1)_DIR)/synth/$(1).v
$(1)-floorplan: $$($(1)_DIR)/2_grid.odb
$(1)-grid:      $$($(1)_DIR)/2_grid.odb
$(1)-place:     $$($(1)_DIR)/3_resize.odb
$(1)-check:     $$($(1)_DIR)/reports/check_floorplan.rpt
$(1)-image:     $$($(1)_DIR)/$(1)_placed.png

# synthesis
$$($(1)_DIR)/stamps/synth.sum: FORCE $$($(1)_VIEWS)
	$$(call stamp,$$(RTL_FILES) $$($(1)_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(CELL_LIB) $$($(1)_VIEWS),$$(strip $(1) $$(SYNTH_ENV_$(LAYOUT_VARIANT)_$(1))))
$$($(1)_DIR)/synth/$(1).v: $$($(1)_DIR)/stamps/synth.sum
	@mkdir -p $$(@D)
	$$(SYNTH_ENV_$(LAYOUT_VARIANT)_$(1)) SYNTH_TOP=$(1) SYNTH_NETLIST=$$@ SYNTH_REPORTS=$$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CELL_LIB=$(CELL_LIB) \
	SYNTH_MACRO_LIBS="$$(foreach m,$$($(1)_SRAMS),$(SRAM_LIB)/$$(m)_slow_1p08V_125C.lib) $$(filter %.lib,$$($(1)_VIEWS))" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) \
	SYNTH_MACRO_LEFS="$$(foreach m,$$($(1)_SRAMS),$(SRAM_LEF)/$$(m).lef) $$(filter %.lef,$$($(1)_VIEWS))" \
	SYNTH_BLACKBOXES="$$($(1)_BLOCKS)" SYNTH_SDC=$$($(1)_SDC) SYNTH_SOURCES="$$(RTL_FILES)" \
	$(SYNTH_RUN) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040" $$(@D)/synth.log || true

# floorplan: outline, macros, pins, scan flops
$$($(1)_DIR)/stamps/floorplan.sum: FORCE $$($(1)_DIR)/synth/$(1).v
	$$(call stamp,$$($(1)_DIR)/synth/$(1).v $(COMMON_FLOW) flow/floorplan.tcl flow/tracks.tcl \
	  flow/grid_settings.tcl flow/floorplan_procs.tcl flow/scan_swap.tcl flow/$(1)/settings.tcl \
	  flow/$(1)/floorplan.tcl \
	  $$($(1)_VIEWS) $(LAYOUT_VARIANT_FILES),$(1))
$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/stamps/floorplan.sum
	$$($(1)_ENV) $(LAYOUT) flow/floorplan.tcl > $$($(1)_DIR)/floorplan.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/floorplan.log; exit 1; }

# power grid
$$($(1)_DIR)/stamps/grid.sum: FORCE $$($(1)_DIR)/1_floorplan.odb
	$$(call stamp,$$($(1)_DIR)/1_floorplan.odb $(COMMON_FLOW) flow/grid.tcl flow/supplies.tcl \
	  flow/grid_settings.tcl flow/$(1)/settings.tcl flow/$(1)/grid.tcl $(LAYOUT_VARIANT_FILES),$(1))
$$($(1)_DIR)/2_grid.odb: $$($(1)_DIR)/stamps/grid.sum
	$$($(1)_ENV) $(LAYOUT) flow/grid.tcl > $$($(1)_DIR)/grid.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/grid.log; exit 1; }

# placement with scan chains
$$($(1)_DIR)/stamps/place.sum: FORCE $$($(1)_DIR)/2_grid.odb
	$$(call stamp,$$($(1)_DIR)/2_grid.odb $$($(1)_SDC) $(COMMON_FLOW) flow/place.tcl \
	  flow/scan_stitch.tcl flow/checks.tcl flow/$(1)/settings.tcl $(LAYOUT_VARIANT_FILES),$(1))
$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/stamps/place.sum
	$$($(1)_ENV) $(LAYOUT) flow/place.tcl > $$($(1)_DIR)/place.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/place.log; exit 1; }

# port buffers and electrical repair
$$($(1)_DIR)/stamps/resize.sum: FORCE $$($(1)_DIR)/3_place.odb
	$$(call stamp,$$($(1)_DIR)/3_place.odb $$($(1)_SDC) $$($(1)_SHIFT_SDC) $(COMMON_FLOW) \
	  flow/resize.tcl flow/reset_tree.tcl flow/report_mode.tcl flow/$(1)/settings.tcl $(LAYOUT_VARIANT_FILES),$(1))
$$($(1)_DIR)/3_resize.odb: $$($(1)_DIR)/stamps/resize.sum
	$$($(1)_ENV) $(LAYOUT) flow/resize.tcl > $$($(1)_DIR)/resize.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/resize.log; exit 1; }
	$$($(1)_ENV) STAGE=3_resize MODE=shift MODE_SDC=$$($(1)_SHIFT_SDC) \
	  $(LAYOUT) flow/report_mode.tcl > $$($(1)_DIR)/resize_shift.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/resize_shift.log; exit 1; }
	@cat $$($(1)_DIR)/reports/3_resize_func.rpt $$($(1)_DIR)/reports/3_resize_shift.rpt

# global routing estimate of the placed design
$(1)-congestion: $$($(1)_DIR)/reports/3_resize_congestion.log
$$($(1)_DIR)/reports/3_resize_congestion.log: $$($(1)_DIR)/3_resize.odb flow/congestion.tcl
	$$($(1)_ENV) $(LAYOUT) flow/congestion.tcl > $$@.tmp 2>&1 || { tail -20 $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	@grep -E "^(Total|Metal)|overflow" $$@ | tail -12

# clock trees with setup and hold repair
$(1)-cts: $$($(1)_DIR)/4_cts.odb
$$($(1)_DIR)/stamps/cts.sum: FORCE $$($(1)_DIR)/3_resize.odb
	$$(call stamp,$$($(1)_DIR)/3_resize.odb $$($(1)_SDC) $(COMMON_FLOW) flow/cts.tcl \
	  flow/$(1)/settings.tcl $$(wildcard flow/$(1)/clock_skew.tcl flow/$(1)/clock_tree.tcl) tools/tools.mk $(LAYOUT_VARIANT_FILES),$(1))
$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/stamps/cts.sum
	$$($(1)_ENV) CTS_OPTIONS="$(CTS_OPTIONS) $(CTS_OPTIONS_$(1)) $(CTS_OPTIONS_$(LAYOUT_VARIANT)_$(1))" $(LAYOUT) flow/cts.tcl > $$($(1)_DIR)/cts.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/cts.log; exit 1; }
	$$($(1)_ENV) STAGE=4_cts MODE=shift MODE_SDC=$$($(1)_SHIFT_SDC) \
	  $(LAYOUT) flow/report_mode.tcl > $$($(1)_DIR)/cts_shift.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/cts_shift.log; exit 1; }
	@cat $$($(1)_DIR)/reports/4_cts_func.rpt $$($(1)_DIR)/reports/4_cts_shift.rpt

# global routes with timing repair and antenna diodes
$(1)-grt: $$($(1)_DIR)/5_1_grt.odb
$$($(1)_DIR)/stamps/grt.sum: FORCE $$($(1)_DIR)/4_cts.odb
	$$(call stamp,$$($(1)_DIR)/4_cts.odb $$($(1)_SDC) $(COMMON_FLOW) flow/checks.tcl \
	  flow/global_route.tcl flow/$(1)/settings.tcl $(LAYOUT_VARIANT_FILES),$(1))
$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/stamps/grt.sum
	$$($(1)_ENV) $(LAYOUT) flow/global_route.tcl > $$($(1)_DIR)/grt.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/grt.log; exit 1; }
	@grep -E "^(Total|Metal)" $$($(1)_DIR)/grt.log | tail -7; cat $$($(1)_DIR)/reports/5_1_grt_func.rpt

# detailed routes
$(1)-route: $$($(1)_DIR)/5_2_route.odb
$$($(1)_DIR)/stamps/route.sum: FORCE $$($(1)_DIR)/5_1_grt.odb
	$$(call stamp,$$($(1)_DIR)/5_1_grt.odb $$($(1)_SDC) $(COMMON_FLOW) flow/route.tcl \
	  flow/$(1)/settings.tcl $(LAYOUT_VARIANT_FILES),$(1))
$$($(1)_DIR)/5_2_route.odb: $$($(1)_DIR)/stamps/route.sum
	$$($(1)_ENV) $(LAYOUT) flow/route.tcl > $$($(1)_DIR)/route.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/route.log; exit 1; }
	@grep -E "^ROUTE" $$($(1)_DIR)/route.log; cat $$($(1)_DIR)/reports/5_2_route_func.rpt

# repair of the last violations on the routed design
$(1)-eco: $$($(1)_DIR)/5_3_eco.odb
$$($(1)_DIR)/stamps/eco.sum: FORCE $$($(1)_DIR)/5_2_route.odb
	$$(call stamp,$$($(1)_DIR)/5_2_route.odb $$($(1)_SDC) $$($(1)_SHIFT_SDC) $(COMMON_FLOW) \
	  flow/eco.tcl flow/checks.tcl tools/layout_hooks.tcl flow/$(1)/settings.tcl \
	  $$(wildcard flow/$(1)/eco.tcl) $(LAYOUT_VARIANT_FILES),$(1))
$$($(1)_DIR)/5_3_eco.odb: $$($(1)_DIR)/stamps/eco.sum
	$$($(1)_ENV) $(LAYOUT) flow/eco.tcl > $$($(1)_DIR)/eco.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/eco.log; exit 1; }
	$$($(1)_ENV) MODE=shift MODE_SDC=$$($(1)_SHIFT_SDC) \
	  $(LAYOUT) flow/eco.tcl > $$($(1)_DIR)/eco_shift.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/eco_shift.log; exit 1; }
	@grep -E "^ECO" $$($(1)_DIR)/eco.log $$($(1)_DIR)/eco_shift.log
	@cat $$($(1)_DIR)/reports/5_3_eco_func.rpt $$($(1)_DIR)/reports/5_3_eco_shift.rpt

# fill, final database, netlist and parasitics
$(1)-final: $$($(1)_DIR)/6_final.odb
$$($(1)_DIR)/stamps/final.sum: FORCE $$($(1)_DIR)/5_3_eco.odb
	$$(call stamp,$$($(1)_DIR)/5_3_eco.odb $$($(1)_SDC) $$($(1)_SHIFT_SDC) $(COMMON_FLOW) \
	  flow/finish.tcl flow/report_mode.tcl flow/clock_report.tcl flow/$(1)/settings.tcl $(LAYOUT_VARIANT_FILES),$(1))
$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/stamps/final.sum
	$$($(1)_ENV) $(LAYOUT) flow/finish.tcl > $$($(1)_DIR)/final.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/final.log; exit 1; }
	$$($(1)_ENV) STAGE=6_final MODE=shift MODE_SDC=$$($(1)_SHIFT_SDC) \
	  $(LAYOUT) flow/report_mode.tcl > $$($(1)_DIR)/final_shift.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/final_shift.log; exit 1; }
	for corner in slow fast; do \
	  $$($(1)_ENV) CLOCK_CORNER=$$$$corner $(LAYOUT) flow/clock_report.tcl > $$($(1)_DIR)/clocks_$$$$corner.log 2>&1 \
	    || { tail -20 $$($(1)_DIR)/clocks_$$$$corner.log; exit 1; }; \
	done
	@grep -E "^FINAL" $$($(1)_DIR)/final.log
	@cat $$($(1)_DIR)/reports/6_final_func.rpt $$($(1)_DIR)/reports/6_final_shift.rpt \
	  $$($(1)_DIR)/reports/6_final_clocks_slow.rpt

# GDS: the routed DEF with the layouts of the cells, macros and blocks
$(1)-gds: $$($(1)_DIR)/6_final.gds
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb flow/gds_merge.py
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$$($(1)_DIR)/6_final.def -rd out=$$@ \
	  -rd top=$(1) -rd platform=$(PLATFORM) -rd lefs="$$(call lefs,$(1))" \
	  -rd cells="$(CELL_GDS) $$(foreach m,$$($(1)_SRAMS),$(SRAM_GDS)/$$(m).gds) \
	    $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block).gds)" \
	  > $$($(1)_DIR)/gds.log 2>&1 || { tail -20 $$($(1)_DIR)/gds.log; exit 1; }
	@grep -E "^GDS" $$($(1)_DIR)/gds.log

# picture of the routed layout
$(1)-routed-image: $$($(1)_DIR)/$(1)_routed.png
$$($(1)_DIR)/$(1)_routed.png: $$($(1)_DIR)/6_final.odb scripts/layout_image.tcl
	IMAGE_DEF=$$($(1)_DIR)/6_final.def IMAGE_PNG=$$(abspath $$@) IMAGE_LEFS="$$(call lefs,$(1))" IMAGE_WIDTH=640 \
	  $(OPENROAD) scripts/layout_image.tcl > $$@.log 2>&1

# floorplan and scan targets on the placed DEF
$$($(1)_DIR)/reports/check_floorplan.rpt: $$($(1)_DIR)/3_place.odb scripts/check_floorplan.tcl flow/$(1)/settings.tcl
	CHECK_DEF=$$($(1)_DIR)/3_place.def CHECK_LEVEL=$(1) CHECK_LEFS="$$(call lefs,$(1))" \
	  $(if $(LAYOUT_VARIANT),CHECK_VARIANT=$(LAYOUT_VARIANT)) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $$@.log 2>&1 || { cat $$@.log; exit 1; }
	mv $$@.log $$@

# the same check on a placed layout with known faults must fail on each
$(1)-check-case: $$($(1)_DIR)/3_place.odb scripts/check_floorplan.tcl tests/cases/floorplan_faults.tcl
	! CHECK_DEF=$$($(1)_DIR)/3_place.def CHECK_LEVEL=$(1) CHECK_LEFS="$$(call lefs,$(1))" \
	  CHECK_FAULTS=tests/cases/floorplan_faults.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $$($(1)_DIR)/reports/check_faults.rpt 2>&1
	grep -E "^(PASS|FAIL)" $$($(1)_DIR)/reports/check_faults.rpt
	for item in $$$$(grep -v "^#" tests/cases/floorplan_faults.expected); do \
	  grep -q "^FAIL $$$$item " $$($(1)_DIR)/reports/check_faults.rpt || { echo "not caught: $$$$item"; exit 1; }; \
	done

# Scan netlists against the RTL. A hardened block is a box of the top's
# reference and compared at its pins through its slow Liberty view.
$(1)_EQUIVALENCE_LIBS = $(CELL_LIB) $$(foreach m,$$($(1)_SRAMS),$(SRAM_LIB)/$$(m)_slow_1p08V_125C.lib) \
                        $$(abspath $$(filter %.lib,$$($(1)_VIEWS)))

# placed
$(1)-equivalence: $$($(1)_DIR)/3_resize.odb flow/equivalence_netlist.tcl
	$$($(1)_ENV) EQUIVALENCE_STAGE=3_resize EQUIVALENCE_NETLIST=$$($(1)_DIR)/equivalence_netlist.v \
	  $(LAYOUT) flow/equivalence_netlist.tcl > $$($(1)_DIR)/equivalence_netlist.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/equivalence_netlist.log; exit 1; }
	$$(call EQUIVALENCE_RUN,$(1),$$($(1)_DIR)/equivalence_netlist.v,$$($(1)_DIR)/equivalence,\
	  $$($(1)_EQUIVALENCE_LIBS),scan_out)

# final, routed with the chains stitched
.PHONY: $(1)-final-equivalence
$(1)-final-equivalence: $$($(1)_DIR)/6_final.odb flow/equivalence_netlist.tcl
	$$($(1)_ENV) EQUIVALENCE_STAGE=6_final EQUIVALENCE_NETLIST=$$($(1)_DIR)/equivalence_final_netlist.v \
	  $(LAYOUT) flow/equivalence_netlist.tcl > $$($(1)_DIR)/equivalence_final_netlist.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/equivalence_final_netlist.log; exit 1; }
	$$(call EQUIVALENCE_RUN,$(1),$$($(1)_DIR)/equivalence_final_netlist.v,$$($(1)_DIR)/equivalence_final,\
	  $$($(1)_EQUIVALENCE_LIBS),scan_out)

# picture of the placed layout
$$($(1)_DIR)/$(1)_placed.png: $$($(1)_DIR)/3_resize.odb scripts/layout_image.tcl
	IMAGE_DEF=$$($(1)_DIR)/3_resize.def IMAGE_PNG=$$(abspath $$@) IMAGE_LEFS="$$(call lefs,$(1))" \
	  $(OPENROAD) scripts/layout_image.tcl > $$@.log 2>&1
endef

lefs = $(TECH_LEF) $(CELL_LEF) $(foreach m,$($(1)_SRAMS),$(SRAM_LEF)/$(m).lef) \
       $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/views/$(block).lef)

$(foreach level,lane_slice volume_assembler,$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Hand-off views of each level
# ----------------------------------------------------------------------------

# The views come from the final layout. The top can take the partition's
# from an earlier stage for trials, for example lane_slice_VIEW_STAGE=4_cts.
# Parasitics, constraints and the read-back need the final layout.
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES   = func shift
HANDOFF_RULES   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
STA             = sta -no_init -no_splash -threads $(THREADS) -exit

# Sign-off times with the platform's copies of the cell Liberty, whose
# tables differ from the kit's later revision, and names its corners in full
HANDOFF_CELL_LIB_slow = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_CELL_LIB_typ  = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_CELL_LIB_fast = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_SRAM_slow     = slow_1p08V_125C
HANDOFF_SRAM_typ      = typ_1p20V_25C
HANDOFF_SRAM_fast     = fast_1p32V_m55C
HANDOFF_SCENE_slow    = slow_1p08V_125C
HANDOFF_SCENE_typ     = typ_1p20V_25C
HANDOFF_SCENE_fast    = fast_1p32V_m40C

# $(1) level, $(2) corner
# A hardened block's view of the mode: the func views are the ones the level
# above reads at sign-off, and the shift views add the checks of scan shift.
# $(1) level, $(2) corner, $(3) mode
handoff_block_libs = $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/views/$(block)_$(if $(filter shift,$(3)),shift_)$(2).lib)
handoff_libs       = $(HANDOFF_CELL_LIB_$(2)) \
                     $(foreach m,$($(1)_SRAMS),$(SRAM_LIB)/$(m)_$(HANDOFF_SRAM_$(2)).lib) \
                     $(call handoff_block_libs,$(1),$(2),$(3))
# $(1) level, $(2) mode
handoff_source     = $(if $(filter shift,$(2)),$($(1)_SHIFT_SDC),$($(1)_SDC))

# A layout folder under the build folder other than the level's own, such as
# an ECO of the level, gets views of the same names in its own views/
# $(1) layout folder, $(2) level
define view_rules
$(1)_LEVEL         = $(2)
$(1)_VIEW_STAGE   ?= 6_final
$(1)_VIEW_DIR      = $(BUILD)/$(1)/views
$(1)_READBACK_DIR  = $(BUILD)/$(1)/readback
$(1)_VIEW_SPEFS    = $$(if $$(filter 6_final,$$($(1)_VIEW_STAGE)),$$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_VIEW_DIR)/$(2)_$$(corner).spef))
# The functional Liberty keeps the plain name, since the level above reads
# it in every mode
$(1)_VIEW_LIBS     = $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_VIEW_DIR)/$(2)_$$(corner).lib \
                       $$($(1)_VIEW_DIR)/$(2)_shift_$$(corner).lib)
$(1)_HANDOFF       = $$(addprefix $$($(1)_VIEW_DIR)/$(2),.gds .lef .v) $$($(1)_VIEW_LIBS) \
                     $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_VIEW_DIR)/$(2)_$$(corner).spef \
                       $$(foreach mode,$(HANDOFF_MODES),$$($(1)_VIEW_DIR)/$(2)_$$(mode)_$$(corner).sdc))
$(1)_READBACK      = $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),\
                       $$($(1)_READBACK_DIR)/$(2)_$$(mode)_$$(corner).rpt))

.PHONY: $(1)-views $(1)-readback
$(1)-views: $$($(1)_HANDOFF)
$(1)-readback: $$($(1)_READBACK) $$($(1)_READBACK_DIR)/view_corners.rpt

# Each timing view is timed at its own corner: its header's supply and
# temperature, and every delay arc slower at slow than at typical and at
# typical than at fast
$$($(1)_READBACK_DIR)/view_corners.rpt: $$($(1)_VIEW_LIBS) scripts/check_view_corners.py
	@mkdir -p $$(@D)
	python3 scripts/check_view_corners.py $$($(1)_VIEW_DIR) $(2) --report $$@.tmp > /dev/null \
	  || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	@grep -E "order|VIEWS" $$@

# Liberty of each mode and corner and the abstract, one session each, from
# the SDC without its port drivers and with the corner's parasitics
$(BUILD)/$(1)/stamps/views.sum: FORCE $(BUILD)/$(1)/$$($(1)_VIEW_STAGE).odb $$($(1)_VIEW_SPEFS)
	$$(call stamp,$(BUILD)/$(1)/$$($(1)_VIEW_STAGE).odb \
	  $$(or $$($(1)_VIEW_SPEFS),$$(wildcard $(BUILD)/$(1)/$$($(1)_VIEW_STAGE).spef)) $$($(2)_SDC) $$($(2)_SHIFT_SDC) \
	  flow/setup.tcl flow/rc.tcl flow/views.tcl,views $$($(1)_VIEW_STAGE))
$$($(1)_VIEW_DIR)/$(2).lef $$($(1)_VIEW_LIBS) &: $(BUILD)/$(1)/stamps/views.sum
	@mkdir -p $$($(1)_VIEW_DIR)
	grep -v '^set_driving_cell' $$($(2)_SDC) > $$($(1)_VIEW_DIR)/views_func.sdc
	grep -v '^set_driving_cell' $$($(2)_SHIFT_SDC) > $$($(1)_VIEW_DIR)/views_shift.sdc
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $$(call layout_env,$(2),$(BUILD)/$(1)) VIEW_MODE=$$$$mode VIEW_CORNER=$$$$corner VIEW_SDC=$$($(1)_VIEW_DIR)/views_$$$$mode.sdc \
	    VIEW_STAGE=$$($(1)_VIEW_STAGE) $$(if $$($(1)_VIEW_SPEFS),VIEW_SPEF=$$($(1)_VIEW_DIR)/$(2)_$$$$corner.spef) \
	    $(LAYOUT) flow/views.tcl > $$($(1)_VIEW_DIR)/views_$$$${mode}_$$$$corner.log 2>&1 \
	    || { tail -20 $$($(1)_VIEW_DIR)/views_$$$${mode}_$$$$corner.log; exit 1; }; \
	done; done

# layout and netlist as built
$$($(1)_VIEW_DIR)/$(2).gds: $(BUILD)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_VIEW_DIR)/$(2).v: $(BUILD)/$(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/6_final.v $$@

# parasitics of each corner, extracted from the final DEF
$$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_VIEW_DIR)/$(2)_$$(corner).spef) &: \
    $(BUILD)/$(1)/6_final.odb flow/handoff_spef.tcl
	@mkdir -p $$($(1)_VIEW_DIR)
	LEVEL=$(2) HANDOFF_LEFS="$$(call lefs,$(2))" HANDOFF_DEF=$(BUILD)/$(1)/6_final.def \
	  HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_VIEWS=$$($(1)_VIEW_DIR) \
	  $(OPENROAD) flow/handoff_spef.tcl > $$($(1)_VIEW_DIR)/spef.log 2>&1 \
	  || { tail -20 $$($(1)_VIEW_DIR)/spef.log; exit 1; }
endef

# Constraints of one mode and corner with every reference pin resolved
# $(1) layout folder, $(2) mode, $(3) corner, $(4) level
define handoff_sdc_rules
$$($(1)_VIEW_DIR)/$(4)_$(2)_$(3).sdc: $(call handoff_source,$(4),$(2)) $$($(1)_VIEW_DIR)/$(4)_$(3).spef \
    $(BUILD)/$(1)/6_final.odb $(call handoff_block_libs,$(4),$(3),$(2)) flow/handoff_sdc.tcl
	LEVEL=$(4) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(call handoff_source,$(4),$(2)) \
	  HANDOFF_LEFS="$$(call lefs,$(4))" HANDOFF_LIBS="$(call handoff_libs,$(4),$(3),$(2))" \
	  HANDOFF_DEF=$(BUILD)/$(1)/6_final.def HANDOFF_SPEF=$$($(1)_VIEW_DIR)/$(4)_$(3).spef HANDOFF_OUT=$$@ \
	  $(OPENROAD) flow/handoff_sdc.tcl > $$(@:.sdc=.log) 2>&1 || { tail -20 $$(@:.sdc=.log); exit 1; }

# The hand-off netlist, SPEF and SDC in a fresh timer session: no warning
# while the SDC is read, every object found, no unconstrained endpoint, and
# sign-off's slack of the same layout and sources
$$($(1)_READBACK_DIR)/$(4)_$(2)_$(3).rpt: $$($(1)_VIEW_DIR)/$(4)_$(2)_$(3).sdc $$($(1)_VIEW_DIR)/$(4).v \
    $$($(1)_VIEW_DIR)/$(4)_$(3).spef $(HANDOFF_SIGNOFF)/$(1)/report.json scripts/handoff_readback.tcl
	@mkdir -p $$(@D)
	$$(call handoff_readback,$(1),$(2),$(3),$$($(1)_VIEW_DIR)/$(4)_$(2)_$(3).sdc,$$@.tmp)
	mv $$@.tmp $$@
	@grep -E "^(setup|hold) " $$@
endef

# Where the level's sign-off times its hardened blocks by their shift views
# in scan shift (SHIFT_VIEWS_SIGNED=1, corners shift_slow, shift_typ and
# shift_fast), the read-back in shift is compared with those figures; else
# sign-off's shift figures come from the func views and are not compared.
# $(1) layout folder, $(2) mode
SHIFT_VIEWS_SIGNED ?=
shift_views_signed = $(and $(SHIFT_VIEWS_SIGNED),$($($(1)_LEVEL)_BLOCKS),$(filter shift,$(2)))

# A layout folder is read back against the sign-off run of the same name,
# from its hand-off netlist unless another is given
# $(1) layout folder, $(2) mode, $(3) corner, $(4) SDC, $(5) report, $(6) netlist
handoff_readback = READBACK_LEVEL=$($(1)_LEVEL) READBACK_MODE=$(2) READBACK_CORNER=$(3) READBACK_SDC=$(4) \
  READBACK_LIBS="$(call handoff_libs,$($(1)_LEVEL),$(3),$(2))" READBACK_NETLIST=$(or $(6),$($(1)_VIEW_DIR)/$($(1)_LEVEL).v) \
  READBACK_SPEF=$($(1)_VIEW_DIR)/$($(1)_LEVEL)_$(3).spef READBACK_BLOCKS="$($($(1)_LEVEL)_BLOCKS)" \
  READBACK_SIGNOFF=$(HANDOFF_SIGNOFF)/$(1)/report.json \
  READBACK_SOURCE=$(call handoff_source,$($(1)_LEVEL),$(2)) \
  READBACK_SIGNOFF_CORNER=$(if $(call shift_views_signed,$(1),$(2)),shift_$(3),$(HANDOFF_SCENE_$(3))) \
  READBACK_INPUTS="$(BUILD)/$(1)/6_final.def $(call handoff_source,$($(1)_LEVEL),$(2)) $(call handoff_block_libs,$($(1)_LEVEL),$(3),$(if $(call shift_views_signed,$(1),$(2)),shift,func))" \
  READBACK_COMPARE=$(if $(and $($($(1)_LEVEL)_BLOCKS),$(filter shift,$(2)),$(if $(call shift_views_signed,$(1),$(2)),,1)),0,1) \
  READBACK_REPORT=$(5) $(STA) scripts/handoff_readback.tcl > $(basename $(basename $(5))).log 2>&1 \
  || { cat $(5) 2>/dev/null || tail -20 $(basename $(basename $(5))).log; exit 1; }

$(foreach level,lane_slice volume_assembler,$(eval $(call view_rules,$(level),$(level))))
$(foreach level,lane_slice volume_assembler,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner),$(level))))))

# ECO 1 of the top, unless ECO1_LAYOUT names a level's own folder
ifneq ($(filter-out lane_slice volume_assembler,$(ECO1_LAYOUT)),)
$(eval $(call view_rules,$(ECO1_LAYOUT),volume_assembler))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rules,$(ECO1_LAYOUT),$(mode),$(corner),volume_assembler))))
endif

lane_slice-abstract: $(lane_slice_VIEW_DIR)/lane_slice.lef

.PHONY: handoff-readback handoff-readback-case
handoff-readback: lane_slice-readback volume_assembler-readback

# one object of the partition's hand-off SDC misnamed must fail the read-back
HANDOFF_CASE = $(lane_slice_READBACK_DIR)/case
handoff-readback-case: $(lane_slice_VIEW_DIR)/lane_slice_func_slow.sdc $(lane_slice_VIEW_DIR)/lane_slice.v \
    $(lane_slice_VIEW_DIR)/lane_slice_slow.spef $(HANDOFF_SIGNOFF)/lane_slice/report.json \
    scripts/handoff_readback.tcl tests/cases/handoff_wrong_name.sed
	@mkdir -p $(HANDOFF_CASE)
	sed -f tests/cases/handoff_wrong_name.sed $< > $(HANDOFF_CASE)/lane_slice_func_slow.sdc
	! cmp -s $< $(HANDOFF_CASE)/lane_slice_func_slow.sdc
	! $(call handoff_readback,lane_slice,func,slow,$(HANDOFF_CASE)/lane_slice_func_slow.sdc,$(HANDOFF_CASE)/readback.rpt)
	grep -E "^(sdc|objects|check_setup|setup|hold|READBACK) " $(HANDOFF_CASE)/readback.rpt
	grep -Eq "^sdc +.*not found.* FAIL$$" $(HANDOFF_CASE)/readback.rpt
	grep -Eq "^objects +.* 1 not found: .* FAIL$$" $(HANDOFF_CASE)/readback.rpt
	grep -q "^READBACK FAIL" $(HANDOFF_CASE)/readback.rpt

# the partition's hand-off SDC without its clock-path slew limit must fail
# the read-back where the source constraints set one
.PHONY: handoff-readback-slew-case
handoff-readback-slew-case: $(lane_slice_VIEW_DIR)/lane_slice_func_slow.sdc $(lane_slice_VIEW_DIR)/lane_slice.v \
    $(lane_slice_VIEW_DIR)/lane_slice_slow.spef $(HANDOFF_SIGNOFF)/lane_slice/report.json \
    scripts/handoff_readback.tcl tests/cases/handoff_clock_slew.sed
	@mkdir -p $(HANDOFF_CASE)
	grep -q -- "-clock_path" $(lane_slice_SDC)
	sed -f tests/cases/handoff_clock_slew.sed $< > $(HANDOFF_CASE)/lane_slice_func_slow_slew.sdc
	! cmp -s $< $(HANDOFF_CASE)/lane_slice_func_slow_slew.sdc
	! $(call handoff_readback,lane_slice,func,slow,$(HANDOFF_CASE)/lane_slice_func_slow_slew.sdc,$(HANDOFF_CASE)/readback_slew.rpt)
	grep -E "^(clock_slew|READBACK) " $(HANDOFF_CASE)/readback_slew.rpt
	grep -Eq "^clock_slew +core_clk: .* none in the hand-off SDC +FAIL$$" $(HANDOFF_CASE)/readback_slew.rpt

# the partition's slow func view read as its fast one must fail the corner
# check of the views
.PHONY: view-corners-case
view-corners-case: $(lane_slice_VIEW_LIBS) scripts/check_view_corners.py
	@mkdir -p $(lane_slice_READBACK_DIR)/view_corners_case
	! python3 scripts/check_view_corners.py $(lane_slice_VIEW_DIR) lane_slice --mode func \
	  --fast-lib $(lane_slice_VIEW_DIR)/lane_slice_slow.lib --report $(lane_slice_READBACK_DIR)/view_corners_case/report.txt
	grep -q "^func fast .*(corner 1.32 V -40 C).* FAIL$$" $(lane_slice_READBACK_DIR)/view_corners_case/report.txt
	grep -q "^func order: 0 of [0-9]* arcs .* FAIL$$" $(lane_slice_READBACK_DIR)/view_corners_case/report.txt
	grep -q "^VIEWS FAIL" $(lane_slice_READBACK_DIR)/view_corners_case/report.txt

# the partition's core clock made virtual must fail the read-back on its
# unclocked registers, spare flops or not
HANDOFF_UNCLOCKED_CASE = $(lane_slice_READBACK_DIR)/unclocked_case
.PHONY: handoff-readback-unclocked-case
handoff-readback-unclocked-case: $(lane_slice_VIEW_DIR)/lane_slice_func_slow.sdc $(lane_slice_VIEW_DIR)/lane_slice.v \
    $(lane_slice_VIEW_DIR)/lane_slice_slow.spef $(HANDOFF_SIGNOFF)/lane_slice/report.json \
    scripts/handoff_readback.tcl tests/cases/readback_virtual_core_clock.sed
	@mkdir -p $(HANDOFF_UNCLOCKED_CASE)
	sed -f tests/cases/readback_virtual_core_clock.sed $< > $(HANDOFF_UNCLOCKED_CASE)/lane_slice_func_slow.sdc
	! cmp -s $< $(HANDOFF_UNCLOCKED_CASE)/lane_slice_func_slow.sdc
	! $(call handoff_readback,lane_slice,func,slow,$(HANDOFF_UNCLOCKED_CASE)/lane_slice_func_slow.sdc,$(HANDOFF_UNCLOCKED_CASE)/readback.rpt)
	grep -E "^(sdc|objects|check_setup|READBACK) " $(HANDOFF_UNCLOCKED_CASE)/readback.rpt | head -8
	grep -Eq "^check_setup +Warning: There are [0-9]+ unclocked register/latch pins\. +FAIL$$" $(HANDOFF_UNCLOCKED_CASE)/readback.rpt
	grep -q "^READBACK FAIL" $(HANDOFF_UNCLOCKED_CASE)/readback.rpt

# whole sign-off of the partition on its final layout; one such run at a time
.PHONY: lane_slice-signoff
lane_slice-signoff: $(BUILD)/lane_slice/6_final.gds $(BUILD)/lane_slice/synth/lane_slice.v
	signoff run signoff/lane_slice.toml --out $(BUILD)/signoff/lane_slice_full

clean:
	rm -rf $(BUILD)/lane_slice $(BUILD)/volume_assembler

FORCE:
