# ============================================================================
# eco2.mk : metal-only ECO 2 of release 2.0's top
# ============================================================================

# Release 2.0's sources, patches and flow stay as they are. ECO 2's RTL,
# model and test changes are patches in eco/, applied in name order to a copy
# of the revision's sources. The ECO's layout starts from release 2.0's final
# top and changes metal and vias only.
ECO2          = volume_assembler_eco2
ECO2_DIR     ?= $(LP_BUILD)/$(ECO2)
ECO2_SRC     ?= $(ECO2_DIR)/src
ECO2_PATCHES  = $(sort $(wildcard eco/$(ECO2)/*.patch))
ECO2_RTL      = $(ECO2_SRC)/rtl/va_pkg.sv $(filter-out $(ECO2_SRC)/rtl/va_pkg.sv,$(sort $(wildcard $(ECO2_SRC)/rtl/*.sv)))
ECO2_START    = $(LP_BUILD)/volume_assembler/6_final
ECO2_VIEWS    = $(LP_BUILD)/lane_slice/views/lane_slice_slow.lib $(LP_BUILD)/lane_slice/views/lane_slice.lef
ECO2_SDC      = constraints/volume_assembler_lp_func.sdc
ECO2_SHIFT_SDC = constraints/volume_assembler_lp_shift.sdc

.PHONY: eco2-sources eco2-synth eco2-patch

eco2-sources: $(ECO2_DIR)/src/patched.sum

$(ECO2_DIR)/stamps/sources.sum: FORCE $(LP_SRC)/patched.sum
	$(call stamp,$(LP_SRC)/patched.sum $(ECO2_PATCHES),$(ECO2))
$(ECO2_DIR)/src/patched.sum: $(ECO2_DIR)/stamps/sources.sum
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(@D)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch > /dev/null || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(@D) && sha256sum rtl/*.sv tb/*.sv > patched.sum

# ----------------------------------------------------------------------------
# Synthesis of the patched top as release 2.0's top was synthesized
# ----------------------------------------------------------------------------

eco2-synth: $(ECO2_DIR)/synth/volume_assembler.v

$(ECO2_DIR)/stamps/synth.sum: FORCE $(ECO2_SRC)/patched.sum $(ECO2_VIEWS)
	$(call stamp,$(ECO2_RTL) $(ECO2_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(CELL_LIB) $(ECO2_VIEWS),\
	  $(ECO2) $(SYNTH_ENV_lp_volume_assembler))
$(ECO2_DIR)/synth/volume_assembler.v: $(ECO2_DIR)/stamps/synth.sum
	@mkdir -p $(@D)
	$(SYNTH_ENV_lp_volume_assembler) SYNTH_TOP=volume_assembler SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CELL_LIB=$(CELL_LIB) \
	SYNTH_MACRO_LIBS="$(foreach m,$(volume_assembler_SRAMS),$(SRAM_LIB)/$(m)_slow_1p08V_125C.lib) $(filter %.lib,$(ECO2_VIEWS))" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) \
	SYNTH_MACRO_LEFS="$(foreach m,$(volume_assembler_SRAMS),$(SRAM_LEF)/$(m).lef) $(filter %.lef,$(ECO2_VIEWS))" \
	SYNTH_BLACKBOXES="$(volume_assembler_BLOCKS)" SYNTH_SDC=$(ECO2_SDC) SYNTH_SOURCES="$(ECO2_RTL)" \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(@D)/synth.log || true

# ----------------------------------------------------------------------------
# Patch: the changed logic, then mapped onto the spare groups' kinds
# ----------------------------------------------------------------------------

ECO2_PATCH_PERIOD ?= 0.9
# 1 makes the ECO a functional one, with the patch's gates as new cells
ECO2_NEW_CELLS    ?= 1
# and taps a layout net through a new buffer where its driver has less
# setup slack than this, in ns
ECO2_TAP_SLACK    ?= 1.0
# Changed register pins with less setup slack than this, in ns, in release
# 2.0 have their cones placed first, at the nearest spares
ECO2_CRITICAL_SLACK ?= 4.0
ECO2_SIGNOFF_FLAGS  ?= $(LP_SIGNOFF_FLAGS)
ECO2_PATCH_LIBS = $(CELL_LIB) $(foreach m,$(volume_assembler_SRAMS),$(SRAM_LIB)/$(m)_slow_1p08V_125C.lib) \
                  $(filter %.lib,$(ECO2_VIEWS))

eco2-patch: $(ECO2_DIR)/spare_patch.tcl

$(ECO2_DIR)/stamps/patch.sum: FORCE $(ECO2_DIR)/synth/volume_assembler.v $(ECO2_START).odb
	$(call stamp,$(ECO2_DIR)/synth/volume_assembler.v $(ECO2_START).v scripts/eco_patch.py scripts/spare_patch.py tools/tools.mk \
	  flow/lp/settings.tcl $(ECO2_PATCH_LIBS),$(ECO2) $(ECO2_PATCH_PERIOD) $(ECO2_NEW_CELLS))
$(ECO2_DIR)/spare_patch.tcl: $(ECO2_DIR)/stamps/patch.sum
	python3 scripts/eco_patch.py --layout $(ECO2_START).v --new $(ECO2_DIR)/synth/volume_assembler.v \
	  $(foreach lib,$(ECO2_PATCH_LIBS),--lib $(lib)) --prefix eco2_ --base-names \
	  --resubstitute --ignore-pin CLK --layout-only 'spare_*' --layout-only '*_split[0-9]*' --out $(ECO2_DIR)/patch.tcl \
	  --report $(ECO2_DIR)/patch.rpt > $(ECO2_DIR)/patch_netlist.log 2>&1 || { tail -20 $(ECO2_DIR)/patch_netlist.log; exit 1; }
	@grep -E "^registers|^gates" $(ECO2_DIR)/patch.rpt
	TMPDIR=/tmp python3 scripts/spare_patch.py --patch $(ECO2_DIR)/patch.tcl --lib $(CELL_LIB) \
	  --map-area "$(PATCH_MAP_AREA)" --map-timed "$(PATCH_MAP_TIMED)" \
	  --spares flow/lp/settings.tcl --period $(ECO2_PATCH_PERIOD) $(if $(filter 1,$(ECO2_NEW_CELLS)),--keep-gates) --work $(ECO2_DIR)/spare_map --out $@.tmp --report $(ECO2_DIR)/spare_patch.rpt \
	  > $(ECO2_DIR)/spare_patch.log 2>&1 || { tail -20 $(ECO2_DIR)/spare_patch.log; exit 1; }
	mv $@.tmp $@
	@grep -E "^(cells|kind)" $(ECO2_DIR)/spare_patch.rpt

# ----------------------------------------------------------------------------
# Layout: the spare cells connected on release 2.0's final top, then the
# final stage of the release
# ----------------------------------------------------------------------------

# The changed nets route on the lowest layers that close timing
ECO2_LAYERS ?= Metal2-Metal3
ECO2_ENV     = $(call layout_env,volume_assembler,$(ECO2_DIR)) VARIANT=lp BLOCK_VIEWS=$(abspath $(LP_BUILD))/lane_slice/views

.PHONY: $(ECO2)-eco $(ECO2)-final $(ECO2)-gds

$(ECO2)-eco: $(ECO2_DIR)/5_3_eco.odb
$(ECO2_DIR)/stamps/eco.sum: FORCE $(ECO2_DIR)/spare_patch.tcl
	$(call stamp,$(ECO2_START).odb $(ECO2_START).spef $(ECO2_DIR)/spare_patch.tcl $(ECO2_SDC) $(COMMON_FLOW) flow/checks.tcl \
	  flow/metal_eco.tcl tools/layout_hooks.tcl flow/volume_assembler/settings.tcl $(LP_FLOW),$(ECO2) $(ECO2_LAYERS) $(ECO2_NEW_CELLS) $(ECO2_TAP_SLACK) $(ECO2_CRITICAL_SLACK))
$(ECO2_DIR)/5_3_eco.odb: $(ECO2_DIR)/stamps/eco.sum
	$(ECO2_ENV) SDC=$(ECO2_SDC) ECO_START=$(ECO2_START).odb ECO_PATCH=$(ECO2_DIR)/spare_patch.tcl ECO_LAYERS=$(ECO2_LAYERS) \
	  ECO_NEW_CELLS=$(ECO2_NEW_CELLS) ECO_TAP_SLACK=$(ECO2_TAP_SLACK) \
	  ECO_CRITICAL_SLACK=$(ECO2_CRITICAL_SLACK) $(LAYOUT) flow/metal_eco.tcl > $(ECO2_DIR)/eco.log 2>&1 || { tail -20 $(ECO2_DIR)/eco.log; exit 1; }
	@grep -E "^(ECO|PATCH)" $(ECO2_DIR)/eco.log | grep -v "ECO: spare"
	@cat $(ECO2_DIR)/reports/5_3_eco_func.rpt

# release 2.0's own final stage: fill (none is missing), final database,
# netlist and parasitics
$(ECO2)-final: $(ECO2_DIR)/6_final.odb
$(ECO2_DIR)/stamps/final.sum: FORCE $(ECO2_DIR)/5_3_eco.odb
	$(call stamp,$(ECO2_DIR)/5_3_eco.odb $(ECO2_SDC) $(ECO2_SHIFT_SDC) $(COMMON_FLOW) \
	  flow/finish.tcl flow/report_mode.tcl flow/clock_report.tcl flow/volume_assembler/settings.tcl $(LP_FLOW),$(ECO2))
$(ECO2_DIR)/6_final.odb: $(ECO2_DIR)/stamps/final.sum
	$(ECO2_ENV) SDC=$(ECO2_SDC) $(LAYOUT) flow/finish.tcl > $(ECO2_DIR)/final.log 2>&1 || { tail -20 $(ECO2_DIR)/final.log; exit 1; }
	$(ECO2_ENV) SDC=$(ECO2_SDC) STAGE=6_final MODE=shift MODE_SDC=$(ECO2_SHIFT_SDC) \
	  $(LAYOUT) flow/report_mode.tcl > $(ECO2_DIR)/final_shift.log 2>&1 || { tail -20 $(ECO2_DIR)/final_shift.log; exit 1; }
	for corner in slow fast; do \
	  $(ECO2_ENV) SDC=$(ECO2_SDC) CLOCK_CORNER=$$corner $(LAYOUT) flow/clock_report.tcl > $(ECO2_DIR)/clocks_$$corner.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/clocks_$$corner.log; exit 1; }; \
	done
	@grep -E "^FINAL" $(ECO2_DIR)/final.log
	@cat $(ECO2_DIR)/reports/6_final_func.rpt $(ECO2_DIR)/reports/6_final_shift.rpt

# GDS: the routed DEF with the cells, macros and release 2.0's partition
ECO2_LEFS = $(TECH_LEF) $(CELL_LEF) $(foreach m,$(volume_assembler_SRAMS),$(SRAM_LEF)/$(m).lef) \
            $(LP_BUILD)/lane_slice/views/lane_slice.lef
$(ECO2)-gds: $(ECO2_DIR)/6_final.gds
$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_final.odb flow/gds_merge.py
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(ECO2_DIR)/6_final.def -rd out=$@ \
	  -rd top=volume_assembler -rd platform=$(PLATFORM) -rd lefs="$(ECO2_LEFS)" \
	  -rd cells="$(CELL_GDS) $(foreach m,$(volume_assembler_SRAMS),$(SRAM_GDS)/$(m).gds) $(LP_BUILD)/lane_slice/views/lane_slice.gds" \
	  > $(ECO2_DIR)/gds.log 2>&1 || { tail -20 $(ECO2_DIR)/gds.log; exit 1; }
	@grep -E "^GDS" $(ECO2_DIR)/gds.log

# the final netlist against the patched RTL
ECO2_EQUIVALENCE_LIBS = $(CELL_LIB) $(foreach m,$(volume_assembler_SRAMS),$(SRAM_LIB)/$(m)_slow_1p08V_125C.lib) \
                        $(abspath $(LP_BUILD)/lane_slice/views/lane_slice_slow.lib)
.PHONY: $(ECO2)-final-equivalence
$(ECO2)-final-equivalence: private RTL_FILES = $(ECO2_RTL)
$(ECO2)-final-equivalence: $(ECO2_DIR)/6_final.odb flow/equivalence_netlist.tcl $(ECO2_SRC)/patched.sum
	$(ECO2_ENV) SDC=$(ECO2_SDC) EQUIVALENCE_STAGE=6_final EQUIVALENCE_NETLIST=$(ECO2_DIR)/equivalence_final_netlist.v \
	  $(LAYOUT) flow/equivalence_netlist.tcl > $(ECO2_DIR)/equivalence_final_netlist.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/equivalence_final_netlist.log; exit 1; }
	$(call EQUIVALENCE_RUN,volume_assembler,$(ECO2_DIR)/equivalence_final_netlist.v,$(ECO2_DIR)/equivalence_final,\
	  $(ECO2_EQUIVALENCE_LIBS),scan_out)

# ----------------------------------------------------------------------------
# Hand-off views, read-back and the project's checks, as release 2.0's
# ----------------------------------------------------------------------------

# The revision's make, with the ECO's folder as the layout of ECO 1's rules
eco2_make = $(lp_make) ECO1_LAYOUT=$(ECO2) ECO1_SOURCES=$(ECO2_DIR)/src ECO1_CHECKS=$(LP_BUILD)/checks_eco2

.PHONY: eco2-handoff eco2-readback eco2-checks
eco2-handoff: $(ECO2_DIR)/6_final.gds eco2-sources
	$(eco2_make) eco1-handoff
eco2-readback: eco2-handoff
	$(eco2_make) eco1-readback
eco2-checks: eco2-handoff
	$(eco2_make) eco1-checks

# ----------------------------------------------------------------------------
# Spare cells in use: cases on copies of release 2.0's final top
# ----------------------------------------------------------------------------

# Each case script in tests/cases moves spare pins of the final top in a
# session of its own, which writes the netlist as the flow writes it. The
# case spare_flop_chained joins a spare flop to a scan chain as a metal-only
# ECO does, so every check must pass on it.
SPARE_CASE_LAYOUT ?= $(BUILD)/volume_assembler
SPARE_CASES       ?= $(CHECKS)/cases/spares
SPARE_READBACK     = $(BUILD)/volume_assembler/readback/spare_case
SPARE_COUNT_CASE   = $(REPORT_BUILD)/cases/spare_cells

$(SPARE_CASES)/%.v: $(SPARE_CASE_LAYOUT)/6_final.odb scripts/fault_netlist.tcl tests/cases/%.tcl \
                    tests/cases/spare_flop_chained.tcl
	@mkdir -p $(@D)
	CHECK_LEFS="$(call lefs,volume_assembler)" CHECK_DEF=$(SPARE_CASE_LAYOUT)/6_final.def \
	  CHECK_FAULTS=tests/cases/$*.tcl CHECK_NETLIST=$@.tmp $(OPENROAD) scripts/fault_netlist.tcl \
	  > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }
	grep "^CASE " $(@:.v=.log)
	mv $@.tmp $@

.PHONY: check-scan-shift-spare-case handoff-readback-spare-case report-cell-counts-spare-case

# A spare flop joined to a chain must count and pass. One that is clocked
# but left out of the chains must fail on the count alone, every chain
# passing and the netlist holding exactly one flop more than the chains.
check-scan-shift-spare-case: $(FLAT_INPUTS) $(SCAN_SOURCES) scripts/scan_flops.py scripts/scan_shift_volume_assembler.sv \
                             $(SPARE_CASES)/spare_flop_chained.v $(SPARE_CASES)/spare_flop_unchained.v
	$(SCAN_ENV) scripts/scan_shift.sh volume_assembler $(SPARE_CASES)/scan_chained $(CHECKS)/flat/lane_slice.v \
	  $(SPARE_CASES)/spare_flop_chained.v > $(SPARE_CASES)/scan_chained.log 2>&1 \
	  || { cat $(SPARE_CASES)/scan_chained.log; exit 1; }
	grep -E "^volume_assembler: |^scan flops|^SCAN" $(SPARE_CASES)/scan_chained.log
	grep -q "^volume_assembler: spare flops in use spare_17_flop, " $(SPARE_CASES)/scan_chained.log
	! $(SCAN_ENV) scripts/scan_shift.sh volume_assembler $(SPARE_CASES)/scan_unchained $(CHECKS)/flat/lane_slice.v \
	  $(SPARE_CASES)/spare_flop_unchained.v > $(SPARE_CASES)/scan_unchained.log 2>&1
	grep -E "^volume_assembler: |^scan flops|^SCAN" $(SPARE_CASES)/scan_unchained.log
	grep -q "^volume_assembler: spare flops in use spare_17_flop, " $(SPARE_CASES)/scan_unchained.log
	! grep -Eq "^ +[0-9]+ .* FAIL$$" $(SPARE_CASES)/scan_unchained.log
	awk '/^scan flops in chains/ {gsub(",", ""); found = 1; apart = $$9 - $$5} \
	  END {exit !(found && apart == 1)}' $(SPARE_CASES)/scan_unchained.log

# The same spare flop chained with its clock left tied must fail the
# read-back of the top's hand-off SDC, and clocked it must pass
handoff-readback-spare-case: $(BUILD)/volume_assembler/views/volume_assembler_func_slow.sdc \
    $(BUILD)/volume_assembler/views/volume_assembler_slow.spef $(BUILD)/signoff/volume_assembler/report.json \
    scripts/handoff_readback.tcl $(SPARE_CASES)/spare_flop_chained.v $(SPARE_CASES)/spare_flop_unclocked.v
	@mkdir -p $(SPARE_READBACK)
	$(call handoff_readback,volume_assembler,func,slow,$<,$(SPARE_READBACK)/chained.rpt,$(SPARE_CASES)/spare_flop_chained.v)
	grep -E "^(check_setup|setup|hold|READBACK) " $(SPARE_READBACK)/chained.rpt
	grep -Eq "^check_setup +spare_17_flop in use and clocked +PASS$$" $(SPARE_READBACK)/chained.rpt
	! $(call handoff_readback,volume_assembler,func,slow,$<,$(SPARE_READBACK)/unclocked.rpt,$(SPARE_CASES)/spare_flop_unclocked.v)
	grep -E "^check_setup +(Warning|spare_17_flop )|^READBACK " $(SPARE_READBACK)/unclocked.rpt
	grep -Eq "^check_setup +Warning: There are [0-9]+ unclocked register/latch pins\. +FAIL$$" $(SPARE_READBACK)/unclocked.rpt
	grep -Eq "^check_setup +spare_17_flop in use, its clock pin unclocked +FAIL$$" $(SPARE_READBACK)/unclocked.rpt
	grep -q "^READBACK FAIL" $(SPARE_READBACK)/unclocked.rpt

# The top's final session again with a case script, beside the other
# sessions of the last report
# $(1) case folder, $(2) case script
define spare_count_session
	rm -rf $(1) && mkdir -p $(1)
	cp $(COUNT_DIR)/*.tsv $(1)/
	COUNT_LEVEL=volume_assembler COUNT_LEFS="$(call lefs,volume_assembler)" COUNT_DEF=$(SPARE_CASE_LAYOUT)/6_final.def \
	  COUNT_FAULTS=$(2) COUNT_OUT=$(1)/volume_assembler_final.tsv $(OPENROAD) scripts/cell_counts.tcl \
	  > $(1)/volume_assembler_final.log 2>&1 || { tail -20 $(1)/volume_assembler_final.log; exit 1; }
	! cmp -s $(COUNT_DIR)/volume_assembler_final.tsv $(1)/volume_assembler_final.tsv
endef
spare_count_report = COUNT_DIR=$(1) COUNT_SYNTH_REPORTS=$(BUILD) REPORT_RUNS="$(REPORT_RUNS)" \
                     REPORT_COMMAND="make report-cell-counts-spare-case" REPORT_OUT=$(1)/cell_counts.rst \
                     tclsh scripts/cell_counts_report.tcl > $(1)/report.log

# A spare flop joined to a chain must pass the report and count in use.
# Two spare gates off their ties must fail it: a NAND with one input on a
# logic net and its output free, and an inverter whose input is on no net.
report-cell-counts-spare-case: scripts/cell_counts.tcl scripts/cell_counts_report.tcl \
                               tests/cases/spare_flop_chained.tcl tests/cases/spare_gate_inputs.tcl
	test -f $(COUNT_DIR)/volume_assembler_final.tsv || { echo "run make report-cell-counts first"; exit 1; }
	$(call spare_count_session,$(SPARE_COUNT_CASE)/chained,tests/cases/spare_flop_chained.tcl)
	$(call spare_count_report,$(SPARE_COUNT_CASE)/chained) || { cat $(SPARE_COUNT_CASE)/chained/report.log; exit 1; }
	grep -E "^(spare cells|flop )" $(SPARE_COUNT_CASE)/chained/cell_counts.rst
	grep -Eq "^spare cells in use +0 +0 +1 +1$$" $(SPARE_COUNT_CASE)/chained/cell_counts.rst
	$(call spare_count_session,$(SPARE_COUNT_CASE)/gates,tests/cases/spare_gate_inputs.tcl)
	! $(call spare_count_report,$(SPARE_COUNT_CASE)/gates)
	cat $(SPARE_COUNT_CASE)/gates/report.log
	grep -q "^FAIL volume_assembler spare_5_nand: in use, drives no load$$" $(SPARE_COUNT_CASE)/gates/report.log
	grep -q "^FAIL volume_assembler spare_9_inv: input A unconnected$$" $(SPARE_COUNT_CASE)/gates/report.log

# The three cases on release 2.0's final top
.PHONY: lp-spare-cases
lp-spare-cases: lp-sources
	$(lp_make) check-scan-shift-spare-case handoff-readback-spare-case report-cell-counts-spare-case \
	  REPORT_BUILD=$(LP_BUILD)/reports REPORT_RUN_lane_slice=$(LP_RUN_lane_slice) \
	  REPORT_RUN_volume_assembler=$(LP_RUN_volume_assembler)

# ----------------------------------------------------------------------------
# Reports and pictures of the ECO's layout
# ----------------------------------------------------------------------------

ECO2_RUN     ?= va2-23
ECO2_REPORTS ?= reports/volume_assembler_eco2
# the partition's and the ECO's folders under the level names that the
# cell-count report reads
ECO2_LEVELS   = $(LP_BUILD)/eco2_levels

.PHONY: eco2-reports eco2-images
eco2-reports: eco2-checks
	$(eco2_make) eco1-reports ECO1_REPORTS=$(ECO2_REPORTS) ECO1_REPORT_BUILD=$(LP_BUILD)/reports_eco2 \
	  ECO1_RUN=$(ECO2_RUN) ECO1_REPORT_GOAL=eco2-reports REPORT_RUN_lane_slice=$(LP_RUN_lane_slice)
	rm -rf $(ECO2_LEVELS) && mkdir -p $(ECO2_LEVELS)
	ln -s ../lane_slice $(ECO2_LEVELS)/lane_slice
	ln -s ../$(ECO2) $(ECO2_LEVELS)/volume_assembler
	$(MAKE) --no-print-directory report-cell-counts BUILD=$(ECO2_LEVELS) REPORTS=$(ECO2_REPORTS) \
	  REPORT_BUILD=$(LP_BUILD)/reports_eco2 REPORT_RUN_lane_slice=$(LP_RUN_lane_slice) \
	  REPORT_RUN_volume_assembler=$(ECO2_RUN) REPORT_GOAL=eco2-reports REPORT_PATCHES=eco

# the ECO's cells and the run arbiter's new registers highlighted
eco2-images: $(ECO2_DIR)/$(ECO2)_patch.png
$(ECO2_DIR)/$(ECO2)_patch.png: $(ECO2_DIR)/6_final.odb scripts/eco_image.tcl
	IMAGE_DEF=$(ECO2_DIR)/6_final.def IMAGE_PNG=$(abspath $@) IMAGE_LEFS="$(ECO2_LEFS)" \
	  IMAGE_AREA="1100 1150 1500 1650" IMAGE_CELLS="eco2_* u_run_arbiter.plane_left*" IMAGE_WIDTH=480 \
	  $(subst -exit,-gui,$(OPENROAD)) scripts/eco_image.tcl > $@.log 2>&1

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

.PHONY: signoff-volume_assembler_eco2
signoff-volume_assembler_eco2: eco2-handoff
	@mkdir -p $(LP_BUILD)/signoff
	signoff run signoff/$(ECO2).toml --out $(LP_BUILD)/signoff/$(ECO2) $(ECO2_SIGNOFF_FLAGS) \
	  2>&1 | tee $(LP_BUILD)/signoff/$(ECO2).log
	@grep -q "^SIGNOFF PASS" $(LP_BUILD)/signoff/$(ECO2).log

# ----------------------------------------------------------------------------
# The ECO's testbench patches add lines only, as the revision's do
# ----------------------------------------------------------------------------

ECO2_TEST_PATCHES = $(filter-out %_rtl.patch,$(wildcard eco/$(ECO2)/*testbench*.patch))
.PHONY: eco2-patch-check
eco2-patch-check: scripts/patch_adds_only.py
	test -n "$(ECO2_TEST_PATCHES)" || { echo "no testbench patch in eco/$(ECO2)"; exit 1; }
	python3 scripts/patch_adds_only.py $(ECO2_TEST_PATCHES)

# The GDS layers whose shapes changed against release 2.0's, the masks to
# make again
.PHONY: eco2-layers
eco2-layers: $(ECO2_REPORTS)/layers.txt
$(ECO2_REPORTS)/layers.txt: $(ECO2_DIR)/6_final.gds $(ECO2_START).gds scripts/gds_layers.py
	@mkdir -p $(@D)
	python3 scripts/gds_layers.py $(ECO2_START).gds $(ECO2_DIR)/6_final.gds \
	  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --out $@.tmp > /dev/null
	mv $@.tmp $@
	@grep "^LAYERS" $@

# ----------------------------------------------------------------------------
# Testbench runs of the patched sources
# ----------------------------------------------------------------------------

# Every run of the block's testbench on the patched copy, dropout included,
# built as lp-runs builds it and run with the sign-off's start options. The
# run arbiter's white-box checks of dropout are built in here alone, since
# the sign-off's bench reaches nothing inside the design.
ECO2_RUNS_TESTS   ?= workload resets align labels topology backpressure lanes lossy reuse capture dropout
ECO2_RUNS_DEFINES ?= -DARBITER_PROBES
ECO2_RUNS_DIR      = $(ECO2_DIR)/runs

.PHONY: eco2-runs eco2-runs-release

eco2-runs: LP_RUNS_TESTS = $(ECO2_RUNS_TESTS)
eco2-runs: LP_RUNS_FLAGS += $(ECO2_RUNS_DEFINES)
eco2-runs: $(ECO2_SRC)/patched.sum $(LP_GATING_DIR)/cells.v
	grep -q "task automatic test_dropout" $(ECO2_SRC)/tb/volume_assembler_tb.sv
	$(call lp_runs_bench,$(ECO2_SRC),$(ECO2_RUNS_DIR)/bench)

# Release 2.0's RTL with the ECO's model and testbench: dropout must fail
# there, and every other run of the ECO's testbench must pass
ECO2_RELEASE_SRC = $(ECO2_RUNS_DIR)/release/src
$(ECO2_RELEASE_SRC)/patched.sum: $(LP_SRC)/patched.sum $(ECO2_PATCHES)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(@D)/
	for patch in $(filter-out %_rtl.patch,$(ECO2_PATCHES)); do \
	  patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch > /dev/null || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(@D) && sha256sum rtl/*.sv tb/*.sv > patched.sum

eco2-runs-release: $(ECO2_RELEASE_SRC)/patched.sum $(LP_GATING_DIR)/cells.v
	rm -rf $(ECO2_RUNS_DIR)/release/bench && mkdir -p $(ECO2_RUNS_DIR)/release/bench
	verilator $(LP_RUNS_FLAGS) $(ECO2_RUNS_DEFINES) -Mdir $(ECO2_RUNS_DIR)/release/bench/obj $(VERIF_MODELS) \
	  $(LP_GATING_CELLS) $(call rtl_sources,$(ECO2_RELEASE_SRC)/rtl) $(ECO2_RELEASE_SRC)/tb/va_model.sv \
	  $(ECO2_RELEASE_SRC)/tb/volume_assembler_tb.sv > $(ECO2_RUNS_DIR)/release/bench/build.log 2>&1 \
	  || { tail -20 $(ECO2_RUNS_DIR)/release/bench/build.log; exit 1; }
	$(ECO2_RUNS_DIR)/release/bench/obj/Vvolume_assembler_tb $(LP_RUNS_ARGS) +test=dropout \
	  > $(ECO2_RUNS_DIR)/release/bench/dropout.log 2>&1 || true
	grep -m 8 -E "^(BENCH|ERROR)" $(ECO2_RUNS_DIR)/release/bench/dropout.log
	grep -q "^BENCH FAIL" $(ECO2_RUNS_DIR)/release/bench/dropout.log
	! grep -q "^BENCH PASS" $(ECO2_RUNS_DIR)/release/bench/dropout.log
