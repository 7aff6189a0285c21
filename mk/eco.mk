# ============================================================================
# eco.mk : functional ECO 1 of the top on the release 1.0 layout
# ============================================================================

# The released sources stay as they are. The ECO's RTL, model and tests are
# patches in eco/, applied in name order to a copy of rtl/ and tb/.
ECO1          = volume_assembler_eco1
ECO1_DIR      = $(BUILD)/$(ECO1)
ECO1_SRC      = $(ECO1_DIR)/src
ECO1_PATCHES  = $(sort $(wildcard eco/$(ECO1)/*.patch))
ECO1_RTL      = $(ECO1_SRC)/rtl/va_pkg.sv $(addprefix $(ECO1_SRC)/,$(filter-out rtl/va_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ECO1_TB       = $(addprefix $(ECO1_SRC)/,$(sort $(wildcard tb/*.sv)))

.PHONY: eco1-sources eco1-synth

eco1-sources: $(ECO1_SRC)/patched.sum

# The copy is made again whenever a source or a patch changes
$(ECO1_DIR)/stamps/sources.sum: FORCE
	$(call stamp,$(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(ECO1_PATCHES),$(ECO1))
$(ECO1_SRC)/patched.sum: $(ECO1_DIR)/stamps/sources.sum
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch > /dev/null || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(ECO1_SRC) && sha256sum rtl/*.sv tb/*.sv > patched.sum

# ----------------------------------------------------------------------------
# Synthesis of the patched top against the partition's release views
# ----------------------------------------------------------------------------

eco1-synth: $(ECO1_DIR)/synth/volume_assembler.v

$(ECO1_DIR)/stamps/synth.sum: FORCE $(ECO1_SRC)/patched.sum $(volume_assembler_VIEWS)
	$(call stamp,$(ECO1_RTL) constraints/volume_assembler_func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(CELL_LIB) \
	  $(volume_assembler_VIEWS),$(ECO1))
$(ECO1_DIR)/synth/volume_assembler.v: $(ECO1_DIR)/stamps/synth.sum
	@mkdir -p $(@D)
	SYNTH_TOP=volume_assembler SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CELL_LIB=$(CELL_LIB) \
	SYNTH_MACRO_LIBS="$(foreach m,$(volume_assembler_SRAMS),$(SRAM_LIB)/$(m)_slow_1p08V_125C.lib) $(filter %.lib,$(volume_assembler_VIEWS))" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) \
	SYNTH_MACRO_LEFS="$(foreach m,$(volume_assembler_SRAMS),$(SRAM_LEF)/$(m).lef) $(filter %.lef,$(volume_assembler_VIEWS))" \
	SYNTH_BLACKBOXES="$(volume_assembler_BLOCKS)" SYNTH_SDC=$(volume_assembler_SDC) SYNTH_SOURCES="$(ECO1_RTL)" \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(@D)/synth.log || true

# ----------------------------------------------------------------------------
# Patch: the registers whose inputs changed and the gates that rebuild them
# ----------------------------------------------------------------------------

ECO1_START      = $(BUILD)/volume_assembler/6_final
ECO1_PATCH_LIBS = $(CELL_LIB) $(foreach m,$(volume_assembler_SRAMS),$(SRAM_LIB)/$(m)_slow_1p08V_125C.lib) \
                  $(filter %.lib,$(volume_assembler_VIEWS))
ECO1_ENV        = $(call layout_env,volume_assembler,$(ECO1_DIR))

.PHONY: eco1-patch $(ECO1)-eco $(ECO1)-final $(ECO1)-gds $(ECO1)-routed-image $(ECO1)-final-equivalence \
        $(ECO1)-patch-image

eco1-patch: $(ECO1_DIR)/patch.tcl

$(ECO1_DIR)/stamps/patch.sum: FORCE $(ECO1_DIR)/synth/volume_assembler.v $(ECO1_START).odb
	$(call stamp,$(ECO1_DIR)/synth/volume_assembler.v $(ECO1_START).v scripts/eco_patch.py $(ECO1_PATCH_LIBS),$(ECO1))
$(ECO1_DIR)/patch.tcl: $(ECO1_DIR)/stamps/patch.sum
	python3 scripts/eco_patch.py --layout $(ECO1_START).v --new $(ECO1_DIR)/synth/volume_assembler.v \
	  $(foreach lib,$(ECO1_PATCH_LIBS),--lib $(lib)) --prefix eco1_ --out $@.tmp --report $(ECO1_DIR)/patch.rpt \
	  > $(ECO1_DIR)/patch_netlist.log 2>&1 || { tail -20 $(ECO1_DIR)/patch_netlist.log; exit 1; }
	mv $@.tmp $@
	@grep -E "^registers|^gates" $(ECO1_DIR)/patch.rpt

# ----------------------------------------------------------------------------
# Layout: the patch on release 1.0's final database, then fill and views
# ----------------------------------------------------------------------------

# placed in free sites, touched nets routed again; the start is not placed again
$(ECO1)-eco: $(ECO1_DIR)/5_3_eco.odb
$(ECO1_DIR)/stamps/eco.sum: FORCE $(ECO1_DIR)/patch.tcl
	$(call stamp,$(ECO1_START).odb $(ECO1_DIR)/patch.tcl $(volume_assembler_SDC) $(COMMON_FLOW) flow/checks.tcl \
	  flow/functional_eco.tcl flow/supplies.tcl tools/layout_hooks.tcl flow/volume_assembler/settings.tcl,$(ECO1))
$(ECO1_DIR)/5_3_eco.odb: $(ECO1_DIR)/stamps/eco.sum
	$(ECO1_ENV) ECO_START=$(ECO1_START).odb ECO_PATCH=$(ECO1_DIR)/patch.tcl ECO_PREFIX=eco1_ \
	  $(LAYOUT) flow/functional_eco.tcl > $(ECO1_DIR)/eco.log 2>&1 || { tail -20 $(ECO1_DIR)/eco.log; exit 1; }
	@grep -E "^(ECO|PATCH)" $(ECO1_DIR)/eco.log | grep -v "placed"
	@cat $(ECO1_DIR)/reports/5_3_eco_func.rpt

# the release's own final stage: fill, final database, netlist, parasitics
$(ECO1)-final: $(ECO1_DIR)/6_final.odb
$(ECO1_DIR)/stamps/final.sum: FORCE $(ECO1_DIR)/5_3_eco.odb
	$(call stamp,$(ECO1_DIR)/5_3_eco.odb $(volume_assembler_SDC) $(volume_assembler_SHIFT_SDC) $(COMMON_FLOW) \
	  flow/finish.tcl flow/report_mode.tcl flow/clock_report.tcl flow/volume_assembler/settings.tcl,$(ECO1))
$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/stamps/final.sum
	$(ECO1_ENV) $(LAYOUT) flow/finish.tcl > $(ECO1_DIR)/final.log 2>&1 || { tail -20 $(ECO1_DIR)/final.log; exit 1; }
	$(ECO1_ENV) STAGE=6_final MODE=shift MODE_SDC=$(volume_assembler_SHIFT_SDC) \
	  $(LAYOUT) flow/report_mode.tcl > $(ECO1_DIR)/final_shift.log 2>&1 || { tail -20 $(ECO1_DIR)/final_shift.log; exit 1; }
	for corner in slow fast; do \
	  $(ECO1_ENV) CLOCK_CORNER=$$corner $(LAYOUT) flow/clock_report.tcl > $(ECO1_DIR)/clocks_$$corner.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/clocks_$$corner.log; exit 1; }; \
	done
	@grep -E "^FINAL" $(ECO1_DIR)/final.log
	@cat $(ECO1_DIR)/reports/6_final_func.rpt $(ECO1_DIR)/reports/6_final_shift.rpt

$(ECO1)-gds: $(ECO1_DIR)/6_final.gds
$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_final.odb flow/gds_merge.py
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(ECO1_DIR)/6_final.def -rd out=$@ \
	  -rd top=volume_assembler -rd platform=$(PLATFORM) -rd lefs="$(call lefs,volume_assembler)" \
	  -rd cells="$(CELL_GDS) $(foreach m,$(volume_assembler_SRAMS),$(SRAM_GDS)/$(m).gds) \
	    $(foreach block,$(volume_assembler_BLOCKS),$(BUILD)/$(block)/views/$(block).gds)" \
	  > $(ECO1_DIR)/gds.log 2>&1 || { tail -20 $(ECO1_DIR)/gds.log; exit 1; }
	@grep -E "^GDS" $(ECO1_DIR)/gds.log

$(ECO1)-routed-image: $(ECO1_DIR)/$(ECO1)_routed.png
$(ECO1_DIR)/$(ECO1)_routed.png: $(ECO1_DIR)/6_final.odb scripts/layout_image.tcl
	IMAGE_DEF=$(ECO1_DIR)/6_final.def IMAGE_PNG=$(abspath $@) IMAGE_LEFS="$(call lefs,volume_assembler)" IMAGE_WIDTH=640 \
	  $(OPENROAD) scripts/layout_image.tcl > $@.log 2>&1

# the final netlist against the patched RTL, as for the release's levels
# private, so that the release levels that it depends on keep their sources
$(ECO1)-final-equivalence: private RTL_FILES = $(ECO1_RTL)
$(ECO1)-final-equivalence: $(ECO1_DIR)/6_final.odb flow/equivalence_netlist.tcl $(ECO1_SRC)/patched.sum
	$(ECO1_ENV) EQUIVALENCE_STAGE=6_final EQUIVALENCE_NETLIST=$(ECO1_DIR)/equivalence_final_netlist.v \
	  $(LAYOUT) flow/equivalence_netlist.tcl > $(ECO1_DIR)/equivalence_final_netlist.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/equivalence_final_netlist.log; exit 1; }
	$(call EQUIVALENCE_RUN,volume_assembler,$(ECO1_DIR)/equivalence_final_netlist.v,$(ECO1_DIR)/equivalence_final,\
	  $(volume_assembler_EQUIVALENCE_LIBS),scan_out)

# the patch's cells highlighted in the routed layout, near the record output
$(ECO1)-patch-image: $(ECO1_DIR)/$(ECO1)_patch.png
$(ECO1_DIR)/$(ECO1)_patch.png: $(ECO1_DIR)/6_final.odb scripts/eco_image.tcl
	IMAGE_DEF=$(ECO1_DIR)/6_final.def IMAGE_PNG=$(abspath $@) IMAGE_LEFS="$(call lefs,volume_assembler)" \
	  IMAGE_AREA="1400 130 1590 790" IMAGE_CELLS="eco1_* u_feature_accumulator.previous_lossy*" IMAGE_WIDTH=400 \
	  $(subst -exit,-gui,$(OPENROAD)) scripts/eco_image.tcl > $@.log 2>&1
