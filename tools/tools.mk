# ============================================================================
# tools.mk : tool commands and options
# ============================================================================

THREADS ?= 8

# synthesis
SYNTHESIS      = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_RUN      = $(SYNTHESIS) $(SYNTH_SCRIPT)
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp \
                 sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2 sg13g2_IOPad*

# Synthesis of the revision's top aims 0.4 ns inside the core clock, since
# placement read its paths up to 0.6 ns slower than the estimate at the
# SDC's uncertainty (runs/lp_01_placement.rst)
SYNTH_ENV_lp_volume_assembler = SYNTH_SETUP_UNCERTAINTY="core_clk 0.65"

# layout: OpenROAD scripts
LAYOUT_HOOKS   = $(CURDIR)/tools/layout_hooks.tcl
LAYOUT         = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -no_init -no_splash -threads $(THREADS) -exit

# The tree builder trades skew for slack unless it is bounded
CTS_OPTIONS    = -max_skew 0.3

# The planned offsets (the SRAMs' clock advance) are set as pin latencies,
# which the tree builder turns into real skew with this option
CTS_OPTIONS_lane_slice       = -latency_as_skew
CTS_OPTIONS_volume_assembler = -latency_as_skew

# The revision's top: its tree's first level spans the 3 mm strip, and that
# net routed a third above its estimate, to the clock-path slew limit; the
# span between tree cells is bounded
CTS_OPTIONS_lp_volume_assembler = -distance_between_buffers 600

# simulation
SIMULATOR      = poppy

# Equivalence of a scan netlist with the RTL, in a folder of its own under
# its real path, with the inputs one folder below. The job names each
# Liberty file by its real path, since eqcheck runs in another folder.
# $(1) level, $(2) netlist, $(3) folder, $(4) Liberty files, $(5) scan outputs
EQUIVALENCE    = eqcheck
define EQUIVALENCE_RUN
	rm -rf $(3) && mkdir -p $(3)/in
	cp $(2) $(3)/in/netlist.v
	gatesyn ref --top $(1) $(foreach lib,$(4),--lib $(lib)) $(foreach port,$(5),--remove-port $(port)) \
	  --threads $(THREADS) -o $(3)/in/reference.v $(RTL_FILES) > $(3)/reference.log 2>&1 \
	  || { tail -20 $(3)/reference.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(or $(realpath $(lib)),$(abspath $(lib)))'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "clock: [$(subst $(space),$(comma) ,$(EQUIVALENCE_CLOCKS_$(1)))]" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: report.json" > $(3)/job.yaml
	cd $$(realpath $(3)) && { $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 && status=0 || status=$$?; \
	  tail -5 equivalence.log; exit $$status; }
endef
EQUIVALENCE_CLOCKS_lane_slice       = core_clk lane_clk
EQUIVALENCE_CLOCKS_volume_assembler = core_clk cfg_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3

# ----------------------------------------------------------------------------
# Project checks: four-state simulation of the RTL top
# ----------------------------------------------------------------------------

# $(1) top module, $(2) sources
FOUR_STATE_RUN = $(SIMULATOR) sim -DFUNCTIONAL -nospecify --seed 1 --threads 1 --build-threads 4 \
                 --top $(1) $(2)

# ----------------------------------------------------------------------------
# ECO patches mapped onto a few cells: the script fills in the Liberty of
# those cells, the output, the patch's source and its constraints
# ----------------------------------------------------------------------------

PATCH_MAP_OPTIONS = --top patch --lib {lib} --threads 1 --effort 4 --no-port-buffers --same-polarity -o {out} {source}
PATCH_MAP_AREA    = $(SYNTHESIS) --goal area $(PATCH_MAP_OPTIONS)
PATCH_MAP_TIMED   = $(SYNTHESIS) --goal balanced --sdc {sdc} $(PATCH_MAP_OPTIONS)
