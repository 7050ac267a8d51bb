# revision 0x02: release 1.2's sources with eco/'s patches (make eco1-src), synthesized and laid out by
# release 1.2's flow and settings in build/flow/eco1
eco1_stages = $(flow_build)/eco1
eco1_src = $(flow_root)/build/eco1/src
eco1_netlist = $(orfs_work)/results/sky130hd/vpc_slice/eco1/1_2_yosys.v

.PHONY: eco1-synth eco1-layout print-eco1-stages

# flow.mk takes the file list from the patched copy for this variant. every target of flow.mk and
# tests/own_checks.mk runs on the revision's layout with FLOW_VARIANT=eco1 and the revision's paths
eco1-synth:
	@test -s $(eco1_src)/rtl/vpc_update.sv || { echo "eco1-synth: no patched copy in $(eco1_src), run make eco1-src first"; exit 1; }
	$(MAKE) --no-print-directory -C $(flow_root) synth FLOW_VARIANT=eco1

eco1-layout:
	@test -s $(eco1_src)/rtl/vpc_update.sv || { echo "eco1-layout: no patched copy in $(eco1_src), run make eco1-src first"; exit 1; }
	$(MAKE) --no-print-directory -C $(flow_root) gds FLOW_VARIANT=eco1

print-eco1-stages:
	@echo $(eco1_stages)

# the reset assertions of revision 0x02 must fire on a copy whose memory ports see the asynchronous reset
.PHONY: reset-check-bad
reset-check-bad:
	bash $(flow_root)/tests/cases/reset_check_bad.sh
