# OWN CHECKS
# SCAN_NETLIST, when set, is simulated in place of the netlist written from SCAN_DB.
OWN_DIR       ?= build/own
RESET_ROOT    ?= .
RESET_NETLIST ?= $(BUILD)/1_synth.v
SCAN_DB       ?= $(BUILD)/3_place.odb
SCAN_NETLIST  ?=
SCAN_REPORT   ?= $(BUILD)/reports/scan_chains.txt

# Targets of the final layout; OWN_DB=... runs them on another stage. A bound
# can be moved for a trial with UTILIZATION_MAX, SLVT_MAX, SPARE_MIN, SPARE_MAX,
# SPARE_REACH_MAX, SKEW_MAX, PORT_SKEW_MAX, L1_SLACK_MIN or IDLE_POWER_MAX.
OWN_DB         ?= $(BUILD)/6_final.odb
OWN_TIMEOUT    ?= 1200
L1_COMBINE_NET ?= u_lookup.l1_combine_enable

OWN_CHECKS := check-utilization check-slvt check-spares check-clock check-electrical check-l1-slack \
	check-scan-final check-reset-gates-final check-idle-power

.PHONY: check-reset check-reset-gates check-scan check-accept-equiv check-eco-route own-checks report-idle-power $(OWN_CHECKS)

define need_python
	@command -v python3 >/dev/null || { echo "error: python3 is not on PATH"; echo "CHECK FAIL $(1)"; exit 1; }
endef

check-reset:
	$(call need_python,reset)
	python3 scripts/reset_four_state.py --name reset --root $(RESET_ROOT) --work $(OWN_DIR)/reset

check-reset-gates:
	$(call need_python,reset-gates)
	python3 scripts/reset_four_state.py --name reset-gates --netlist $(RESET_NETLIST) --work $(OWN_DIR)/reset_gates

check-scan:
	$(call need_python,scan)
	python3 scripts/scan_shift.py --database $(SCAN_DB) $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST)) \
	  --report $(SCAN_REPORT) --work $(OWN_DIR)/scan

# ACCEPT EQUIVALENCE
# The return stage and the wait list of ACCEPT_BASE, whose lists took the return
# stage's accept_valid, against those of the working tree, whose lists check
# result_valid against their own state. ACCEPT_LIST stands in for the working
# tree's wait list, to try a faulty copy. Every output and every register and
# clock gate enable of the pair must be proven equal.
#
# The pair is all that changed: the top connects the wait list's result_valid
# where it connected accept_valid, and the return stage still drives
# accept_valid, accept_id and return_read_id (all equal to its result_id) to
# the split unit and the result store as before. With the pair's outputs equal
# in every cycle, the rest of the block sees the same inputs.
ACCEPT_BASE    ?= 31f1b13
ACCEPT_LIST    ?= rtl/rcc_wait_list.sv
ACCEPT_DIR     ?= $(OWN_DIR)/accept_equiv
ACCEPT_TIMEOUT ?= 1800
ACCEPT_UNITS   := rcc_pkg rcc_clock_gate rcc_find_first rcc_free_pool rcc_return
ACCEPT_PAIR    := tests/accept_equiv/ICGx1_ASAP7_75t_L.sv tests/accept_equiv/rcc_accept_pair.sv

check-accept-equiv:
	@rm -rf $(ACCEPT_DIR)
	@mkdir -p $(ACCEPT_DIR)/base
	@for unit in $(ACCEPT_UNITS) rcc_wait_list; do \
	  git show $(ACCEPT_BASE):rtl/$$unit.sv > $(ACCEPT_DIR)/base/$$unit.sv || \
	    { echo "error: rtl/$$unit.sv of $(ACCEPT_BASE) is not in git"; echo "CHECK FAIL accept-equiv"; exit 1; }; \
	done
	@test -f $(ACCEPT_LIST) || { echo "error: $(ACCEPT_LIST) is missing"; echo "CHECK FAIL accept-equiv"; exit 1; }
	@echo "wait list of $(ACCEPT_BASE) against $(ACCEPT_LIST)"
	@ACCEPT_GOLD_FILES="$(foreach unit,$(ACCEPT_UNITS) rcc_wait_list,$(ACCEPT_DIR)/base/$(unit).sv) $(ACCEPT_PAIR)" \
	  ACCEPT_GATE_FILES="$(foreach unit,$(ACCEPT_UNITS),rtl/$(unit).sv) $(ACCEPT_LIST) $(ACCEPT_PAIR)" \
	  ACCEPT_REPORT=$(ACCEPT_DIR)/status.txt \
	  timeout $(ACCEPT_TIMEOUT) yosys -q -l $(ACCEPT_DIR)/equiv.log -c scripts/check_accept_equiv.tcl > /dev/null 2>&1; \
	status=$$?; \
	grep -e 'Found [0-9]* \$$equiv' -e 'are proven' -e 'Unproven \$$equiv' $(ACCEPT_DIR)/status.txt 2>/dev/null | head -n 12; \
	if [ $$status = 0 ] && grep -q ' 0 are unproven' $(ACCEPT_DIR)/status.txt; then \
	  echo "CHECK PASS accept-equiv"; \
	else \
	  echo "error: yosys exit $$status, see $(ACCEPT_DIR)/equiv.log"; echo "CHECK FAIL accept-equiv"; exit 1; \
	fi

# SESSIONS ON A COPY OF OWN_DB
# The flow can rewrite a database while a check reads it, so every check reads
# its own copy. A session passes only when openroad exits 0 right after
# printing the check's CHECK PASS line.
define own_copy
	@mkdir -p $(OWN_DIR)/$(1)
	@rm -f $(OWN_DIR)/$(1)/*.txt
	@test -f "$(OWN_DB)" || { echo "error: database $(OWN_DB) is missing"; echo "CHECK FAIL $(subst _,-,$(1))"; exit 1; }
	@cp "$(OWN_DB)" $(OWN_DIR)/$(1)/database.odb
endef

OWN_VERDICT = verdict() { \
	  status=$$(tail -n 1 $$2); line=$$(tail -n 2 $$2 | head -n 1); \
	  grep -v -e '^\[INFO' -e '^exit [0-9]*$$' $$2; \
	  case "$$status|$$line" in \
	    "exit 0|CHECK PASS $$1"*) return 0 ;; \
	    "exit 1|CHECK FAIL $$1"*) return 1 ;; \
	  esac; \
	  echo "error: the session ended without a verdict ($$status), see $$2"; echo "CHECK FAIL $$1"; return 1; \
	}

# name, script, environment
define own_session
	@{ CHECK_SOURCE=$(OWN_DB) CHECK_DB=$(OWN_DIR)/$(1)/database.odb CHECK_REPORT=$(OWN_DIR)/$(1)/report.txt $(3) timeout $(OWN_TIMEOUT) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(2) 2>&1; echo "exit $$?"; } > $(OWN_DIR)/$(1)/check.log
	@$(OWN_VERDICT); verdict $(subst _,-,$(1)) $(OWN_DIR)/$(1)/check.log
endef

check-utilization:
	$(call own_copy,utilization)
	$(call own_session,utilization,scripts/check_utilization.tcl,)

check-slvt:
	$(call own_copy,slvt)
	$(call own_session,slvt,scripts/check_slvt.tcl,)

check-spares:
	$(call own_copy,spares)
	$(call own_session,spares,scripts/check_spares.tcl,)

check-l1-slack:
	@test -n "$(L1_COMBINE_NET)" || { echo "error: L1_COMBINE_NET names no net; give the L1 combine enable, e.g. make $@ L1_COMBINE_NET=<net>"; \
	  echo "CHECK FAIL l1-slack"; exit 1; }
	$(call own_copy,l1_slack)
	$(call own_session,l1_slack,scripts/check_l1_slack.tcl,L1_COMBINE_NET='$(L1_COMBINE_NET)')

# Each corner is timed in a session of its own, so that every arrival and
# mean comes from one corner's Liberty.
check-clock:
	$(call own_copy,clock)
	@$(OWN_VERDICT); failed=0; \
	for corner in slow fast; do \
	  { CHECK_SOURCE=$(OWN_DB) CHECK_DB=$(OWN_DIR)/clock/database.odb CHECK_REPORT=$(OWN_DIR)/clock/$$corner.txt CHECK_CORNER=$$corner \
	    timeout $(OWN_TIMEOUT) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_clock.tcl 2>&1; \
	    echo "exit $$?"; } > $(OWN_DIR)/clock/$$corner.log; \
	  verdict clock-$$corner $(OWN_DIR)/clock/$$corner.log || failed=1; \
	  test -f $(OWN_DIR)/clock/$$corner.txt && sed "s/^/$${corner}_/" $(OWN_DIR)/clock/$$corner.txt >> $(OWN_DIR)/clock/report.txt; \
	done; \
	if [ $$failed = 0 ]; then echo "CHECK PASS clock"; else echo "CHECK FAIL clock"; exit 1; fi

# Slew, capacitance and fanout against the Liberty and the SDC as written, in
# both modes at every corner, one session each. The first session extracts a
# routed database for the other five, which then run side by side.
ELECTRICAL_RUNS := func,slow shift,slow func,typical shift,typical func,fast shift,fast

check-electrical:
	$(call own_copy,electrical)
	@rm -f $(OWN_DIR)/electrical/*.log $(OWN_DIR)/electrical/parasitics.spef
	@$(OWN_VERDICT); \
	session() { \
	  { CHECK_SOURCE=$(OWN_DB) CHECK_DB=$(OWN_DIR)/electrical/database.odb CHECK_MODE=$$1 CHECK_CORNER=$$2 \
	    CHECK_SPEF=$(OWN_DIR)/electrical/parasitics.spef CHECK_REPORT=$(OWN_DIR)/electrical/$$1_$$2.txt \
	    timeout $(OWN_TIMEOUT) openroad -no_init -no_splash -exit -threads $$3 scripts/check_electrical.tcl 2>&1; \
	    echo "exit $$?"; } > $(OWN_DIR)/electrical/$$1_$$2.log; \
	}; \
	first=$(firstword $(ELECTRICAL_RUNS)); session $${first%,*} $${first#*,} $(THREADS); \
	for run in $(wordlist 2,99,$(ELECTRICAL_RUNS)); do session $${run%,*} $${run#*,} 2 & done; wait; \
	failed=0; \
	for run in $(ELECTRICAL_RUNS); do \
	  mode=$${run%,*}; corner=$${run#*,}; \
	  verdict electrical-$$mode-$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac) \
	    $(OWN_DIR)/electrical/$${mode}_$$corner.log || failed=$$((failed + 1)); \
	done; \
	if [ $$failed = 0 ]; then echo "CHECK PASS electrical"; else echo "CHECK FAIL electrical, $$failed of 6 sessions"; exit 1; fi

check-idle-power:
	$(call need_python,idle-power)
	python3 scripts/check_idle_power.py --name idle-power --database $(OWN_DB) --work $(OWN_DIR)/idle_power \
	  $(if $(IDLE_POWER_MAX),--bound $(IDLE_POWER_MAX))

# Idle and busy power by cell class, from the database copy and the window
# activities that check-idle-power leaves (a report, not one of the checks).
report-idle-power:
	CHECK_DB=$(OWN_DIR)/idle_power/6_final.odb CHECK_SAIF_DIR=$(OWN_DIR)/idle_power \
	  CHECK_SCOPE=power_window/bench/dut CHECK_REPORT=$(OWN_DIR)/idle_power/classes.txt \
	  timeout $(OWN_TIMEOUT) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/report_idle_power.tcl \
	  > $(OWN_DIR)/idle_power/classes.log 2>&1 || { tail $(OWN_DIR)/idle_power/classes.log; exit 1; }
	@cat $(OWN_DIR)/idle_power/classes.txt

# FINAL NETLIST
check-scan-final:
	$(call need_python,scan-final)
	python3 scripts/scan_shift.py --name scan-final --database $(OWN_DB) --report $(SCAN_REPORT) \
	  --work $(OWN_DIR)/scan_final

check-reset-gates-final:
	$(call own_copy,reset_gates_final)
	@printf 'read_db %s\nwrite_verilog %s\n' $(OWN_DIR)/reset_gates_final/database.odb \
	  $(OWN_DIR)/reset_gates_final/netlist.v > $(OWN_DIR)/reset_gates_final/write_netlist.tcl
	@timeout $(OWN_TIMEOUT) openroad -no_init -no_splash -exit -threads 1 $(OWN_DIR)/reset_gates_final/write_netlist.tcl \
	  > $(OWN_DIR)/reset_gates_final/write_netlist.log 2>&1 || \
	  { tail $(OWN_DIR)/reset_gates_final/write_netlist.log; echo "CHECK FAIL reset-gates-final"; exit 1; }
	python3 scripts/reset_four_state.py --name reset-gates-final --netlist $(OWN_DIR)/reset_gates_final/netlist.v \
	  --work $(OWN_DIR)/reset_gates_final

# TIMING ECO
# Wires, fill and rule violations of the routed database before the ECO
# against the one after it. The violations of each come from sessions of
# their own, one band of the die each, since the router's checker works on
# the loaded design only, and a last session compares. CHECK_RULES=0
# compares wires and fill alone, and fails for the rules. CHECK_BAND sets the
# height of the bands (um), and CHECK_BOX (x1 y1 x2 y2, um) confines them to
# a part of the die.
ECO_BEFORE ?= $(BUILD)/5_2_clock.odb
ECO_AFTER  ?= $(BUILD)/5_3_eco.odb
ECO_RELEASED ?= $(BUILD)/reports/5_3_eco_released.txt

# The compare session reads two databases and every band's report.
check-eco-route: OWN_TIMEOUT = 3600

check-eco-route:
	@mkdir -p $(OWN_DIR)/eco_route
	@rm -f $(OWN_DIR)/eco_route/*.txt $(OWN_DIR)/eco_route/*.rpt
	@for database in "$(ECO_BEFORE)" "$(ECO_AFTER)"; do \
	  test -f "$$database" || { echo "error: database $$database is missing"; echo "CHECK FAIL eco-route"; exit 1; }; \
	done
	@cp "$(ECO_BEFORE)" $(OWN_DIR)/eco_route/before.odb
	@cp "$(ECO_AFTER)" $(OWN_DIR)/eco_route/after.odb
	@if [ "$(CHECK_RULES)" != 0 ]; then \
	  for step in before after; do \
	    source=$$(if [ $$step = before ]; then echo $(ECO_BEFORE); else echo $(ECO_AFTER); fi); \
	    index=0; bands=1; \
	    while [ $$index -lt $$bands ]; do \
	      CHECK_STEP=$$step CHECK_INDEX=$$index CHECK_SOURCE=$$source CHECK_DB=$(OWN_DIR)/eco_route/$$step.odb \
	        CHECK_WORK=$(OWN_DIR)/eco_route $(if $(CHECK_BAND),CHECK_BAND=$(CHECK_BAND)) CHECK_BOX='$(CHECK_BOX)' timeout $(OWN_TIMEOUT) \
	        openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_eco_route.tcl \
	        > $(OWN_DIR)/eco_route/$${step}_$$index.log 2>&1 || \
	        { tail $(OWN_DIR)/eco_route/$${step}_$$index.log; echo "CHECK FAIL eco-route"; exit 1; }; \
	      grep '^eco-route:' $(OWN_DIR)/eco_route/$${step}_$$index.log; \
	      bands=$$(cat $(OWN_DIR)/eco_route/bands.txt); index=$$((index + 1)); \
	    done; \
	  done; \
	fi
	$(call own_session,eco_route,scripts/check_eco_route.tcl,CHECK_STEP=compare CHECK_SOURCE=$(ECO_AFTER) \
	  CHECK_DB=$(OWN_DIR)/eco_route/after.odb CHECK_BEFORE=$(OWN_DIR)/eco_route/before.odb CHECK_WORK=$(OWN_DIR)/eco_route \
	  CHECK_RELEASED=$(ECO_RELEASED) CHECK_RULES=$(if $(CHECK_RULES),$(CHECK_RULES),1) CHECK_BOX='$(CHECK_BOX)')

# ALL OF THEM
# Every check runs, whatever the ones before it gave. A check passes when make
# exits 0 and its last verdict line is its own CHECK PASS.
own-checks:
	@mkdir -p $(OWN_DIR)/own_checks
	@for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  { $(MAKE) --no-print-directory $$check 2>&1; echo "exit $$?"; } | tee $(OWN_DIR)/own_checks/$$check.log | grep -v '^exit [0-9]*$$'; \
	done; \
	echo "=== verdicts on $(OWN_DB)"; \
	failed=0; \
	for check in $(OWN_CHECKS); do \
	  log=$(OWN_DIR)/own_checks/$$check.log; \
	  line=$$(grep -E '^CHECK (PASS|FAIL) ' $$log | tail -n 1); \
	  case "$$(tail -n 1 $$log)|$$line" in \
	    "exit 0|CHECK PASS $${check#check-}"*) ;; \
	    *) failed=$$((failed + 1)); line="$${line:-CHECK FAIL $${check#check-}, no verdict}" ;; \
	  esac; \
	  printf '%-24s %s\n' $$check "$$line"; \
	done; \
	if [ $$failed = 0 ]; then echo "CHECK PASS own-checks"; else echo "CHECK FAIL own-checks, $$failed of $(words $(OWN_CHECKS)) failed"; exit 1; fi
