SHELL := /bin/bash
export TMPDIR := /tmp

signoff_sky130 = signoff/vpc_slice.toml
signoff_ihp = signoff/vpc_slice_ihp.toml

include flow/flow.mk
-include flow/ihp/ihp.mk

.PHONY: all cts bench bench-ihp model ci print-placed-odb print-ihp-netlist

all: place

# first clock-tree trial, from the detailed placement
$(stages)/4_1_cts.odb: $(stages)/3_4_detailed.odb $(flow_scripts)/4_1_cts.tcl

cts: $(stages)/4_1_cts.odb

# rtl and testbench through the sign-off command
bench:
	signoff run $(signoff_sky130) --only lock,design,bench

bench-ihp:
	signoff run $(signoff_ihp) --only lock,design,bench

# protocol models, outside ci
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/murphi/run.sh

ci:
	bash scripts/ci.sh

# databases that the early sign-off runs judge
print-placed-odb:
	@echo $(stages)/3_4_detailed.odb

print-ihp-netlist:
	@echo $(ihp_netlist)
