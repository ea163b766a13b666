# OWN CHECKS
# SCAN_NETLIST, when set, is simulated in place of the netlist written from SCAN_DB.
OWN_DIR       ?= build/own
RESET_ROOT    ?= .
RESET_NETLIST ?= $(BUILD)/1_synth.v
SCAN_DB       ?= $(BUILD)/3_place.odb
SCAN_NETLIST  ?=
SCAN_REPORT   ?= $(BUILD)/reports/scan_chains.txt

.PHONY: check-reset check-reset-gates check-scan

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
