# Tools and their commands

# Name the tools
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Share the kit and the port budget helper
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_HELPER ?= /opt/signoff/sdc.tcl
export PLATFORM_DIR SDC_HELPER

# Pin the threads
SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
export SYNTH_THREADS

# Read a design description's RTL file list
design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

# Synthesize the bank partition
BANK_DESIGN ?= designs/vcache_bank.json
BANK_SYNTH_DIR ?= build/vcache_bank

$(BANK_SYNTH_DIR)/sums/1_synth.sum: $(BANK_DESIGN) $(call design_files,$(BANK_DESIGN)) \
    constraints/vcache_bank.sdc tools/synth.tcl FORCE
	$(content_sum)

$(BANK_SYNTH_DIR)/1_synth.v: $(BANK_SYNTH_DIR)/sums/1_synth.sum
	@test -n "$(call design_files,$(BANK_DESIGN))" || { echo "synth: no RTL files in $(BANK_DESIGN)"; exit 1; }
	$(SYNTH) tools/synth.tcl vcache_bank $(BANK_SYNTH_DIR) constraints/vcache_bank.sdc \
	  $(call design_files,$(BANK_DESIGN)) 2>&1 | tee $(BANK_SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Synthesize the top with the bank as a black box
TOP_DESIGN ?= design.json
TOP_SYNTH_DIR ?= build/vcache

$(TOP_SYNTH_DIR)/sums/1_synth.sum: $(TOP_DESIGN) $(call design_files,$(TOP_DESIGN)) \
    constraints/vcache.sdc tools/synth.tcl FORCE
	$(content_sum)

$(TOP_SYNTH_DIR)/1_synth.v: $(TOP_SYNTH_DIR)/sums/1_synth.sum
	@test -n "$(call design_files,$(TOP_DESIGN))" || { echo "synth: no RTL files in $(TOP_DESIGN)"; exit 1; }
	SYNTH_BLACKBOXES=vcache_bank $(SYNTH) tools/synth.tcl vcache $(TOP_SYNTH_DIR) constraints/vcache.sdc \
	  $(call design_files,$(TOP_DESIGN)) 2>&1 | tee $(TOP_SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

.PHONY: synth-bank synth-top
synth-bank: $(BANK_SYNTH_DIR)/1_synth.v
synth-top: $(TOP_SYNTH_DIR)/1_synth.v

# Prove the bank's netlist equal to its RTL
# Scan is compared in functional mode, with scan_en held low and the scan outputs left out.
BANK_EQUIV_NETLIST ?= $(BANK_SYNTH_DIR)/1_synth.v
BANK_EQUIV_DIR ?= $(BANK_SYNTH_DIR)/equiv
EQUIV_BUDGET_S ?= 3600

.PHONY: equiv-bank
equiv-bank: $(BANK_EQUIV_NETLIST)
	mkdir -p $(BANK_EQUIV_DIR)
	python3 tools/equiv_job.py --top vcache_bank --netlist $(BANK_EQUIV_NETLIST) --design $(BANK_DESIGN) \
	  --work $(BANK_EQUIV_DIR) --stages $(BANK_SYNTH_DIR)/synth/stages --clock clk --hold scan_en=0 \
	  --remove-port scan_out --budget $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS) --synth $(SYNTH)
	cd $$(realpath $(BANK_EQUIV_DIR)) && $(EQUIV) --config job.yaml

# Run a layout stage script (physical flow)
# The layout stages in the root Makefile call $(PNR_RUN) SCRIPT; the scripts keep to OpenROAD's commands.
PNR_THREADS ?= 4
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

# Reports of the router's own, sourced by the placement stage
PNR_REPORT_HOOK ?= tools/pnr_reports.tcl
export PNR_REPORT_HOOK

# Router's own timing ECO, sourced by the top's ECO stage
PNR_ECO_HOOK ?= tools/pnr_eco.tcl
export PNR_ECO_HOOK

# Simulate the design from its pins, netlists or RTL
NETLIST_SIM ?= tools/bist_sim.sh

# Simulate the scan chains of a netlist
SCAN_SIM_HOOK ?= tools/scan_sim.sh
export SCAN_SIM_HOOK
