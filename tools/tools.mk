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

# Mutant proofs: each patch of MUTANT_LIST is applied to a copy of the RTL, synthesized and proved against the
# unchanged RTL as the equivalence check does, and must end as the list says: equivalent (exit 0) or different (exit 1)
MUTANT_LIST = tests/cases/mutants/proofs.txt
MUTANT_DIR ?= $(BUILD)/mutants
MUTANT_WALL ?= 600

.PHONY: mutant-proofs
mutant-proofs:
	mkdir -p $(MUTANT_DIR)/equiv
	@echo "mutant-proofs: reference from the unchanged RTL"
	gatesyn ref --top $(EQUIV_TOP) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(THREADS) \
	  --findings $(MUTANT_DIR)/findings.txt -o $(MUTANT_DIR)/reference.v $(RTL) > $(MUTANT_DIR)/reference.log 2>&1 \
	  || { tail -5 $(MUTANT_DIR)/reference.log; exit 1; }
	awk 'NF && !/^#/ {print $$1, $$2}' $(MUTANT_LIST) | { failed=0; while read patch verdict; do \
	  name=$${patch%.patch}; work=$(MUTANT_DIR)/$$name; run=$(MUTANT_DIR)/equiv/$$name; \
	  echo "mutant-proofs: $$name must be $$verdict"; \
	  case $$verdict in \
	    equivalent) expected="exit 0"; message="Verdict: EQUIVALENT";; \
	    different) expected="exit 1"; message="Verdict: NOT-EQUIVALENT";; \
	    *) echo "mutant-proofs: bad verdict $$verdict"; exit 1;; \
	  esac; \
	  rm -rf $$work $$run; mkdir -p $$work/src $$work/synth $$run; cp -r rtl $$work/src/; \
	  patch -d $$work/src -p1 --forward --no-backup-if-mismatch < tests/cases/mutants/$$patch || exit 1; \
	  diff -rq rtl $$work/src/rtl > /dev/null && { echo "mutant-proofs: $$patch changes nothing"; exit 1; }; \
	  start=$$SECONDS; $(SYNTH) $$work/synth/harbor_eq.v constraints/func.sdc $(addprefix $$work/src/,$(RTL)) \
	    > $$work/synth.log 2>&1 || { tail -5 $$work/synth.log; exit 1; }; \
	  echo "mutant-proofs: $$name synthesized in $$((SECONDS - start)) s"; \
	  cp $(MUTANT_DIR)/reference.v $(MUTANT_DIR)/reference.v.boxes $$run/; \
	  python3 tools/equiv_job.py --design design.json --netlist $$work/synth/harbor_eq.v --run $$run \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --lef ,$(EQUIV_LEFS)) $(addprefix --remove-output ,$(EQUIV_SCAN_OUTPUTS)) \
	    $(addprefix --hold ,$(EQUIV_HOLDS)) --hints $$work/synth/stages --wall $(MUTANT_WALL) --threads $(THREADS) || exit 1; \
	  start=$$SECONDS; ( cd "$$(realpath $(MUTANT_DIR)/equiv)" && $(EQUIV) $$name/job.yaml > $$name/run.log 2>&1 ); \
	  status=$$?; grep "Verdict\|Found difference for PO" $$run/run.log; \
	  echo "mutant-proofs: $$name exit $$status in $$((SECONDS - start)) s" | tee $$run/result.txt; \
	  if [ "exit $$status" != "$$expected" ] || ! grep -q "$$message" $$run/run.log; then \
	    echo "mutant-proofs: $$name is not proved $$verdict"; \
	    [ $$verdict = different ] && exit 1; failed=1; \
	  fi; \
	done; exit $$failed; }

# A proof that must fail: NETLIST against the RTL, with its first difference at one of the outputs in EQUIV_EXPECT
EQUIV_EXPECT ?=

.PHONY: equiv-differs
equiv-differs:
	mkdir -p $(BUILD)/equiv
	@echo "equiv-differs: $(NETLIST) must differ from the RTL, first at one of: $(EQUIV_EXPECT)"
	$(MAKE) equiv > $(BUILD)/equiv/$(EQUIV_NAME).txt 2>&1; status=$$?; tail -2 $(BUILD)/equiv/$(EQUIV_NAME).txt; \
	  test $$status != 0 || { echo "equiv-differs: the proof passed"; exit 1; }
	grep -q "Verdict: NOT-EQUIVALENT" $(EQUIV_RUN)/run.log || { echo "equiv-differs: the proof ended without a difference"; exit 1; }
	output=$$(grep -o "Found difference for PO: [^ ]*" $(EQUIV_RUN)/run.log | head -1 | awk '{print $$NF}'); \
	  echo "equiv-differs: first difference at $$output"; \
	  case " $(EQUIV_EXPECT) " in *" $${output%%[*} "*) ;; *) echo "equiv-differs: $$output is not expected"; exit 1;; esac
