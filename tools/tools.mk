# Tool commands

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
IMAGE_TOOL := openroad

# Synthesize: file list, LANES, units kept apart (0 or 1), netlist or -, report, log, and for a
# speed grade its clock file, read ahead of the functional constraints, and the mapping effort
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) $(THREADS) $(7) $(8) > $(6) 2>&1

# Run a layout script with its log; the hook file holds options of the router's own
run_layout = LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# Draw the layout from DEF; the layout tool draws no pictures
draw_layout = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# Stream the GDS from DEF with KLayout: DEF, LEF files, GDS files, layer map, output, log
GDS_TOOL := $(PYTHON_EXE)
stream_gds = $(GDS_TOOL) flow/stream_gds.py --top $(DESIGN) --def $(1) $(foreach file,$(2),--lef $(file)) \
  $(foreach file,$(3),--gds $(file)) --map $(4) $(5) > $(6) 2>&1

# Prove a layout netlist equal to the RTL: file list, netlist, folder
prove_equal = tools/equiv.sh $(1) $(2) $(3) $(THREADS)

# Messages of the timer for a constraint that matches nothing
UNMATCHED_CONSTRAINT := STA-0363|STA-0366|STA-0471|STA-0473|not found

# Sign-off command
SIGNOFF := signoff

# Simulate in four states from X: models, cell libraries, sources, top, plusargs, log
SIM_TOOL := poppy
simulate = $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) $(1) $(foreach file,$(2),-v $(file)) \
  $(3) --top $(4) -notimingchecks $(5) > $(6) 2>&1

# Simulate a netlist at zero delay, with the cells' paths and checks off; arguments as above
simulate_netlist = $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) $(1) $(foreach file,$(2),-v $(file)) \
  $(3) --top $(4) -nospecify $(5) > $(6) 2>&1
