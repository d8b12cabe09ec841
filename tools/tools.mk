# Tool commands

# Synthesis: netlist, constraints, sources
SYNTH = THREADS=$(THREADS) gatesyn tools/synth.tcl

# Place and route, simulation and equivalence
PNR = PNR_HOOKS=tools/pnr_hooks.tcl laypnr -no_init -exit
SIM = poppy sim
EQUIV = eqcheck --config

# Equivalence: reference from the RTL, netlist copy and job, proof
EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
EQUIV_LIBS = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIV_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_KIT)/sg13g2_sram/lef/$(macro).lef)
EQUIV_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
EQUIV_SCAN_OUTPUTS = test_scan_out
EQUIV_HOLDS = test_scan_en=0
EQUIV_HINTS ?= $(BUILD)/synth/stages
EQUIV_WALL ?= 600
EQUIV_NAME ?= $(subst /,_,$(patsubst $(BUILD)/%,%,$(basename $(NETLIST))))
EQUIV_RUN = $(BUILD)/equiv/$(EQUIV_NAME)

# The scan outputs are taken off both sides, because the RTL ties them to 0 and the layout stitches the chains to them.
# The check runs in the real build folder with its inputs one folder below, because it refuses a symbolic link on the way.
define EQUIV_STEPS
mkdir -p $(EQUIV_RUN)
@echo "equiv: reference from the RTL"
gatesyn ref --top $(EQUIV_TOP) \
  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(THREADS) \
  --findings $(EQUIV_RUN)/findings.txt -o $(EQUIV_RUN)/reference.v $(RTL) > $(EQUIV_RUN)/reference.log 2>&1 \
  || { tail -5 $(EQUIV_RUN)/reference.log; exit 1; }
python3 tools/equiv_job.py --design design.json --netlist $(NETLIST) --run $(EQUIV_RUN) \
  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --lef ,$(EQUIV_LEFS)) $(addprefix --remove-output ,$(EQUIV_SCAN_OUTPUTS)) \
  $(addprefix --hold ,$(EQUIV_HOLDS)) --hints $(EQUIV_HINTS) --wall $(EQUIV_WALL) --threads $(THREADS)
@echo "equiv: proving $(NETLIST) equal to the RTL"
start=$$SECONDS; cd "$$(realpath $(BUILD)/equiv)" || exit 1; \
  $(EQUIV) $(EQUIV_NAME)/job.yaml 2>&1 | tee $(EQUIV_NAME)/run.log | grep --line-buffered "Verdict\|search is at work"; \
  status=$${PIPESTATUS[0]}; echo "equiv: $(NETLIST) exit $$status in $$((SECONDS - start)) s" | tee $(EQUIV_NAME)/result.txt; \
  exit $$status
endef
