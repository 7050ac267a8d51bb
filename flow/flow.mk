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

openroad_stage = env VPC_PLATFORM=$(flow_build)/platform VPC_NETLIST=$(netlist) VPC_STAGES=$(stages) VPC_VARIANT=$(FLOW_VARIANT) \
	VPC_SDC=$(flow_root)/constraints/vpc_slice.func.sdc QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -threads 4 -exit

# content keys
# a target is made again when it is missing or when what it reads no longer matches the key that its last
# good run left, and file dates are never compared. each key holds the digest of the key before it, so a
# changed input reruns its stage and every later one, while a database rebuilt only because it was missing
# leaves the later stages alone
keys = $(stages)/keys
key_file = $(if $(filter platform,$(1)),$(flow_build)/keys,$(keys))/$(1).key
stage_key = cd $(flow_root) && scripts/stage_key.sh
check_key = $(if $(filter current,$(shell $(stage_key) --check $(call key_file,$(1)) $(inputs.$(1)))),,FORCE)

# $(call keyed,stage,stage before it,inputs) sets inputs.stage, and stale.stage to FORCE or empty
define keyed
inputs.$(1) := $(if $(2),$(call key_file,$(2))) $(3)
stale.$(1) := $$(or $$(stale.$(2)),$$(call check_key,$(1)))
endef

# the key is removed while its stage runs and written back once the stage has succeeded
key_start = @mkdir -p $(dir $(call key_file,$(1))) && rm -f $(call key_file,$(1)) && \
	$(stage_key) $(inputs.$(1)) > $(call key_file,$(1)).next
key_done = @mv $(call key_file,$(1)).next $(call key_file,$(1))

.PHONY: FORCE
FORCE:

# revision 0x02 (FLOW_VARIANT=eco1) reads its patched copy, which make eco1-src writes
ifeq ($(FLOW_VARIANT),eco1)
RTL_FILES ?= $(sort $(wildcard $(flow_root)/build/eco1/src/rtl/*.sv)) $(sort $(wildcard $(flow_root)/build/eco1/src/rtl/kit/sky130/*.sv))
endif
rtl_sources = $(or $(RTL_FILES),$(wildcard $(flow_root)/rtl/*.sv $(flow_root)/rtl/kit/sky130/*.sv))
openroad_reads = flow/sky130/setup.tcl flow/sky130/margins.tcl constraints/vpc_slice.sdc constraints/vpc_slice.func.sdc
eco_reads = signoff/vpc_slice.toml signoff/vpc_slice.limits.toml scripts/margin_liberty.py

$(eval $(call keyed,platform,,scripts/make_platform.sh))
$(eval $(call keyed,synth,platform,$(patsubst $(flow_root)/%,%,$(rtl_sources)) flow/sky130/config.mk \
	flow/sky130/keep_modules.tcl FLOW_VARIANT=$(FLOW_VARIANT) COEF_BITS=$(COEF_BITS)))
$(eval $(call keyed,2_1_floorplan,synth,flow/sky130/2_1_floorplan.tcl $(openroad_reads)))
$(eval $(call keyed,2_2_macros,2_1_floorplan,flow/sky130/2_2_macros.tcl $(openroad_reads)))
$(eval $(call keyed,2_3_pins,2_2_macros,flow/sky130/2_3_pins.tcl $(openroad_reads)))
$(eval $(call keyed,2_4_taps,2_3_pins,flow/sky130/2_4_taps.tcl $(openroad_reads)))
$(eval $(call keyed,2_5_scan,2_4_taps,flow/sky130/2_5_scan.tcl $(openroad_reads)))
$(eval $(call keyed,2_6_pdn,2_5_scan,flow/sky130/2_6_pdn.tcl $(openroad_reads)))
$(eval $(call keyed,3_1_global,2_6_pdn,flow/sky130/3_1_global.tcl $(openroad_reads)))
$(eval $(call keyed,3_2_stitch,3_1_global,flow/sky130/3_2_stitch.tcl $(openroad_reads)))
$(eval $(call keyed,3_3_repair,3_2_stitch,flow/sky130/3_3_repair.tcl flow/sky130/common.tcl $(openroad_reads)))
$(eval $(call keyed,3_4_detailed,3_3_repair,flow/sky130/3_4_detailed.tcl flow/sky130/spares.tcl flow/sky130/common.tcl $(openroad_reads)))
$(eval $(call keyed,4_1_cts,3_4_detailed,flow/sky130/4_1_cts.tcl flow/sky130/common.tcl \
	flow/sky130/clock_trunk.tcl flow/sky130/balance_clock.tcl $(openroad_reads)))
$(eval $(call keyed,5_1_groute,4_1_cts,flow/sky130/5_1_groute.tcl flow/sky130/macro_buffers.tcl flow/sky130/common.tcl $(openroad_reads)))
$(eval $(call keyed,5_2_route,5_1_groute,flow/sky130/5_2_route.tcl flow/sky130/common.tcl $(openroad_reads)))
$(eval $(call keyed,5_3_eco,5_2_route,flow/sky130/5_3_eco.tcl flow/sky130/eco_clock.tcl flow/sky130/balance_clock.tcl flow/sky130/eco_common.tcl flow/sky130/macro_buffers.tcl flow/sky130/common.tcl $(openroad_reads) $(eco_reads)))
$(eval $(call keyed,5_4_finish,5_3_eco,flow/sky130/5_4_finish.tcl flow/sky130/eco_common.tcl flow/sky130/macro_buffers.tcl flow/sky130/common.tcl $(openroad_reads)))
$(eval $(call keyed,final,5_4_finish,flow/sky130/5_5_touchup.tcl flow/sky130/5_6_antenna.tcl flow/sky130/eco_common.tcl flow/sky130/macro_buffers.tcl flow/sky130/common.tcl $(openroad_reads) $(eco_reads)))
$(eval $(call keyed,gds,final,scripts/stream_gds.sh))

platform: $(platform_ready)
$(platform_ready): $(stale.platform)
	$(call key_start,platform)
	$(flow_root)/scripts/make_platform.sh $(flow_build)/platform
	$(call key_done,platform)

# ORFS does not track its hooks, so its synthesis is cleared whenever this rule runs
$(netlist): $(stale.synth) | $(platform_ready)
	$(call key_start,synth)
	$(orfs) clean_synth
	$(orfs) $(netlist)
	$(call key_done,synth)

synth: $(netlist)
	awk '/design hierarchy/ { total = 1 } total && /cells$$/ { print "cells", $$1; total = 0 } /Chip area for top/' \
	  $(orfs_work)/reports/sky130hd/vpc_slice/$(FLOW_VARIANT)/synth_stat.txt

# floorplan and placement stages, each after the one before
floorplan_stages = 2_1_floorplan 2_2_macros 2_3_pins 2_4_taps 2_5_scan 2_6_pdn
place_stages = 3_1_global 3_2_stitch 3_3_repair 3_4_detailed

.PHONY: platform synth floorplan place ci-place check-floorplan check-floorplan-bad $(floorplan_stages) $(place_stages)

$(stages)/2_1_floorplan.odb: $(stale.2_1_floorplan) | $(netlist)
$(stages)/2_2_macros.odb: $(stale.2_2_macros) | $(stages)/2_1_floorplan.odb
$(stages)/2_3_pins.odb: $(stale.2_3_pins) | $(stages)/2_2_macros.odb
$(stages)/2_4_taps.odb: $(stale.2_4_taps) | $(stages)/2_3_pins.odb
$(stages)/2_5_scan.odb: $(stale.2_5_scan) | $(stages)/2_4_taps.odb
$(stages)/2_6_pdn.odb: $(stale.2_6_pdn) | $(stages)/2_5_scan.odb
$(stages)/3_1_global.odb: $(stale.3_1_global) | $(stages)/2_6_pdn.odb
$(stages)/3_2_stitch.odb: $(stale.3_2_stitch) | $(stages)/3_1_global.odb
$(stages)/3_3_repair.odb: $(stale.3_3_repair) | $(stages)/3_2_stitch.odb
$(stages)/3_4_detailed.odb: $(stale.3_4_detailed) | $(stages)/3_3_repair.odb

$(stages)/%.odb:
	@mkdir -p $(stages)/logs $(stages)/reports
	$(call key_start,$*)
	$(openroad_stage) $(flow_scripts)/$*.tcl > $(stages)/logs/$*.log 2>&1 || (tail -40 $(stages)/logs/$*.log; exit 1)
	@grep -h "^stage" $(stages)/logs/$*.log || true
	$(call key_done,$*)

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

# the check must fail on a design with known faults, the short channel blockage among them
check-floorplan-bad: $(stages)/3_4_detailed.odb
	env PLACED_DB=$(stages)/3_4_detailed.odb BAD_DB=$(stages)/bad_placed.odb \
	  openroad -no_init -no_splash -threads 4 -exit $(flow_root)/tests/cases/check_floorplan_bad.tcl > $(stages)/logs/bad_case.log 2>&1 \
	  || { tail -20 $(stages)/logs/bad_case.log; exit 1; }
	if PLACED_DB=$(stages)/bad_placed.odb $(check_floorplan) > $(stages)/logs/check_bad.log 2>&1; then \
	  echo "check_floorplan passed a design with known faults"; exit 1; fi
	grep -E "^FAIL|^check" $(stages)/logs/check_bad.log
	grep -qxF "FAIL no soft blockage over the even row's channel east of lane 0" $(stages)/logs/check_bad.log

place: $(stages)/3_4_detailed.odb
	$(openroad_stage) $(flow_scripts)/report_place.tcl > $(stages)/logs/report_place.log 2>&1 || (tail -40 $(stages)/logs/report_place.log; exit 1)
	klayout -zz -r $(flow_scripts)/layout_image.py -rd boxes=$(stages)/reports/placed_boxes.txt \
	  -rd png=$(stages)/reports/placed.png
	cat $(stages)/reports/place_summary.txt

# clock tree, routing, the eco and the layout, each stage after the one before
route_stages = 4_1_cts 5_1_groute 5_2_route 5_3_eco 5_4_finish
.PHONY: $(route_stages) eco route gds layout

$(stages)/4_1_cts.odb: $(stale.4_1_cts) | $(stages)/3_4_detailed.odb
$(stages)/5_1_groute.odb: $(stale.5_1_groute) | $(stages)/4_1_cts.odb
$(stages)/5_2_route.odb: $(stale.5_2_route) | $(stages)/5_1_groute.odb

# the eco and the touch-up read the slow library with its capacitance limits scaled to the margin
margin_lib = $(flow_build)/margin/sky130_fd_sc_hd__ss_100C_1v60_margin.lib
make_margin_lib = mkdir -p $(dir $(margin_lib)) && python3 $(flow_root)/scripts/margin_liberty.py \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(margin_lib) \
	  $$(awk '$$2 == "::margin_cap_scale" { print $$3 }' $(flow_root)/flow/sky130/margins.tcl)

# the eco reads the sign-off's own extraction of the routed database
eco_parasitics = $(stages)/eco_parasitics
$(stages)/5_3_eco.odb: $(stale.5_3_eco) | $(stages)/5_2_route.odb
	@mkdir -p $(stages)/logs $(stages)/reports
	$(call key_start,5_3_eco)
	$(make_margin_lib)
	cd $(flow_root) && signoff run signoff/vpc_slice.toml --only parasitics --out $(eco_parasitics) \
	  -D routed=$(stages)/5_2_route.odb -j 3 > $(stages)/logs/eco_parasitics.log 2>&1 \
	  && tail -1 $(stages)/logs/eco_parasitics.log | grep -q "^SIGNOFF PARTIAL" \
	  || (tail -20 $(stages)/logs/eco_parasitics.log; exit 1)
	VPC_SPEF_DIR=$(eco_parasitics)/parasitics VPC_MARGIN_LIB=$(margin_lib) $(openroad_stage) $(flow_scripts)/5_3_eco.tcl \
	  > $(stages)/logs/5_3_eco.log 2>&1 || (tail -40 $(stages)/logs/5_3_eco.log; exit 1)
	@grep -h "^stage" $(stages)/logs/5_3_eco.log || true
	$(call key_done,5_3_eco)

$(stages)/5_4_finish.odb: $(stale.5_4_finish) | $(stages)/5_3_eco.odb
	@mkdir -p $(stages)/logs $(stages)/reports
	$(call key_start,5_4_finish)
	$(openroad_stage) $(flow_scripts)/5_4_finish.tcl > $(stages)/logs/5_4_finish.log 2>&1 || (tail -40 $(stages)/logs/5_4_finish.log; exit 1)
	@grep -h "^stage" $(stages)/logs/5_4_finish.log || true
	$(call key_done,5_4_finish)

# the touch-up reads the sign-off's own extraction of the finished database and writes final.odb, and the
# antenna stage gives each pin that still breaks the antenna rule a diode of its own
$(stages)/final.odb: $(stale.final) | $(stages)/5_4_finish.odb
	@mkdir -p $(stages)/logs $(stages)/reports
	$(call key_start,final)
	$(make_margin_lib)
	VPC_MARGIN_LIB=$(margin_lib) $(openroad_stage) $(flow_scripts)/5_5_touchup.tcl > $(stages)/logs/5_5_touchup.log 2>&1 || (tail -40 $(stages)/logs/5_5_touchup.log; exit 1)
	@grep -h "^stage" $(stages)/logs/5_5_touchup.log || true
	$(openroad_stage) $(flow_scripts)/5_6_antenna.tcl > $(stages)/logs/5_6_antenna.log 2>&1 || (tail -40 $(stages)/logs/5_6_antenna.log; exit 1)
	@grep -h "^stage" $(stages)/logs/5_6_antenna.log || true
	$(call key_done,final)
$(route_stages): %: $(stages)/%.odb

$(stages)/final.gds: $(stale.gds) | $(stages)/final.odb
	$(call key_start,gds)
	$(flow_root)/scripts/stream_gds.sh $(stages)/final.def $@ $(flow_build)/platform > $(stages)/logs/6_gds.log 2>&1 || (tail -40 $(stages)/logs/6_gds.log; exit 1)
	$(call key_done,gds)

eco: $(stages)/5_3_eco.odb
route: $(stages)/final.odb
gds: $(stages)/final.gds
layout: gds

# clock skew and insertion delay at both corners, on the routed database unless CLOCK_DB names another;
# the targets are the plan's (Clock structure)
CLOCK_DB ?= $(stages)/final.odb
CLOCK_MAX_SKEW ?= 0.3
CLOCK_MAX_INSERTION ?= 4.0
CLOCK_MAX_MACRO_LEAD ?= 0.8

clock_report = env PLATFORM=$(flow_build)/platform SDC=$(flow_root)/constraints/vpc_slice.func.sdc \
	bash $(flow_root)/scripts/clock_report.sh

.PHONY: clock-report clock-report-bad

clock-report: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	  CLOCK_MAX_MACRO_LEAD=$(CLOCK_MAX_MACRO_LEAD) \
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

# memory input transitions at the slow corner, on the routed database with the sign-off's extraction;
# the limit is the memory view's default_max_transition (plan, Memory pins)
MACRO_DB ?= $(stages)/final.odb
MACRO_SPEF ?= $(flow_root)/build/signoff/vpc_slice/parasitics/ss_100C_1v60.spef
MACRO_MAX_SLEW ?= 0.5
macro_pins = env PLATFORM=$(flow_build)/platform SDC=$(flow_root)/constraints/vpc_slice.func.sdc \
	MACRO_SPEF=$(MACRO_SPEF) MACRO_MAX_SLEW=$(MACRO_MAX_SLEW) openroad -no_init -no_splash -threads 4 -exit \
	$(flow_root)/scripts/macro_pins.tcl

.PHONY: macro-pins macro-pins-bad

macro-pins: $(MACRO_DB)
	@mkdir -p $(stages)/logs
	MACRO_DB=$(MACRO_DB) MACRO_REPORT_DIR=$(stages)/reports/macro_pins $(macro_pins) > $(stages)/logs/macro_pins.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|macro_pins|Error)" $(stages)/logs/macro_pins.log; exit $$status

# the check must fail on a database in which the driver of the slowest memory input is the weakest cell of
# its kind and one pin buffer in limits is moved 100 um from its pin. of the transitions it must name that
# input alone, and it must name the moved buffer at its new distance
macro-pins-bad: $(MACRO_DB)
	@mkdir -p $(stages)/logs
	env MACRO_DB=$(MACRO_DB) BAD_DB=$(stages)/bad_macro_pins.odb PLATFORM=$(flow_build)/platform \
	  SDC=$(flow_root)/constraints/vpc_slice.func.sdc MACRO_SPEF=$(MACRO_SPEF) openroad -no_init -no_splash -threads 4 -exit \
	  $(flow_root)/tests/cases/macro_pins_bad.tcl > $(stages)/logs/macro_pins_bad_case.log 2>&1 \
	  || { cat $(stages)/logs/macro_pins_bad_case.log; exit 1; }
	pins=`sed -n 's/^weakened .*, the driver of //p' $(stages)/logs/macro_pins_bad_case.log` && test -n "$$pins" && \
	moved=`sed -n 's/^moved \([^ ]*\) 100 um, to \([^ ]*\) um from \([^ ]*\) .*/FAIL \1 is \2 um from \3 (/p' \
	  $(stages)/logs/macro_pins_bad_case.log` && test -n "$$moved" && \
	if MACRO_DB=$(stages)/bad_macro_pins.odb MACRO_REPORT_DIR=$(stages)/reports/macro_pins_bad $(macro_pins) \
	  > $(stages)/logs/macro_pins_bad.log 2>&1; then echo "macro_pins passed a database with a known fault"; exit 1; fi; \
	grep -E "^(weakened|moved)" $(stages)/logs/macro_pins_bad_case.log; \
	grep -E "^(FAIL .* transition |macro_pins)" $(stages)/logs/macro_pins_bad.log; \
	grep -F "$$moved" $(stages)/logs/macro_pins_bad.log && \
	test `grep -c "^FAIL .* transition " $(stages)/logs/macro_pins_bad.log` -eq `echo $$pins | wc -w` && \
	for pin in $$pins; do grep -qF "FAIL $$pin transition" $(stages)/logs/macro_pins_bad.log || exit 1; done

# hand-off views of the routed block from the sign-off's extraction of it
VIEWS_DB ?= $(stages)/final.odb
VIEWS_NETLIST ?= $(VIEWS_DB:.odb=.v)
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_SPEF_DIR ?= $(flow_root)/build/signoff/vpc_slice/parasitics
VIEWS_PLATFORM ?= $(flow_build)/platform
VIEWS_DEF ?= $(VIEWS_DB:.odb=.def)
VIEWS_OUT ?= $(stages)/views
VIEWS_WORK ?= $(stages)/views_work
VIEWS_IHP ?= $(flow_root)/build/ihp

views_corners = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
views_files = $(foreach corner,$(views_corners),vpc_slice_$(corner).lib vpc_slice_$(corner).spef) \
	vpc_slice.lef vpc_slice.v vpc_slice_power.v vpc_slice.gds vpc_slice.func.sdc vpc_slice.shift.sdc
views_ihp_netlist = $(VIEWS_IHP)/results/$(if $(COEF_BITS),1_synth_coef$(COEF_BITS).v,1_synth.v)
views_ihp_timing = $(VIEWS_IHP)/reports/ihp-sg13g2/vpc_slice_ihp/$(FLOW_VARIANT)/ihp_timing.txt
views_figures = $(VIEWS_WORK)/timing_ss_100C_1v60.txt
views_session = env VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_WORK)/vpc_slice.func.sdc VPC_PLATFORM=$(VIEWS_PLATFORM) \
	VIEWS_FIGURES=$(views_figures) openroad -no_init -no_splash -threads 4 -exit
frozen_outline = 2970x1980
check_views = python3 $(flow_root)/scripts/check_views.py --slow ss_100C_1v60 --typical tt_025C_1v80 --fast ff_n40C_1v95 \
	--def $(VIEWS_DEF) --figures $(views_figures) --outline $(frozen_outline)

.PHONY: views views-bad

# write_timing_model counts the clock port's driving cell into every arc, and it adds its own load axis to
# output arrivals that already carry the sdc's set_load, so the models are written from copies of the sdc
# without set_driving_cell and set_load. each corner has a session of its own, because a fast model written
# with the slow corner loaded takes the slow clock-to-output delays
views: $(VIEWS_DB) $(VIEWS_NETLIST) $(VIEWS_GDS) $(VIEWS_DEF)
	@for file in $(views_ihp_netlist) $(views_ihp_timing); do \
	  test -s $$file || { echo "views: $$file is missing, run make ihp-timing first"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)
	rm -f $(addprefix $(VIEWS_OUT)/,$(views_files)) $(views_figures)
	rm -rf $(VIEWS_OUT)/ihp
	for sdc in vpc_slice.sdc vpc_slice.func.sdc; do \
	  sed '/^[[:space:]]*\(set_driving_cell\|set_load\)/d' $(flow_root)/constraints/$$sdc > $(VIEWS_WORK)/$$sdc || exit 1; \
	done
	! grep -n "set_driving_cell\|set_load" $(VIEWS_WORK)/vpc_slice.sdc $(VIEWS_WORK)/vpc_slice.func.sdc
	for corner in $(views_corners); do \
	  VIEWS_CORNER=$$corner VIEWS_SPEF_DIR=$(VIEWS_SPEF_DIR) VIEWS_OUT=$(VIEWS_OUT) $(views_session) \
	    $(flow_scripts)/views.tcl > $(VIEWS_WORK)/views_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/views_$$corner.log; exit 1; }; \
	  grep "^views" $(VIEWS_WORK)/views_$$corner.log; \
	done
	cp $(VIEWS_NETLIST) $(VIEWS_OUT)/vpc_slice.v
	cp $(VIEWS_GDS) $(VIEWS_OUT)/vpc_slice.gds
	for corner in $(views_corners); do \
	  cp $(VIEWS_SPEF_DIR)/$$corner.spef $(VIEWS_OUT)/vpc_slice_$$corner.spef || exit 1; \
	done
	mkdir -p $(VIEWS_OUT)/ihp
	cp $(views_ihp_netlist) $(VIEWS_OUT)/ihp/vpc_slice_ihp.v
	cp $(views_ihp_timing) $(VIEWS_OUT)/ihp/vpc_slice_ihp_timing.txt
	cp $(flow_root)/flow/ihp/config.mk $(VIEWS_OUT)/ihp/config.mk
	$(check_views) $(VIEWS_OUT)

# the check must fail on a folder without the gds, on a model without sym_in_valid, on a fast model written
# beside the slow corner, on a lef whose size is not the die, on a slow model with one arc 0.1 ns late, on a
# netlist without supplies in place of the one with them and on the mode sdc as constraints/ has it, and
# each time for that reason alone. the session must refuse parasitics that lack the loaded net of sym_in_valid
views_bad = $(VIEWS_WORK)/bad
views_bad_cases = missing pin mixed lef timing power sdc
only_failure = test `grep -c "^FAIL" $(views_bad)/$(1).log` -eq 1 && grep -q "^FAIL.*$(2)" $(views_bad)/$(1).log

views-bad: views
	rm -rf $(views_bad)
	for case in $(views_bad_cases); do \
	  mkdir -p $(views_bad)/$$case && ln -s $(addprefix $(abspath $(VIEWS_OUT))/,$(views_files) ihp) $(views_bad)/$$case/ || exit 1; \
	done
	rm $(views_bad)/missing/vpc_slice.gds
	rm $(views_bad)/pin/vpc_slice_tt_025C_1v80.lib
	awk '/^    pin\("sym_in_valid"\) \{/ { skip = 1 } !skip { print } skip && /^    \}$$/ { skip = 0 }' \
	  $(VIEWS_OUT)/vpc_slice_tt_025C_1v80.lib > $(views_bad)/pin/vpc_slice_tt_025C_1v80.lib
	rm $(views_bad)/mixed/vpc_slice_ff_n40C_1v95.lib
	VIEWS_SPEF_DIR=$(VIEWS_SPEF_DIR) BAD_LIB=$(views_bad)/mixed/vpc_slice_ff_n40C_1v95.lib $(views_session) \
	  $(flow_root)/tests/cases/views_mixed_bad.tcl > $(views_bad)/mixed_case.log 2>&1
	mkdir -p $(views_bad)/spef
	net=`awk '$$2 == "sym_in_valid" { print $$1; exit }' $(VIEWS_SPEF_DIR)/ff_n40C_1v95.spef` && test -n "$$net" && \
	  awk -v net="$$net" '$$1 == "*D_NET" && $$2 == net { skip = 1 } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
	  $(VIEWS_SPEF_DIR)/ff_n40C_1v95.spef > $(views_bad)/spef/ff_n40C_1v95.spef
	rm $(views_bad)/lef/vpc_slice.lef
	awk '$$1 == "SIZE" { $$2 = $$2 + 1 } { print }' $(VIEWS_OUT)/vpc_slice.lef > $(views_bad)/lef/vpc_slice.lef
	rm $(views_bad)/timing/vpc_slice_ss_100C_1v60.lib
	awk '/^    pin\("err_ready"\) \{/ { inside = 1 } inside && /cell_(rise|fall)\(/ { table = 1 } \
	  inside && table && /values\("/ { match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); \
	    late = ""; for (i = 1; i <= count; i++) late = late (i > 1 ? "," : "") sprintf("%.5f", value[i] + 0.1); \
	    $$0 = substr($$0, 1, RSTART) late substr($$0, RSTART + RLENGTH - 1); table = 0 } \
	  { print } inside && /^    \}$$/ { inside = 0 }' \
	  $(VIEWS_OUT)/vpc_slice_ss_100C_1v60.lib > $(views_bad)/timing/vpc_slice_ss_100C_1v60.lib
	rm $(views_bad)/power/vpc_slice_power.v
	ln -s $(abspath $(VIEWS_OUT))/vpc_slice.v $(views_bad)/power/vpc_slice_power.v
	rm $(views_bad)/sdc/vpc_slice.shift.sdc
	cp $(flow_root)/constraints/vpc_slice.shift.sdc $(views_bad)/sdc/vpc_slice.shift.sdc
	for case in $(views_bad_cases); do \
	  if $(check_views) $(views_bad)/$$case > $(views_bad)/$$case.log; then \
	    echo "check_views passed the $$case case"; exit 1; fi; \
	  grep -h "^FAIL" $(views_bad)/$$case.log; \
	done
	$(call only_failure,missing,vpc_slice.gds is missing or empty)
	$(call only_failure,pin,vpc_slice_tt_025C_1v80.lib lacks 1: sym_in_valid$$)
	$(call only_failure,mixed,at ff_n40C_1v95 are not faster than at tt_025C_1v80)
	$(call only_failure,lef,vpc_slice.lef SIZE 2971 BY 1980 differs from the die 2970 by 1980 um)
	$(call only_failure,timing,rising_edge core_clk err_ready: .* is beyond 0.02 ns)
	$(call only_failure,power,vpc_slice_power.v has 0 VPWR and 0 VGND connections)
	$(call only_failure,sdc,vpc_slice.shift.sdc is not a self-contained copy)
	if $(check_views) $(VIEWS_OUT) --outline 2971x1980 > $(views_bad)/outline.log; then \
	  echo "check_views passed a die that is not the frozen outline"; exit 1; fi
	$(call only_failure,outline,the die 2970 by 1980 um differs from the outline fixed at RTL freeze, 2971 by 1980 um)
	if VIEWS_CORNER=ff_n40C_1v95 VIEWS_SPEF_DIR=$(views_bad)/spef VIEWS_OUT=$(views_bad)/spef $(views_session) \
	  $(flow_scripts)/views.tcl > $(views_bad)/spef.log 2>&1; then \
	  echo "views.tcl wrote a model from parasitics without sym_in_valid"; exit 1; fi
	grep "^views" $(views_bad)/spef.log
	grep -q "^views: sym_in_valid has loads but no parasitics" $(views_bad)/spef.log
