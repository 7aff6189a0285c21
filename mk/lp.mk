# ============================================================================
# lp.mk : release 2.0, the clock-gated revision of both levels
# ============================================================================

# The revision's sources are release 1.1's (rtl/ with ECO 1's patches) and
# the patches in revision/lp/, applied in name order to a copy. Its levels
# are built by the same rules in a build folder of their own, where the
# partition and the top keep their module names.
LP_BUILD   = $(BUILD)/lp
LP_SRC     = $(LP_BUILD)/src
LP_PATCHES = $(sort $(wildcard revision/lp/*.patch))
LP_FLOW    = $(sort $(wildcard flow/lp/*.tcl))

.PHONY: lp-sources lp-flow lp-checks lp-handoff lp-readback

lp-sources: $(LP_SRC)/patched.sum

$(LP_BUILD)/stamps/sources.sum: FORCE $(ECO1_SRC)/patched.sum
	$(call stamp,$(ECO1_SRC)/patched.sum $(LP_PATCHES),lp)
$(LP_SRC)/patched.sum: $(LP_BUILD)/stamps/sources.sum
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch > /dev/null || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(LP_SRC) && sha256sum rtl/*.sv tb/*.sv > patched.sum

# The level rules in the revision's build folder, on its sources and with
# the flow's steps of the revision (flow/lp/)
lp_rtl  = $(LP_SRC)/rtl/va_pkg.sv $(filter-out $(LP_SRC)/rtl/va_pkg.sv,$(sort $(wildcard $(LP_SRC)/rtl/*.sv)))
# The partition's constraints lose the run_empty port, which the revision
# removes, and both levels' constraints add the clock-path slew limit, which
# the clock-slew check then requires on every clock. The flat checks read
# them too. The top's sign-off times the partition by its shift views in
# scan shift, and the read-back compares with it there too.
lp_make = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL_FILES="$(lp_rtl)" \
          LAYOUT_VARIANT=lp LAYOUT_VARIANT_FILES="$(LP_FLOW)" CHECK_RTL=$(LP_SRC)/rtl \
          lane_slice_SDC=constraints/lane_slice_lp_func.sdc lane_slice_SHIFT_SDC=constraints/lane_slice_lp_shift.sdc \
          volume_assembler_SDC=constraints/volume_assembler_lp_func.sdc \
          volume_assembler_SHIFT_SDC=constraints/volume_assembler_lp_shift.sdc \
          CLOCK_SLEW_REQUIRED=1 SHIFT_VIEWS_SIGNED=1

# for example make lane_slice_lp-final or volume_assembler_lp-grt
lane_slice_lp-%: lp-sources
	$(lp_make) lane_slice-$*
volume_assembler_lp-%: lp-sources
	$(lp_make) volume_assembler-$*

# hand-off views, the project's checks and the read-back of the SDC
lp-handoff: lp-sources
	$(lp_make) handoff
lp-checks: lp-sources
	$(lp_make) checks
lp-check-%: lp-sources
	$(lp_make) check-$*
lp-readback: lp-sources
	$(lp_make) handoff-readback

# the read-back fails on unclocked registers beside the spare flops and on
# a hand-off SDC without the clock-path slew limit, and the views' corner
# check on a slow view read as the fast one
.PHONY: lp-readback-case
lp-readback-case: lp-sources
	$(lp_make) handoff-readback-unclocked-case handoff-readback-slew-case view-corners-case

# The labeling core's testbench, unchanged, on the revision's units, with
# the clock gate wrapper and a model of its cell
.PHONY: lp-labeler-bench
lp-labeler-bench: lp-sources
	$(MAKE) --no-print-directory labeler-bench VERIF_BUILD=$(LP_BUILD)/verif \
	  LABELER_FILES="$(addprefix $(LP_SRC)/,$(LABELER_FILES)) $(LP_SRC)/rtl/clock_gate.sv scripts/scan_clock_gates.sv"

# The Gray-bus, occupancy and cell-count reports of the revision, made as
# the releases' are, in reports/lp/
LP_RUN_lane_slice       ?= ls2-07
LP_RUN_volume_assembler ?= va2-17

.PHONY: lp-reports
lp-reports: lp-sources
	$(lp_make) reports REPORTS=reports/lp REPORT_BUILD=$(LP_BUILD)/reports \
	  REPORT_RUN_lane_slice=$(LP_RUN_lane_slice) REPORT_RUN_volume_assembler=$(LP_RUN_volume_assembler) \
	  REPORT_GOAL=lp-reports REPORT_PATCHES=revision/lp OCCUPANCY_RTL=$(LP_SRC)/rtl OCCUPANCY_TESTS=$(LP_SRC)/tb

# the cell-count report on the partition's spare groups moved onto one line
.PHONY: lp-reports-case
lp-reports-case: lp-sources
	$(lp_make) report-cell-counts-case REPORT_BUILD=$(LP_BUILD)/reports \
	  REPORT_RUN_lane_slice=$(LP_RUN_lane_slice) REPORT_RUN_volume_assembler=$(LP_RUN_volume_assembler)

# ----------------------------------------------------------------------------
# Sign-off of the revision
# ----------------------------------------------------------------------------

# Each run writes where the revision's read-back looks for it
.PHONY: signoff-lane_slice_lp signoff-volume_assembler_lp
signoff-lane_slice_lp: lp-sources
	$(lp_make) lane_slice-views
	@mkdir -p $(LP_BUILD)/signoff
	signoff run signoff/lane_slice_lp.toml --out $(LP_BUILD)/signoff/lane_slice $(LP_SIGNOFF_FLAGS) \
	  2>&1 | tee $(LP_BUILD)/signoff/lane_slice.log
	@grep -q "^SIGNOFF PASS" $(LP_BUILD)/signoff/lane_slice.log

signoff-volume_assembler_lp: lp-sources
	$(lp_make) volume_assembler-views
	@mkdir -p $(LP_BUILD)/signoff
	signoff run signoff/volume_assembler_lp.toml --out $(LP_BUILD)/signoff/volume_assembler $(LP_SIGNOFF_FLAGS) \
	  2>&1 | tee $(LP_BUILD)/signoff/volume_assembler.log
	@grep -q "^SIGNOFF PASS" $(LP_BUILD)/signoff/volume_assembler.log

# Power of release 1.1 over the window, the baseline of the revision's
# goals, and of the revision over the whole workload run. Each partition
# run comes first, since the top counts its partitions at its power.
.PHONY: power-baseline power-run
power-baseline:
	signoff run signoff/lane_slice_window.toml --only power --out $(BUILD)/signoff/lane_slice_window
	signoff run signoff/volume_assembler_eco1_window.toml --only power --out $(BUILD)/signoff/volume_assembler_eco1_window

power-run: lp-sources
	signoff run signoff/lane_slice_lp_run.toml --only power --out $(LP_BUILD)/signoff/lane_slice_run
	signoff run signoff/volume_assembler_lp_run.toml --only power --out $(LP_BUILD)/signoff/volume_assembler_run

# ----------------------------------------------------------------------------
# Pictures of the revision's routed levels, spare cells highlighted
# ----------------------------------------------------------------------------

.PHONY: lp-images
lp-images: $(LP_BUILD)/lane_slice/lane_slice_lp_spares.png $(LP_BUILD)/volume_assembler/volume_assembler_lp_spares.png

$(LP_BUILD)/lane_slice/lane_slice_lp_spares.png: $(LP_BUILD)/lane_slice/6_final.odb scripts/eco_image.tcl
	IMAGE_DEF=$(LP_BUILD)/lane_slice/6_final.def IMAGE_PNG=$(abspath $@) IMAGE_LEFS="$(call lefs,lane_slice)" \
	  IMAGE_AREA="0 0 1080.00 725.76" IMAGE_CELLS="spare_*" IMAGE_WIDTH=640 \
	  $(subst -exit,-gui,$(OPENROAD)) scripts/eco_image.tcl > $@.log 2>&1

$(LP_BUILD)/volume_assembler/volume_assembler_lp_spares.png: $(LP_BUILD)/volume_assembler/6_final.odb scripts/eco_image.tcl
	IMAGE_DEF=$(LP_BUILD)/volume_assembler/6_final.def IMAGE_PNG=$(abspath $@) \
	  IMAGE_LEFS="$(TECH_LEF) $(CELL_LEF) $(foreach m,$(volume_assembler_SRAMS),$(SRAM_LEF)/$(m).lef) $(LP_BUILD)/lane_slice/views/lane_slice.lef" \
	  IMAGE_AREA="0 0 1861.44 3008.88" IMAGE_CELLS="spare_*" IMAGE_WIDTH=400 \
	  $(subst -exit,-gui,$(OPENROAD)) scripts/eco_image.tcl > $@.log 2>&1

# ----------------------------------------------------------------------------
# Reports of the revision
# ----------------------------------------------------------------------------

REPORT_LP ?= reports/lp

.PHONY: report-activity report-activity-case report-power report-power-case

# ----------------------------------------------------------------------------
# Register activity while imaging
# ----------------------------------------------------------------------------

# Release 1.1 is the RTL and testbench of ECO 1. The window is the power
# window of the sign-off runs, inside the sustained phase of the workload.
ACTIVITY_DIR      ?= $(BUILD)/activity
ACTIVITY_SOURCES  ?= $(ECO1_SOURCES)
ACTIVITY_FROM_NS  ?= 699000
ACTIVITY_TO_NS    ?= 847000
ACTIVITY_JOBS     ?= 3
ACTIVITY_NETLISTS ?= lane_slice=$(BUILD)/lane_slice/synth/lane_slice.v \
                     volume_assembler=$(BUILD)/$(ECO1_LAYOUT)/synth/volume_assembler.v
ACTIVITY_RTL       = $(call rtl_sources,$(ACTIVITY_SOURCES)/rtl)
ACTIVITY_TB        = $(ACTIVITY_SOURCES)/tb/va_model.sv $(ACTIVITY_SOURCES)/tb/volume_assembler_tb.sv
ACTIVITY_CELLS     = $(OCCUPANCY_DIR)/cells.v scripts/scan_clock_gates.sv
ACTIVITY_REPORT    = python3 scripts/register_activity.py report --map $(ACTIVITY_DIR)/registers.json \
                     $(foreach netlist,$(ACTIVITY_NETLISTS),--netlist $(netlist))

# counters bound into every module that has registers
$(ACTIVITY_DIR)/binds.sv: $(ACTIVITY_SOURCES)/patched.sum scripts/register_activity.py $(ACTIVITY_CELLS)
	@mkdir -p $(@D)/tree
	verilator --json-only --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-MULTIDRIVEN --top-module volume_assembler -Mdir $(@D)/tree $(VERIF_MODELS) $(ACTIVITY_CELLS) \
	  $(ACTIVITY_RTL) > $(@D)/tree.log 2>&1 || { tail -20 $(@D)/tree.log; exit 1; }
	python3 scripts/register_activity.py binds --tree $(@D)/tree/Vvolume_assembler.tree.json \
	  --binds $@.tmp --map $(@D)/registers.json $(ACTIVITY_RTL)
	mv $@.tmp $@

$(ACTIVITY_DIR)/Vvolume_assembler_tb: $(ACTIVITY_DIR)/binds.sv scripts/register_activity_probe.sv
	verilator $(subst -j 4,-j $(ACTIVITY_JOBS),$(VERIF_FLAGS)) --top-module volume_assembler_tb -Mdir $(@D)/bench \
	  $(VERIF_MODELS) $(ACTIVITY_CELLS) $(ACTIVITY_RTL) $(ACTIVITY_TB) scripts/register_activity_probe.sv $< \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	cp $(@D)/bench/Vvolume_assembler_tb $@

$(ACTIVITY_DIR)/workload.log: $(ACTIVITY_DIR)/Vvolume_assembler_tb
	$< +test=workload +period_ns=7.518 +activity_from_ns=$(ACTIVITY_FROM_NS) +activity_to_ns=$(ACTIVITY_TO_NS) \
	  > $@.tmp 2>&1 || { grep -E "^(BENCH|ERROR)" $@.tmp; exit 1; }
	mv $@.tmp $@

report-activity: $(ACTIVITY_DIR)/workload.log
	$(ACTIVITY_REPORT) --log $< --csv-dir $(ACTIVITY_DIR) --sources $(ACTIVITY_SOURCES) \
	  --command "make report-activity" --out $(REPORT_LP)/activity.rst

# a window that ends after the sustained phase must fail
report-activity-case: $(ACTIVITY_DIR)/workload.log scripts/register_activity.py tests/cases/activity_window_late.sed
	@mkdir -p $(ACTIVITY_DIR)/case
	sed -f tests/cases/activity_window_late.sed $< > $(ACTIVITY_DIR)/case/workload.log
	! cmp -s $< $(ACTIVITY_DIR)/case/workload.log
	! $(ACTIVITY_REPORT) --log $(ACTIVITY_DIR)/case/workload.log --csv-dir $(ACTIVITY_DIR)/case \
	  --out $(ACTIVITY_DIR)/case/activity.rst 2> $(ACTIVITY_DIR)/case/report.log
	cat $(ACTIVITY_DIR)/case/report.log
	grep -q "^FAIL window $(ACTIVITY_FROM_NS) to 851000 ns is not inside the sustained phase" $(ACTIVITY_DIR)/case/report.log

# ----------------------------------------------------------------------------
# Power of release 1.1 and the revision
# ----------------------------------------------------------------------------

# Sign-off folders of the power runs, over the whole workload run and over
# the window, and the synthesized and placed cells of each design
POWER_RUNS     ?= \
  --run lane_slice release run $(BUILD)/signoff/lane_slice \
  --run lane_slice release window $(BUILD)/signoff/lane_slice_window \
  --run lane_slice revision run $(LP_BUILD)/signoff/lane_slice_run \
  --run lane_slice revision window $(LP_BUILD)/signoff/lane_slice \
  --run volume_assembler release run $(BUILD)/signoff/$(ECO1_LAYOUT) \
  --run volume_assembler release window $(BUILD)/signoff/$(ECO1_LAYOUT)_window \
  --run volume_assembler revision run $(LP_BUILD)/signoff/volume_assembler_run \
  --run volume_assembler revision window $(LP_BUILD)/signoff/volume_assembler
POWER_CELLS    ?= \
  --cells lane_slice release $(BUILD)/lane_slice/synth/lane_slice.v $(BUILD)/lane_slice/6_final.def \
  --cells lane_slice revision $(LP_BUILD)/lane_slice/synth/lane_slice.v $(LP_BUILD)/lane_slice/6_final.def \
  --cells volume_assembler release $(BUILD)/$(ECO1_LAYOUT)/synth/volume_assembler.v $(BUILD)/$(ECO1_LAYOUT)/6_final.def \
  --cells volume_assembler revision $(LP_BUILD)/volume_assembler/synth/volume_assembler.v \
          $(LP_BUILD)/volume_assembler/6_final.def
POWER_CASE     ?= $(BUILD)/reports/power_case
POWER_CASE_RUN ?= $(BUILD)/signoff/lane_slice

report-power: scripts/power_report.py
	python3 scripts/power_report.py $(POWER_RUNS) $(POWER_CELLS) --command "make report-power" \
	  --out $(REPORT_LP)/power.rst

# a partition's instance table cut inside a line must fail
report-power-case: scripts/power_report.py tests/cases/power_truncated.sed
	@mkdir -p $(POWER_CASE)/power
	test -f $(POWER_CASE_RUN)/power/instances.tsv || { echo "no sign-off run $(POWER_CASE_RUN)"; exit 1; }
	sed -f tests/cases/power_truncated.sed $(POWER_CASE_RUN)/power/instances.tsv > $(POWER_CASE)/power/instances.tsv
	cp $(POWER_CASE_RUN)/report.json $(POWER_CASE)/report.json
	! cmp -s $(POWER_CASE_RUN)/power/instances.tsv $(POWER_CASE)/power/instances.tsv
	! python3 scripts/power_report.py --run lane_slice release run $(POWER_CASE) \
	  --run lane_slice release window $(POWER_CASE_RUN) --run lane_slice revision run $(POWER_CASE_RUN) \
	  --run lane_slice revision window $(POWER_CASE_RUN) \
	  --cells lane_slice release $(BUILD)/lane_slice/synth/lane_slice.v $(BUILD)/lane_slice/6_final.def \
	  --cells lane_slice revision $(BUILD)/lane_slice/synth/lane_slice.v $(BUILD)/lane_slice/6_final.def \
	  --out $(POWER_CASE)/power.rst 2> $(POWER_CASE)/report.log
	cat $(POWER_CASE)/report.log
	grep -q "^FAIL .*instances.tsv:1000: 5 fields, 6 expected" $(POWER_CASE)/report.log

# ----------------------------------------------------------------------------
# The revision against release 1.1, cycle by cycle
# ----------------------------------------------------------------------------

# Both designs run side by side in one simulation. Release 1.1's modules and
# package are renamed with the prefix release_, so the revision keeps its own
# names. The mux cell comes from Liberty and the clock gate cell from its
# behavioural model. A partition without run_empty is still compared on every
# other port, and lp-pins reports the missing pin.
LP_RELEASE_SRC    ?= $(ECO1_SRC)
LP_REVISION_SRC   ?= $(LP_SRC)
LP_GATING_DIR     ?= $(LP_BUILD)/gating
LP_GATING_SEED    ?= 1
LP_GATING_TESTS   ?= start traffic core_reset cfg_reset lane_reset enable registers scan
LP_GATING_FLAGS    = $(subst -j 4,-j 2,$(VERIF_FLAGS))
LP_GATING_CELLS    = $(LP_GATING_DIR)/cells.v tests/lp/sg13g2_slgcp_1_model.sv
LP_GATING_BENCH    = tests/lp/gating_tb.sv
LP_GATING_DEFINES  = $(if $(shell grep -s -l '\<run_empty\>' $(LP_REVISION_SRC)/rtl/lane_slice.sv),,-DREVISION_WITHOUT_RUN_EMPTY)

.PHONY: lp-gating lp-gating-case lp-pins

# ports of the block and of the partition, one per line
lp_ports = awk '/^module/ {inside = 1} inside && /^ *(input|output|inout) / {gsub(/,/, ""); $$1 = $$1; print} \
             inside && /^\);/ {exit}' $(1)

# The revision keeps every pin of release 1.1 but the partition's
# run_empty, which it removes (specification, section 17.3). The check sets
# status.
define lp_pin_check
for level in lane_slice volume_assembler; do \
	  $(call lp_ports,$(LP_RELEASE_SRC)/rtl/$$level.sv) | grep -v '^output logic run_empty$$' > $(LP_GATING_DIR)/$$level.release.ports; \
	  $(call lp_ports,$(LP_REVISION_SRC)/rtl/$$level.sv) > $(LP_GATING_DIR)/$$level.revision.ports; \
	  test -s $(LP_GATING_DIR)/$$level.release.ports || status=1; \
	  diff $(LP_GATING_DIR)/$$level.release.ports $(LP_GATING_DIR)/$$level.revision.ports \
	    || { echo "PINS DIFFER $$level"; status=1; }; \
	done
endef

lp-pins: $(LP_RELEASE_SRC)/patched.sum $(LP_REVISION_SRC)/patched.sum
	@mkdir -p $(LP_GATING_DIR)
	status=0; $(lp_pin_check); exit $$status

.PHONY: lp-cell-models
lp-cell-models: $(LP_GATING_DIR)/cells.v
$(LP_GATING_DIR)/cells.v:
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  write_verilog -noattr $@.tmp" > $(@D)/cells.log 2>&1 || { tail -20 $(@D)/cells.log; exit 1; }
	! grep -q "module sg13g2_slgcp_1 " $@.tmp
	mv $@.tmp $@

# release 1.1 renamed
$(LP_GATING_DIR)/release/renamed: $(LP_RELEASE_SRC)/patched.sum
	rm -rf $(@D) && mkdir -p $(@D)
	sed -n 's/^\(module\|package\)  *\([A-Za-z0-9_]*\).*/s\/\\<\2\\>\/release_\2\/g/p' $(LP_RELEASE_SRC)/rtl/*.sv > $(@D)/prefix.sed
	test -s $(@D)/prefix.sed
	for file in $(LP_RELEASE_SRC)/rtl/*.sv; do sed -f $(@D)/prefix.sed $$file > $(@D)/$$(basename $$file); done
	touch $@

# $(1) folder of the build, $(2) the revision's RTL files
define lp_gating_build
	@mkdir -p $(1)
	verilator $(LP_GATING_FLAGS) $(LP_GATING_DEFINES) --top-module gating_tb -Mdir $(1) $(VERIF_MODELS) \
	  $(LP_GATING_CELLS) $(call rtl_sources,$(LP_GATING_DIR)/release) $(2) $(LP_GATING_BENCH) \
	  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

$(LP_GATING_DIR)/bench/Vgating_tb: $(LP_GATING_DIR)/release/renamed $(LP_REVISION_SRC)/patched.sum \
                                   $(LP_GATING_BENCH) $(LP_GATING_CELLS)
	$(call lp_gating_build,$(@D),$(call rtl_sources,$(LP_REVISION_SRC)/rtl))

# Every case runs from a zero start state and from a random one, in which
# the SRAM contents and every flop differ between the designs until reset.
# A pin change, any mismatch, a gate fault or a missing PASS fails.
lp-gating: $(LP_GATING_DIR)/bench/Vgating_tb
	status=0; $(lp_pin_check); \
	for test in $(LP_GATING_TESTS); do for start in 0 2; do \
	  log=$(LP_GATING_DIR)/$$test-$$start.log; \
	  $< +verilator+seed+$(LP_GATING_SEED) +verilator+rand+reset+$$start +seed=$(LP_GATING_SEED) +test=$$test \
	    > $$log 2>&1 || status=1; \
	  grep -E "^(GATING|MISMATCH|ERROR)" $$log | head -12; \
	  grep -q "^GATING PASS" $$log || status=1; \
	done; done; exit $$status

# the lane registers' control gate opened a cycle late in a copy of the revision must fail
lp-gating-case: $(LP_GATING_DIR)/release/renamed $(LP_REVISION_SRC)/patched.sum $(LP_GATING_BENCH) \
                $(LP_GATING_CELLS) tests/cases/lp_gate_enable.sed
	rm -rf $(LP_GATING_DIR)/case && mkdir -p $(LP_GATING_DIR)/case/rtl
	cp $(LP_REVISION_SRC)/rtl/*.sv $(LP_GATING_DIR)/case/rtl/
	sed -f tests/cases/lp_gate_enable.sed $(LP_REVISION_SRC)/rtl/lane_registers.sv > $(LP_GATING_DIR)/case/rtl/lane_registers.sv
	! cmp -s $(LP_REVISION_SRC)/rtl/lane_registers.sv $(LP_GATING_DIR)/case/rtl/lane_registers.sv
	$(call lp_gating_build,$(LP_GATING_DIR)/case/bench,$(patsubst $(LP_REVISION_SRC)/rtl/%,$(LP_GATING_DIR)/case/rtl/%,$(call rtl_sources,$(LP_REVISION_SRC)/rtl)))
	$(LP_GATING_DIR)/case/bench/Vgating_tb +verilator+seed+1 +seed=1 +test=traffic > $(LP_GATING_DIR)/case/traffic.log 2>&1 || true
	grep -E "^(GATING|MISMATCH)" $(LP_GATING_DIR)/case/traffic.log | head -5
	grep -q "^GATING FAIL" $(LP_GATING_DIR)/case/traffic.log

# ----------------------------------------------------------------------------
# The revision's RTL against release 1.1's, clock gates taken as enables
# ----------------------------------------------------------------------------

# Release 1.1's patched sources and the revision's, each holding rtl/
LP_RELEASE_SRC         ?= $(ECO1_SRC)
LP_REVISION_SRC        ?= $(LP_SRC)
LP_EQUIVALENCE         ?= $(LP_BUILD)/rtl_equivalence
LP_EQUIVALENCE_THREADS  = 3
LP_EQUIVALENCE_LIBS     = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                          $(foreach m,$(volume_assembler_SRAMS),$(SRAM_LIB)/$(m)_slow_1p08V_125C.lib)
LP_EQUIVALENCE_FILES    = scripts/rtl_equivalence.py scripts/rtl_equivalence_run.py scripts/rtl_equivalence.jobs \
                          scripts/rtl_equivalence_lane_slice.map

# Yosys's ABC hangs where TMPDIR is long
# $(1) release rtl/, $(2) revision rtl/, $(3) output folder, $(4) more options
lp_equivalence_run = TMPDIR=/tmp python3 scripts/rtl_equivalence_run.py --reference $(1) --revision $(2) \
                     --output $(3) --threads $(LP_EQUIVALENCE_THREADS) \
                     $(foreach lib,$(LP_EQUIVALENCE_LIBS),--liberty $(lib)) $(4)

.PHONY: lp-rtl-equivalence lp-rtl-equivalence-controls lp-rtl-equivalence-case lp-rtl-equivalence-conditions-case

lp-rtl-equivalence: $(LP_EQUIVALENCE_FILES) $(LP_RELEASE_SRC)/patched.sum $(LP_REVISION_SRC)/patched.sum
	rm -rf $(LP_EQUIVALENCE)/revision
	$(call lp_equivalence_run,$(LP_RELEASE_SRC)/rtl,$(LP_REVISION_SRC)/rtl,$(LP_EQUIVALENCE)/revision,\
	  --map scripts/rtl_equivalence_lane_slice.map)

# Release 1.1 against itself, and against a copy whose two clock gates are
# plain enables: both must pass
lp-rtl-equivalence-controls: $(LP_EQUIVALENCE_FILES) tests/lp/release_plain_enables.patch $(LP_RELEASE_SRC)/patched.sum
	rm -rf $(LP_EQUIVALENCE)/release_self $(LP_EQUIVALENCE)/release_plain_enables $(LP_EQUIVALENCE)/plain_enables
	$(call lp_equivalence_run,$(LP_RELEASE_SRC)/rtl,$(LP_RELEASE_SRC)/rtl,$(LP_EQUIVALENCE)/release_self)
	mkdir -p $(LP_EQUIVALENCE)/plain_enables && cp -r $(LP_RELEASE_SRC)/rtl $(LP_EQUIVALENCE)/plain_enables/
	patch -p1 --no-backup-if-mismatch -d $(LP_EQUIVALENCE)/plain_enables < tests/lp/release_plain_enables.patch
	$(call lp_equivalence_run,$(LP_RELEASE_SRC)/rtl,$(LP_EQUIVALENCE)/plain_enables/rtl,\
	  $(LP_EQUIVALENCE)/release_plain_enables)

# a revision whose tag gate opens for lane 0 alone must fail
lp-rtl-equivalence-case: $(LP_EQUIVALENCE_FILES) tests/cases/lp_equivalence_enable.sed \
                         $(LP_RELEASE_SRC)/patched.sum $(LP_REVISION_SRC)/patched.sum
	rm -rf $(LP_EQUIVALENCE)/case && mkdir -p $(LP_EQUIVALENCE)/case
	cp -r $(LP_REVISION_SRC)/rtl $(LP_EQUIVALENCE)/case/
	sed -i -f tests/cases/lp_equivalence_enable.sed $(LP_EQUIVALENCE)/case/rtl/lane_aligner.sv
	! cmp -s $(LP_REVISION_SRC)/rtl/lane_aligner.sv $(LP_EQUIVALENCE)/case/rtl/lane_aligner.sv
	! $(call lp_equivalence_run,$(LP_RELEASE_SRC)/rtl,$(LP_EQUIVALENCE)/case/rtl,$(LP_EQUIVALENCE)/case/run,\
	  --only volume_assembler.lane_aligner)
	grep -q "^UNPROVEN volume_assembler.lane_aligner: tag_q$$" $(LP_EQUIVALENCE)/case/run/summary.txt
	grep -q "^REASON volume_assembler.lane_aligner: counterexample from reset$$" $(LP_EQUIVALENCE)/case/run/summary.txt

# One fault for each kind of condition that the jobs name: each job must
# fail. record_output's fault is in both trees, so that only its --free-when
# can find it, and a condition on a register that loads the same in both
# trees must be refused by the induction step's merging guard.
LP_CONDITION_JOBS = volume_assembler.units volume_assembler.register_port volume_assembler.labeler \
                    volume_assembler.label_allocator

lp-rtl-equivalence-conditions-case: $(LP_EQUIVALENCE_FILES) tests/cases/lp_equivalence_conditions.sed \
                                    tests/cases/lp_equivalence_conditions.jobs \
                                    $(LP_RELEASE_SRC)/patched.sum $(LP_REVISION_SRC)/patched.sum
	rm -rf $(LP_EQUIVALENCE)/conditions && mkdir -p $(LP_EQUIVALENCE)/conditions
	cp -r $(LP_REVISION_SRC)/rtl $(LP_EQUIVALENCE)/conditions/
	for unit in register_port record_output labeler label_allocator; do \
	  sed -i -f tests/cases/lp_equivalence_conditions.sed $(LP_EQUIVALENCE)/conditions/rtl/$$unit.sv && \
	  ! cmp -s $(LP_REVISION_SRC)/rtl/$$unit.sv $(LP_EQUIVALENCE)/conditions/rtl/$$unit.sv || exit 1; \
	done
	! $(call lp_equivalence_run,$(LP_RELEASE_SRC)/rtl,$(LP_EQUIVALENCE)/conditions/rtl,$(LP_EQUIVALENCE)/conditions/run,\
	  --jobs-file tests/cases/lp_equivalence_conditions.jobs --only $(LP_CONDITION_JOBS))
	! $(call lp_equivalence_run,$(LP_EQUIVALENCE)/conditions/rtl,$(LP_EQUIVALENCE)/conditions/rtl,\
	  $(LP_EQUIVALENCE)/conditions/self,--jobs-file tests/cases/lp_equivalence_conditions.jobs \
	  --only volume_assembler.record_output)
	for job in $(LP_CONDITION_JOBS); do \
	  grep -Eq "^$$job +FAIL " $(LP_EQUIVALENCE)/conditions/run/summary.txt || { echo "$$job did not fail"; exit 1; }; \
	done
	grep -Eq "^volume_assembler.record_output +FAIL " $(LP_EQUIVALENCE)/conditions/self/summary.txt
	! $(call lp_equivalence_run,$(LP_RELEASE_SRC)/rtl,$(LP_REVISION_SRC)/rtl,$(LP_EQUIVALENCE)/conditions/merged,\
	  --jobs-file tests/cases/lp_equivalence_conditions.jobs --only volume_assembler.register_port_merged)
	grep -q "^ERROR merging joined the two sides of points compared under a condition: host_req$$" \
	  $(LP_EQUIVALENCE)/conditions/merged/volume_assembler.register_port_merged/held/induction/step.out
	@echo "RTL EQUIVALENCE CONDITIONS CASE: every fault was found"

# ----------------------------------------------------------------------------
# The revision's testbench patches add lines only
# ----------------------------------------------------------------------------

# A testbench patch adds runs and checks to release 1.1's testbench and
# model, and removes none of their lines. The case is a patch that drops one
# of the testbench's record checks.
LP_TEST_PATCHES ?= $(filter-out %_rtl.patch,$(wildcard revision/lp/*testbench*.patch))
LP_PATCH_CASE   ?= $(LP_BUILD)/patch_case

.PHONY: lp-patch-check lp-patch-check-case
lp-patch-check: scripts/patch_adds_only.py
	test -n "$(LP_TEST_PATCHES)" || { echo "no testbench patch in revision/lp"; exit 1; }
	python3 scripts/patch_adds_only.py $(LP_TEST_PATCHES)

lp-patch-check-case: scripts/patch_adds_only.py tests/cases/patch_drops_check.sed $(ECO1_SRC)/patched.sum
	rm -rf $(LP_PATCH_CASE) && mkdir -p $(LP_PATCH_CASE)/a/tb $(LP_PATCH_CASE)/b/tb
	cp $(ECO1_SRC)/tb/volume_assembler_tb.sv $(LP_PATCH_CASE)/a/tb/
	sed -f tests/cases/patch_drops_check.sed $(ECO1_SRC)/tb/volume_assembler_tb.sv > $(LP_PATCH_CASE)/b/tb/volume_assembler_tb.sv
	cd $(LP_PATCH_CASE) && ! diff -u a/tb/volume_assembler_tb.sv b/tb/volume_assembler_tb.sv > drops_check.patch
	! python3 scripts/patch_adds_only.py $(LP_PATCH_CASE)/drops_check.patch > $(LP_PATCH_CASE)/check.log
	cat $(LP_PATCH_CASE)/check.log
	grep -q "^FAIL .*drops_check.patch:[0-9]*: removes 'fail(\$$sformatf(\"%s: %0d expected records never sent\"" \
	  $(LP_PATCH_CASE)/check.log

# ----------------------------------------------------------------------------
# Survivors of the top's mutant check under other seeds
# ----------------------------------------------------------------------------

# The locked testbench's own seed option over every test, on the mutants
# that the revision top's whole sign-off run left (its mutant folder), with
# the mutant-free design and one caught mutant as controls
.PHONY: lp-mutant-seeds

LP_MUTANT_RUN   ?= $(LP_BUILD)/signoff/volume_assembler/mutants
LP_MUTANT_SEEDS ?= 2,3
LP_MUTANT_TESTS ?= workload,resets,align,labels,topology,backpressure,lanes,lossy

lp-mutant-seeds:
	python3 scripts/mutant_seeds.py $(LP_MUTANT_RUN) $(LP_BUILD)/mutant_seeds \
	  --tests $(LP_MUTANT_TESTS) --seeds $(LP_MUTANT_SEEDS) --jobs $(THREADS)
