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
# in a session that holds its corner alone, from the routed partition, so that a clean
# build of the top always sees the same views (set BANK_VIEW_SOURCE=3_place for an early look)
BANK_VIEW_SOURCE ?= 6_final
BANK_CORNERS := SS FF TT
BANK_VIEWS := $(BANK)/views/vcache_bank.lef $(foreach corner,$(BANK_CORNERS),$(BANK)/views/vcache_bank_$(corner).lib)

$(BANK)/sums/views.sum: $(BANK)/$(BANK_VIEW_SOURCE).odb $(BANK_SDC) flow/abstract.tcl $(BANK_SETTINGS) $(FLOW_COMMON) FORCE
	$(content_sum)

$(BANK)/views/vcache_bank_%.lib: $(BANK)/sums/views.sum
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

# The floorplan stage writes its DEF beside the database
$(TOP)/2_floorplan.def: $(TOP)/2_floorplan.odb
	@test -f $@

top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb $(TOP)/reports/3_place.png

# Project checks on the placed designs
.PHONY: check-floorplan check-floorplan-bank check-floorplan-faults
check-floorplan: check-floorplan-bank
	if [ -f $(TOP)/3_place.def ]; then \
	  $(PYTHON) checks/floorplan_check.py top --placed $(TOP)/3_place.def --settings $(TOP_SETTINGS) \
	    --lef $(BANK)/views/vcache_bank.lef --bank-placed $(BANK)/3_place.def; fi

check-floorplan-bank: $(BANK)/3_place.odb
	$(PYTHON) checks/floorplan_check.py bank --placed $(BANK)/3_place.def --floorplan $(BANK)/2_floorplan.def \
	  --settings $(BANK_SETTINGS)

check-floorplan-faults: $(BANK)/3_place.odb
	$(PYTHON) checks/floorplan_check_faults.py --work $(BUILD)/checks/faults --bank-floorplan $(BANK)/2_floorplan.def \
	  --bank-placed $(BANK)/3_place.def

# Continuous integration: function with coverage, the bank through placement, equivalence, early sign-off
# The steps share nothing but the bank's placement, so make runs them side by side. The top's
# function run takes longest by far, so the other runs are started at a lower priority and
# fill the cores that it leaves idle. Each line of a run is labelled with its step.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
CI_DIR := $(BUILD)/ci
CI_STEPS ?= 6
CI_SIDE_JOBS ?= 4
CI_SIDE := nice -n 10
ci_label = 2>&1 | sed -u 's/^/$(1): /'; test $${PIPESTATUS[0]} -eq 0

.PHONY: ci ci-function ci-function-top ci-function-bank ci-bank ci-equiv ci-early ci-early-bank ci-early-top
ci:
	$(MAKE) -j $(CI_STEPS) ci-function ci-bank ci-equiv ci-early
	@echo "ci: all steps passed"

ci-function: ci-function-top ci-function-bank

ci-function-top:
	$(SIGNOFF) run signoff/vcache.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(CI_DIR)/vcache_function $(call ci_label,function)

ci-function-bank:
	$(CI_SIDE) $(SIGNOFF) run signoff/vcache_bank.toml --only lock,design,coverage -j $(CI_SIDE_JOBS) \
	  --out $(CI_DIR)/vcache_bank_function $(call ci_label,bank function)

ci-bank: check-floorplan-bank check-floorplan-faults

ci-equiv: $(BANK)/3_place.odb
	$(MAKE) equiv-bank BANK_EQUIV_NETLIST=$(BANK)/3_place.v BANK_EQUIV_DIR=$(BANK)/equiv_place

ci-early: ci-early-bank ci-early-top

ci-early-bank: $(BANK)/3_place.odb
	$(CI_SIDE) $(SIGNOFF) run signoff/vcache_bank.toml --early $(BANK)/3_place.def -j $(CI_SIDE_JOBS) \
	  --out $(CI_DIR)/vcache_bank_early $(call ci_label,bank early)

ci-early-top: $(TOP)/1_synth.v
	$(CI_SIDE) $(SIGNOFF) run signoff/vcache.toml --early $(TOP)/1_synth.v -j $(CI_SIDE_JOBS) \
	  --out $(CI_DIR)/vcache_early $(call ci_label,top early)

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

runs/vcache_congestion.png: $(TOP)/5_1_grt.odb flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py --def $(TOP)/3_place.def --report $(TOP)/reports/5_1_congestion.rpt \
	  --bank-lef $(BANK)/views/vcache_bank.lef --out $@

.PHONY: pictures
pictures: runs/vcache_bank_place.png runs/vcache_place.png runs/vcache_final.png runs/vcache_congestion.png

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
# its routed layout. TOP_IR_SOURCE=3_place gives an estimate from the placement.
IR := $(BUILD)/ir
CAPTURE_IR_COMMON := flow/capture_ir.tcl flow/util.tcl flow/platform.tcl flow/checks.tcl
TOP_IR_SOURCE ?= 6_final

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

# Use NETLIST_DESIGN=placed for the placed top with the routed bank, or rtl for the RTL. The runner
# also checks its own inputs and fails on a missing netlist.
NETLIST_FILES_routed := $(TOP)/6_final.v $(BANK)/6_final.v
NETLIST_FILES_placed := $(TOP)/3_place.odb $(BANK)/6_final.v
NETLIST_FILES_rtl :=
.PHONY: bist-sim bist-sim-fault reset-sim reset-sim-rtl netlist-sim-faults netlist-sim

bist-sim bist-sim-fault reset-sim netlist-sim-faults: $(NETLIST_FILES_$(NETLIST_DESIGN))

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
# The core ports are timed from the reference register that the port clock report names.
FLAT := $(BUILD)/flat
PORT_CLOCK := $(BUILD)/port_clock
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
$(FLAT)/flat_%.json: $(FLAT)/sums/flat_%.sum $(PORT_CLOCK)/func_%.log
	@mkdir -p $(FLAT)/logs
	CLK_REFERENCE_PIN="$$(sed -n 's/^port_clock: func $* clk reference pin //p' $(PORT_CLOCK)/func_$*.log)" \
	BANK_DIR=$(BANK) OUT_DIR=$(FLAT) LIB_CORNER=$* SDC=$(TOP_SDC) BANK_SDC=$(BANK_SDC) SETTINGS=$(TOP_SETTINGS) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  BANK_NETLIST=$(FLAT_BANK_NETLIST) BANK_SPEF=$(FLAT_BANK_SPEF) \
	  $(PNR_RUN) flow/flat_timing.tcl 2>&1 | tee $(FLAT)/logs/flat_$*.log; \
	  status=$${PIPESTATUS[0]}; test -f $@ || exit 1; test $$status -eq 0 || echo "flat: $* ended with $$status"

.PHONY: flat-timing
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(FLAT)/flat_$(corner).json)
	$(PYTHON) checks/flat_timing_sum.py --flat $(FLAT) --bank-reports $(BANK)/reports \
	  --corners $(FLAT_CORNERS) --out $(FLAT)/flat_timing.rst

# Clock arrival at the top's port registers, one session a corner
PORT_CLOCK_CORNERS := SS TT FF

$(PORT_CLOCK)/func_%.log: $(TOP)/6_final.def $(TOP)/6_final.spef $(BANK_VIEWS) $(TOP_SDC) $(TOP_SETTINGS) flow/port_clock.tcl
	@mkdir -p $(PORT_CLOCK)
	BANK_DIR=$(BANK) OUT_DIR=$(TOP) SDC=$(TOP_SDC) SETTINGS=$(TOP_SETTINGS) SIGNOFF_MODE=func LIB_CORNER=$* \
	  $(PNR_RUN) flow/port_clock.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	mv $@.new $@

.PHONY: port-clock
port-clock: $(foreach corner,$(PORT_CLOCK_CORNERS),$(PORT_CLOCK)/func_$(corner).log)
	grep -h '^port_clock: func .* reference' $^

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

scan-sim-faults: $(BANK)/6_final.v $(TOP)/6_final.v checks/scan_shift_faults.py $(SCAN_FILES)
	$(PYTHON) checks/scan_shift_faults.py --bank-netlist $(BANK)/6_final.v --top-netlist $(TOP)/6_final.v \
	  --work $(SCAN_DIR)/faults

# Load, one capture pulse and unload on the routed netlists, compared with the placed ones
CAPTURE_FILES := checks/scan_capture.py tb/scan/scan_capture_tb.sv tb/scan/sram_blackbox.sv $(SCAN_FILES)
CAPTURE_PATTERNS ?= 6

.PHONY: scan-capture-bank scan-capture-top scan-capture-faults scan-order
scan-capture-bank: $(BANK)/6_final.v $(BANK)/3_place.odb $(CAPTURE_FILES)
	$(PYTHON) checks/scan_capture.py bank --netlist $(BANK)/6_final.v --reference-netlist $(BANK)/3_place.v \
	  --patterns $(CAPTURE_PATTERNS) --work $(SCAN_DIR)/capture_bank

scan-capture-top: $(TOP)/6_final.v $(BANK)/6_final.v $(TOP)/3_place.odb $(BANK)/3_place.odb $(CAPTURE_FILES)
	$(PYTHON) checks/scan_capture.py top --netlist $(TOP)/6_final.v --bank-netlist $(BANK)/6_final.v \
	  --reference-netlist $(TOP)/3_place.v --reference-bank-netlist $(BANK)/3_place.v \
	  --patterns $(CAPTURE_PATTERNS) --work $(SCAN_DIR)/capture_top

# A flipped expected bit and a changed cell must each fail the comparison
scan-capture-faults: scan-capture-top checks/scan_capture_faults.py
	$(PYTHON) checks/scan_capture_faults.py --netlist $(TOP)/6_final.v --bank-netlist $(BANK)/6_final.v \
	  --reference-netlist $(TOP)/3_place.v --reference-bank-netlist $(BANK)/3_place.v \
	  --patterns $(CAPTURE_PATTERNS) --results $(SCAN_DIR)/capture_top --work $(SCAN_DIR)/capture_faults

# Chain order of the final top for the test guide
doc/scan_chains.csv: $(TOP)/6_final.v $(BANK)/6_final.v checks/scan_order.py checks/scan_shift.py
	$(PYTHON) checks/scan_order.py --netlist $(TOP)/6_final.v --bank-netlist $(BANK)/6_final.v --out $@

scan-order: doc/scan_chains.csv

# Hand-off views of both levels: GDS, DEF, netlists with and without the physical cells, LEF,
# Liberty and parasitics at each corner, and the constraints of each mode as the final layouts resolve them
HANDOFF := $(BUILD)/handoff
MODES := func shift capture bist
HANDOFF_CORNERS := SS TT FF

# Top timing views, written as the bank's are, one session a corner
TOP_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/views/vcache_$(corner).lib)

$(TOP)/views/vcache_%.lib: $(TOP)/6_final.odb $(TOP_SDC) flow/abstract.tcl $(TOP_SETTINGS) $(FLOW_COMMON) $(BANK_VIEWS)
	@mkdir -p $(TOP)/logs
	LIB_CORNER=$* BANK_DIR=$(BANK) OUT_DIR=$(TOP) SDC=$(TOP_SDC) SETTINGS=$(TOP_SETTINGS) ABSTRACT_SOURCE=6_final \
	  $(PNR_RUN) flow/abstract.tcl > $(TOP)/logs/views_$*.log 2>&1

# One level's views; arguments: level folder, design, constraints, settings, timing views, bumps
define handoff_level
$(HANDOFF)/$(2)/.done: $(1)/6_final.odb $(1)/6_final.def $(1)/6_final.gds $(1)/6_final.spef $(3) $(4) $(5) $(6) \
    $(FLOW_COMMON) flow/corners.tcl flow/handoff_sdc.tcl flow/handoff_layout.tcl
	@rm -rf $(HANDOFF)/$(2)
	@mkdir -p $(HANDOFF)/$(2) $(HANDOFF)/logs
	for mode in $(MODES); do \
	  BANK_DIR=$(BANK) OUT_DIR=$(1) HANDOFF_DIR=$(HANDOFF)/$(2) SIGNOFF_MODE=$$$$mode SDC=$(3) SETTINGS=$(4) \
	    $$(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF)/logs/$(2)_sdc_$$$$mode.log 2>&1 || exit 1; \
	done
	$(if $(6),BUMPS=$(6)) BANK_DIR=$(BANK) OUT_DIR=$(1) HANDOFF_DIR=$(HANDOFF)/$(2) SETTINGS=$(4) \
	  $$(PNR_RUN) flow/handoff_layout.tcl > $(HANDOFF)/logs/$(2)_layout.log 2>&1
	$(if $(6),,cp $(1)/views/$(2).lef $(HANDOFF)/$(2)/)
	cp $(1)/6_final.gds $(HANDOFF)/$(2)/$(2).gds
	cp $(1)/6_final.def $(HANDOFF)/$(2)/$(2).def
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(1)/views/$(2)_$$$$corner.lib $(HANDOFF)/$(2)/$(2)_$$$$corner.lib || exit 1; \
	  cp $(1)/6_final.spef $(HANDOFF)/$(2)/$(2)_$$$$corner.spef || exit 1; \
	done
	test -s $(HANDOFF)/$(2)/$(2).lef
	{ echo "commit $$$$(git rev-parse HEAD)"; echo "describe $$$$(git describe --always --dirty)"; \
	  echo "changed $$$$(git status --porcelain --untracked-files=no | wc -l)"; \
	  echo "built $$$$(date -u +%Y-%m-%dT%H:%M:%SZ)"; } > $$@
endef

# The bank hands off the abstract that the top was built on. The top writes its own, with the notch
# obstructed and its supply pins at the bumps.
$(eval $(call handoff_level,$(BANK),vcache_bank,$(BANK_SDC),$(BANK_SETTINGS),$(BANK_VIEWS),))
$(eval $(call handoff_level,$(TOP),vcache,$(TOP_SDC),$(TOP_SETTINGS),$(TOP_VIEWS),signoff/vcache_bumps.toml))

$(HANDOFF)/MANIFEST.txt: $(HANDOFF)/vcache_bank/.done $(HANDOFF)/vcache/.done flow/handoff_manifest.py runs/layouts.csv
	$(PYTHON) flow/handoff_manifest.py --handoff $(HANDOFF) --levels vcache_bank vcache --layouts runs/layouts.csv \
	  --out $@

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.txt

# Check the views as a user reads them: each corner's model under the hand-off constraints against
# the level's own netlist, SPEF and constraints, and the abstracts against the layouts and bumps
HANDOFF_CHECK := $(BUILD)/checks/handoff
HANDOFF_LEVELS := vcache_bank vcache
HANDOFF_CHECK_ARGS = --handoff $(HANDOFF) --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  --bumps signoff/vcache_bumps.toml --bump-level vcache

# Time one level at one corner on both sides; arguments: level, corner, folder, model's corner
define handoff_check_sessions
	@echo "handoff-check: $(1) at $(2), model of $(4)"
	DESIGN=$(1) HANDOFF_DIR=$(HANDOFF) CHECK_DIR=$(3) LIB_CORNER=$(2) CHECK_SIDE=block \
	  $(PNR_RUN) flow/handoff_check.tcl > $(3)/logs/$(1)_$(2)_block.log 2>&1
	DESIGN=$(1) HANDOFF_DIR=$(HANDOFF) CHECK_DIR=$(3) LIB_CORNER=$(2) CHECK_SIDE=model \
	  MODEL_LIB=$(HANDOFF)/$(1)/$(1)_$(4).lib $(PNR_RUN) flow/handoff_check.tcl > $(3)/logs/$(1)_$(2)_model.log 2>&1

endef

.PHONY: handoff-check handoff-check-faults
handoff-check: $(HANDOFF)/MANIFEST.txt flow/handoff_check.tcl checks/handoff_views.py
	@rm -rf $(HANDOFF_CHECK)/views
	@mkdir -p $(HANDOFF_CHECK)/views/logs
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_check_sessions,$(level),$(corner),$(HANDOFF_CHECK)/views,$(corner))))
	$(PYTHON) checks/handoff_views.py $(HANDOFF_CHECK_ARGS) --work $(HANDOFF_CHECK)/views --levels $(HANDOFF_LEVELS) \
	  --corners $(HANDOFF_CORNERS) --final-logs $(BANK)/logs/6_final.log $(TOP)/logs/6_final.log --partition vcache_bank \
	  --out $(HANDOFF_CHECK)/views/handoff_check.txt

# The check must refuse a view from the wrong corner: the bank's slow model timed at FF
handoff-check-faults: $(HANDOFF)/MANIFEST.txt flow/handoff_check.tcl checks/handoff_views.py
	@rm -rf $(HANDOFF_CHECK)/faults
	@mkdir -p $(HANDOFF_CHECK)/faults/logs
	$(call handoff_check_sessions,vcache_bank,SS,$(HANDOFF_CHECK)/faults,SS)
	$(call handoff_check_sessions,vcache_bank,FF,$(HANDOFF_CHECK)/faults,SS)
	if $(PYTHON) checks/handoff_views.py $(HANDOFF_CHECK_ARGS) --work $(HANDOFF_CHECK)/faults --levels vcache_bank \
	    --corners SS FF --final-logs $(BANK)/logs/6_final.log --out $(HANDOFF_CHECK)/faults/handoff_check.txt; then \
	  echo "handoff-check-faults: the slow model passed at FF"; exit 1; fi
	grep -q "^FAIL vcache_bank FF" $(HANDOFF_CHECK)/faults/handoff_check.txt || \
	  { echo "handoff-check-faults: the check failed, but not on the FF timing"; exit 1; }
	@echo "handoff-check-faults: the slow model at FF was refused"

# Supply bumps of the top, as feed points for the sign-off drop analysis
signoff/vcache_bumps.toml: $(TOP)/2_floorplan.def flow/bumps.py
	$(PYTHON) flow/bumps.py --def $(TOP)/2_floorplan.def --out $@

# Sign-off: every level from its sources to GDS, then the command on each, partition first
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: signoff signoff-bank signoff-top project-checks
signoff: signoff-bank signoff-top project-checks

# The project's own checks of what the command does not measure
project-checks: check-targets capture-ir flat-timing netlist-sim scan-sim-bank scan-sim-top scan-capture-bank \
  scan-capture-top bench-seeds

# Random runs of the testbench on seeds other than the sign-off command's
BENCH_SEEDS ?= 2 3 4 5
BENCH_RANDOM_RUNS ?= workload eviction exhaustion conflicts backpressure axi_error registers invalidate draws resets bist

.PHONY: bench-seeds
bench-seeds:
	BUILD_DIR=$(BUILD)/tb/seeds SEEDS="$(BENCH_SEEDS)" tb/run.sh $(BENCH_RANDOM_RUNS)

signoff-bank: $(BANK)/6_final.odb $(BANK)/6_final.gds $(BANK_VIEWS)
	$(SIGNOFF) run signoff/vcache_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/vcache_bank

signoff-top: signoff-bank $(TOP)/6_final.odb $(TOP)/6_final.gds signoff/vcache_bumps.toml
	$(SIGNOFF) run signoff/vcache.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/vcache
