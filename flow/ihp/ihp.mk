ihp_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ihp_work = $(ihp_root)/build/ihp
ihp_variant = $(if $(COEF_BITS),coef$(COEF_BITS),base)
ihp_results = $(ihp_work)/results/ihp-sg13g2/vpc_slice_ihp/$(ihp_variant)
ihp_reports = $(ihp_work)/reports/ihp-sg13g2/vpc_slice_ihp/$(ihp_variant)
ihp_netlist = $(ihp_work)/results/$(if $(COEF_BITS),1_synth_coef$(COEF_BITS).v,1_synth.v)

# yosys starts a thread for every core of the machine, so each run is held to four cores
IHP_CPUS ?= 4-7
ihp_pinned = taskset -c $(IHP_CPUS)

.PHONY: ihp-synth ihp-timing

ihp-synth:
	$(ihp_pinned) env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(ihp_root)/flow/ihp/config.mk WORK_HOME=$(ihp_work) FLOW_VARIANT=$(ihp_variant) \
		$(if $(COEF_BITS),VERILOG_TOP_PARAMS="COEF_BITS $(COEF_BITS)") synth
	cp -p $(ihp_results)/1_2_yosys.v $(ihp_netlist)
	sed -n '/=== design hierarchy ===/,$$p' $(ihp_reports)/synth_stat.txt | grep -E "cells$$|RM_IHPSG13|Chip area"

ihp-timing: ihp-synth
	cd $(ihp_root) && env IHP_NETLIST=$(ihp_netlist) IHP_SDC=constraints/vpc_slice_ihp.func.sdc \
		$(ihp_pinned) openroad -no_init -no_splash -threads 4 -exit scripts/ihp_timing.tcl \
		> $(ihp_reports)/ihp_timing.txt 2>&1; \
	status=$$?; \
	grep -E "^(stage|as synthesized|without|after|memory|write|read|worst|IHP TIMING)" $(ihp_reports)/ihp_timing.txt; \
	exit $$status
