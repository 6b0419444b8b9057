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
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

# Taps and fillers carry no logic and have no Liberty.
EQUIV_IGNORED_CELLS = TAPCELL_ASAP7_75t_R $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Arguments: work folder, netlist, stages folder of its synthesis, RTL files, and for a netlist with scan chains its
# scan outputs and scan enable.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with the
# inputs one level below. The scan outputs are tied low in the RTL and carry the chains in the layout, so they are
# dropped from the reference and turned into plain wires in the copy of the netlist.
#
# A register copy made by the layout (<register>_cloneN) shares D, clock and enable with its source but powers up on
# its own, so before its first load it can show a state that no power-up of the RTL has, and one job against the
# RTL ends without an answer. The rtl job proves the netlist with every copy folded into its source (single.v)
# against the reference. The clones job, with the netlist as golden and a hint that pairs each copy with its
# source, proves that the netlist and single.v agree when copies power up like their sources.
define equiv_inputs
@rm -rf $(1) && mkdir -p $(1)/in/alike
$(SYNTH_REFERENCE) --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(5)) \
  -o $(1)/in/ref.v --findings $(1)/in/ref.found $(4) > $(1)/ref.log 2>&1 || { tail -n 5 $(1)/ref.log; exit 1; }
perl -0777 -pe 'for $$port (qw($(5))) { \
  s/^(module\s+\w+\s*\([^;]*?)(?:\b$$port\b\s*,\s*|\s*,\s*\b$$port\b(?=\s*\)))/$$1/m or die "no port $$port\n"; \
  s/^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?$$port\s*;)/$$1wire$$2/m or die "no output $$port\n" }' \
  $(2) > $(1)/in/netlist.v
perl -e 'open my $$hints, ">", $$ARGV[0] or die; $$/ = ";\n"; my @statements = <STDIN>; my (%output, %flop); \
  for my $$index (0 .. $$#statements) { \
    next unless $$statements[$$index] =~ /^\s*\w+\s+(\\\S+\s|\w+)\s*\(.*\.QN\((\\\S+\s|[^\s()]+)\s*\)/s; \
    my ($$name, $$net) = ($$1, $$2); $$name =~ s/^\\|\s+$$//g; $$output{$$name} = $$net; $$flop{$$index} = $$name } \
  my $$count = 0; for my $$index (sort { $$a <=> $$b } keys %flop) { \
    my $$name = $$flop{$$index}; (my $$source = $$name) =~ s/_clone\d+$$//; \
    $$source = $$name unless exists $$output{$$source}; \
    $$statements[$$index] = " assign $$output{$$name} = $$output{$$source};\n" if $$source ne $$name; \
    print $$hints "word c$$count = A:\@q:$$name\nword o$$count = B:\@q:$$source\nmap c$$count = o$$count\n"; $$count++ } \
  print @statements' $(1)/in/alike/hints.lec < $(1)/in/netlist.v > $(1)/in/single.v
cp -r $(3) $(1)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/single.v', 'in/ref.v.boxes']" \
  "coarse_cells: true" \
  "golden_x: dont_care" \
  "hints: ['in/stages']" \
  "report_json: 'rtl.json'" > $(1)/rtl.yaml
printf '%s\n' \
  "input_paths:" \
  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
  "  - ['in/single.v', 'in/ref.v.boxes']" \
  "hints: ['in/alike']" \
  "report_json: 'clones.json'" > $(1)/clones.yaml
printf '%s\n' \
  "verilog_design1_top: '$(DESIGN)'" \
  "verilog_design2_top: '$(DESIGN)'" \
  "liberty_files: [$(call equiv_list,$(EQUIV_LIBS))]" \
  "ignored_cells: [$(call equiv_list,$(EQUIV_IGNORED_CELLS))]" \
  $(if $(6),"constants: {$(6): 0}") \
  "mode: replace" \
  "clock: ['clk']" \
  "threads: $(EQUIV_THREADS)" \
  "budget_wall_s: 1800" | tee -a $(1)/rtl.yaml >> $(1)/clones.yaml
endef
equiv_list = $(subst $(eval) ,$(comma),$(foreach item,$(1),'$(item)'))

# Same arguments. Only exit 0 passes, because a real difference can also end as 2 (no answer).
define equiv_run
$(call equiv_inputs,$(1),$(2),$(3),$(4),$(5),$(6))
cd $$(realpath $(1)) || exit 1; for job in rtl clones; do \
  $(EQUIV) --config $$job.yaml > $$job.log 2>&1 || { tail -n 5 $$job.log; exit 1; }; \
  echo "$$job: $$(grep -o 'Verdict: [^:]*' $$job.log)"; done
endef

# Same arguments, for a netlist with a planted fault. One job has to end in exit 1 and the other in 0 or 1, so a
# run that is refused or ends without an answer fails.
define equiv_run_bad
$(call equiv_inputs,$(1),$(2),$(3),$(4),$(5),$(6))
cd $$(realpath $(1)) || exit 1; found=0; for job in rtl clones; do \
  $(EQUIV) --config $$job.yaml > $$job.log 2>&1; status=$$?; \
  echo "$$job: $$(grep -o 'Verdict: [^:]*' $$job.log)"; \
  case $$status in 0) ;; 1) found=1 ;; *) tail -n 5 $$job.log; exit 1 ;; esac; done; \
  [ $$found = 1 ] || { echo "the planted fault in $(2) was not found"; exit 1; }
endef
comma = ,

export SYNTH PNR PNR_THREADS SIM SIM_VERILATE SIM_CHECK EQUIV EQUIV_THREADS
