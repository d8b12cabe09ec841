# Simulation targets

SIM_DIR ?= $(BUILD)/sim
SIM_THREADS ?= 2
SIM_RUN = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The two-port macro runs on the project's model, which adds a collision check to the kit's array
SIM_MACROS = $(addprefix $(SIM_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
  tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
SIM_DEFINES = $(shell python3 -c 'import json; print(" ".join("+define+" + d for d in json.load(open("design.json"))["defines"]))')

# Netlists run from X on the kit's cell models, with their specify blocks off
SIM_GATES = $(SIM_RUN) -nospecify

# Write a DEF as a netlist: DEF, netlist, log
define DEF_NETLIST
echo "$@: writing $(1) as a netlist"; \
  NETLIST_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(CELL_LEFS)" NETLIST_DEF=$(1) \
  NETLIST_VERILOG=$(2) $(OPENROAD) scripts/def_netlist.tcl > $(3) 2>&1 || { tail -5 $(3); exit 1; }
endef

# Scan shift: NETLIST is a stitched netlist or DEF, CHAINS the stitching report
SCAN_DIR = $(SIM_DIR)/scan
SCAN_NETLIST = $(if $(filter command line environment override,$(origin NETLIST)),$(NETLIST),$(BE_DIR)/harbor_eq.v)
CHAINS ?= $(BE_DIR)/reports/scan_chains.txt
SCAN_VERILOG = $(if $(filter %.def,$(SCAN_NETLIST)),$(SCAN_DIR)/netlist.v,$(SCAN_NETLIST))
SCAN_FAULTS = tests/cases/scan/faults.txt
SCAN_LENGTHS = $$(awk '$$1 == "chain" {printf "+length%d=%d +clock%d=%s ", $$2, $$6, $$2, $$4}' $(1))
SCAN_SIM = $(SIM_GATES) --top scan_shift_tb -f $(1)/files.f $(call SCAN_LENGTHS,$(2))

.PHONY: scan-sim
scan-sim:
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(CHAINS) || { echo "scan-sim: no chain report $(CHAINS)"; exit 1; }
	mkdir -p $(SCAN_DIR)/faults
	if [[ $(SCAN_NETLIST) == *.def ]]; then $(call DEF_NETLIST,$(SCAN_NETLIST),$(SCAN_VERILOG),$(SCAN_DIR)/netlist.log); fi
	@echo "scan-sim: the chains of $(SCAN_FAULTS) must fail, and only those"
	python3 scripts/scan_faults.py --netlist $(SCAN_VERILOG) --chains $(CHAINS) --faults $(SCAN_FAULTS) --out $(SCAN_DIR)/faults
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(SCAN_DIR)/faults/netlist.v tb/scan_shift_tb.sv > $(SCAN_DIR)/faults/files.f
	start=$$SECONDS; $(call SCAN_SIM,$(SCAN_DIR)/faults,$(SCAN_DIR)/faults/scan_chains.txt) > $(SCAN_DIR)/faults/sim.log 2>&1; \
	  status=$$?; echo "scan-sim: faulty netlist exit $$status in $$((SECONDS - start)) s"; \
	  grep '^scan: \(PASS\|FAIL\) chain' $(SCAN_DIR)/faults/sim.log; \
	  grep '^scan: \(PASS\|FAIL\) chain' $(SCAN_DIR)/faults/sim.log | cut -d, -f1 | diff - $(SCAN_DIR)/faults/expected.txt \
	    && test $$status = 1 || { echo "scan-sim: the faulty netlist was not caught as expected"; exit 1; }
	@echo "scan-sim: shifting every chain of $(SCAN_NETLIST)"
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(SCAN_VERILOG) tb/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	set -o pipefail; start=$$SECONDS; $(call SCAN_SIM,$(SCAN_DIR),$(CHAINS)) 2>&1 | tee $(SCAN_DIR)/sim.log | grep -v ': warning: '; \
	  status=$$?; echo "scan-sim: exit $$status in $$((SECONDS - start)) s"; exit $$status
	grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log

# Known control outputs after reset, on the RTL and on a netlist or DEF (NETLIST, by default the synthesized netlist)
XCHECK_DIR = $(SIM_DIR)/xcheck
XCHECK_MODELS = tb/models/sg13g2_slgcp_1.sv tb/models/sg13g2_mux2_1.sv $(SIM_MACROS)
XCHECK_RTL_FAULT = tests/cases/xcheck/rtl_fault.txt
XCHECK_NETLIST_FAULT = tests/cases/xcheck/netlist_fault.txt
XCHECK_RTL_SIM = $(SIM_RUN) $(SIM_DEFINES) --top reset_x_tb -f $(1)/files.f
XCHECK_NETLIST_SIM = $(SIM_GATES) --top reset_x_tb -f $(1)/files.f
XCHECK_VERILOG = $(if $(filter %.def,$(NETLIST)),$(XCHECK_DIR)/netlist/netlist.v,$(NETLIST))

# Require a failing run that names the fault's output as unknown: directory, fault file
define XCHECK_CAUGHT
status=$$?; echo "$@: faulty run exit $$status"; grep '^xcheck: .* unknown in' $(1)/sim.log; \
  test $$status = 1 && grep -q "^xcheck: $$(awk 'NF && !/^#/ {print $$NF}' $(2)) unknown in" $(1)/sim.log \
  || { echo "$@: the fault of $(2) was not caught"; exit 1; }
endef

.PHONY: xcheck xcheck-netlist
xcheck:
	mkdir -p $(XCHECK_DIR)/rtl_fault
	@echo "xcheck: the RTL with the fault of $(XCHECK_RTL_FAULT) must fail"
	python3 scripts/drop_reset.py --fault $(XCHECK_RTL_FAULT) --design design.json --out $(XCHECK_DIR)/rtl_fault
	printf '%s\n' $$(cat $(XCHECK_DIR)/rtl_fault/files.txt) $(XCHECK_MODELS) tb/reset_x_tb.sv > $(XCHECK_DIR)/rtl_fault/files.f
	$(call XCHECK_RTL_SIM,$(XCHECK_DIR)/rtl_fault) > $(XCHECK_DIR)/rtl_fault/sim.log 2>&1; \
	  $(call XCHECK_CAUGHT,$(XCHECK_DIR)/rtl_fault,$(XCHECK_RTL_FAULT))
	@echo "xcheck: the RTL of design.json"
	printf '%s\n' $(RTL) $(XCHECK_MODELS) tb/reset_x_tb.sv > $(XCHECK_DIR)/files.f
	set -o pipefail; $(call XCHECK_RTL_SIM,$(XCHECK_DIR)) 2>&1 | tee $(XCHECK_DIR)/sim.log | grep -v ': warning: '
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log

xcheck-netlist:
	@test -f $(NETLIST) || { echo "xcheck-netlist: no netlist $(NETLIST)"; exit 1; }
	mkdir -p $(XCHECK_DIR)/netlist_fault $(XCHECK_DIR)/netlist
	if [[ $(NETLIST) == *.def ]]; then $(call DEF_NETLIST,$(NETLIST),$(XCHECK_VERILOG),$(XCHECK_DIR)/netlist/def_netlist.log); fi
	@echo "xcheck-netlist: $(NETLIST) with the fault of $(XCHECK_NETLIST_FAULT) must fail"
	python3 scripts/output_flop.py --netlist $(XCHECK_VERILOG) --fault $(XCHECK_NETLIST_FAULT) \
	  --out $(XCHECK_DIR)/netlist_fault/flop.txt
	python3 scripts/drop_reset.py --fault $(XCHECK_DIR)/netlist_fault/flop.txt --netlist $(XCHECK_VERILOG) \
	  --out $(XCHECK_DIR)/netlist_fault
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(XCHECK_DIR)/netlist_fault/netlist.v tb/reset_x_tb.sv > $(XCHECK_DIR)/netlist_fault/files.f
	start=$$SECONDS; $(call XCHECK_NETLIST_SIM,$(XCHECK_DIR)/netlist_fault) > $(XCHECK_DIR)/netlist_fault/sim.log 2>&1; \
	  $(call XCHECK_CAUGHT,$(XCHECK_DIR)/netlist_fault,$(XCHECK_NETLIST_FAULT)); \
	  echo "xcheck-netlist: faulty run took $$((SECONDS - start)) s"
	@echo "xcheck-netlist: $(NETLIST)"
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(XCHECK_VERILOG) tb/reset_x_tb.sv > $(XCHECK_DIR)/netlist/files.f
	set -o pipefail; start=$$SECONDS; $(call XCHECK_NETLIST_SIM,$(XCHECK_DIR)/netlist) 2>&1 | tee $(XCHECK_DIR)/netlist/sim.log \
	  | grep -v ': warning: '; status=$$?; echo "xcheck-netlist: exit $$status in $$((SECONDS - start)) s"; exit $$status
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/netlist/sim.log

# Collision check of the two-port macro model: legal traffic must pass, and each run of the fault file, a read
# and a write of one address in one cycle, must fail and name that address
COLLISION_DIR = $(SIM_DIR)/collision
COLLISION_FAULTS = tests/cases/collision/faults.txt
COLLISION_FILES = $(SIM_MACROS) tb/models/sg13g2_slgcp_1.sv rtl/eq_clock_gate.sv rtl/eq_mbist_collar.sv rtl/eq_sram_2p.sv \
  tb/sram_2p_collision_tb.sv
COLLISION_SIM = $(SIM_RUN) $(SIM_DEFINES) --top sram_2p_collision_tb $(COLLISION_FILES)

.PHONY: collision-sim
collision-sim:
	mkdir -p $(COLLISION_DIR)
	@echo "collision-sim: legal traffic"
	$(COLLISION_SIM) +fault=none > $(COLLISION_DIR)/none.log 2>&1; \
	  status=$$?; echo "collision-sim: legal traffic exit $$status"; grep '^collision tb' $(COLLISION_DIR)/none.log; \
	  test $$status = 0 && ! grep -q 'collision in' $(COLLISION_DIR)/none.log || { echo "collision-sim: legal traffic failed"; exit 1; }
	awk 'NF && !/^#/' $(COLLISION_FAULTS) | while read fault address; do \
	  echo "collision-sim: the $$fault collision must fail"; \
	  $(COLLISION_SIM) +fault=$$fault > $(COLLISION_DIR)/$$fault.log 2>&1; \
	  status=$$?; echo "collision-sim: $$fault collision exit $$status"; grep 'collision in' $(COLLISION_DIR)/$$fault.log; \
	  test $$status = 1 && grep -q "collision in sram_2p_collision_tb.u_bank.u_macro: .* address $$address in one cycle" \
	    $(COLLISION_DIR)/$$fault.log || { echo "collision-sim: the $$fault collision was not caught"; exit 1; }; \
	done

# Memory BIST: NETLIST is a netlist or DEF, by default the final netlist
MBIST_DIR = $(SIM_DIR)/mbist
MBIST_NETLIST = $(if $(filter command line environment override,$(origin NETLIST)),$(NETLIST),$(BE_DIR)/harbor_eq.v)
MBIST_VERILOG = $(if $(filter %.def,$(MBIST_NETLIST)),$(MBIST_DIR)/netlist.v,$(MBIST_NETLIST))
MBIST_FAULT = tests/cases/mbist/fault.txt
MBIST_SIM = $(SIM_GATES) $(SIM_DEFINES) --top mbist_tb -f $(1)/files.f

.PHONY: mbist-sim
mbist-sim:
	@test -f $(MBIST_NETLIST) || { echo "mbist-sim: no netlist $(MBIST_NETLIST)"; exit 1; }
	mkdir -p $(MBIST_DIR)/fault
	if [[ $(MBIST_NETLIST) == *.def ]]; then $(call DEF_NETLIST,$(MBIST_NETLIST),$(MBIST_VERILOG),$(MBIST_DIR)/netlist.log); fi
	@echo "mbist-sim: the macro of $(MBIST_FAULT) must fail, and only that one"
	python3 tb/mbist_fault.py --netlist $(MBIST_VERILOG) --fault $(MBIST_FAULT) $(addprefix --model ,$(SIM_MACROS)) \
	  --out $(MBIST_DIR)/fault
	printf '%s\n' $(SIM_CELLS) $$(cat $(MBIST_DIR)/fault/models.txt) $(MBIST_DIR)/fault/netlist.v tb/mbist_tb.sv \
	  > $(MBIST_DIR)/fault/files.f
	start=$$SECONDS; $(call MBIST_SIM,$(MBIST_DIR)/fault) > $(MBIST_DIR)/fault/sim.log 2>&1; \
	  status=$$?; echo "mbist-sim: faulty netlist exit $$status in $$((SECONDS - start)) s"; \
	  grep '^mbist: \(FAIL\|error\|test_mbist_done\)' $(MBIST_DIR)/fault/sim.log; \
	  test $$status = 1 && grep -q '^mbist: error: test_mbist_fail is 1' $(MBIST_DIR)/fault/sim.log \
	    && test "$$(grep -c '^mbist: FAIL' $(MBIST_DIR)/fault/sim.log)" = 1 \
	    && grep '^mbist: FAIL' $(MBIST_DIR)/fault/sim.log | grep -qF "$$(cat $(MBIST_DIR)/fault/expected.txt)" \
	    || { echo "mbist-sim: the faulty macro was not caught as expected"; exit 1; }
	@echo "mbist-sim: March C- on every macro of $(MBIST_NETLIST)"
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(MBIST_VERILOG) tb/mbist_tb.sv > $(MBIST_DIR)/files.f
	set -o pipefail; start=$$SECONDS; $(call MBIST_SIM,$(MBIST_DIR)) 2>&1 | tee $(MBIST_DIR)/sim.log | grep -v ': warning: '; \
	  status=$$?; echo "mbist-sim: exit $$status in $$((SECONDS - start)) s"; exit $$status
	grep -q '^MBIST PASS' $(MBIST_DIR)/sim.log
