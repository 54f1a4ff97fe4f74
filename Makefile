# Kantele-VCache build

SHELL := /bin/bash
BUILD := build
PYTHON ?= python3

BANK := $(BUILD)/vcache_bank
TOP := $(BUILD)/vcache

.PHONY: all bank top bank-floorplan bank-place top-floorplan top-place FORCE
all: bank top

include tools/tools.mk
include model/model.mk

bank: bank-place
top: top-place

# A stage restarts only when the content of its inputs changes. Each stage
# depends on a sum file that is rewritten only when the sum of its inputs
# differs, so dates alone never start a run.
define content_sum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "sum: $(notdir $@) changed"; fi
endef

FLOW_COMMON := flow/util.tcl flow/platform.tcl flow/checks.tcl

# Bank partition
BANK_NETLIST ?= $(BANK)/1_synth.v
BANK_SDC ?= constraints/vcache_bank.sdc
BANK_SETTINGS := flow/vcache_bank.tcl

$(BANK)/sums/2_floorplan.sum: $(BANK_NETLIST) $(BANK_SETTINGS) $(FLOW_COMMON) flow/floorplan_bank.tcl \
    flow/floorplan_bank.py flow/scan_swap.tcl flow/pdn_bank.tcl FORCE
	$(content_sum)

$(BANK)/2_floorplan.odb: $(BANK)/sums/2_floorplan.sum
	@mkdir -p $(BANK)/logs $(BANK)/reports
	OUT_DIR=$(BANK) NETLIST=$(BANK_NETLIST) SETTINGS=$(BANK_SETTINGS) PYTHON=$(PYTHON) \
	  $(PNR_RUN) flow/floorplan_bank.tcl 2>&1 | tee $(BANK)/logs/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(BANK)/sums/3_place.sum: $(BANK)/2_floorplan.odb $(BANK_SDC) $(BANK_SETTINGS) $(FLOW_COMMON) \
    flow/place.tcl flow/scan_stitch.tcl flow/scan_util.tcl $(PNR_REPORT_HOOK) FORCE
	$(content_sum)

$(BANK)/3_place.odb: $(BANK)/sums/3_place.sum
	@mkdir -p $(BANK)/logs $(BANK)/reports
	OUT_DIR=$(BANK) SDC=$(BANK_SDC) SETTINGS=$(BANK_SETTINGS) \
	  $(PNR_RUN) flow/place.tcl 2>&1 | tee $(BANK)/logs/3_place.log; test $${PIPESTATUS[0]} -eq 0

$(BANK)/reports/3_place.png: $(BANK)/3_place.odb flow/image.tcl
	IMAGE_DEF=$(BANK)/3_place.def IMAGE_PNG=$@ IMAGE_WIDTH=1000 IMAGE_LEFS= QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(BANK)/logs/3_place_image.log 2>&1

bank-floorplan: $(BANK)/2_floorplan.odb
bank-place: $(BANK)/3_place.odb $(BANK)/reports/3_place.png


# Bank views for the top: the layout view and one timing view per corner, each written
# in a session that holds its corner alone, from the routed partition once there is one
BANK_VIEW_SOURCE ?= $(if $(wildcard $(BANK)/6_final.odb),6_final,3_place)
BANK_CORNERS := SS FF TT
BANK_VIEWS := $(BANK)/views/vcache_bank.lef $(foreach corner,$(BANK_CORNERS),$(BANK)/views/vcache_bank_$(corner).lib)

$(BANK)/views/vcache_bank_%.lib: $(BANK)/$(BANK_VIEW_SOURCE).odb $(BANK_SDC) flow/abstract.tcl $(BANK_SETTINGS) $(FLOW_COMMON)
	@mkdir -p $(BANK)/logs
	LIB_CORNER=$* OUT_DIR=$(BANK) SDC=$(BANK_SDC) SETTINGS=$(BANK_SETTINGS) ABSTRACT_SOURCE=$(BANK_VIEW_SOURCE) \
	  $(PNR_RUN) flow/abstract.tcl > $(BANK)/logs/views_$*.log 2>&1

$(BANK)/views/vcache_bank.lef: $(BANK)/views/vcache_bank_SS.lib

.PHONY: bank-views
bank-views: $(BANK_VIEWS)

# Top
TOP_NETLIST ?= $(TOP)/1_synth.v
TOP_SDC ?= constraints/vcache.sdc
TOP_SETTINGS := flow/vcache.tcl

$(TOP)/sums/2_floorplan.sum: $(TOP_NETLIST) $(BANK_VIEWS) $(TOP_SETTINGS) $(FLOW_COMMON) flow/floorplan_top.tcl \
    flow/floorplan_top.py flow/scan_swap.tcl flow/pdn_top.tcl FORCE
	$(content_sum)

$(TOP)/2_floorplan.odb: $(TOP)/sums/2_floorplan.sum
	@mkdir -p $(TOP)/logs $(TOP)/reports
	BANK_DIR=$(BANK) OUT_DIR=$(TOP) NETLIST=$(TOP_NETLIST) SETTINGS=$(TOP_SETTINGS) PYTHON=$(PYTHON) \
	  $(PNR_RUN) flow/floorplan_top.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(TOP)/sums/3_place.sum: $(TOP)/2_floorplan.odb $(TOP_SDC) $(TOP_SETTINGS) $(FLOW_COMMON) \
    flow/place.tcl flow/scan_stitch_top.tcl flow/scan_util.tcl $(PNR_REPORT_HOOK) FORCE
	$(content_sum)

$(TOP)/3_place.odb: $(TOP)/sums/3_place.sum
	@mkdir -p $(TOP)/logs $(TOP)/reports
	BANK_DIR=$(BANK) OUT_DIR=$(TOP) SDC=$(TOP_SDC) SETTINGS=$(TOP_SETTINGS) \
	  $(PNR_RUN) flow/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log; test $${PIPESTATUS[0]} -eq 0

$(TOP)/reports/3_place.png: $(TOP)/3_place.odb flow/image.tcl
	IMAGE_DEF=$(TOP)/3_place.def IMAGE_PNG=$@ IMAGE_WIDTH=1600 IMAGE_LEFS=$(BANK)/views/vcache_bank.lef \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(TOP)/logs/3_place_image.log 2>&1

top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb $(TOP)/reports/3_place.png

# Project checks on the placed designs
.PHONY: check-floorplan check-floorplan-faults
check-floorplan: $(BANK)/3_place.odb
	$(PYTHON) checks/floorplan_check.py bank --placed $(BANK)/3_place.def --floorplan $(BANK)/2_floorplan.def \
	  --settings $(BANK_SETTINGS)
	if [ -f $(TOP)/3_place.def ]; then \
	  $(PYTHON) checks/floorplan_check.py top --placed $(TOP)/3_place.def --settings $(TOP_SETTINGS) \
	    --lef $(BANK)/views/vcache_bank.lef --bank-placed $(BANK)/3_place.def; fi

check-floorplan-faults: $(BANK)/3_place.odb
	$(PYTHON) checks/floorplan_check_faults.py --work $(BUILD)/checks/faults --bank-floorplan $(BANK)/2_floorplan.def \
	  --bank-placed $(BANK)/3_place.def

# Continuous integration: function with coverage, the bank through placement, equivalence, early sign-off
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-function ci-bank ci-equiv ci-early
ci: ci-function ci-bank ci-equiv ci-early
	@echo "ci: all steps passed"

ci-function:
	$(SIGNOFF) run signoff/vcache.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_DIR)/vcache_function
	$(SIGNOFF) run signoff/vcache_bank.toml --only lock,design,coverage -j $(SIGNOFF_JOBS) --out $(CI_DIR)/vcache_bank_function

ci-bank: $(BANK)/3_place.odb
	$(MAKE) check-floorplan check-floorplan-faults TOP=$(CI_DIR)/no_top

ci-equiv: $(BANK)/3_place.odb
	$(MAKE) equiv-bank BANK_EQUIV_NETLIST=$(BANK)/3_place.v BANK_EQUIV_DIR=$(BANK)/equiv_place

ci-early: $(BANK)/3_place.odb $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/vcache_bank.toml --early $(BANK)/3_place.def -j $(SIGNOFF_JOBS) --out $(CI_DIR)/vcache_bank_early
	$(SIGNOFF) run signoff/vcache.toml --early $(TOP)/1_synth.v -j $(SIGNOFF_JOBS) --out $(CI_DIR)/vcache_early

# Small pictures for the README, drawn from the placed designs
runs/vcache_bank_place.png: $(BANK)/3_place.odb flow/image.tcl
	IMAGE_DEF=$(BANK)/3_place.def IMAGE_PNG=$@ IMAGE_WIDTH=600 IMAGE_LEFS= QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(BANK)/logs/readme_image.log 2>&1

runs/vcache_place.png: $(TOP)/3_place.odb flow/image.tcl
	IMAGE_DEF=$(TOP)/3_place.def IMAGE_PNG=$@ IMAGE_WIDTH=800 IMAGE_LEFS=$(BANK)/views/vcache_bank.lef \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(TOP)/logs/readme_image.log 2>&1

runs/vcache_final.png: $(TOP)/6_final.odb flow/image.tcl
	IMAGE_DEF=$(TOP)/6_final.def IMAGE_PNG=$@ IMAGE_WIDTH=800 IMAGE_LEFS=$(BANK)/views/vcache_bank.lef \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(TOP)/logs/readme_final_image.log 2>&1

.PHONY: pictures
pictures: runs/vcache_bank_place.png runs/vcache_place.png runs/vcache_final.png

# Layout stages after placement, for either level
# Arguments: level folder, stage, stage before, script, constraints, settings, further inputs.
STAGE_COMMON := flow/util.tcl flow/corners.tcl flow/checks.tcl

define layout_stage
$(1)/sums/$(2).sum: $(1)/$(3).odb $(5) $(6) $(STAGE_COMMON) $(4) $(7) FORCE
	$$(content_sum)

$(1)/$(2).odb: $(1)/sums/$(2).sum
	@mkdir -p $(1)/logs $(1)/reports
	BANK_DIR=$(BANK) OUT_DIR=$(1) INPUT_STAGE=$(3) SDC=$(5) SETTINGS=$(6) \
	  $$(PNR_RUN) $(4) 2>&1 | tee $(1)/logs/$(2).log; test $$$${PIPESTATUS[0]} -eq 0
endef

# The top repairs timing once more on its extracted routes before the final stage.
BANK_ROUTED := 5_2_route
TOP_ROUTED := 5_3_eco

$(foreach level,BANK TOP,\
  $(eval $(call layout_stage,$($(level)),4_cts,3_place,flow/cts.tcl,$($(level)_SDC),$($(level)_SETTINGS)))\
  $(eval $(call layout_stage,$($(level)),5_1_grt,4_cts,flow/global_route.tcl,$($(level)_SDC),$($(level)_SETTINGS)))\
  $(eval $(call layout_stage,$($(level)),5_2_route,5_1_grt,flow/route.tcl,$($(level)_SDC),$($(level)_SETTINGS),flow/reroute.tcl))\
  $(eval $(call layout_stage,$($(level)),6_final,$($(level)_ROUTED),flow/final.tcl,$($(level)_SDC),$($(level)_SETTINGS))))
$(eval $(call layout_stage,$(TOP),5_3_eco,5_2_route,flow/eco.tcl,$(TOP_SDC),$(TOP_SETTINGS),flow/reroute.tcl $(PNR_ECO_HOOK)))

$(BANK)/6_final.def $(BANK)/6_final.v $(BANK)/6_final.spef: $(BANK)/6_final.odb
$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb

.PHONY: bank-cts bank-grt bank-route top-cts top-grt top-route top-eco
bank-cts: $(BANK)/4_cts.odb
bank-grt: $(BANK)/5_1_grt.odb
bank-route: $(BANK)/5_2_route.odb
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb

# Stream the final layouts with the kit's cell layouts
# The SRAMs have none and stay black boxes; the top takes the partition's own stream.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BANK)/sums/6_final_gds.sum: $(BANK)/6_final.def flow/gds.py FORCE
	$(content_sum)

$(BANK)/6_final.gds: $(BANK)/sums/6_final_gds.sum
	$(KLAYOUT_PYTHON) flow/gds.py --def $(BANK)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*' --out $@ \
	  2>&1 | tee $(BANK)/logs/6_final_gds.log; test $${PIPESTATUS[0]} -eq 0

$(TOP)/sums/6_final_gds.sum: $(TOP)/6_final.def $(BANK)/6_final.gds $(BANK)/views/vcache_bank.lef flow/gds.py FORCE
	$(content_sum)

$(TOP)/6_final.gds: $(TOP)/sums/6_final_gds.sum
	$(KLAYOUT_PYTHON) flow/gds.py --def $(TOP)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(BANK)/views/vcache_bank.lef --gds $(CELL_GDS) $(BANK)/6_final.gds \
	  --allow-empty 'fakeram.*' --out $@ 2>&1 | tee $(TOP)/logs/6_final_gds.log; test $${PIPESTATUS[0]} -eq 0

.PHONY: bank-final top-final
bank-final: $(BANK)/6_final.odb $(BANK)/6_final.gds
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds

# Layout targets on the final layouts
TARGETS_DIR := $(BUILD)/checks/targets
BANK_LEF := $(BANK)/views/vcache_bank.lef

.PHONY: check-targets check-targets-bank check-targets-top check-targets-faults
check-targets: check-targets-bank check-targets-top

check-targets-bank: $(BANK)/6_final.def $(BANK)/2_floorplan.odb
	$(PYTHON) checks/targets.py bank --final $(BANK)/6_final.def --floorplan $(BANK)/2_floorplan.def \
	  --logs $(BANK)/logs --out $(TARGETS_DIR)/vcache_bank

check-targets-top: $(TOP)/6_final.def $(BANK)/6_final.def $(BANK_LEF)
	$(PYTHON) checks/targets.py top --final $(TOP)/6_final.def --bank-def $(BANK)/6_final.def \
	  --lef $(BANK_LEF) --logs $(TOP)/logs --out $(TARGETS_DIR)/vcache

check-targets-faults: $(BANK)/6_final.def $(BANK)/2_floorplan.odb $(BANK_LEF) $(TOP)/6_final.def
	$(PYTHON) checks/targets_faults.py --work $(TARGETS_DIR)/faults --bank-final $(BANK)/6_final.def \
	  --bank-floorplan $(BANK)/2_floorplan.def --bank-logs $(BANK)/logs --bank-lef $(BANK_LEF) \
	  --top $(TOP)/6_final.def --top-logs $(TOP)/logs --jobs 2

# Capture IR drop of both levels
# The bank is fed at its M6 supply pins and the top from its bumps on M9. The top is judged on
# its routed layout once there is one, and on the placement before that, as an estimate.
IR := $(BUILD)/ir
CAPTURE_IR_COMMON := flow/capture_ir.tcl flow/util.tcl flow/platform.tcl flow/checks.tcl
TOP_IR_SOURCE ?= $(if $(wildcard $(TOP)/6_final.odb),6_final,3_place)

$(IR)/bank/capture_ir.json: $(BANK)/6_final.odb $(BANK)/6_final.spef $(BANK_SDC) $(BANK_SETTINGS) $(CAPTURE_IR_COMMON)
	@mkdir -p $(IR)/bank
	@rm -f $@
	IR_DIR=$(IR)/bank FEED=pins LAYOUT=$(BANK)/6_final.odb SPEF=$(BANK)/6_final.spef \
	  SDC=$(BANK_SDC) SETTINGS=$(BANK_SETTINGS) \
	  $(PNR_RUN) flow/capture_ir.tcl 2>&1 | tee $(IR)/bank/capture_ir.log; test $${PIPESTATUS[0]} -eq 0

$(IR)/top/capture_ir.json: $(TOP)/$(TOP_IR_SOURCE).odb $(if $(filter 6_final,$(TOP_IR_SOURCE)),$(TOP)/6_final.spef) \
    $(IR)/bank/capture_ir.json $(TOP_SDC) $(TOP_SETTINGS) $(CAPTURE_IR_COMMON)
	@mkdir -p $(IR)/top
	@rm -f $@
	BANK_DIR=$(BANK) BANK_IR=$(IR)/bank/capture_ir.json IR_DIR=$(IR)/top FEED=bumps \
	  LAYOUT=$(TOP)/$(TOP_IR_SOURCE).odb SPEF=$(if $(filter 6_final,$(TOP_IR_SOURCE)),$(TOP)/6_final.spef) \
	  SDC=$(TOP_SDC) SETTINGS=$(TOP_SETTINGS) \
	  $(PNR_RUN) flow/capture_ir.tcl 2>&1 | tee $(IR)/top/capture_ir.log; test $${PIPESTATUS[0]} -eq 0

.PHONY: capture-ir capture-ir-bank capture-ir-top
capture-ir-bank: $(IR)/bank/capture_ir.json
capture-ir-top: $(IR)/top/capture_ir.json

capture-ir: $(IR)/bank/capture_ir.json $(IR)/top/capture_ir.json
	$(PYTHON) checks/capture_ir_sum.py --bank $(IR)/bank/capture_ir.json --top $(IR)/top/capture_ir.json

# Memory BIST and reset simulation from the top's pins
NETLIST_DESIGN ?= routed
FAULT_BANK ?= 5
FAULT_MACRO ?= data
NETLIST_RUN = DESIGN=$(NETLIST_DESIGN) NETLIST_SIM=$(NETLIST_SIM) FAULT_BANK=$(FAULT_BANK) \
  FAULT_MACRO=$(FAULT_MACRO) BUILD_DIR=$(BUILD)/bist tb/run_netlist.sh

# The runner checks its own inputs and fails on a missing netlist, so the rules name no files.
# Use NETLIST_DESIGN=placed for the placed top with the routed bank, or rtl for the RTL.
.PHONY: bist-sim bist-sim-fault reset-sim reset-sim-rtl netlist-sim-faults netlist-sim

bist-sim:
	$(NETLIST_RUN) bist bist-test-mode bist-refused

bist-sim-fault:
	$(NETLIST_RUN) bist-fault

reset-sim:
	$(NETLIST_RUN) reset

reset-sim-rtl:
	$(MAKE) reset-sim NETLIST_DESIGN=rtl

# Each bad input must be caught: a planted fault with none expected, a run that never asserts
# a reset, wrong reset values expected, and a start with the cache enabled in test mode
netlist-sim-faults:
	$(NETLIST_RUN) bad-expect bad-reset bad-reset-values bad-refused

netlist-sim: bist-sim bist-sim-fault reset-sim netlist-sim-faults

# Flat timing of the top and its banks, one session per corner
FLAT := $(BUILD)/flat
FLAT_CORNERS := SS FF
FLAT_TOP_NETLIST ?= $(TOP)/6_final.v
FLAT_TOP_SPEF ?= $(TOP)/6_final.spef
FLAT_BANK_NETLIST ?= $(BANK)/6_final.v
FLAT_BANK_SPEF ?= $(BANK)/6_final.spef

# Keep the sums, which make would otherwise delete as intermediate files and then run anew
.SECONDARY: $(foreach corner,$(FLAT_CORNERS),$(FLAT)/sums/flat_$(corner).sum)

$(FLAT)/sums/flat_%.sum: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF) \
    $(TOP_SDC) $(BANK_SDC) $(TOP_SETTINGS) flow/util.tcl flow/checks.tcl flow/flat_timing.tcl FORCE
	$(content_sum)

# The figures file is deleted at the start of a run and written at its end, misses included,
# so the summary below judges every corner again each time.
$(FLAT)/flat_%.json: $(FLAT)/sums/flat_%.sum
	@mkdir -p $(FLAT)/logs
	BANK_DIR=$(BANK) OUT_DIR=$(FLAT) LIB_CORNER=$* SDC=$(TOP_SDC) BANK_SDC=$(BANK_SDC) SETTINGS=$(TOP_SETTINGS) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  BANK_NETLIST=$(FLAT_BANK_NETLIST) BANK_SPEF=$(FLAT_BANK_SPEF) \
	  $(PNR_RUN) flow/flat_timing.tcl 2>&1 | tee $(FLAT)/logs/flat_$*.log; \
	  status=$${PIPESTATUS[0]}; test -f $@ || exit 1; test $$status -eq 0 || echo "flat: $* ended with $$status"

.PHONY: flat-timing
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(FLAT)/flat_$(corner).json)
	$(PYTHON) checks/flat_timing_sum.py --flat $(FLAT) --bank-reports $(BANK)/reports \
	  --corners $(FLAT_CORNERS) --out $(FLAT)/flat_timing.rst

# Scan shift simulation through every chain of the netlists
SCAN_DIR := $(BUILD)/scan
SCAN_FILES := checks/scan_shift.py tb/scan/scan_shift_tb.sv tb/scan/scan_cells.sv tools/scan_sim.sh \
  tb/models/asap7_cells.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv tb/vcache_tb_faults.sv

# tck is one of the scan clocks, so shift drives it with clk and hclk
SCAN_TOP_OPTIONS ?= --tck-with-shift

.PHONY: scan-sim-bank scan-sim-top scan-sim-top-place scan-sim-faults
scan-sim-bank: $(BANK)/6_final.v $(SCAN_FILES)
	$(PYTHON) checks/scan_shift.py bank --netlist $(BANK)/6_final.v --work $(SCAN_DIR)/bank

scan-sim-top-place: $(TOP)/3_place.odb $(BANK)/6_final.v $(SCAN_FILES)
	$(PYTHON) checks/scan_shift.py top --netlist $(TOP)/3_place.v --bank-netlist $(BANK)/6_final.v \
	  --work $(SCAN_DIR)/top_place $(SCAN_TOP_OPTIONS)

scan-sim-top: $(TOP)/6_final.v $(BANK)/6_final.v $(SCAN_FILES)
	$(PYTHON) checks/scan_shift.py top --netlist $(TOP)/6_final.v --bank-netlist $(BANK)/6_final.v \
	  --work $(SCAN_DIR)/top $(SCAN_TOP_OPTIONS)

scan-sim-faults: $(BANK)/6_final.v checks/scan_shift_faults.py $(SCAN_FILES)
	$(PYTHON) checks/scan_shift_faults.py --bank-netlist $(BANK)/6_final.v --work $(SCAN_DIR)/faults

# Hand-off views of both levels: GDS, LEF and Liberty of the partition, netlists,
# parasitics, and the constraints of each mode as the final layouts resolve them
HANDOFF := $(BUILD)/handoff
MODES := func shift capture bist

define handoff_level
$(HANDOFF)/$(2)/.done: $(1)/6_final.odb $(1)/6_final.gds $(3) $(4) flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)/$(2)
	for mode in $(MODES); do \
	  BANK_DIR=$(BANK) OUT_DIR=$(1) HANDOFF_DIR=$(HANDOFF)/$(2) SIGNOFF_MODE=$$$$mode SDC=$(3) SETTINGS=$(4) \
	    $$(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF)/$(2)/sdc_$$$$mode.log 2>&1 || exit 1; \
	done
	cp $(1)/6_final.gds $(HANDOFF)/$(2)/$(2).gds
	cp $(1)/6_final.v $(HANDOFF)/$(2)/$(2).v
	cp $(1)/6_final.spef $(HANDOFF)/$(2)/$(2).spef
	cp $(1)/6_final.def $(HANDOFF)/$(2)/$(2).def
	touch $$@
endef

$(eval $(call handoff_level,$(BANK),vcache_bank,$(BANK_SDC),$(BANK_SETTINGS)))
$(eval $(call handoff_level,$(TOP),vcache,$(TOP_SDC),$(TOP_SETTINGS)))

$(HANDOFF)/vcache_bank/.views: $(BANK_VIEWS) $(HANDOFF)/vcache_bank/.done
	cp $(BANK_VIEWS) $(HANDOFF)/vcache_bank/
	touch $@

.PHONY: handoff
handoff: $(HANDOFF)/vcache_bank/.done $(HANDOFF)/vcache_bank/.views $(HANDOFF)/vcache/.done

# Supply bumps of the top, as feed points for the sign-off drop analysis
signoff/vcache_bumps.toml: $(TOP)/2_floorplan.def flow/bumps.py
	$(PYTHON) flow/bumps.py --def $(TOP)/2_floorplan.def --out $@

# Sign-off: every level from its sources to GDS, then the command on each, partition first
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: signoff signoff-bank signoff-top project-checks
signoff: signoff-bank signoff-top project-checks

# The project's own checks of what the command does not measure
project-checks: check-targets capture-ir flat-timing netlist-sim scan-sim-bank scan-sim-top bench-seeds

# Random runs of the testbench on seeds other than the sign-off command's
BENCH_SEEDS ?= 2 3 4 5
BENCH_RANDOM_RUNS ?= workload eviction exhaustion conflicts backpressure axi_error registers invalidate draws resets bist

.PHONY: bench-seeds
bench-seeds:
	BUILD_DIR=$(BUILD)/tb/seeds SEEDS="$(BENCH_SEEDS)" tb/run.sh $(BENCH_RANDOM_RUNS)

signoff-bank: $(BANK)/6_final.odb $(BANK)/6_final.gds $(BANK_VIEWS)
	$(SIGNOFF) run signoff/vcache_bank.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/vcache_bank

signoff-top: signoff-bank $(TOP)/6_final.odb $(TOP)/6_final.gds signoff/vcache_bumps.toml
	$(SIGNOFF) run signoff/vcache.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/vcache
