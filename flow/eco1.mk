# revision 0x02: release 1.2's sources with eco/'s patches (make eco1-src), synthesized and laid out by
# release 1.2's flow and settings in build/flow/eco1
eco1_stages = $(flow_build)/eco1
eco1_src = $(flow_root)/build/eco1/src
eco1_netlist = $(orfs_work)/results/sky130hd/vpc_slice/eco1/1_2_yosys.v

.PHONY: eco1-synth eco1-layout print-eco1-stages

# the file list is config.mk's, sorted the same way, from the patched copy
eco1-synth:
	@test -s $(eco1_src)/rtl/vpc_update.sv || { echo "eco1-synth: no patched copy in $(eco1_src), run make eco1-src first"; exit 1; }
	$(MAKE) --no-print-directory -C $(flow_root) synth FLOW_VARIANT=eco1 \
	  RTL_FILES="$$(ls $(eco1_src)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ') $$(ls $(eco1_src)/rtl/kit/sky130/*.sv | LC_ALL=C sort | tr '\n' ' ')"

# every stage of release 1.2's layout, from the patched copy, in its own folder
eco1-layout:
	@test -s $(eco1_src)/rtl/vpc_update.sv || { echo "eco1-layout: no patched copy in $(eco1_src), run make eco1-src first"; exit 1; }
	$(MAKE) --no-print-directory -C $(flow_root) gds FLOW_VARIANT=eco1 \
	  RTL_FILES="$$(ls $(eco1_src)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ') $$(ls $(eco1_src)/rtl/kit/sky130/*.sv | LC_ALL=C sort | tr '\n' ' ')"

print-eco1-stages:
	@echo $(eco1_stages)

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
