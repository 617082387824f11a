# Tool commands of the flow, included by the Makefile

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach kind,1024x32 256x48 256x32 512x32,$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_$(kind)_c2_bm_bist_slow_1p08V_125C.lib)

# synthesis, with cells counted by unit: $(call synthesize,OUT_DIR,SOURCE_LIST,SDC,LOG)
define synthesize
gatesyn tools/synth.tcl $(1) $(2) $(3) $(THREADS) > $(4) 2>&1
python3 tools/cell_counts.py $(1)/cells_by_unit.rpt > $(1)/cells_by_unit.txt
endef

# layout: $(call layout,SCRIPT)
layout = laypnr -exit $(1)

# Messages by which the layout tool reports a constraint that matches nothing
# (STA-0363 pin, STA-0364 port, STA-0365 instance, STA-0366 clock, STA-0471 an empty
# exception) and by which synthesis reports an SDC line it could not run (SDC-002).
UNMATCHED_CONSTRAINT := \[WARNING STA-036[3-9]\]|\[WARNING STA-0471\]|SDC-002

# Equivalence of the placed netlist with the RTL. The checker refuses inputs in its
# working folder and paths through links, so it runs in the real folder with its
# inputs one level below. The RTL has no scan: the checker compares a copy of the
# netlist whose scan flops have SCE tied low (tools/hold_scan_enable.py), with the
# stages of synthesis as hints. $(call equivalence,DIR,NETLIST,SOURCES,STAGES)
EQUIV_CLOCKS := clk, sample_clk, host_clk, test_clk, tck
define equivalence
rm -rf $(1) && mkdir -p $(1)/in
python3 tools/hold_scan_enable.py $(2) $(1)/in/placed.v
cp -r $(4) $(1)/in/stages
gatesyn ref --top medll_chip $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/placed.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: 'medll_chip'" \
    "verilog_design2_top: 'medll_chip'" \
    "liberty_files: [$(subst $(space),$(comma) ,$(SLOW_LIBS))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [$(EQUIV_CLOCKS)]" \
    "control_rule: off" \
    "constants: {scan_en: 0, test_mode: 0}" \
    "hints: ['in/stages']" \
    "report_json: equivalence.json" \
    "threads: $(THREADS)" \
    "budget_wall_s: 1200" > $(1)/job.yaml
cd $$(realpath $(1)) && eqcheck --config job.yaml > equivalence.log 2>&1
endef
