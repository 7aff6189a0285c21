# ============================================================================
# checks.mk : project checks beyond the sign-off command
# ============================================================================

# Release 1.0's top unless set: its layout folder, where the checks write,
# and the RTL of the four-state and Gray-bus checks. The partition is read
# from the build folder's lane_slice.
CHECKS        := $(BUILD)/checks
CHECK_LAYOUT  := $(BUILD)/volume_assembler
CHECK_RTL     := rtl
CHECK_THREADS := 4
FLAT_SESSIONS := scripts/flat_sessions.sh
FLAT_ENV       = FLAT_DIR=$(CHECKS)/flat FLAT_VIEWS=$(BUILD)/lane_slice/views \
                 FLAT_TOP_STEM=$(volume_assembler_SDC:_func.sdc=) FLAT_BLOCK_STEM=$(lane_slice_SDC:_func.sdc=)
FLAT_INPUTS    = $(CHECKS)/flat/lane_slice.ready $(CHECKS)/flat/volume_assembler.ready scripts/flat_design.tcl

CHECK_TARGETS := check-flat-timing check-clock-tree check-gray-bus check-clock-slew \
                 check-topmetal2 check-scan-shift check-four-state
CHECK_CASES   := $(addsuffix -case,$(CHECK_TARGETS))

.PHONY: checks check-cases eco1-checks $(CHECK_TARGETS) $(CHECK_CASES) check-flat-parasitics

# Every check runs whatever the others did, and a miss fails the target
checks:
	@failed=0; \
	for check in $(CHECK_TARGETS); do \
	    if $(MAKE) --no-print-directory $$check; then echo "PASS $$check"; \
	    else echo "FAIL $$check"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# The same checks on the ECO's layout and patched RTL
ECO1_CHECKS   ?= $(BUILD)/checks_eco1
ECO1_SETTINGS  = CHECKS=$(ECO1_CHECKS) CHECK_LAYOUT=$(BUILD)/$(ECO1_LAYOUT) CHECK_RTL=$(ECO1_SOURCES)/rtl

eco1-checks:
	$(MAKE) --no-print-directory checks $(ECO1_SETTINGS)

# Each check must fail on its bad input
check-cases:
	@failed=0; \
	for check in $(CHECK_CASES); do \
	    if $(MAKE) --no-print-directory $$check; then echo "PASS $$check"; \
	    else echo "FAIL $$check"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Netlists and parasitics for flat timing
# ----------------------------------------------------------------------------

# The routed level's own netlist and the parasitics of each corner's RC,
# as the hand-off views extract them (capacitance 1.12 and 0.88 times the
# nominal rules' at slow and fast, as sign-off reads them)
check-flat-parasitics: $(CHECKS)/flat/lane_slice.ready $(CHECKS)/flat/volume_assembler.ready

# $(1) level, $(2) its layout folder
define flat_level
$(CHECKS)/flat/$(1).ready: $(2)/6_final.odb $(2)/views/$(1)_slow.spef $(2)/views/$(1)_fast.spef
	@mkdir -p $$(@D)
	cp $(2)/6_final.v $(CHECKS)/flat/$(1).v
	for corner in slow fast; do cp $(2)/views/$(1)_$$$$corner.spef $(CHECKS)/flat/$(1)_$$$$corner.spef; done
	echo "$(1) extracted from the routed layout $(2)/6_final at the corner's RC" > $(CHECKS)/flat/$(1).source
	touch $$@
	@cat $(CHECKS)/flat/$(1).source
endef
$(eval $(call flat_level,lane_slice,$(BUILD)/lane_slice))
$(eval $(call flat_level,volume_assembler,$(CHECK_LAYOUT)))

# ----------------------------------------------------------------------------
# Flat timing, against the top's timing on the partition abstract
# ----------------------------------------------------------------------------

FLAT_JOBS := func:slow func:fast shift:slow shift:fast \
             func:slow:abstract func:fast:abstract shift:slow:abstract shift:fast:abstract

check-flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/flat_timing_summary.tcl
	$(FLAT_ENV) $(FLAT_SESSIONS) scripts/flat_timing.tcl $(CHECKS)/flat_timing $(FLAT_JOBS)
	FLAT_REPORTS=$(CHECKS)/flat_timing tclsh scripts/flat_timing_summary.tcl

# a setup uncertainty of half the period must fail
check-flat-timing-case: $(FLAT_INPUTS) scripts/flat_timing.tcl tests/cases/flat_timing_uncertainty.sdc
	rm -rf $(CHECKS)/cases/flat_timing
	$(FLAT_ENV) FLAT_TOP_SDC=tests/cases/flat_timing_uncertainty.sdc \
	  $(FLAT_SESSIONS) scripts/flat_timing.tcl $(CHECKS)/cases/flat_timing \
	  func:slow func:fast func:slow:abstract func:fast:abstract
	! FLAT_REPORTS=$(CHECKS)/cases/flat_timing FLAT_MODES=func tclsh scripts/flat_timing_summary.tcl \
	  > $(CHECKS)/cases/flat_timing.rpt
	cat $(CHECKS)/cases/flat_timing.rpt
	grep -Eq "^func +slow .* FAIL$$" $(CHECKS)/cases/flat_timing.rpt

# ----------------------------------------------------------------------------
# Clock insertion and skew, Gray buses, clock-path slew
# ----------------------------------------------------------------------------

check-clock-tree: $(FLAT_INPUTS) scripts/clock_tree.tcl
	$(FLAT_ENV) $(FLAT_SESSIONS) scripts/clock_tree.tcl $(CHECKS)/clock_tree func:slow func:fast

check-clock-tree-case: $(FLAT_INPUTS) scripts/clock_tree.tcl tests/cases/clock_tree_faults.tcl
	! $(FLAT_ENV) CHECK_FAULTS=tests/cases/clock_tree_faults.tcl \
	  $(FLAT_SESSIONS) scripts/clock_tree.tcl $(CHECKS)/cases/clock_tree func:slow
	grep -Eq "^slow +lane_clk2 +u_lane2 .* FAIL" $(CHECKS)/cases/clock_tree/func_slow.rpt
	grep -Eq "^slow +core_clk +block .* FAIL" $(CHECKS)/cases/clock_tree/func_slow.rpt

check-gray-bus: $(FLAT_INPUTS) scripts/gray_bus.tcl $(CHECK_RTL)/elastic_buffer.sv $(CHECK_RTL)/lane_slice.sv
	$(FLAT_ENV) CHECK_RTL=$(CHECK_RTL) $(FLAT_SESSIONS) scripts/gray_bus.tcl $(CHECKS)/gray_bus func:slow func:fast

check-gray-bus-case: $(FLAT_INPUTS) scripts/gray_bus.tcl tests/cases/gray_bus_faults.tcl
	! $(FLAT_ENV) CHECK_RTL=$(CHECK_RTL) CHECK_FAULTS=tests/cases/gray_bus_faults.tcl \
	  $(FLAT_SESSIONS) scripts/gray_bus.tcl $(CHECKS)/cases/gray_bus func:slow
	grep -Eq "^slow +u_lane1 +u_elastic_buffer.u_write_pointer_sync .* FAIL" $(CHECKS)/cases/gray_bus/func_slow.rpt
	grep -Eq "^slow +u_lane3 +u_elastic_buffer.u_read_pointer_sync .* FAIL" $(CHECKS)/cases/gray_bus/func_slow.rpt

# With CLOCK_SLEW_REQUIRED set, a clock without a limit fails
CLOCK_SLEW_REQUIRED ?=

check-clock-slew: $(FLAT_INPUTS) scripts/clock_slew.tcl
	$(FLAT_ENV) CLOCK_SLEW_REQUIRED=$(CLOCK_SLEW_REQUIRED) $(FLAT_SESSIONS) scripts/clock_slew.tcl $(CHECKS)/clock_slew \
	  func:slow func:fast shift:slow shift:fast

check-clock-slew-case: $(FLAT_INPUTS) scripts/clock_slew.tcl tests/cases/clock_slew_limit.sdc
	! $(FLAT_ENV) FLAT_TOP_SDC=tests/cases/clock_slew_limit.sdc \
	  $(FLAT_SESSIONS) scripts/clock_slew.tcl $(CHECKS)/cases/clock_slew func:slow
	grep -Eq "^ +FAIL core_clk" $(CHECKS)/cases/clock_slew/func_slow.rpt
	$(if $(CLOCK_SLEW_REQUIRED),! $(FLAT_ENV) CLOCK_SLEW_REQUIRED=1 FLAT_TOP_SDC=constraints/volume_assembler_func.sdc \
	  FLAT_BLOCK_SDC=constraints/lane_slice_func.sdc $(FLAT_SESSIONS) scripts/clock_slew.tcl $(CHECKS)/cases/clock_slew_none func:slow)
	$(if $(CLOCK_SLEW_REQUIRED),grep -q "^No set_max_transition -clock_path on core_clk" $(CHECKS)/cases/clock_slew_none/func_slow.rpt)

# ----------------------------------------------------------------------------
# TopMetal2 spacing on the final layout
# ----------------------------------------------------------------------------

# the final DEF, or before it the latest placed one, which the report names
# $(1) layout folder
topmetal2_def = $(or $(lastword $(wildcard $(foreach stage,2_grid 3_place 3_resize 4_cts 5_2_route 5_3_eco 6_final,$(1)/$(stage).def))),$(1)/6_final.def)

check-topmetal2: $(CHECKS)/topmetal2/lane_slice.rpt $(CHECKS)/topmetal2/volume_assembler.rpt
	@cat $^

# $(1) level, $(2) its layout folder
define topmetal2_level
$(CHECKS)/topmetal2/$(1).rpt: $(call topmetal2_def,$(2)) scripts/topmetal2.tcl
	@mkdir -p $$(@D)
	CHECK_DEF=$$< CHECK_LEFS="$$(call lefs,$(1))" CHECK_REPORT=$$@.tmp \
	  $$(OPENROAD) scripts/topmetal2.tcl > $(CHECKS)/topmetal2/$(1).log 2>&1 \
	  || { tail -5 $(CHECKS)/topmetal2/$(1).log; exit 1; }
	mv $$@.tmp $$@
endef
$(eval $(call topmetal2_level,lane_slice,$(BUILD)/lane_slice))
$(eval $(call topmetal2_level,volume_assembler,$(CHECK_LAYOUT)))

check-topmetal2-case: $(BUILD)/lane_slice/6_final.def scripts/topmetal2.tcl tests/cases/topmetal2_faults.tcl
	@mkdir -p $(CHECKS)/cases
	! CHECK_DEF=$(BUILD)/lane_slice/6_final.def CHECK_LEFS="$(call lefs,lane_slice)" \
	  CHECK_FAULTS=tests/cases/topmetal2_faults.tcl CHECK_REPORT=$(CHECKS)/cases/topmetal2.rpt \
	  $(OPENROAD) scripts/topmetal2.tcl > $(CHECKS)/cases/topmetal2.log 2>&1
	cat $(CHECKS)/cases/topmetal2.rpt
	grep -q "FAIL 3.00 um apart over 120.0 um" $(CHECKS)/cases/topmetal2.rpt

# ----------------------------------------------------------------------------
# Scan shift through every chain of the placed or routed netlists
# ----------------------------------------------------------------------------

CHECK_KIT    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_ENV     = SCAN_CELL_LIB=$(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               SCAN_MACRO_LIBS="$(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                 RM_IHPSG13_2P_256x16_c2_bm_bist,$(CHECK_KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)"
SCAN_SOURCES = scripts/scan_shift.sh scripts/scan_shifter.sv scripts/scan_clock_gates.sv

check-scan-shift: $(FLAT_INPUTS) $(SCAN_SOURCES) scripts/scan_shift_lane_slice.sv \
                  scripts/scan_shift_volume_assembler.sv
	$(SCAN_ENV) scripts/scan_shift.sh lane_slice $(CHECKS)/scan/lane_slice $(CHECKS)/flat/lane_slice.v
	$(SCAN_ENV) scripts/scan_shift.sh volume_assembler $(CHECKS)/scan/volume_assembler \
	  $(CHECKS)/flat/lane_slice.v $(CHECKS)/flat/volume_assembler.v

# the first scan flop of the partition loses its scan enable
check-scan-shift-case: $(FLAT_INPUTS) $(SCAN_SOURCES) scripts/scan_shift_lane_slice.sv \
                       tests/cases/scan_broken_chain.sed
	@mkdir -p $(CHECKS)/cases/scan
	sed -f tests/cases/scan_broken_chain.sed $(CHECKS)/flat/lane_slice.v > $(CHECKS)/cases/scan/lane_slice.v
	! cmp -s $(CHECKS)/flat/lane_slice.v $(CHECKS)/cases/scan/lane_slice.v
	! $(SCAN_ENV) scripts/scan_shift.sh lane_slice $(CHECKS)/cases/scan/run $(CHECKS)/cases/scan/lane_slice.v
	grep -Eq "^ +[0-9]+ .* FAIL$$" $(CHECKS)/cases/scan/run/shift.rpt

# ----------------------------------------------------------------------------
# Four-state simulation of the RTL top after reset
# ----------------------------------------------------------------------------

FOUR_STATE_MODELS = $(addprefix $(CHECK_KIT)/sg13g2_sram/verilog/, \
                      RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                      RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                      RM_IHPSG13_2P_256x16_c2_bm_bist.v) \
                    $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# $(1) RTL folder, the package first
rtl_sources       = $(1)/va_pkg.sv $(filter-out $(1)/va_pkg.sv,$(sort $(wildcard $(1)/*.sv)))

check-four-state: $(call rtl_sources,$(CHECK_RTL)) scripts/four_state_tb.sv
	@mkdir -p $(CHECKS)/four_state
	$(call FOUR_STATE_RUN,four_state_tb,$(FOUR_STATE_MODELS) $(call rtl_sources,$(CHECK_RTL)) \
	  scripts/four_state_tb.sv) > $(CHECKS)/four_state/sim.log 2>&1 || true
	grep -E "ns: |control outputs|FOUR-STATE" $(CHECKS)/four_state/sim.log
	grep -q "^FOUR-STATE PASS" $(CHECKS)/four_state/sim.log

# the stream's valid left out of the reset must show as unknown
check-four-state-case: $(call rtl_sources,$(CHECK_RTL)) scripts/four_state_tb.sv tests/cases/four_state_unreset.sed
	rm -rf $(CHECKS)/cases/four_state && mkdir -p $(CHECKS)/cases/four_state/rtl
	cp $(CHECK_RTL)/*.sv $(CHECKS)/cases/four_state/rtl/
	sed -f tests/cases/four_state_unreset.sed $(CHECK_RTL)/record_output.sv > $(CHECKS)/cases/four_state/rtl/record_output.sv
	! cmp -s $(CHECK_RTL)/record_output.sv $(CHECKS)/cases/four_state/rtl/record_output.sv
	! $(call FOUR_STATE_RUN,four_state_tb,$(FOUR_STATE_MODELS) \
	  $(patsubst $(CHECK_RTL)/%,$(CHECKS)/cases/four_state/rtl/%,$(call rtl_sources,$(CHECK_RTL))) scripts/four_state_tb.sv) \
	  > $(CHECKS)/cases/four_state/sim.log 2>&1
	grep -E "ns: |control outputs|FOUR-STATE" $(CHECKS)/cases/four_state/sim.log
	grep -q "m_axis_tvalid is" $(CHECKS)/cases/four_state/sim.log
