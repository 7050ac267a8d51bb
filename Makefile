SHELL := /bin/bash
export TMPDIR := /tmp

signoff_sky130 = signoff/vpc_slice.toml
signoff_ihp = signoff/vpc_slice_ihp.toml

include flow/flow.mk
include flow/eco1.mk
include tests/own_checks.mk
-include flow/ihp/ihp.mk

.PHONY: all cts bench bench-ihp model prove prove-bad ci signoff print-placed-odb print-ihp-netlist print-stages eco1-src

all: place

cts: $(stages)/4_1_cts.odb

# rtl and testbench through the sign-off command
bench:
	signoff run $(signoff_sky130) --only lock,design,bench

bench-ihp:
	signoff run $(signoff_ihp) --only lock,design,bench

# revision 0x02: release 1.2's sources with eco/rev02.patch and eco/rev02_bench.patch, in build/eco1/src
eco1-src:
	bash scripts/eco1_src.sh

# protocol models, outside ci
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/murphi/run.sh

# proofs for the mutants that the bench leaves alive, and their bad cases
prove:
	$(MAKE) --no-print-directory -f formal/formal.mk prove

prove-bad:
	$(MAKE) --no-print-directory -f formal/formal.mk prove-bad

ci:
	bash scripts/ci.sh

# hours: both layouts from an empty build folder, the sign-off command on both kits and the own checks;
# VARIANTS=eco1 or VARIANTS=base runs one of them
VARIANTS ?= base eco1

signoff:
	VARIANTS="$(VARIANTS)" bash scripts/signoff.sh

# databases that the early sign-off runs judge
print-placed-odb:
	@echo $(stages)/3_4_detailed.odb

print-stages:
	@echo $(stages)

print-ihp-netlist:
	@echo $(ihp_netlist)
