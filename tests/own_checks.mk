own_checks_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

BAD_SOURCE ?= $(own_checks_root)/build/flow/base/final.v
BAD_WORK ?= $(own_checks_root)/build/bad_cases
netlist_bad = python3 $(own_checks_root)/tests/cases/netlist_bad.py

.PHONY: scan-shift-bad reset-x-bad

# the shift must fail on a netlist with one chain cut in its middle, and name that chain alone
bad_chain = 3
scan_shift_bad = $(BAD_WORK)/scan_shift

scan-shift-bad:
	@test -s $(BAD_SOURCE) || { echo "no netlist at $(BAD_SOURCE)"; exit 1; }
	mkdir -p $(scan_shift_bad)
	rm -f $(scan_shift_bad)/final.v $(scan_shift_bad)/work/result.log
	$(netlist_bad) chain $(bad_chain) $(abspath $(BAD_SOURCE)) $(scan_shift_bad)/final.v
	if SCAN_SHIFT_WORK=$(scan_shift_bad)/work bash $(own_checks_root)/scripts/scan_shift.sh $(scan_shift_bad)/final.v \
	  > $(scan_shift_bad)/check.log 2>&1; then \
	  echo "scan_shift.sh passed a netlist with chain $(bad_chain) cut"; exit 1; fi
	grep -E "^chain|^SCAN_SHIFT" $(scan_shift_bad)/work/result.log
	test `grep -c "^chain [0-9]*: [0-9]* flops$$" $(scan_shift_bad)/work/result.log` -eq 7
	grep -q "^chain $(bad_chain): no delay up to [0-9]* passes the pattern$$" $(scan_shift_bad)/work/result.log
	grep -q "^SCAN_SHIFT FAIL: 1 chains broken$$" $(scan_shift_bad)/work/result.log

# the reset check must fail on a netlist in which the flop behind one control output holds an unknown
# state, and name that output alone
bad_output = err_ready
reset_x_bad = $(BAD_WORK)/reset_x

reset-x-bad:
	@test -s $(BAD_SOURCE) || { echo "no netlist at $(BAD_SOURCE)"; exit 1; }
	mkdir -p $(reset_x_bad)
	rm -f $(reset_x_bad)/final.v $(reset_x_bad)/work/result.log
	$(netlist_bad) reset $(bad_output) $(abspath $(BAD_SOURCE)) $(reset_x_bad)/final.v
	if RESET_X_WORK=$(reset_x_bad)/work bash $(own_checks_root)/scripts/reset_x.sh $(reset_x_bad)/final.v \
	  > $(reset_x_bad)/check.log 2>&1; then \
	  echo "reset_x.sh passed a netlist with $(bad_output) left unknown"; exit 1; fi
	grep -E "^unknown|^RESET_X" $(reset_x_bad)/work/result.log
	test `grep -c "^unknown" $(reset_x_bad)/work/result.log` -eq 1
	grep -q "^unknown $(bad_output)\[0\] at " $(reset_x_bad)/work/result.log
	grep -q "^RESET_X FAIL: 1 control outputs unknown after reset$$" $(reset_x_bad)/work/result.log

# timing and power reports on the routed database with the sign-off's extraction
CHECK_DB ?= $(own_checks_root)/build/flow/base/final.odb
CHECK_SPEF_DIR ?= $(own_checks_root)/build/signoff/vpc_slice/parasitics
CHECK_LOGS ?= $(own_checks_root)/build/own_checks
check_tool = env PLATFORM=$(own_checks_root)/build/flow/platform SDC=$(own_checks_root)/constraints/vpc_slice.func.sdc \
	openroad -no_init -no_splash -threads 4 -exit

.PHONY: clock-power read-data read-data-bad

# total power and the clock network's share at the typical corner, an estimate
POWER_DB ?= $(CHECK_DB)
POWER_SPEF ?= $(CHECK_SPEF_DIR)/tt_025C_1v80.spef

clock-power:
	@mkdir -p $(CHECK_LOGS)
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) $(check_tool) $(own_checks_root)/scripts/clock_power.tcl \
	  > $(CHECK_LOGS)/clock_power.log 2>&1; status=$$?; \
	  sed -n '/^Group/,$$p' $(CHECK_LOGS)/clock_power.log; grep -E "^(FAIL|Error)" $(CHECK_LOGS)/clock_power.log; \
	  test $$status -eq 0 && grep -q "^clock_power: estimate" $(CHECK_LOGS)/clock_power.log

# setup slack of the memories' read data at the slow corner (plan, Timing budgets)
READ_DATA_DB ?= $(CHECK_DB)
READ_DATA_SPEF ?= $(CHECK_SPEF_DIR)/ss_100C_1v60.spef
READ_DATA_MIN ?= 1.5
read_data = env READ_DATA_SPEF=$(READ_DATA_SPEF) READ_DATA_MIN=$(READ_DATA_MIN) $(check_tool) \
	$(own_checks_root)/scripts/read_data.tcl

read-data:
	@mkdir -p $(CHECK_LOGS)
	READ_DATA_DB=$(READ_DATA_DB) $(read_data) > $(CHECK_LOGS)/read_data.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|memory|read_data|Error)" $(CHECK_LOGS)/read_data.log; \
	  test $$status -eq 0 && grep -q "^read_data: pass" $(CHECK_LOGS)/read_data.log

# the check must fail on a database in which the driver after one read-data pin of a memory that meets the
# limit is the weakest cell of its kind, and must name that memory
read_data_bad = $(CHECK_LOGS)/read_data_bad

read-data-bad:
	@mkdir -p $(read_data_bad)
	rm -f $(read_data_bad)/bad.odb $(read_data_bad)/check.log
	env READ_DATA_DB=$(READ_DATA_DB) BAD_DB=$(read_data_bad)/bad.odb READ_DATA_SPEF=$(READ_DATA_SPEF) \
	  READ_DATA_MIN=$(READ_DATA_MIN) $(check_tool) $(own_checks_root)/tests/cases/read_data_bad.tcl \
	  > $(read_data_bad)/case.log 2>&1 || { grep -vE "^\[(WARNING|INFO)" $(read_data_bad)/case.log; exit 1; }
	grep "^weakened" $(read_data_bad)/case.log
	memory=`sed -n 's/^weakened .*, the driver after \(.*\)\/dout1.*/\1/p' $(read_data_bad)/case.log` && test -n "$$memory" && \
	if READ_DATA_DB=$(read_data_bad)/bad.odb $(read_data) > $(read_data_bad)/check.log 2>&1; then \
	  echo "read_data passed a database with a known fault"; exit 1; fi; \
	grep -E "^(FAIL|memory|read_data)" $(read_data_bad)/check.log; \
	grep -F "memory $$memory slack" $(read_data_bad)/check.log | grep -q " FAIL$$" && \
	grep -q "^read_data: FAIL" $(read_data_bad)/check.log

# the ECO's pin access check (eco_common.tcl) must stop on a cell fixed inside a memory. it does not: pin_access
# gives such a cell preferred access points, since it does not see the memory's obstructions, so this bad case
# fails and the check covers only access points of a cell on its own and among its row neighbours
.PHONY: pin-access-bad
pin-access-bad:
	@mkdir -p $(CHECK_LOGS)/pin_access_bad
	env PIN_ACCESS_SOURCE=$(CHECK_DB) PIN_ACCESS_WORK=$(CHECK_LOGS)/pin_access_bad \
	  openroad -no_init -no_splash -threads 4 -exit $(own_checks_root)/tests/cases/pin_access_bad.tcl \
	  > $(CHECK_LOGS)/pin_access_bad/check.log 2>&1 || { grep -E "^stage bad|^pin access check" $(CHECK_LOGS)/pin_access_bad/check.log; exit 1; }
	grep -E "^stage bad|^pin access check" $(CHECK_LOGS)/pin_access_bad/check.log
	grep -q "^pin access check stopped: stage bad: .*pin_access_bad" $(CHECK_LOGS)/pin_access_bad/check.log

# spares and revision ties on the routed database (plan, Spare cells)
SPARE_DB ?= $(CHECK_DB)
SPARE_RECORD ?= $(own_checks_root)/build/flow/base/reports/spares.tsv
SPARE_RTL ?= $(own_checks_root)/rtl/vpc_regs.sv
SPARE_USED ?=
margin_value = $$(awk '$$2 == "::$(1)" { print $$3 }' $(own_checks_root)/flow/sky130/margins.tcl)
spare_report = env RTL=$(SPARE_RTL) SPARE_USED=$(SPARE_USED) $(check_tool) $(own_checks_root)/scripts/spare_report.tcl
spare_reach = python3 $(own_checks_root)/scripts/spare_reach.py \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: spare-report spare-report-bad margin-report margin-report-bad

spare-report:
	@mkdir -p $(CHECK_LOGS)/spares
	rm -f $(CHECK_LOGS)/spares/spare_logic.tsv $(CHECK_LOGS)/spares/spare_cells.tsv
	SPARE_DB=$(SPARE_DB) SPARE_RECORD=$(SPARE_RECORD) REPORT_DIR=$(CHECK_LOGS)/spares $(spare_report) \
	  > $(CHECK_LOGS)/spare_report.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|spares|  kind|  region|revision|spare_report|Error)" $(CHECK_LOGS)/spare_report.log; \
	  $(spare_reach) $(CHECK_LOGS)/spares/spare_logic.tsv $(CHECK_LOGS)/spares/spare_cells.tsv \
	    $(call margin_value,margin_slew_ns) $(call margin_value,margin_cap_scale); reach=$$?; \
	  test $$status -eq 0 -a $$reach -eq 0 && grep -q "^spare_report: 0 failures" $(CHECK_LOGS)/spare_report.log

# the report must fail on a database with one spare input opened and one spare moved, and name both
spare_bad = $(CHECK_LOGS)/spares_bad

spare-report-bad:
	@mkdir -p $(spare_bad)
	rm -f $(spare_bad)/bad.odb $(spare_bad)/check.log
	env SPARE_DB=$(SPARE_DB) BAD_DB=$(spare_bad)/bad.odb openroad -no_init -no_splash -threads 4 -exit \
	  $(own_checks_root)/tests/cases/spare_report_bad.tcl > $(spare_bad)/case.log 2>&1 \
	  || { grep -vE "^\[(WARNING|INFO)" $(spare_bad)/case.log; exit 1; }
	grep -E "^(opened|moved)" $(spare_bad)/case.log
	opened=`sed -n 's/^opened //p' $(spare_bad)/case.log` && moved=`sed -n 's/^moved //p' $(spare_bad)/case.log` && \
	if SPARE_DB=$(spare_bad)/bad.odb SPARE_RECORD=$(SPARE_RECORD) REPORT_DIR=$(spare_bad)/report $(spare_report) \
	  > $(spare_bad)/check.log 2>&1; then echo "spare_report passed a database with known faults"; exit 1; fi; \
	grep -E "^(FAIL|spare_report)" $(spare_bad)/check.log; \
	grep -qF "FAIL input $$opened is open" $(spare_bad)/check.log && \
	grep -qF "FAIL $$moved stands at" $(spare_bad)/check.log && \
	test `grep "^FAIL" $(spare_bad)/check.log | grep -vc "stands in a channel, an edge strip or a memory halo"` -eq 2

# with the ECO's list of used spares, the report must fail on a database with a spare put to use but left off
# the list, a listed spare that the database lacks and a revision bit on the wrong output, and name all three,
# while it shows the listed spare by name
spare_used_bad = $(CHECK_LOGS)/spares_used_bad

.PHONY: spare-report-used-bad
spare-report-used-bad: SPARE_USED = $(spare_used_bad)/spares_used.tsv
spare-report-used-bad:
	@mkdir -p $(spare_used_bad)
	rm -f $(spare_used_bad)/bad.odb $(spare_used_bad)/spares_used.tsv $(spare_used_bad)/check.log
	env SPARE_DB=$(SPARE_DB) BAD_DB=$(spare_used_bad)/bad.odb BAD_USED=$(SPARE_USED) openroad -no_init -no_splash -threads 4 -exit \
	  $(own_checks_root)/tests/cases/spare_used_bad.tcl > $(spare_used_bad)/case.log 2>&1 \
	  || { grep -vE "^\[(WARNING|INFO)" $(spare_used_bad)/case.log; exit 1; }
	grep -E "^(listed|unlisted|missing|revision)" $(spare_used_bad)/case.log
	listed=`sed -n 's/^listed \([^,]*\),.*/\1/p' $(spare_used_bad)/case.log` && unlisted=`sed -n 's/^unlisted //p' $(spare_used_bad)/case.log` && \
	if SPARE_DB=$(spare_used_bad)/bad.odb SPARE_RECORD=$(SPARE_RECORD) REPORT_DIR=$(spare_used_bad)/report $(spare_report) \
	  > $(spare_used_bad)/check.log 2>&1; then echo "spare_report passed a database with known faults"; exit 1; fi; \
	grep -E "^(FAIL|spares used|revision bit 2|spare_report)" $(spare_used_bad)/check.log; \
	grep -q "^spares used: $$listed inv_2 for tap_bad, A .*, Y spare_used_bad_first with 1 loads$$" $(spare_used_bad)/check.log && \
	grep -qxF "FAIL input $$unlisted/A is on spare_used_bad_first, which no tie cell drives" $(spare_used_bad)/check.log && \
	grep -qxF "FAIL output $$unlisted/Y drives spare_used_bad_second" $(spare_used_bad)/check.log && \
	grep -qxF "FAIL used spare spare_g999_nand2_a is not in the database" $(spare_used_bad)/check.log && \
	value=`sed -n "s/.*\.VALUE (8'h\([0-9a-f]*\)).*/\1/p" $(SPARE_RTL)` && test -n "$$value" && \
	grep -qF "FAIL revision bit 2: u_regs/u_revision.g_bit[2].u_tie drives from HI, and VALUE 8'h$$value" $(spare_used_bad)/check.log && \
	test `grep "^FAIL" $(spare_used_bad)/check.log | grep -vc "stands in a channel, an edge strip or a memory halo"` -eq 4

# transition, capacitance, setup and hold against the margins (plan, Margins for a metal-only change)
MARGIN_DB ?= $(CHECK_DB)
MARGIN_TOUCHED ?=
margin_report = env PLATFORM=$(own_checks_root)/build/flow/platform SDC=$(own_checks_root)/constraints/vpc_slice.func.sdc \
	SPEF_DIR=$(CHECK_SPEF_DIR) MARGIN_TOUCHED=$(MARGIN_TOUCHED) bash $(own_checks_root)/scripts/margin_report.sh

margin-report:
	@mkdir -p $(CHECK_LOGS)
	MARGIN_DB=$(MARGIN_DB) REPORT_DIR=$(CHECK_LOGS)/margins $(margin_report)

# the report must fail on a database in which the driver of the data net with the most pins is made size 1,
# and name that net
margin_bad = $(CHECK_LOGS)/margins_bad

margin-report-bad:
	@mkdir -p $(margin_bad)
	rm -f $(margin_bad)/bad.odb $(margin_bad)/margin_data_nets.txt
	env MARGIN_DB=$(MARGIN_DB) BAD_DB=$(margin_bad)/bad.odb openroad -no_init -no_splash -threads 4 -exit \
	  $(own_checks_root)/tests/cases/margin_report_bad.tcl > $(margin_bad)/case.log 2>&1 \
	  || { grep -vE "^\[(WARNING|INFO)" $(margin_bad)/case.log; exit 1; }
	grep "^weakened" $(margin_bad)/case.log
	net=`sed -n 's/^weakened .*, the driver of \(.*\) with [0-9]* pins$$/\1/p' $(margin_bad)/case.log` && test -n "$$net" && \
	if MARGIN_DB=$(margin_bad)/bad.odb REPORT_DIR=$(margin_bad) $(margin_report) > $(margin_bad)/check.log 2>&1; then \
	  echo "margin_report passed a database with a known fault"; exit 1; fi; \
	grep -E "^(FAIL|margin_report)" $(margin_bad)/check.log; \
	grep -qxF "$$net" $(margin_bad)/margin_data_nets.txt

# with the ECO's list of touched nets, the report must fail on a database in which a listed data net is over
# its transition limit, a listed net takes the worst setup path below 0 and a listed net is missing, and name
# all three, while the nets and paths off the list are held to the margins and pass
margin_touched_bad = $(CHECK_LOGS)/margins_touched_bad

.PHONY: margin-report-touched-bad
margin-report-touched-bad: MARGIN_TOUCHED = $(margin_touched_bad)/nets_changed.txt
margin-report-touched-bad:
	@mkdir -p $(margin_touched_bad)
	rm -f $(margin_touched_bad)/bad.odb $(MARGIN_TOUCHED) $(margin_touched_bad)/margin_data_nets.txt $(margin_touched_bad)/touched_*.tsv
	env MARGIN_DB=$(MARGIN_DB) BAD_DB=$(margin_touched_bad)/bad.odb BAD_TOUCHED=$(MARGIN_TOUCHED) \
	  PLATFORM=$(own_checks_root)/build/flow/platform SDC=$(own_checks_root)/constraints/vpc_slice.func.sdc \
	  SPEF=$(CHECK_SPEF_DIR)/ss_100C_1v60.spef openroad -no_init -no_splash -threads 4 -exit \
	  $(own_checks_root)/tests/cases/margin_touched_bad.tcl > $(margin_touched_bad)/case.log 2>&1 \
	  || { grep -vE "^\[(WARNING|INFO)" $(margin_touched_bad)/case.log; exit 1; }
	grep "^weakened" $(margin_touched_bad)/case.log
	wide=`sed -n 's/^weakened .*, the driver of \(.*\) with [0-9]* pins$$/\1/p' $(margin_touched_bad)/case.log` && \
	slow=`sed -n 's/^weakened .*, the driver of \(.*\) on the worst setup path, .* and -[0-9.]* ns through it now$$/\1/p' \
	  $(margin_touched_bad)/case.log` && test -n "$$wide" -a -n "$$slow" && \
	if MARGIN_DB=$(margin_touched_bad)/bad.odb REPORT_DIR=$(margin_touched_bad) $(margin_report) > $(margin_touched_bad)/check.log 2>&1; then \
	  echo "margin_report passed a database with known faults on touched nets"; exit 1; fi; \
	grep -E "^(FAIL|margin|touched)" $(margin_touched_bad)/check.log; \
	grep -F "FAIL touched net $$wide: transition " $(margin_touched_bad)/check.log | grep -q " is over its limit of " && \
	grep -F "FAIL touched net $$slow: setup slack -" $(margin_touched_bad)/check.log | grep -q " ns through it$$" && \
	grep -qxF "FAIL touched net margin_touched_bad_missing is not in the database" $(margin_touched_bad)/check.log && \
	grep -qF "touched net $$wide: capacitance " $(margin_touched_bad)/check.log && \
	grep -qF "touched net $$slow: capacitance " $(margin_touched_bad)/check.log && \
	! grep -qxF "$$wide" $(margin_touched_bad)/margin_data_nets.txt && \
	test `grep "^FAIL" $(margin_touched_bad)/check.log | grep -vc "^FAIL touched net "` -eq 0
