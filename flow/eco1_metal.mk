# revision 0x02 as a metal-only ECO on release 1.2's routed database (flow/sky130/eco1.tcl), and the checks
# that only such an ECO needs. The Makefile does not include this file: the revision is now laid out from its
# patched sources by flow/eco1.mk, and these targets run as written at commit 036b30c
eco1_key = $(eco1_stages)/keys/eco1.key
eco1_inputs = $(flow_build)/base/keys/gds.key flow/sky130/eco1.tcl flow/sky130/setup.tcl flow/sky130/common.tcl \
	flow/sky130/margins.tcl scripts/stream_gds.sh
stale.eco1 := $(if $(filter current,$(shell $(stage_key) --check $(eco1_key) $(eco1_inputs) 2>/dev/null)),,FORCE)

.PHONY: eco1-lef eco1-li1 eco1-li1-bad eco1-image eco1-paths eco1-connections eco1-connections-bad

# the stage reads start.odb, a copy of the base's final database, and never the base's own file
$(eco1_stages)/final.gds: $(stale.eco1) | $(flow_build)/base/final.gds
	@mkdir -p $(eco1_stages)/logs $(eco1_stages)/reports $(eco1_stages)/keys
	rm -f $(eco1_key) $(eco1_stages)/final.* $(eco1_stages)/*_resume*
	$(stage_key) $(eco1_inputs) > $(eco1_key).next
	cp $(flow_build)/base/final.odb $(eco1_stages)/start.odb
	env VPC_PLATFORM=$(flow_build)/platform VPC_NETLIST=$(eco1_netlist) VPC_STAGES=$(eco1_stages) \
	  VPC_SDC=$(flow_root)/constraints/vpc_slice.func.sdc QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit $(flow_scripts)/eco1.tcl > $(eco1_stages)/logs/eco1.log 2>&1 \
	  || (tail -40 $(eco1_stages)/logs/eco1.log; exit 1)
	@grep -h "^eco1\|^stage" $(eco1_stages)/logs/eco1.log || true
	$(flow_root)/scripts/stream_gds.sh $(eco1_stages)/final.def $@ $(flow_build)/platform \
	  > $(eco1_stages)/logs/gds.log 2>&1 || (tail -40 $(eco1_stages)/logs/gds.log; exit 1)
	@mv $(eco1_key).next $(eco1_key)

eco1-metal: $(eco1_stages)/final.gds

eco1-lef:
	cmp $(flow_build)/base/views/vpc_slice.lef $(eco1_stages)/views/vpc_slice.lef
	@echo "eco1-lef: vpc_slice.lef equals release 1.2's"

# li1 and its contacts to the cells (licon) are base layers: the ECO's layout must equal the base's there
li1_layers = 67/20 66/44

eco1-li1:
	@mkdir -p $(eco1_checks)
	$(PYTHON_EXE) $(flow_root)/scripts/layer_xor.py $(flow_build)/base/final.gds $(eco1_stages)/final.gds $(li1_layers) \
	  > $(eco1_checks)/li1.log 2>&1; status=$$?; cat $(eco1_checks)/li1.log; exit $$status

# the comparison must fail on a copy of the base with one li1 rectangle added, and name that rectangle
eco1-li1-bad:
	@mkdir -p $(eco1_checks)/li1_bad
	$(PYTHON_EXE) $(flow_root)/tests/cases/layer_xor_bad.py $(flow_build)/base/final.gds $(eco1_checks)/li1_bad/bad.gds \
	  > $(eco1_checks)/li1_bad/case.log 2>&1 || { cat $(eco1_checks)/li1_bad/case.log; exit 1; }
	cat $(eco1_checks)/li1_bad/case.log
	if $(PYTHON_EXE) $(flow_root)/scripts/layer_xor.py $(flow_build)/base/final.gds $(eco1_checks)/li1_bad/bad.gds $(li1_layers) \
	  > $(eco1_checks)/li1_bad/check.log 2>&1; then echo "layer_xor passed a layout with an added li1 rectangle"; exit 1; fi
	cat $(eco1_checks)/li1_bad/check.log
	grep -q "^FAIL 67/20: 1 differences$$" $(eco1_checks)/li1_bad/check.log
	grep -q "^PASS 66/44: 0 differences$$" $(eco1_checks)/li1_bad/check.log
	box=`sed -n 's/^added li1 at //p' $(eco1_checks)/li1_bad/case.log` && grep -qF "difference at $$box" $(eco1_checks)/li1_bad/check.log

# a picture of the ECO's routes (red: new nets, orange: edited nets) and the spares that it used (blue) over
# its layout, for the run record
eco1-image:
	@mkdir -p $(eco1_checks)
	ECO_STAGES=$(eco1_stages) SHAPES=$(eco1_checks)/eco1_shapes.txt openroad -no_init -no_splash -exit \
	  $(flow_scripts)/eco_shapes.tcl > $(eco1_checks)/eco1_shapes.log 2>&1 || { tail -20 $(eco1_checks)/eco1_shapes.log; exit 1; }
	klayout -zz -r $(flow_scripts)/eco_image.py -rd gds=$(eco1_stages)/final.gds -rd shapes=$(eco1_checks)/eco1_shapes.txt \
	  -rd png=$(eco1_stages)/eco1_routes.png
	@echo "eco1-image: $(eco1_stages)/eco1_routes.png"

# the worst paths through the nets that the ECO changed, for the run record
eco1-paths:
	@mkdir -p $(eco1_checks)
	ECO_STAGES=$(eco1_stages) SPEF_DIR=$(eco1_spef) PLATFORM=$(flow_build)/platform \
	  SDC=$(flow_root)/constraints/vpc_slice.func.sdc openroad -no_init -no_splash -threads 4 -exit \
	  $(flow_root)/scripts/eco1_paths.tcl > $(eco1_checks)/eco1_paths.log 2>&1 || { tail -20 $(eco1_checks)/eco1_paths.log; exit 1; }
	grep -v "^\[\(INFO\|WARNING\)" $(eco1_checks)/eco1_paths.log > $(eco1_checks)/eco1_paths.txt
	@echo "eco1-paths: $(eco1_checks)/eco1_paths.txt"

# the ECO's list of changed nets, which the margin report trusts, against the connections of both databases
eco1_connections = openroad -no_init -no_splash -exit $(flow_root)/scripts/eco1_connections.tcl

eco1-connections:
	@mkdir -p $(eco1_checks)
	START_DB=$(eco1_stages)/start.odb FINAL_DB=$(eco1_stages)/final.odb NETS=$(eco1_stages)/nets_changed.txt \
	  $(eco1_connections) > $(eco1_checks)/connections.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|eco1_connections|Error)" $(eco1_checks)/connections.log; \
	  test $$status -eq 0 && grep -q "^eco1_connections: 0 failures" $(eco1_checks)/connections.log

# the check must fail on the list with its first net left out and an unchanged net added, naming both
eco1-connections-bad:
	@mkdir -p $(eco1_checks)/connections_bad
	tail -n +2 $(eco1_stages)/nets_changed.txt > $(eco1_checks)/connections_bad/nets_changed.txt
	echo core_clk >> $(eco1_checks)/connections_bad/nets_changed.txt
	if START_DB=$(eco1_stages)/start.odb FINAL_DB=$(eco1_stages)/final.odb NETS=$(eco1_checks)/connections_bad/nets_changed.txt \
	  $(eco1_connections) > $(eco1_checks)/connections_bad/check.log 2>&1; then \
	  echo "eco1_connections passed a list with a net left out"; exit 1; fi
	grep -E "^(FAIL|eco1_connections)" $(eco1_checks)/connections_bad/check.log
	first=`head -1 $(eco1_stages)/nets_changed.txt` && \
	grep -qxF "FAIL net $$first changed its connections and is not on the list" $(eco1_checks)/connections_bad/check.log && \
	grep -qxF "FAIL net core_clk is on the list and kept its connections" $(eco1_checks)/connections_bad/check.log && \
	test `grep -c "^FAIL" $(eco1_checks)/connections_bad/check.log` -eq 2

# own checks on the ECO's database, each in a folder of its own beside the stage, with the sign-off's
# extraction of that database
eco1_checks = $(eco1_stages)/checks
eco1_spef = $(flow_root)/build/signoff/vpc_slice_eco1/parasitics

.PHONY: eco1-scan-shift eco1-reset-x eco1-clock-report eco1-macro-pins eco1-views

eco1-scan-shift:
	SCAN_SHIFT_WORK=$(eco1_checks)/scan_shift bash $(flow_root)/scripts/scan_shift.sh $(eco1_stages)/final.v

eco1-reset-x:
	RESET_X_WORK=$(eco1_checks)/reset_x bash $(flow_root)/scripts/reset_x.sh $(eco1_stages)/final.v

eco1-clock-report:
	SPEF_slow=$(eco1_spef)/ss_100C_1v60.spef SPEF_fast=$(eco1_spef)/ff_n40C_1v95.spef \
	  CLOCK_DB=$(eco1_stages)/final.odb CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	  CLOCK_MAX_MACRO_LEAD=$(CLOCK_MAX_MACRO_LEAD) REPORT_DIR=$(eco1_checks)/clock $(clock_report)

eco1-macro-pins: MACRO_SPEF = $(eco1_spef)/ss_100C_1v60.spef
eco1-macro-pins:
	@mkdir -p $(eco1_checks)
	MACRO_DB=$(eco1_stages)/final.odb MACRO_REPORT_DIR=$(eco1_checks)/macro_pins $(macro_pins) > $(eco1_checks)/macro_pins.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|macro_pins|Error)" $(eco1_checks)/macro_pins.log; exit $$status

# the revision's hand-off views
eco1-views:
	$(MAKE) --no-print-directory -C $(flow_root) views VIEWS_DB=$(eco1_stages)/final.odb VIEWS_SPEF_DIR=$(eco1_spef) \
	  VIEWS_OUT=$(eco1_stages)/views VIEWS_WORK=$(eco1_stages)/views_work \
	  views_ihp_netlist=$(flow_root)/build/ihp/results/1_synth_eco1.v \
	  views_ihp_timing=$(flow_root)/build/ihp/reports/ihp-sg13g2/vpc_slice_ihp/eco1/ihp_timing.txt

# both reports on revision 0x02's database (flow/eco1.mk), with the ECO's own lists of the spares that it used
# and the nets that it touched, and the revision that the patched RTL sets
ECO1_STAGES ?= $(or $(eco1_stages),$(own_checks_root)/build/flow/eco1)
ECO1_SPEF_DIR ?= $(or $(eco1_spef),$(own_checks_root)/build/signoff/vpc_slice_eco1/parasitics)
ECO1_RTL ?= $(or $(eco1_src),$(own_checks_root)/build/eco1/src)/rtl/vpc_regs.sv
ECO1_LOGS ?= $(or $(eco1_checks),$(CHECK_LOGS)/eco1)

.PHONY: eco1-spare-report eco1-margin-report

eco1-spare-report:
	$(MAKE) --no-print-directory -C $(own_checks_root) spare-report SPARE_DB=$(ECO1_STAGES)/final.odb \
	  SPARE_USED=$(ECO1_STAGES)/spares_used.tsv SPARE_RTL=$(ECO1_RTL) CHECK_LOGS=$(ECO1_LOGS)

eco1-margin-report:
	$(MAKE) --no-print-directory -C $(own_checks_root) margin-report MARGIN_DB=$(ECO1_STAGES)/final.odb \
	  MARGIN_TOUCHED=$(ECO1_STAGES)/nets_changed.txt CHECK_SPEF_DIR=$(ECO1_SPEF_DIR) CHECK_LOGS=$(ECO1_LOGS)
