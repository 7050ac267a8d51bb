flow_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
flow_build ?= $(flow_root)/build/flow
flow_scripts = $(flow_root)/flow/sky130

COEF_BITS ?=
FLOW_VARIANT ?= $(if $(COEF_BITS),coef$(COEF_BITS),base)

orfs_work = $(flow_build)/orfs
orfs_results = $(orfs_work)/results/sky130hd/vpc_slice/$(FLOW_VARIANT)
netlist = $(orfs_results)/1_2_yosys.v
stages = $(flow_build)/$(FLOW_VARIANT)
platform_ready = $(flow_build)/platform/sky130hd/config.mk

# synthesis maps against the slow corner, where the clock is judged
orfs = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(flow_root)/flow/sky130/config.mk WORK_HOME=$(orfs_work) \
	FLOW_VARIANT=$(FLOW_VARIANT) flow_build=$(flow_build) \
	LIB_FILES="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(flow_build)/platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" \
	$(if $(COEF_BITS),VERILOG_TOP_PARAMS="COEF_BITS $(COEF_BITS)") \
	$(if $(RTL_FILES),VERILOG_FILES="$(RTL_FILES)")

openroad_stage = env VPC_PLATFORM=$(flow_build)/platform VPC_NETLIST=$(netlist) VPC_STAGES=$(stages) \
	VPC_SDC=$(flow_root)/constraints/vpc_slice.func.sdc QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -threads 4 -exit

platform: $(platform_ready)
$(platform_ready): $(flow_root)/scripts/make_platform.sh
	$(flow_root)/scripts/make_platform.sh $(flow_build)/platform

rtl_sources = $(or $(RTL_FILES),$(wildcard $(flow_root)/rtl/*.sv $(flow_root)/rtl/kit/sky130/*.sv))
# ORFS does not track its hooks, so its synthesis is cleared whenever an input here is newer than the netlist
$(netlist): $(platform_ready) $(rtl_sources) $(flow_root)/flow/sky130/config.mk $(flow_root)/flow/sky130/keep_modules.tcl
	$(orfs) clean_synth
	$(orfs) $(netlist)

synth: $(netlist)
	awk '/design hierarchy/ { total = 1 } total && /cells$$/ { print "cells", $$1; total = 0 } /Chip area for top/' \
	  $(orfs_work)/reports/sky130hd/vpc_slice/$(FLOW_VARIANT)/synth_stat.txt

# floorplan stages, each from the database of the one before
floorplan_stages = 2_1_floorplan 2_2_macros 2_3_pins 2_4_taps 2_5_scan 2_6_pdn
place_stages = 3_1_global 3_2_stitch 3_3_repair 3_4_detailed
stage_inputs = $(flow_scripts)/setup.tcl $(platform_ready) \
	$(addprefix $(flow_root)/constraints/,vpc_slice.sdc vpc_slice.func.sdc)

.PHONY: platform synth floorplan place ci-place check-floorplan check-floorplan-bad $(floorplan_stages) $(place_stages)

$(stages)/2_1_floorplan.odb: $(netlist) $(flow_scripts)/2_1_floorplan.tcl
$(stages)/2_2_macros.odb: $(stages)/2_1_floorplan.odb $(flow_scripts)/2_2_macros.tcl
$(stages)/2_3_pins.odb: $(stages)/2_2_macros.odb $(flow_scripts)/2_3_pins.tcl
$(stages)/2_4_taps.odb: $(stages)/2_3_pins.odb $(flow_scripts)/2_4_taps.tcl
$(stages)/2_5_scan.odb: $(stages)/2_4_taps.odb $(flow_scripts)/2_5_scan.tcl
$(stages)/2_6_pdn.odb: $(stages)/2_5_scan.odb $(flow_scripts)/2_6_pdn.tcl
$(stages)/3_1_global.odb: $(stages)/2_6_pdn.odb $(flow_scripts)/3_1_global.tcl
$(stages)/3_2_stitch.odb: $(stages)/3_1_global.odb $(flow_scripts)/3_2_stitch.tcl
$(stages)/3_3_repair.odb: $(stages)/3_2_stitch.odb $(flow_scripts)/3_3_repair.tcl
$(stages)/3_4_detailed.odb: $(stages)/3_3_repair.odb $(flow_scripts)/3_4_detailed.tcl

$(stages)/%.odb: $(stage_inputs)
	@mkdir -p $(stages)/logs $(stages)/reports
	$(openroad_stage) $(flow_scripts)/$*.tcl > $(stages)/logs/$*.log 2>&1 || (tail -40 $(stages)/logs/$*.log; exit 1)
	@grep -h "^stage" $(stages)/logs/$*.log || true

$(floorplan_stages) $(place_stages): %: $(stages)/%.odb

floorplan: $(stages)/2_6_pdn.odb

check_floorplan = env FLOORPLAN_DB=$(stages)/2_1_floorplan.odb PLATFORM=$(flow_build)/platform \
	SDC=$(flow_root)/constraints/vpc_slice.func.sdc openroad -no_init -no_splash -threads 4 -exit \
	$(flow_root)/scripts/check_floorplan.tcl

# ci: synthesis through global and detailed placement, then the constraint, macro and supply checks
# and the floorplan check on the placed design
ci-place: $(stages)/3_4_detailed.odb
	$(openroad_stage) $(flow_scripts)/ci_checks.tcl > $(stages)/logs/ci_checks.log 2>&1; \
	  status=$$?; grep -E "^FAIL|^ci" $(stages)/logs/ci_checks.log; exit $$status
	PLACED_DB=$(stages)/3_4_detailed.odb $(check_floorplan) > $(stages)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(ok|FAIL|check|  )" $(stages)/logs/check_floorplan.log; exit $$status

check-floorplan: $(stages)/3_4_detailed.odb
	PLACED_DB=$(stages)/3_4_detailed.odb $(check_floorplan) > $(stages)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(ok|FAIL|check|  )" $(stages)/logs/check_floorplan.log; exit $$status

# the check must fail on a design with known faults
check-floorplan-bad: $(stages)/3_4_detailed.odb
	env PLACED_DB=$(stages)/3_4_detailed.odb BAD_DB=$(stages)/bad_placed.odb \
	  openroad -no_init -no_splash -threads 4 -exit $(flow_root)/tests/cases/check_floorplan_bad.tcl > $(stages)/logs/bad_case.log 2>&1
	if PLACED_DB=$(stages)/bad_placed.odb $(check_floorplan) > $(stages)/logs/check_bad.log 2>&1; then \
	  echo "check_floorplan passed a design with known faults"; exit 1; fi
	grep -E "^FAIL|^check" $(stages)/logs/check_bad.log

place: $(stages)/3_4_detailed.odb
	$(openroad_stage) $(flow_scripts)/report_place.tcl > $(stages)/logs/report_place.log 2>&1 || (tail -40 $(stages)/logs/report_place.log; exit 1)
	klayout -zz -r $(flow_scripts)/layout_image.py -rd boxes=$(stages)/reports/placed_boxes.txt \
	  -rd png=$(stages)/reports/placed.png
	cat $(stages)/reports/place_summary.txt

# clock tree, routing and the layout, each stage from the database of the one before
route_stages = 4_1_cts 5_1_groute 5_2_route
.PHONY: $(route_stages) route gds layout

$(stages)/4_1_cts.odb: $(stages)/3_4_detailed.odb $(flow_scripts)/4_1_cts.tcl $(flow_scripts)/common.tcl
$(stages)/5_1_groute.odb: $(stages)/4_1_cts.odb $(flow_scripts)/5_1_groute.tcl $(flow_scripts)/common.tcl
$(stages)/5_2_route.odb: $(stages)/5_1_groute.odb $(flow_scripts)/5_2_route.tcl
$(stages)/final.odb: $(stages)/5_2_route.odb $(flow_scripts)/5_3_finish.tcl $(flow_scripts)/common.tcl
	@mkdir -p $(stages)/logs $(stages)/reports
	$(openroad_stage) $(flow_scripts)/5_3_finish.tcl > $(stages)/logs/5_3_finish.log 2>&1 || (tail -40 $(stages)/logs/5_3_finish.log; exit 1)
	@grep -h "^stage" $(stages)/logs/5_3_finish.log || true
$(route_stages): %: $(stages)/%.odb

$(stages)/final.gds: $(stages)/final.odb $(flow_root)/scripts/stream_gds.sh
	$(flow_root)/scripts/stream_gds.sh $(stages)/final.def $@ $(flow_build)/platform > $(stages)/logs/6_gds.log 2>&1 || (tail -40 $(stages)/logs/6_gds.log; exit 1)

route: $(stages)/final.odb
gds: $(stages)/final.gds
layout: gds

# clock skew and insertion delay at both corners, on the routed database unless CLOCK_DB names another;
# the targets are the plan's (Clock structure)
CLOCK_DB ?= $(stages)/final.odb
CLOCK_MAX_SKEW ?= 0.3
CLOCK_MAX_INSERTION ?= 4.0

clock_report = env PLATFORM=$(flow_build)/platform SDC=$(flow_root)/constraints/vpc_slice.func.sdc \
	bash $(flow_root)/scripts/clock_report.sh

.PHONY: clock-report clock-report-bad

clock-report: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	  REPORT_DIR=$(stages)/reports/clock $(clock_report)

# the report must fail on a tree with a flop and a memory clock pin cut off, and for that reason alone,
# so the targets here are loose
clock-report-bad: $(stages)/4_1_cts.odb
	@mkdir -p $(stages)/logs
	env CLOCK_DB=$(stages)/4_1_cts.odb BAD_DB=$(stages)/bad_clock.odb \
	  openroad -no_init -no_splash -threads 4 -exit $(flow_root)/tests/cases/clock_report_bad.tcl > $(stages)/logs/clock_bad_case.log 2>&1
	if CLOCK_DB=$(stages)/bad_clock.odb CLOCK_MAX_SKEW=100 CLOCK_MAX_INSERTION=100 CORNERS=slow \
	  REPORT_DIR=$(stages)/reports/clock_bad $(clock_report); then \
	  echo "clock_report passed a tree with known faults"; exit 1; fi
	test `grep -c "has no clock arrival" $(stages)/reports/clock_bad/clock_slow.log` -eq 2
