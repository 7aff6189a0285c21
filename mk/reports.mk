# ============================================================================
# reports.mk : Gray-bus, occupancy and cell-count reports
# ============================================================================

# BUILD is set here as well, because the rules below name it when read
BUILD         ?= build
REPORTS       ?= reports
REPORT_BUILD   = $(BUILD)/reports
REPORT_TARGETS := report-gray-bus report-occupancy report-cell-counts

# Layout runs of runs/table.rst whose databases are in build/, named in the
# reports. They are set anew with each layout that the reports are made from.
REPORT_RUN_lane_slice       ?= ls-14
REPORT_RUN_volume_assembler ?= va-19
REPORT_RUNS = lane_slice $(REPORT_RUN_lane_slice) volume_assembler $(REPORT_RUN_volume_assembler)

# The target named in a report as the one that made it, if not its own,
# and the folder of patches applied to the sources that it was made from
REPORT_GOAL    ?=
REPORT_PATCHES ?=

REPORT_SCRIPTS = scripts/report_table.tcl

.PHONY: reports eco1-reports $(REPORT_TARGETS) report-gray-bus-case report-occupancy-case report-cell-counts-case

# Every report is made whatever the others gave, and a miss fails the target
reports:
	@failed=0; \
	for report in $(REPORT_TARGETS); do \
	    if $(MAKE) --no-print-directory $$report; then echo "PASS $$report"; \
	    else echo "FAIL $$report"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# The ECO's Gray-bus report on its layout and its occupancy report from the
# patched RTL and testbench, in a folder of their own
ECO1_RUN          ?= va-24
ECO1_REPORTS      ?= reports/volume_assembler_eco1
ECO1_REPORT_BUILD ?= $(BUILD)/reports_eco1
ECO1_REPORT_GOAL  ?= eco1-reports

eco1-reports:
	$(MAKE) --no-print-directory reports REPORT_TARGETS="report-gray-bus report-occupancy" $(ECO1_SETTINGS) \
	  REPORTS=$(ECO1_REPORTS) REPORT_BUILD=$(ECO1_REPORT_BUILD) REPORT_RUN_volume_assembler=$(ECO1_RUN) \
	  REPORT_GOAL=$(ECO1_REPORT_GOAL) REPORT_PATCHES=eco OCCUPANCY_RTL=$(ECO1_SOURCES)/rtl OCCUPANCY_TESTS=$(ECO1_SOURCES)/tb

# ----------------------------------------------------------------------------
# Gray buses, flat on the routed layouts
# ----------------------------------------------------------------------------

GRAY_REPORTS = $(CHECKS)/gray_bus/func_slow.rpt $(CHECKS)/gray_bus/func_fast.rpt
GRAY_ENV     = GRAY_FLAT=$(CHECKS)/flat REPORT_RUNS="$(REPORT_RUNS)" REPORT_COMMAND="make $(or $(REPORT_GOAL),report-gray-bus)" \
               REPORT_PATCHES="$(REPORT_PATCHES)"

# The check's own verdict and the table's are both needed. The check reads
# build/ as it is, and without routed parasitics it would fall back to the
# clock-tree database and build it, so the report stops first. Old reports
# are removed, so a session that stops early cannot leave them in the table.
report-gray-bus: scripts/gray_bus_report.tcl $(REPORT_SCRIPTS)
	for spef in $(BUILD)/lane_slice/views/lane_slice_slow.spef $(CHECK_LAYOUT)/views/volume_assembler_slow.spef; do \
	  test -f $$spef || { echo "no routed parasitics $$spef"; exit 1; }; \
	done
	rm -f $(GRAY_REPORTS)
	status=0; $(MAKE) --no-print-directory check-gray-bus || status=$$?; \
	GRAY_REPORTS="$(GRAY_REPORTS)" $(GRAY_ENV) REPORT_OUT=$(REPORTS)/gray_bus.rst \
	  tclsh scripts/gray_bus_report.tcl; \
	test $$status -eq 0

# a spread over the limit, with the check's PASS left beside it, must fail
report-gray-bus-case: scripts/gray_bus_report.tcl tests/cases/gray_bus_report_spread.sed
	@mkdir -p $(REPORT_BUILD)/cases
	test -f $(CHECKS)/gray_bus/func_slow.rpt || { echo "run make report-gray-bus first"; exit 1; }
	sed -f tests/cases/gray_bus_report_spread.sed $(CHECKS)/gray_bus/func_slow.rpt > $(REPORT_BUILD)/cases/func_slow.rpt
	! cmp -s $(CHECKS)/gray_bus/func_slow.rpt $(REPORT_BUILD)/cases/func_slow.rpt
	! GRAY_REPORTS="$(REPORT_BUILD)/cases/func_slow.rpt $(CHECKS)/gray_bus/func_fast.rpt" $(GRAY_ENV) \
	  REPORT_OUT=$(REPORT_BUILD)/cases/gray_bus.rst tclsh scripts/gray_bus_report.tcl \
	  > $(REPORT_BUILD)/cases/gray_bus.log
	cat $(REPORT_BUILD)/cases/gray_bus.log
	grep -q "^FAIL u_lane2 u_elastic_buffer.u_write_pointer_sync at the slow corner: FAIL" $(REPORT_BUILD)/cases/gray_bus.log

# ----------------------------------------------------------------------------
# Elastic-buffer occupancy, sustained workload
# ----------------------------------------------------------------------------

# The testbench is built as the sign-off command builds it, with a probe
# bound in that measures the clock periods of the run. The clock mux and
# clock gate cells that the RTL instantiates are modelled from Liberty, and
# the gate's latch, which Liberty leaves out, by the scan check's model.
# The SRAM models are set after this file is read. OCCUPANCY_RTL and
# OCCUPANCY_TESTS name the folders of the RTL and the testbench.
OCCUPANCY_DIR     = $(REPORT_BUILD)/occupancy
OCCUPANCY_SEED   ?= 1
OCCUPANCY_RTL    ?= rtl
OCCUPANCY_TESTS  ?= tb
OCCUPANCY_BENCH   = $(OCCUPANCY_TESTS)/volume_assembler_tb.sv
OCCUPANCY_TB      = $(OCCUPANCY_TESTS)/va_model.sv $(OCCUPANCY_BENCH) scripts/occupancy_probe.sv
OCCUPANCY_CELLS   = $(OCCUPANCY_DIR)/cells.v scripts/scan_clock_gates.sv
OCCUPANCY_ENV     = OCCUPANCY_BENCH=$(OCCUPANCY_BENCH) OCCUPANCY_RTL=$(OCCUPANCY_RTL) \
                    REPORT_COMMAND="make $(or $(REPORT_GOAL),report-occupancy)" REPORT_PATCHES="$(REPORT_PATCHES)"

$(OCCUPANCY_DIR)/cells.v:
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  write_verilog -noattr $@.tmp" > $(@D)/cells.log 2>&1 || { tail -20 $(@D)/cells.log; exit 1; }
	mv $@.tmp $@

$(OCCUPANCY_DIR)/Vvolume_assembler_tb: $(wildcard $(OCCUPANCY_RTL)/*.sv) $(OCCUPANCY_TB) $(OCCUPANCY_CELLS)
	verilator $(VERIF_FLAGS) -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module volume_assembler_tb -Mdir $(@D) $(VERIF_MODELS) $(OCCUPANCY_CELLS) $(call rtl_sources,$(OCCUPANCY_RTL)) \
	  $(OCCUPANCY_TB) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

report-occupancy: $(OCCUPANCY_DIR)/Vvolume_assembler_tb scripts/occupancy_report.tcl $(REPORT_SCRIPTS)
	status=0; $(OCCUPANCY_DIR)/Vvolume_assembler_tb +verilator+seed+$(OCCUPANCY_SEED) +seed=$(OCCUPANCY_SEED) \
	  +test=workload +period_ns=7.518 > $(OCCUPANCY_DIR)/workload.log 2>&1 || status=$$?; \
	grep -E "^(FIGURE|BENCH|ERROR)" $(OCCUPANCY_DIR)/workload.log || true; \
	OCCUPANCY_LOG=$(OCCUPANCY_DIR)/workload.log $(OCCUPANCY_ENV) REPORT_OUT=$(REPORTS)/occupancy.rst \
	  tclsh scripts/occupancy_report.tcl; \
	test $$status -eq 0

# a log whose lane 2 overflowed must fail
report-occupancy-case: scripts/occupancy_report.tcl tests/cases/occupancy_overflow.log
	@mkdir -p $(REPORT_BUILD)/cases
	! OCCUPANCY_LOG=tests/cases/occupancy_overflow.log $(OCCUPANCY_ENV) REPORT_OUT=$(REPORT_BUILD)/cases/occupancy.rst \
	  tclsh scripts/occupancy_report.tcl > $(REPORT_BUILD)/cases/occupancy.log
	cat $(REPORT_BUILD)/cases/occupancy.log
	grep -q "^FAIL lane 2 eb_overflow is 1" $(REPORT_BUILD)/cases/occupancy.log

# ----------------------------------------------------------------------------
# Cells by unit, synthesized and in the final layout
# ----------------------------------------------------------------------------

COUNT_DIR    = $(REPORT_BUILD)/cells
COUNT_LEVELS = lane_slice volume_assembler

# $(1) level, $(2) netlist or layout setting, $(3) name of the session
define count_session
COUNT_LEVEL=$(1) COUNT_LEFS="$(call lefs,$(1))" $(2) COUNT_OUT=$(COUNT_DIR)/$(1)_$(3).tsv \
	  $(OPENROAD) scripts/cell_counts.tcl > $(COUNT_DIR)/$(1)_$(3).log 2>&1 \
	  || { tail -20 $(COUNT_DIR)/$(1)_$(3).log; exit 1; }
endef

# The databases are read as they are and never named as prerequisites, so
# that no stage of the flow is rebuilt for a report. One session reads the
# synthesized netlist and one the final layout of each level.
report-cell-counts: scripts/cell_counts.tcl scripts/cell_counts_report.tcl $(REPORT_SCRIPTS)
	rm -rf $(COUNT_DIR) && mkdir -p $(COUNT_DIR)
	for level in $(COUNT_LEVELS); do \
	  for file in $(BUILD)/$$level/synth/$$level.v $(BUILD)/$$level/synth/cells.rpt $(BUILD)/$$level/6_final.def; do \
	    test -f $$file || { echo "missing $$file"; exit 1; }; \
	  done; \
	done
	$(call count_session,lane_slice,COUNT_NETLIST=$(BUILD)/lane_slice/synth/lane_slice.v,synth)
	$(call count_session,lane_slice,COUNT_DEF=$(BUILD)/lane_slice/6_final.def,final)
	$(call count_session,volume_assembler,COUNT_NETLIST=$(BUILD)/volume_assembler/synth/volume_assembler.v,synth)
	$(call count_session,volume_assembler,COUNT_DEF=$(BUILD)/volume_assembler/6_final.def,final)
	COUNT_DIR=$(COUNT_DIR) COUNT_SYNTH_REPORTS=$(BUILD) REPORT_RUNS="$(REPORT_RUNS)" \
	  REPORT_COMMAND="make report-cell-counts" REPORT_OUT=$(REPORTS)/cell_counts.rst \
	  tclsh scripts/cell_counts_report.tcl

# The partition's spare groups moved onto the core's diagonal must fail,
# beside the other sessions of the last report
COUNT_CASE = $(REPORT_BUILD)/cases/cells

report-cell-counts-case: scripts/cell_counts.tcl scripts/cell_counts_report.tcl tests/cases/spares_on_one_line.tcl
	test -f $(COUNT_DIR)/lane_slice_final.tsv || { echo "run make report-cell-counts first"; exit 1; }
	rm -rf $(COUNT_CASE) && mkdir -p $(COUNT_CASE)
	cp $(COUNT_DIR)/*.tsv $(COUNT_CASE)/
	COUNT_LEVEL=lane_slice COUNT_LEFS="$(call lefs,lane_slice)" COUNT_DEF=$(BUILD)/lane_slice/6_final.def \
	  COUNT_FAULTS=tests/cases/spares_on_one_line.tcl COUNT_OUT=$(COUNT_CASE)/lane_slice_final.tsv \
	  $(OPENROAD) scripts/cell_counts.tcl > $(COUNT_CASE)/lane_slice_final.log 2>&1 \
	  || { tail -20 $(COUNT_CASE)/lane_slice_final.log; exit 1; }
	! cmp -s $(COUNT_DIR)/lane_slice_final.tsv $(COUNT_CASE)/lane_slice_final.tsv
	! COUNT_DIR=$(COUNT_CASE) COUNT_SYNTH_REPORTS=$(BUILD) REPORT_RUNS="$(REPORT_RUNS)" \
	  REPORT_COMMAND="make report-cell-counts-case" REPORT_OUT=$(COUNT_CASE)/cell_counts.rst \
	  tclsh scripts/cell_counts_report.tcl > $(COUNT_CASE)/report.log
	cat $(COUNT_CASE)/report.log
	grep -q "^FAIL lane_slice: .* um from the nearest spare group, over 150.0 um" $(COUNT_CASE)/report.log
