# proofs for the mutants that the bench leaves alive: release 1.2's (91, 100, 106, and 99 on the ihp reference) and
# revision 0x02's (30, 98 and 106)

formal_build ?= build/formal
formal_out = $(abspath $(formal_build))
formal_mutant_names = op_read op_read_lms cfg_req_stage1 core_running read_active

# revision 0x02's jobs read the patched sources, and their mutants are made from them
formal_eco1 = build/eco1/src
formal_eco1_mutant_names = capture_valid busy_clearing core_running

# jobs are sby file:task pairs, and sby exits with 0 on PASS and 2 on FAIL
formal_proofs = update_op_read:prove update_op_read:cover cdc_cfg_req:prove cdc_cfg_req:cover \
                cdc_status_hold:prove cdc_status_hold:cover \
                coef_ram_scan:prove_sky130 coef_ram_scan:prove_ihp coef_ram_scan:cover_sky130 coef_ram_scan:cover_ihp \
                update_capture_valid:prove update_capture_valid:cover cdc_busy_clearing:prove cdc_busy_clearing:cover \
                cdc_status_hold_eco1:prove cdc_status_hold_eco1:cover
formal_bad = update_op_read:op_lms cdc_cfg_req:short_reset cdc_status_hold:core_running coef_ram_scan:read_active \
             update_capture_valid:rdata_always cdc_busy_clearing:start_while_busy cdc_status_hold_eco1:core_running

formal_sby = cd formal && FORMAL_MUTANTS=$(formal_out)/mutants FORMAL_ECO1=$(abspath $(formal_eco1)) \
             sby -f -d $(formal_out)/$${file}_$${task} $${file}.sby $${task}

.PHONY: prove prove-bad formal-mutants

# the patched copy, made here only when it is missing, so a stale one needs make eco1-src
$(formal_eco1)/rtl/vpc_cdc.sv:
	bash scripts/eco1_src.sh

formal-mutants: $(formal_eco1)/rtl/vpc_cdc.sv
	for name in $(formal_mutant_names); do bash formal/mutate.sh $$name $(formal_out)/mutants/$$name || exit 1; done
	for name in $(formal_eco1_mutant_names); do \
	  FORMAL_RTL=$(formal_eco1)/rtl bash formal/mutate.sh $$name $(formal_out)/mutants/eco1/$$name || exit 1; \
	done

prove: formal-mutants
	@failed=0; \
	for job in $(formal_proofs); do \
	  file=$${job%%:*}; task=$${job##*:}; \
	  if ($(formal_sby)) > $(formal_out)/$${file}_$${task}.log 2>&1; then status=pass; else status=FAILED; failed=1; fi; \
	  echo "$$job: $$status, $$(grep -h 'DONE' $(formal_out)/$${file}_$${task}.log | tail -1 | sed 's/.*\] //')"; \
	done; \
	exit $$failed

# each bad case must end in a counterexample, so an error, a time-out or a pass fails this target
prove-bad: formal-mutants
	@failed=0; \
	for job in $(formal_bad); do \
	  file=$${job%%:*}; task=$${job##*:}; \
	  ($(formal_sby)) > $(formal_out)/$${file}_$${task}.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 2 ]; then status="failed as expected"; else status="NOT REFUTED (sby rc $$rc)"; failed=1; fi; \
	  echo "$$job: $$status, $$(grep -h 'failed assertion' $(formal_out)/$${file}_$${task}.log | head -1 | sed 's/.*summary: *//')"; \
	done; \
	exit $$failed
