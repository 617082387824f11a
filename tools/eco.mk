# Tool commands of a functional ECO's synthesis, included by flow/eco_functional.mk

# synthesis as $(call synthesize,...), which also writes the netlist with the kept units
# as modules, OUT_DIR/synth_units.v: $(call synthesize_units,OUT_DIR,SOURCE_LIST,SDC,LOG)
define synthesize_units
gatesyn tools/synth_units.tcl $(1) $(2) $(3) $(THREADS) > $(4) 2>&1
python3 tools/cell_counts.py $(1)/cells_by_unit.rpt > $(1)/cells_by_unit.txt
endef
