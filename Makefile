THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build
export THREADS PLATFORM_DIR BUILD_DIR

# THREADS sets simulations and proofs. Synthesis and the layout run at the
# fixed count of the flow's settings, at which the layout repeats exactly.
LAYOUT_THREADS := $(shell sed -n 's/^set thread_count \([0-9][0-9]*\)$$/\1/p' flow/settings.tcl)
ifeq ($(LAYOUT_THREADS),)
$(error flow/settings.tcl sets no thread count)
endif

include tools/tools.mk
include tools/gate_sim.mk

CONFIG = signoff/unakite_lsc.toml
RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/macros.sdc
SIM_LIBRARIES = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v) $(wildcard tb/models/*.v)

STAMPS = $(BUILD_DIR)/stamps
SYNTH = $(BUILD_DIR)/synth
PNR = $(BUILD_DIR)/pnr

# Sign-off groups that CI runs on every landing, and on the ECO revision
CI_GROUPS ?= lock,design,bench,coverage,mutants
ECO_CI_GROUPS ?= design,bench

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan_swap global_place scan_stitch detail_place global_route \
        cts route repair final views model unit bench xcheck ci signoff base-signoff early equivalence \
        check-floorplan check-stage-reports check-selftest check-tools bumps picture clean FORCE \
        check-vt-mix check-utilization check-clock-gating check-clock-tree scan-shift ring-gate \
        xcheck-netlist own-checks grid-estimate eco-sources eco-bench eco eco-views eco-equivalence \
        eco-own-checks eco-signoff trace-compare eco-trace-compare trace-compare-fault \
        eco-trace-compare-fault trace-compare-verilator eco-trace-compare-verilator trace-compare-before \
        views-readback eco-views-readback views-readback-selftest \
        pick-loop-path eco-pick-loop-path corner-scale macro-paths eco-macro-paths clock-pairs eco-clock-pairs \
        eco-equivalence-selftest eco-check-selftest eco-equivalence-synthesis eco-equivalence-layout \
        eco-equivalence-rtl eco-equivalence-layout-case eco-equivalence-chain-selftest

all: global_route

# CONTENT STAMPS
# A stamp holds a hash of a step's inputs and is rewritten only when the hash
# changes. Steps depend on stamps, so they rerun when the content of an input
# changes and never for a date alone.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# SYNTHESIS
$(STAMPS)/synth.sha: $(RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC_FILES) FORCE
	$(stamp)

$(SYNTH)/unakite_lsc.v: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH)
	$(call synthesize,$(RTL_FILES),$(SYNTH)/synth.log) || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@cat $(SYNTH)/cells_by_unit.txt

$(SYNTH)/choices.txt: $(SYNTH)/unakite_lsc.v ;

synth: $(SYNTH)/unakite_lsc.v

# PHYSICAL STAGES
# Each stage is one script, run from the repository root. It reads IN_DB and
# writes OUT_DB, with a DEF and a netlist of the same name beside it. Its
# stamp also covers the files that every stage may source.
FLOW_SHARED = flow/settings.tcl $(wildcard flow/closure.tcl tools/hooks/*.tcl)

define physical_stage
$(STAMPS)/$(1).sha: $(2) flow/$(1).tcl $(FLOW_SHARED) $(SDC_FILES) $(4) FORCE
	$$(stamp)

$(PNR)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(PNR)/logs $(PNR)/reports
	IN_DB=$(2) OUT_DB=$$@ $$(call place_and_route,flow/$(1).tcl,$(PNR)/logs/$(1).log) \
	  || { tail -30 $(PNR)/logs/$(1).log; exit 1; }

$(3): $(PNR)/$(1).odb
endef

$(eval $(call physical_stage,1_floorplan,$(SYNTH)/unakite_lsc.v,floorplan))
$(eval $(call physical_stage,2_scan_swap,$(PNR)/1_floorplan.odb,scan_swap))
$(eval $(call physical_stage,3_global_place,$(PNR)/2_scan_swap.odb,global_place))
$(eval $(call physical_stage,4_scan_stitch,$(PNR)/3_global_place.odb,scan_stitch))
$(eval $(call physical_stage,5_detail_place,$(PNR)/4_scan_stitch.odb,detail_place))
$(eval $(call physical_stage,6_global_route,$(PNR)/5_detail_place.odb,global_route))
$(eval $(call physical_stage,7_cts,$(PNR)/6_global_route.odb,cts,flow/clock_trim.tcl))
$(eval $(call physical_stage,8_route,$(PNR)/7_cts.odb,route))
$(eval $(call physical_stage,8_repair,$(PNR)/8_route.odb,repair,flow/clock_trim.tcl))
$(eval $(call physical_stage,9_final,$(PNR)/8_repair.odb,final,scripts/check_final.tcl scripts/clock_arrivals.tcl))

# GDS AND PICTURE
# The GDS merge and the picture are KLayout scripts on the DEF.
$(STAMPS)/9_final_gds.sha: $(PNR)/9_final.odb flow/gds.py FORCE
	$(stamp)

$(PNR)/9_final.gds: $(STAMPS)/9_final_gds.sha
	GDS_DIR=$(PNR)/gds IN_DEF=$(PNR)/9_final.def OUT_GDS=$@ klayout -zz -r flow/gds.py \
	  > $(PNR)/logs/gds.log 2>&1 || { tail -20 $(PNR)/logs/gds.log; exit 1; }

$(PNR)/9_final.png: $(PNR)/9_final.odb flow/route_image.py
	IN_DEF=$(PNR)/9_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r flow/route_image.py > $(PNR)/logs/image.log 2>&1 || { tail -20 $(PNR)/logs/image.log; exit 1; }

# The same layout without the supply nets, horizontal layers beside vertical
$(PNR)/9_final_signals.png: $(PNR)/9_final.odb flow/route_image.py
	IN_DEF=$(PNR)/9_final.def IMAGE=$@ SIGNALS=1 QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r flow/route_image.py > $(PNR)/logs/image_signals.log 2>&1 \
	  || { tail -20 $(PNR)/logs/image_signals.log; exit 1; }

final: $(PNR)/9_final.gds $(PNR)/9_final.png $(PNR)/9_final_signals.png

PICTURE_DEF ?= $(PNR)/9_final.def

picture:
	@mkdir -p $(BUILD_DIR)/pictures
	IN_DEF=$(PICTURE_DEF) IMAGE=$(BUILD_DIR)/pictures/layout.png QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r flow/layout_image.py

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC, one session a
# corner so that no corner's timing leaks into another's view.
views: $(PNR)/9_final.odb $(PNR)/9_final.gds
	@mkdir -p $(BUILD_DIR)/views $(PNR)/logs
	for corner in slow typical fast; do \
	  CORNER=$$corner IN_DB=$(PNR)/9_final.odb OUT_DB=$(BUILD_DIR)/views/unakite_lsc \
	    $(call place_and_route,flow/views.tcl,$(PNR)/logs/views_$$corner.log) || exit 1; \
	done
	CORNER=typical MODE=shift IN_DB=$(PNR)/9_final.odb OUT_DB=$(BUILD_DIR)/views/unakite_lsc \
	  $(call place_and_route,flow/views.tcl,$(PNR)/logs/views_shift.log)
	cp $(PNR)/9_final.gds $(BUILD_DIR)/views/unakite_lsc.gds

# READ-BACK OF THE VIEWS
# Each view is read in a fresh session of a reader other than the router
# that wrote it, as the chip's flow reads it: the LEF with the kit's
# technology LEF in OpenROAD, each Liberty view alone in OpenSTA, the netlist
# with each SPEF and SDC in OpenSTA, and the GDS in KLayout. Nothing is
# rebuilt first, so READBACK_VIEWS can name any folder of views.
READBACK_VIEWS ?= $(BUILD_DIR)/views
READBACK_DIR ?= $(BUILD_DIR)/readback/views

views-readback:
	python3 scripts/views_readback.py --views $(READBACK_VIEWS) --platform $(PLATFORM_DIR) \
	  --work $(READBACK_DIR) --jobs $(THREADS)

# The bad views are the good ones with a truncated slow Liberty view and a
# LEF without subchannel 1's read data pins.
READBACK_CASE = $(BUILD_DIR)/readback/case

views-readback-selftest:
	rm -rf $(READBACK_CASE) && mkdir -p $(READBACK_CASE)/views
	for file in $(abspath $(READBACK_VIEWS))/unakite_lsc*; do ln -s $$file $(READBACK_CASE)/views/; done
	rm $(READBACK_CASE)/views/unakite_lsc.lef $(READBACK_CASE)/views/unakite_lsc_slow.lib
	sed -f tests/cases/views/lef_without_pins.sed $(READBACK_VIEWS)/unakite_lsc.lef > $(READBACK_CASE)/views/unakite_lsc.lef
	sed -f tests/cases/views/liberty_truncated.sed $(READBACK_VIEWS)/unakite_lsc_slow.lib \
	  > $(READBACK_CASE)/views/unakite_lsc_slow.lib
	python3 scripts/views_readback.py --views $(READBACK_CASE)/views --platform $(PLATFORM_DIR) \
	  --work $(READBACK_CASE)/readback --jobs $(THREADS) > $(READBACK_CASE)/readback.log; test $$? -eq 1
	grep "^FAIL" $(READBACK_CASE)/readback.log
	grep -q "^FAIL liberty_slow: log line .*syntax error" $(READBACK_CASE)/readback.log
	grep -q "^FAIL liberty_slow: the session did not reach its end" $(READBACK_CASE)/readback.log
	grep -q "^FAIL liberty_typical: 320 Liberty ports are not LEF pins: dfi1_rddata\[0\]" $(READBACK_CASE)/readback.log
	grep -q "^FAIL netlist_slow_func: 320 netlist ports are not LEF pins" $(READBACK_CASE)/readback.log
	grep -q "^READBACK FAIL" $(READBACK_CASE)/readback.log
	@echo "the read-back failed on the bad views"

# The feed points of the bump array follow the outline, the completion pairs
# and the M9 straps.
bumps: $(PNR)/1_floorplan.odb
	python3 scripts/power_sources.py --settings flow/settings.tcl --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  $(PNR)/1_floorplan.def signoff/unakite_lsc.bumps.toml

# CHECKS ON THE LAYOUT
# CI takes the flow through global placement and the scan stitch that
# follows it, and checks the stitched database: with the chains open, every
# scan input would be an unconstrained endpoint and an undriven pin.
CI_STAGES = 1_floorplan 2_scan_swap 3_global_place 4_scan_stitch
CI_STAGE = 4_scan_stitch
CI_DB = $(PNR)/$(CI_STAGE).odb

# The placed design is read once for each mode, and its logs and reports are
# then held to the faults that CI must stop on.
MACRO_COUNT = 10
STAGE_CHECK_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef fakeregfile_64x64.lef fakeram7_256x32.lef)

check-stage-reports: $(CI_DB)
	for mode in func shift; do \
	  MODE=$$mode IN_DB=$(CI_DB) \
	    $(call place_and_route,scripts/stage_checks.tcl,$(PNR)/logs/checks_$(CI_STAGE)_$$mode.log) || true; \
	done
	python3 scripts/check_stage_reports.py --pnr $(PNR) --macros $(MACRO_COUNT) \
	  --checked $(CI_STAGE) $(addprefix --lef ,$(STAGE_CHECK_LEFS)) $(CI_STAGES)

check-floorplan: $(CI_DB)
	python3 scripts/check_floorplan.py $(PNR)/$(CI_STAGE).def

equivalence: $(CI_DB) $(SYNTH)/unakite_lsc.v
	$(call prove_equal,$(PNR)/$(CI_STAGE).v,$(SYNTH),$(BUILD_DIR)/equivalence)

early: $(CI_DB)
	signoff run $(CONFIG) --early $(PNR)/$(CI_STAGE).def

# SIMULATION
unit:
	@mkdir -p $(BUILD_DIR)/unit
	@failed=0; passed=0; \
	for list in tests/unit/*.f; do \
	  name=$$(basename $$list .f); \
	  if $(call simulate,$$list,$(BUILD_DIR)/unit/$$name.log); then \
	    echo "PASS $$name"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name (log in $(BUILD_DIR)/unit/$$name.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

bench:
	$(call run_bench,$(BUILD_DIR)/bench)

# No control output may be unknown after reset, in four-state simulation.
XCHECK = $(BUILD_DIR)/xcheck

xcheck:
	@mkdir -p $(XCHECK)
	printf '%s\n' $(RTL_FILES) tests/xcheck/tb_xcheck.sv > $(XCHECK)/good.f
	$(call simulate,$(XCHECK)/good.f,$(XCHECK)/good.log) || { tail -20 $(XCHECK)/good.log; exit 1; }
	@tail -1 $(XCHECK)/good.log

# OWN SIGN-OFF CHECKS
# Targets of the specification that the sign-off command does not measure.
# They read the final layout unless another netlist, DEF or report is given
# on the command line.
CHECKS = $(BUILD_DIR)/checks
FINAL_NETLIST ?= $(PNR)/9_final.v
FINAL_DEF ?= $(PNR)/9_final.def
CHAIN_REPORT ?= $(PNR)/reports/4_scan_chains.rpt
CLOCK_ARRIVALS ?= $(PNR)/reports/9_final_clock_arrivals.txt
MACRO_MASTERS = fakeregfile_64x64 fakeram7_256x32
CHECK_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef $(addsuffix .lef,$(MACRO_MASTERS)))

SLVT_LIMIT_PERCENT = 28
UTILIZATION_MIN_PERCENT = 45
UTILIZATION_MAX_PERCENT = 55

# A tree balanced to 30 ps over every register keeps the port registers
# within sign-off's window around their mean arrival.
CLOCK_SKEW_PS = 30

$(PNR)/%.v $(PNR)/%.def: $(PNR)/%.odb ;
$(PNR)/reports/4_scan_chains.rpt: $(PNR)/4_scan_stitch.odb ;
$(PNR)/reports/9_final_clock_arrivals.txt: $(PNR)/9_final.odb ;

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so their models are the RVT ones renamed.
SIM_CELLS = $(BUILD_DIR)/sim/asap7_cells.v
NETLIST_SIM_LIBRARIES = $(SIM_CELLS) $(wildcard tb/models/*.v)

$(SIM_CELLS):
	@mkdir -p $(dir $@)
	for flavour in R L SL; do \
	  sed -E "s/^module ([A-Za-z0-9_]+)_ASAP7_75t_R\b/module \1_ASAP7_75t_$$flavour/" \
	    $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v || exit 1; \
	done > $@

check-vt-mix: $(FINAL_DEF)
	python3 scripts/check_vt_mix.py $(FINAL_DEF) --max-slvt-percent $(SLVT_LIMIT_PERCENT)

check-utilization: $(FINAL_DEF)
	python3 scripts/check_utilization.py $(FINAL_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
	  --min-percent $(UTILIZATION_MIN_PERCENT) --max-percent $(UTILIZATION_MAX_PERCENT)

check-clock-gating: $(FINAL_NETLIST)
	python3 scripts/check_clock_gating.py $(FINAL_NETLIST) --reasons signoff/ungated.txt \
	  $(addprefix --lef ,$(CHECK_LEFS))

check-clock-tree: $(CLOCK_ARRIVALS)
	python3 scripts/check_clock_tree.py $(CLOCK_ARRIVALS) --clock clk --clock axi_clk \
	  --max-skew-ps $(CLOCK_SKEW_PS) $(addprefix --macro ,$(MACRO_MASTERS))

scan-shift: $(FINAL_NETLIST) $(CHAIN_REPORT) $(SIM_CELLS)
	@mkdir -p $(CHECKS)
	python3 scripts/scan_shift.py $(CHAIN_REPORT) --output $(CHECKS)/scan_chains.args
	printf '%s\n' $(FINAL_NETLIST) tests/scan/scan_shift_tb.sv > $(CHECKS)/scan_shift.f
	$(call simulate_netlist,$(CHECKS)/scan_shift.f,$(NETLIST_SIM_LIBRARIES),$(CHECKS)/scan_shift.log,$$(cat $(CHECKS)/scan_chains.args)); \
	  status=$$?; tail -10 $(CHECKS)/scan_shift.log; \
	  test $$status -eq 0 && grep -q "^SCAN PASS" $(CHECKS)/scan_shift.log

ring-gate: $(FINAL_NETLIST) $(SIM_CELLS)
	@mkdir -p $(CHECKS)
	printf '%s\n' $(FINAL_NETLIST) tests/ring/ring_gate_tb.sv > $(CHECKS)/ring_gate.f
	$(call simulate_netlist,$(CHECKS)/ring_gate.f,$(NETLIST_SIM_LIBRARIES),$(CHECKS)/ring_gate.log); \
	  status=$$?; tail -12 $(CHECKS)/ring_gate.log; \
	  test $$status -eq 0 && grep -q "^RING PASS" $(CHECKS)/ring_gate.log

xcheck-netlist: $(FINAL_NETLIST) $(SIM_CELLS)
	@mkdir -p $(CHECKS)
	printf '%s\n' $(FINAL_NETLIST) tests/xcheck/tb_xcheck.sv > $(CHECKS)/xcheck_netlist.f
	$(call simulate_netlist,$(CHECKS)/xcheck_netlist.f,$(NETLIST_SIM_LIBRARIES),$(CHECKS)/xcheck_netlist.log); \
	  status=$$?; grep XCHECK $(CHECKS)/xcheck_netlist.log | tail -20; \
	  test $$status -eq 0 && grep -q "^XCHECK PASS" $(CHECKS)/xcheck_netlist.log

# GRID ESTIMATE
# The flow's estimate of the static drop on a placed database, at the load
# that the sign-off judges, to judge a grid or floorplan change before
# routing. It is a design step, not a sign-off figure.
GRID_DB ?= $(PNR)/5_detail_place.odb
GRID_POWER_REPORT ?= $(wildcard $(BUILD_DIR)/signoff/unakite_lsc/power/instances.tsv)

grid-estimate: $(GRID_DB)
	@mkdir -p $(CHECKS)
	for net in VDD VSS; do \
	  NET=$$net IN_DB=$(GRID_DB) BUMPS=signoff/unakite_lsc.bumps.toml POWER_REPORT=$(GRID_POWER_REPORT) OUT=$(CHECKS)/grid_$$net.csv \
	    $(call place_and_route,flow/grid_estimate.tcl,$(CHECKS)/grid_$$net.log) || exit 1; \
	  echo "$$net $$(grep 'Worstcase IR drop\|Percentage drop' $(CHECKS)/grid_$$net.log | tr -s ' ' | tr '\n' ' ')"; \
	done

own-checks: check-vt-mix check-utilization check-clock-gating check-clock-tree scan-shift ring-gate xcheck-netlist

# PICK LOOP ON THE ROUTED LAYOUT
# Worst path between the queue's pick and credit registers at SS in function
# mode, on the extracted wires that are written beside the database.
# $(call pick_loop_path,DATABASE,REPORT_DIR)
define pick_loop_path
	@mkdir -p $(2)
	IN_DB=$(1) REPORT=$(2)/pick_loop_path.rpt \
	  $(call place_and_route,scripts/pick_loop_path.tcl,$(2)/pick_loop_path.log) \
	  || { tail -20 $(2)/pick_loop_path.log; exit 1; }
	@sed '/^Startpoint/,$$d' $(2)/pick_loop_path.rpt
endef

pick-loop-path: $(PNR)/9_final.odb
	$(call pick_loop_path,$<,$(CHECKS))

# MACRO CORNER SCALE
# The ratio of the kit's standard-cell delays from TT to SS and to FF, from
# which the constraints take the macros' scale.
corner-scale:
	python3 scripts/corner_scale.py

# MACRO PATHS ON THE ROUTED LAYOUT
# Worst paths into and out of the macros by check and scene, on the extracted
# wires, with the tree's constraints or those that FUNC_SDC and SHIFT_SDC name.
# $(call macro_paths,DATABASE,SPEF,REPORT_DIR)
define macro_paths
	@mkdir -p $(3)
	IN_DB=$(1) SPEF=$(2) REPORT=$(3)/macro_paths.rpt \
	  $(call place_and_route,scripts/macro_paths.tcl,$(3)/macro_paths.log) \
	  || { tail -20 $(3)/macro_paths.log; exit 1; }
	@grep '^worst' $(3)/macro_paths.rpt
endef

macro-paths: $(PNR)/9_final.odb
	$(call macro_paths,$<,$(PNR)/9_final.spef,$(CHECKS))

# The worst path of each crossing between clk and axi_clk, and the skew
# between the two clock pins that they leave room for. It reads the
# sign-off's extraction of the same layout, so a sign-off must have run.
# $(call clock_pairs,DATABASE,SPEF,REPORT_DIR)
define clock_pairs
	@mkdir -p $(3)
	IN_DB=$(1) SPEF=$(2) REPORT=$(3)/clock_pairs.rpt \
	  $(call place_and_route,scripts/clock_pairs.tcl,$(3)/clock_pairs.log) \
	  || { tail -20 $(3)/clock_pairs.log; exit 1; }
	@cat $(3)/clock_pairs.rpt
endef

clock-pairs: $(PNR)/9_final.odb
	$(call clock_pairs,$<,$(BUILD_DIR)/signoff/unakite_lsc/parasitics/SS.spef,$(CHECKS))

# MURPHI MODELS, outside CI
MODELS = $(wildcard model/murphi/*.m)

model:
	@mkdir -p $(BUILD_DIR)/model
	for source in $(MODELS); do \
	  name=$$(basename $$source .m); \
	  rumur --threads $(THREADS) --output $(BUILD_DIR)/model/$$name.c $$source || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $(BUILD_DIR)/model/$$name $(BUILD_DIR)/model/$$name.c -lpthread || exit 1; \
	  timeout 300 $(BUILD_DIR)/model/$$name > $(BUILD_DIR)/model/$$name.log 2>&1; status=$$?; \
	  tail -4 $(BUILD_DIR)/model/$$name.log; \
	  test $$status -eq 0 && grep -q "No error found" $(BUILD_DIR)/model/$$name.log || exit 1; \
	done

# ECO REVISION
# The revision for the scheduler that holds a merged pair in two of its slots
# on each subchannel. Its sources are a copy of the frozen ones with the
# patches of eco/ applied, and its design description names the copy.
ECO = $(BUILD_DIR)/eco
ECO_SOURCES = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

$(STAMPS)/eco_sources.sha: $(RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/models/*.v doc/*.rst) design.json \
    eco/sources.py $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_SOURCES)/design.json: $(STAMPS)/eco_sources.sha
	python3 eco/sources.py --out $(ECO_SOURCES) $(ECO_PATCHES)

eco-sources: $(ECO_SOURCES)/design.json

eco-bench: $(ECO_SOURCES)/design.json
	python3 tools/bench.py --design $(ECO_SOURCES)/design.json --log-dir $(ECO)/bench \
	  $(addprefix --library ,$(subst tb/models/,$(ECO_SOURCES)/tb/models/,$(SIM_LIBRARIES)))

# ECO LAYOUT
# The change is made on the routed base layout, whose cells and clock tree
# stay where they are. The new cells take the place of fill, and only the
# nets that the change touches are routed again.
ECO_PNR = $(ECO)/pnr
ECO_SCRIPTS = eco/layout.tcl eco/two_slot.tcl eco/place_in_fill.tcl

$(STAMPS)/eco_1_global_route.sha: $(PNR)/9_final.odb $(ECO_SCRIPTS) $(FLOW_SHARED) $(SDC_FILES) FORCE
	$(stamp)

$(ECO_PNR)/eco_1_global_route.odb: $(STAMPS)/eco_1_global_route.sha
	@mkdir -p $(ECO_PNR)
	IN_DB=$(PNR)/9_final.odb OUT_DB=$@ \
	  $(call place_and_route,eco/layout.tcl,$(ECO_PNR)/eco_1_global_route.log) \
	  || { tail -30 $(ECO_PNR)/eco_1_global_route.log; exit 1; }

$(STAMPS)/eco_2_route.sha: $(ECO_PNR)/eco_1_global_route.odb eco/route.tcl $(FLOW_SHARED) FORCE
	$(stamp)

$(ECO_PNR)/eco_2_route.odb: $(STAMPS)/eco_2_route.sha
	IN_DB=$(ECO_PNR)/eco_1_global_route.odb OUT_DB=$@ \
	  $(call place_and_route,eco/route.tcl,$(ECO_PNR)/eco_2_route.log) \
	  || { tail -30 $(ECO_PNR)/eco_2_route.log; exit 1; }

# The base's final stage fills, checks and writes the outputs.
$(STAMPS)/eco_3_final.sha: $(ECO_PNR)/eco_2_route.odb flow/9_final.tcl eco/report.tcl scripts/check_final.tcl \
    scripts/clock_arrivals.tcl $(FLOW_SHARED) $(SDC_FILES) FORCE
	$(stamp)

$(ECO_PNR)/eco_3_final.odb: $(STAMPS)/eco_3_final.sha
	BUILD_DIR=$(ECO) IN_DB=$(ECO_PNR)/eco_2_route.odb OUT_DB=$@ \
	  $(call place_and_route,flow/9_final.tcl,$(ECO_PNR)/eco_3_final.log) \
	  || { tail -30 $(ECO_PNR)/eco_3_final.log; exit 1; }
	BUILD_DIR=$(ECO) IN_DB=$@ REPORT=$(ECO_PNR)/eco_3_final_timing.rpt \
	  $(call place_and_route,eco/report.tcl,$(ECO_PNR)/eco_3_report.log) \
	  || { tail -30 $(ECO_PNR)/eco_3_report.log; exit 1; }
	@grep "worst_slack" $(ECO_PNR)/eco_3_final_timing.rpt

$(ECO_PNR)/eco_3_final.v $(ECO_PNR)/eco_3_final.def: $(ECO_PNR)/eco_3_final.odb ;
$(ECO_PNR)/reports/9_final_clock_arrivals.txt: $(ECO_PNR)/eco_3_final.odb ;

$(ECO_PNR)/eco_3_final.gds: $(ECO_PNR)/eco_3_final.odb flow/gds.py
	GDS_DIR=$(ECO_PNR)/gds IN_DEF=$(ECO_PNR)/eco_3_final.def OUT_GDS=$@ klayout -zz -r flow/gds.py \
	  > $(ECO_PNR)/gds.log 2>&1 || { tail -20 $(ECO_PNR)/gds.log; exit 1; }

eco: $(ECO_PNR)/eco_3_final.gds

eco-views: $(ECO_PNR)/eco_3_final.odb $(ECO_PNR)/eco_3_final.gds
	@mkdir -p $(ECO)/views
	for corner in slow typical fast; do \
	  CORNER=$$corner IN_DB=$(ECO_PNR)/eco_3_final.odb OUT_DB=$(ECO)/views/unakite_lsc \
	    $(call place_and_route,flow/views.tcl,$(ECO_PNR)/views_$$corner.log) || exit 1; \
	done
	CORNER=typical MODE=shift IN_DB=$(ECO_PNR)/eco_3_final.odb OUT_DB=$(ECO)/views/unakite_lsc \
	  $(call place_and_route,flow/views.tcl,$(ECO_PNR)/views_shift.log)
	cp $(ECO_PNR)/eco_3_final.gds $(ECO)/views/unakite_lsc.gds

eco-views-readback:
	$(MAKE) views-readback READBACK_VIEWS=$(ECO)/views READBACK_DIR=$(ECO)/readback

# The synthesis of the revision's RTL gives the equivalence check its hints
# and sign-off its reference netlist. It builds what the revision shares with
# the base as the base's synthesis did, by that synthesis' choices file, so
# that it can be proved against the ECO layout, which keeps the base's cells.
# $(call synthesize_copy,FOLDER) synthesizes FOLDER/src into FOLDER/synth.
define synthesize_copy
	@mkdir -p $(1)/synth
	BUILD_DIR=$(1) SYNTH_LIKE=$(SYNTH)/choices.txt $(call synthesize,$$(python3 -c 'import json; print(*json.load(open("$(1)/src/design.json"))["files"])'),$(1)/synth/synth.log) \
	  || { tail -20 $(1)/synth/synth.log; exit 1; }
endef

SYNTH_INPUTS = tools/synth.tcl flow/settings.tcl $(SDC_FILES) $(SYNTH)/choices.txt

$(ECO)/synth/unakite_lsc.v: $(ECO_SOURCES)/design.json $(SYNTH_INPUTS)
	$(call synthesize_copy,$(ECO))

# ECO_NETLIST may name a copy of the ECO netlist, so that the proofs run
# without the layout steps.
ECO_NETLIST ?= $(ECO_PNR)/eco_3_final.v

# The change keeps credit_two in two spare flops of the base, renamed after
# the synthesised registers, so the proof pairs them by name. It holds
# test_mode at 0, the mission mode: with test_mode free, the proof ran out of
# time on the AXI registers, whose resets test_mode bypasses. Scan and test
# mode are left to the scan shift check. ECO_MOVED may point registers of the
# synthesis at other cells of the netlist (RTL/NAME=CELL).
ECO_HELD = test_mode=0
ECO_MOVED =

# The proof goes in two steps: the synthesis of the patched RTL against that
# RTL, and the ECO layout's netlist against that synthesis, register by
# register. The scan lockup latches, which only the layout has, feed only SI
# pins, which no flop reads with scan_en at 0.
ECO_LOCKUPS = scan_lockup_*

eco-equivalence: eco-equivalence-synthesis eco-equivalence-layout

eco-equivalence-synthesis: $(ECO)/synth/unakite_lsc.v
	$(call prove_equal,$(ECO)/synth/unakite_lsc.v,$(ECO)/synth,$(ECO)/equivalence_synthesis,$(ECO_SOURCES)/design.json,$(ECO_HELD))

eco-equivalence-layout: $(ECO_NETLIST) $(ECO)/synth/unakite_lsc.v
	$(call prove_netlists_equal,$(ECO)/synth/unakite_lsc.v,$(ECO_NETLIST),$(ECO)/synth/libraries.txt,$(ECO)/equivalence_layout,$(ECO_HELD),$(ECO_LOCKUPS))

# The ECO netlist directly against the patched RTL, with the hints of the
# synthesis built like the base's.
eco-equivalence-rtl: $(ECO_NETLIST) $(ECO)/synth/unakite_lsc.v
	$(call prove_equal,$(ECO_NETLIST),$(ECO)/synth,$(ECO)/equivalence,$(ECO_SOURCES)/design.json,$(ECO_HELD),$(ECO_MOVED))

eco-pick-loop-path: $(ECO_PNR)/eco_3_final.odb
	$(call pick_loop_path,$<,$(ECO)/checks)

eco-macro-paths: $(ECO_PNR)/eco_3_final.odb
	$(call macro_paths,$<,$(ECO_PNR)/eco_3_final.spef,$(ECO)/checks)

eco-clock-pairs: $(ECO_PNR)/eco_3_final.odb
	$(call clock_pairs,$<,$(BUILD_DIR)/signoff/unakite_lsc-eco/parasitics/SS.spef,$(ECO)/checks)

# ECO SIGN-OFF
# The revision's own sign-off configuration, with the locked limits and the
# routed base frozen, and the own checks on its layout. The scan chains are
# the base's, which the change leaves alone.
ECO_CONFIG = signoff/unakite_lsc_eco.toml
ECO_SIGNOFF_FAILED = $(ECO)/signoff_failed.txt

eco-own-checks:
	$(MAKE) -k own-checks FINAL_NETLIST=$(ECO_PNR)/eco_3_final.v FINAL_DEF=$(ECO_PNR)/eco_3_final.def \
	  CLOCK_ARRIVALS=$(ECO_PNR)/reports/9_final_clock_arrivals.txt CHECKS=$(ECO)/checks

eco-signoff: eco eco-views $(ECO)/synth/unakite_lsc.v eco-bench
	@rm -f $(ECO_SIGNOFF_FAILED)
	$(MAKE) eco-views-readback || echo views-readback >> $(ECO_SIGNOFF_FAILED)
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_FLAGS) || echo "signoff run" >> $(ECO_SIGNOFF_FAILED)
	$(MAKE) eco-own-checks || echo own-checks >> $(ECO_SIGNOFF_FAILED)
	@if [ -s $(ECO_SIGNOFF_FAILED) ]; then echo "failed:" $$(cat $(ECO_SIGNOFF_FAILED)); exit 1; fi

# TRACE COMPARISON, outside CI
# The RTL's trace of every pick and credit return against the reference
# model's, written in the same simulation by a trace module that is a second
# top beside the bench, so the bench's own build stays as it is. A run that
# fails is reported by the comparison, which reads every log.
TRACE = $(BUILD_DIR)/trace
TRACE_MODULE = tests/trace/lsc_pick_trace.sv
ECO_SIM_LIBRARIES = $(subst tb/models/,$(ECO_SOURCES)/tb/models/,$(SIM_LIBRARIES))

# $(call trace_runs,DESIGN_JSON,RUN_LIST,LOG_DIR,LIBRARIES)
define trace_runs
	rm -rf $(3)
	$(call run_bench_beside,$(1),$(2),$(3),$(4),$(TRACE_MODULE),lsc_pick_trace,pick_trace) || true
endef

trace-compare:
	$(call trace_runs,design.json,tests/trace/runs.txt,$(TRACE)/base,$(SIM_LIBRARIES))
	python3 scripts/compare_traces.py --runs tests/trace/runs.txt --label base $(TRACE)/base

eco-trace-compare: $(ECO_SOURCES)/design.json
	$(call trace_runs,$(ECO_SOURCES)/design.json,tests/trace/eco_runs.txt,$(TRACE)/eco,$(ECO_SIM_LIBRARIES))
	python3 scripts/compare_traces.py --runs tests/trace/eco_runs.txt --label ECO $(TRACE)/eco

# The straightforward pick loop from before the restructuring (commit
# 280ff57), in a copy of the sources with only the queue taken back.
PICK_LOOP_BEFORE = 280ff57

trace-compare-before:
	@mkdir -p $(TRACE)/before
	git diff HEAD $(PICK_LOOP_BEFORE) -- rtl/lsc_req_queue.sv > $(TRACE)/before/queue.patch
	test -s $(TRACE)/before/queue.patch
	python3 eco/sources.py --out $(TRACE)/before/src $(TRACE)/before/queue.patch
	$(call trace_runs,$(TRACE)/before/src/design.json,tests/trace/runs.txt,$(TRACE)/before/runs,\
	  $(subst tb/models/,$(TRACE)/before/src/tb/models/,$(SIM_LIBRARIES)))
	python3 scripts/compare_traces.py --runs tests/trace/runs.txt --label "before the restructuring" $(TRACE)/before/runs

# The same comparison in Verilator, which sign-off runs the bench in. It is
# built once for each revision, in about three minutes at 4 threads.
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
VERILATOR_TRACE_FLAGS = --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal --prefix Vtrace
design_sources = $$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(*d["files"], *d["bench"]["files"])' $(1))

# $(call verilate_trace,DESIGN_JSON,LIBRARIES,BUILD_DIR)
define verilate_trace
	rm -rf $(3) && mkdir -p $(3)
	verilator $(VERILATOR_TRACE_FLAGS) --Mdir $(3) $(call design_sources,$(1)) $(TRACE_MODULE) \
	  $(addprefix -v ,$(2)) > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }
endef

# $(call run_verilated,BINARY,RUN_LIST,LOG_DIR)
define run_verilated
	rm -rf $(3) && mkdir -p $(3)
	grep -v '^#' $(2) | while read -r entry; do \
	  test -n "$$entry" || continue; \
	  stem=$(3)/$$(echo "$$entry" | sed 's/^+//; s/ +/_/g; s/=/_/g'); \
	  timeout 600 $(1) $$entry +period_ns=$(BENCH_PERIOD_NS) +pick_trace=$$stem +verilator+quiet > $$stem.log 2>&1; \
	  echo "$$entry: $$(grep -m1 "^BENCH" $$stem.log)"; \
	done
endef

$(TRACE)/verilator/base/Vtrace: $(RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/models/*.v) $(TRACE_MODULE)
	$(call verilate_trace,design.json,$(SIM_LIBRARIES),$(dir $@))

$(TRACE)/verilator/eco/Vtrace: $(ECO_SOURCES)/design.json $(TRACE_MODULE)
	$(call verilate_trace,$(ECO_SOURCES)/design.json,$(ECO_SIM_LIBRARIES),$(dir $@))

trace-compare-verilator: $(TRACE)/verilator/base/Vtrace
	$(call run_verilated,$<,tests/trace/runs.txt,$(TRACE)/verilator/base_runs)
	python3 scripts/compare_traces.py --runs tests/trace/runs.txt --label "base, Verilator" $(TRACE)/verilator/base_runs

eco-trace-compare-verilator: $(TRACE)/verilator/eco/Vtrace
	$(call run_verilated,$<,tests/trace/eco_runs.txt,$(TRACE)/verilator/eco_runs)
	python3 scripts/compare_traces.py --runs tests/trace/eco_runs.txt --label "ECO, Verilator" $(TRACE)/verilator/eco_runs

# Each revision with a planted fault in the queue, which the comparison must
# find as a difference of the traces, not only as a failed run.
TRACE_BASE_FAULT = tests/cases/trace/credit_return_lost.patch
TRACE_ECO_FAULT = tests/cases/trace/eco_second_credit_ignored.patch

trace-compare-fault:
	python3 eco/sources.py --out $(TRACE)/base_fault/src $(TRACE_BASE_FAULT)
	$(call trace_runs,$(TRACE)/base_fault/src/design.json,tests/trace/runs.txt,$(TRACE)/base_fault/runs,\
	  $(subst tb/models/,$(TRACE)/base_fault/src/tb/models/,$(SIM_LIBRARIES)))
	! python3 scripts/compare_traces.py --runs tests/trace/runs.txt --label "base with a fault" \
	  $(TRACE)/base_fault/runs > $(TRACE)/base_fault/compare.log
	@grep -A2 "traces differ" $(TRACE)/base_fault/compare.log
	@tail -1 $(TRACE)/base_fault/compare.log

eco-trace-compare-fault:
	python3 eco/sources.py --out $(TRACE)/eco_fault/src $(ECO_PATCHES) $(TRACE_ECO_FAULT)
	$(call trace_runs,$(TRACE)/eco_fault/src/design.json,tests/trace/eco_runs.txt,$(TRACE)/eco_fault/runs,\
	  $(subst tb/models/,$(TRACE)/eco_fault/src/tb/models/,$(SIM_LIBRARIES)))
	! python3 scripts/compare_traces.py --runs tests/trace/eco_runs.txt --label "ECO with a fault" \
	  $(TRACE)/eco_fault/runs > $(TRACE)/eco_fault/compare.log
	@grep -A2 "traces differ" $(TRACE)/eco_fault/compare.log
	@tail -1 $(TRACE)/eco_fault/compare.log

# EACH CHECK FAILS ON A BAD INPUT
check-selftest: $(SIM_CELLS) $(PNR)/4_scan_stitch.odb
	python3 scripts/check_stage_reports.py --pnr tests/cases/stage_reports --macros 1 \
	  --checked 3_global_place $(addprefix --lef ,$(STAGE_CHECK_LEFS)) 3_global_place \
	  > $(BUILD_DIR)/stage_reports_case.log; test $$? -eq 1
	grep -q "unconstrained endpoint" $(BUILD_DIR)/stage_reports_case.log
	grep -q "constraint that matches nothing" $(BUILD_DIR)/stage_reports_case.log
	grep -q "no line '\[INFO PSM-0040\] All shapes on net VSS" $(BUILD_DIR)/stage_reports_case.log
	grep -q "overlap" $(BUILD_DIR)/stage_reports_case.log
	@mkdir -p $(CHECKS)
	! IN_DB=$(PNR)/4_scan_stitch.odb $(call place_and_route,tests/cases/sdc/unknown_corner.tcl,$(CHECKS)/sdc_corner_case.log)
	grep -q "no macro scale for corner typical" $(CHECKS)/sdc_corner_case.log
	@mkdir -p $(XCHECK)
	printf '%s\n' $(filter-out rtl/lsc_reset_sync.sv,$(RTL_FILES)) \
	  tests/cases/xcheck/lsc_reset_sync_stuck.sv tests/xcheck/tb_xcheck.sv > $(XCHECK)/bad.f
	! $(call simulate,$(XCHECK)/bad.f,$(XCHECK)/bad.log)
	grep -q "XCHECK FAIL req_ready is unknown" $(XCHECK)/bad.log
	@mkdir -p $(CHECKS)
	python3 scripts/check_vt_mix.py tests/cases/vt_mix/slvt_heavy.v --max-slvt-percent $(SLVT_LIMIT_PERCENT) \
	  > $(CHECKS)/vt_mix_case.log; test $$? -eq 1
	grep -q "SLVT share 42.9% is over" $(CHECKS)/vt_mix_case.log
	python3 scripts/check_utilization.py tests/cases/utilization/overfull.def $(addprefix --lef ,$(CHECK_LEFS)) \
	  --min-percent $(UTILIZATION_MIN_PERCENT) --max-percent $(UTILIZATION_MAX_PERCENT) \
	  > $(CHECKS)/utilization_case.log; test $$? -eq 1
	grep -q "utilization 77.5% is outside" $(CHECKS)/utilization_case.log
	python3 scripts/check_clock_gating.py tests/cases/clock_gating/ungated_counter.v \
	  --reasons tests/cases/clock_gating/ungated.txt $(addprefix --lef ,$(CHECK_LEFS)) \
	  > $(CHECKS)/clock_gating_case.log; test $$? -eq 1
	grep -q "ungated groups have no reason: u_counter.count" $(CHECKS)/clock_gating_case.log
	python3 scripts/check_clock_tree.py tests/cases/clock_tree/skewed_arrivals.txt --clock clk --clock axi_clk \
	  --max-skew-ps $(CLOCK_SKEW_PS) $(addprefix --macro ,$(MACRO_MASTERS)) \
	  > $(CHECKS)/clock_tree_case.log; test $$? -eq 1
	grep -q "clk skew 45.0 ps is over" $(CHECKS)/clock_tree_case.log
	python3 scripts/scan_shift.py tests/cases/gate/scan_chains.rpt --output $(CHECKS)/scan_case.args
	printf '%s\n' tests/cases/gate/unakite_lsc_faults.v tests/scan/scan_shift_tb.sv > $(CHECKS)/scan_case.f
	! $(call simulate_netlist,$(CHECKS)/scan_case.f,$(SIM_CELLS),$(CHECKS)/scan_case.log,$$(cat $(CHECKS)/scan_case.args))
	grep -q "SCAN FAIL chain 2 shifts as 4 flops" $(CHECKS)/scan_case.log
	grep -q "SCAN FAIL chain 5: .* (saw x)" $(CHECKS)/scan_case.log
	printf '%s\n' tests/cases/gate/unakite_lsc_faults.v tests/ring/ring_gate_tb.sv > $(CHECKS)/ring_case.f
	! $(call simulate_netlist,$(CHECKS)/ring_case.f,$(SIM_CELLS),$(CHECKS)/ring_case.log)
	grep -q "RING FAIL cycle 2 (core reset)" $(CHECKS)/ring_case.log
	printf '%s\n' tests/cases/gate/unakite_lsc_faults.v tests/xcheck/tb_xcheck.sv > $(CHECKS)/xcheck_netlist_case.f
	! $(call simulate_netlist,$(CHECKS)/xcheck_netlist_case.f,$(SIM_CELLS),$(CHECKS)/xcheck_netlist_case.log)
	grep -q "XCHECK FAIL scan_out is unknown" $(CHECKS)/xcheck_netlist_case.log
	sed -f tests/cases/floorplan/pin_on_wrong_edge.sed $(PNR)/4_scan_stitch.def > $(CHECKS)/floorplan_case.def
	python3 scripts/check_floorplan.py --chains $(PNR)/reports/4_scan_chains.rpt $(CHECKS)/floorplan_case.def \
	  > $(CHECKS)/floorplan_case.log; test $$? -eq 1
	grep -q "^FAIL pin sides: .*req_valid on south, expected west" $(CHECKS)/floorplan_case.log
	test $$(grep -c "^FAIL" $(CHECKS)/floorplan_case.log) -eq 1
	sed -f tests/cases/floorplan/scan_out_ungated.sed $(PNR)/4_scan_stitch.def > $(CHECKS)/scan_out_case.def
	python3 scripts/check_floorplan.py --chains $(PNR)/reports/4_scan_chains.rpt $(CHECKS)/scan_out_case.def \
	  > $(CHECKS)/scan_out_case.log; test $$? -eq 1
	grep -q "^FAIL scan chains: .*chain 3 reaches scan_out\[3\] without an AND gate with scan_en" $(CHECKS)/scan_out_case.log
	test $$(grep -c "^FAIL" $(CHECKS)/scan_out_case.log) -eq 1
	IN_DB=$(PNR)/4_scan_stitch.odb $(call place_and_route,tests/cases/final_checks/bad_layout.tcl,$(CHECKS)/final_checks_case.log)
	grep -q "FAULT FOUND check_rows_filled" $(CHECKS)/final_checks_case.log
	grep -q "FAULT FOUND check_taps_kept" $(CHECKS)/final_checks_case.log
	grep -q "FAULT FOUND check_supply_pins" $(CHECKS)/final_checks_case.log
	! GDS_DIR=$(CHECKS)/gds_case IN_DEF=$(PNR)/4_scan_stitch.def OUT_GDS=$(CHECKS)/gds_case/unrouted.gds \
	  klayout -zz -r flow/gds.py > $(CHECKS)/gds_case.log 2>&1
	grep -q "ERROR the DEF's nets name no via" $(CHECKS)/gds_case.log
	IN_DB=$(PNR)/4_scan_stitch.odb $(call place_and_route,tests/cases/pick_loop/bad_timing.tcl,$(CHECKS)/pick_loop_case.log)
	grep -q "FAULT FOUND parasitics: .* drivers of the path have no parasitics" $(CHECKS)/pick_loop_case.log
	grep -q "FAULT FOUND path: pick loop: no timed path" $(CHECKS)/pick_loop_case.log
	@echo "every check failed on its bad input"

# The ECO's bad inputs for the proof are its RTL with one planted credit
# fault each, from tests/cases/eco/. The same proof against the ECO netlist
# must end with a difference. No answer fails, as in the proof itself.
ECO_CASES = $(basename $(notdir $(wildcard tests/cases/eco/*.patch)))

$(ECO)/case_%/src/design.json: $(ECO_SOURCES)/design.json tests/cases/eco/%.patch
	python3 eco/sources.py --out $(ECO)/case_$*/src $(ECO_PATCHES) tests/cases/eco/$*.patch

$(ECO)/case_%/synth/unakite_lsc.v: $(ECO)/case_%/src/design.json $(SYNTH_INPUTS)
	$(call synthesize_copy,$(ECO)/case_$*)

.PRECIOUS: $(ECO)/case_%/src/design.json $(ECO)/case_%/synth/unakite_lsc.v

eco-equivalence-case-%: $(ECO_NETLIST) $(ECO)/case_%/synth/unakite_lsc.v
	$(call prove_different,$(ECO_NETLIST),$(ECO)/case_$*/synth,$(ECO)/case_$*/equivalence,$(ECO)/case_$*/src/design.json,$(ECO_HELD),$(ECO_MOVED))

eco-equivalence-selftest: $(addprefix eco-equivalence-case-,$(ECO_CASES))

# The two steps of make eco-equivalence on their bad inputs: the synthesis of
# the correct patched RTL against each faulty RTL, and a copy of the ECO
# netlist with one gate changed against the synthesis. A lockup pattern that
# names a gate must stop the layout step.
eco-equivalence-synthesis-case-%: $(ECO)/synth/unakite_lsc.v $(ECO)/case_%/synth/unakite_lsc.v
	$(call prove_different,$(ECO)/synth/unakite_lsc.v,$(ECO)/case_$*/synth,$(ECO)/case_$*/equivalence_synthesis,$(ECO)/case_$*/src/design.json,$(ECO_HELD))

ECO_LAYOUT_CASE = $(ECO)/layout_case

eco-equivalence-layout-case: $(ECO_NETLIST) $(ECO)/synth/unakite_lsc.v tests/cases/eco_layout/two_available_inverted.sed
	@mkdir -p $(ECO_LAYOUT_CASE)
	sed -f tests/cases/eco_layout/two_available_inverted.sed $(ECO_NETLIST) > $(ECO_LAYOUT_CASE)/net.v
	! cmp -s $(ECO_NETLIST) $(ECO_LAYOUT_CASE)/net.v
	$(call prove_netlists_different,$(ECO)/synth/unakite_lsc.v,$(ECO_LAYOUT_CASE)/net.v,$(ECO)/synth/libraries.txt,$(ECO_LAYOUT_CASE)/equivalence,$(ECO_HELD),$(ECO_LOCKUPS))
	! $(call prove_netlists_equal,$(ECO)/synth/unakite_lsc.v,$(ECO_NETLIST),$(ECO)/synth/libraries.txt,$(ECO_LAYOUT_CASE)/guard,$(ECO_HELD),eco_two_available_0) \
	  > $(ECO_LAYOUT_CASE)/guard.log 2>&1
	grep -q "eco_two_available_0 .* is not a latch" $(ECO_LAYOUT_CASE)/guard.log

eco-equivalence-chain-selftest: $(addprefix eco-equivalence-synthesis-case-,$(ECO_CASES)) eco-equivalence-layout-case

# The bad inputs of the ECO's checks. They need the ECO netlist, so they run
# with the ECO layout and not in CI. The direct proof gives no answer on two
# of its three cases, which stay as listed misses.
eco-check-selftest: eco-equivalence-chain-selftest eco-equivalence-selftest
	@echo "every ECO check failed on its bad input"

# SIGN-OFF
check-tools:
	@for command in $(TOOL_COMMANDS) signoff openroad sta verilator yosys klayout; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done

# Every part runs, so that one failure does not hide the others. The checks
# after the scan stitch are independent, so they run side by side.
CI_FAILED = $(BUILD_DIR)/ci_failed.txt

ci: check-tools
	@rm -f $(CI_FAILED)
	@mkdir -p $(BUILD_DIR)
	# The sign-off groups run beside the flow, so that CI stays near 20 minutes.
	( signoff run $(CONFIG) --only $(CI_GROUPS) > $(BUILD_DIR)/ci_signoff.log 2>&1 \
	    || echo "signoff $(CI_GROUPS)" >> $(CI_FAILED) ) & \
	( { $(MAKE) eco-sources && signoff run $(ECO_CONFIG) --only $(ECO_CI_GROUPS) --out $(ECO)/ci_signoff; } \
	    > $(BUILD_DIR)/ci_eco_signoff.log 2>&1 || echo "ECO signoff $(ECO_CI_GROUPS)" >> $(CI_FAILED) ) & \
	$(MAKE) scan_stitch || echo flow >> $(CI_FAILED); \
	$(MAKE) --output-sync=target -j 4 -k check-stage-reports equivalence early check-floorplan check-selftest \
	  || echo "checks after the scan stitch" >> $(CI_FAILED); \
	wait; \
	cat $(BUILD_DIR)/ci_signoff.log $(BUILD_DIR)/ci_eco_signoff.log
	@if [ -s $(CI_FAILED) ]; then echo "CI failed:" $$(cat $(CI_FAILED)); exit 1; fi
	@echo "CI passed"

# Every part runs, so that one failure does not hide the others.
SIGNOFF_FAILED = $(BUILD_DIR)/signoff_failed.txt

# SIGNOFF_FLAGS may add --record, which writes the run's figures to
# runs/signoff.csv, or --release, and the number of cores. ECO_SIGNOFF_FLAGS
# gives the ECO revision other flags, such as --record where a release run of
# the base goes beside a revision with an open item.
SIGNOFF_FLAGS ?= -j 4
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

# Both levels, the base first and then the ECO revision on its routed layout.
# Each level runs whatever the other gave, and the target fails if either fails.
LEVELS_FAILED = $(BUILD_DIR)/levels_failed.txt

signoff:
	@rm -f $(LEVELS_FAILED)
	$(MAKE) base-signoff || echo base >> $(LEVELS_FAILED)
	$(MAKE) eco-signoff || echo ECO >> $(LEVELS_FAILED)
	@if [ -s $(LEVELS_FAILED) ]; then echo "levels failed:" $$(cat $(LEVELS_FAILED)); exit 1; fi
	@echo "both levels passed"

base-signoff: final
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) views || echo views >> $(SIGNOFF_FAILED)
	$(MAKE) views-readback || echo views-readback >> $(SIGNOFF_FAILED)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) || echo "signoff run" >> $(SIGNOFF_FAILED)
	$(MAKE) xcheck || echo xcheck >> $(SIGNOFF_FAILED)
	$(MAKE) -k own-checks || echo own-checks >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi

clean:
	rm -rf $(STAMPS) $(SYNTH) $(PNR) $(BUILD_DIR)/equivalence $(BUILD_DIR)/views $(BUILD_DIR)/readback $(XCHECK) \
	  $(CHECKS) $(BUILD_DIR)/sim
