# SYNTHESIS
# Arguments: top module, output folder, SDC, then the RTL files in dependency order.
SYNTH = gatesyn tools/synth.tcl

# Word-level reference of the RTL for the equivalence check.
SYNTH_REFERENCE = gatesyn ref --threads 4

# PLACE AND ROUTE
# Takes OpenROAD's command line and Tcl.
PNR_THREADS = 4
PNR = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# SIMULATION
SIM = poppy sim
SIM_VERILATE = poppy verilate
SIM_CHECK = poppy sim --threads 1 --build-threads 4

# EQUIVALENCE
EQUIV = eqcheck
EQUIV_THREADS = 4
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

# Arguments: work folder, netlist, stages folder of its synthesis, RTL files.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with the
# inputs one level below. An x of the reference, such as a read past the end of an array, may take any value.
define equiv_run
@rm -rf $(1) && mkdir -p $(1)/in
$(SYNTH_REFERENCE) --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) -o $(1)/in/ref.v --findings $(1)/in/ref.found $(4) > $(1)/ref.log 2>&1
cp $(2) $(1)/in/netlist.v
cp -r $(3) $(1)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(DESIGN)'" \
  "verilog_design2_top: '$(DESIGN)'" \
  "liberty_files: [$(subst $(eval) ,$(comma),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "hints: ['in/stages']" \
  "threads: $(EQUIV_THREADS)" \
  "budget_wall_s: 1800" \
  "report_json: 'report.json'" > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1 || { tail -n 5 eqcheck.log; exit 1; }
@tail -n 1 $(1)/eqcheck.log
endef
comma = ,

export SYNTH PNR PNR_THREADS SIM SIM_VERILATE SIM_CHECK EQUIV EQUIV_THREADS
