# B STEPPING DATABASE
# The metal ECO starts from a routed A database and never rebuilds it, so a
# missing start stops the target instead of running the A flow.
B_START      ?= $(BUILD)/6_final.odb
A_GDS        ?= $(BUILD)/6_final.gds
B_BUILD      ?= build/rcc_b
B_STAMPS     := $(B_BUILD)/stamps
B_THREADS    ?= 3
ECO_B_ROUTE  ?= 1
ECO_B_WINDOWS ?= 1
ECO_B_PASSES  ?= 2
export ECO_B_ROUTE

B_OPENROAD = /usr/bin/time -f '%e' -o $(B_BUILD)/logs/$(1).seconds \
	openroad -no_init -no_splash -exit -threads $(B_THREADS) -log $(B_BUILD)/logs/$(1).log $(2)

.PHONY: b-eco b-eco-fault b-netlist b-gds b-xor b-xor-fault b-synth b-scan b-reset b-electrical b-timing b-signoff-logic b-checks b-views \
	b-route-check b-route-check-fault

define need_file
	@test -f $(1) || { echo "$(1) is missing: $(2)"; exit 1; }
endef

# EDIT
$(B_STAMPS)/eco.hash: FORCE
	$(call need_file,$(B_START),the B stepping starts from the routed A database)
	$(call stamp,$(B_START) flow/eco_b.tcl $(FLOW_COMMON),threads=$(B_THREADS))

$(B_BUILD)/5_eco_edit.odb: $(B_STAMPS)/eco.hash $(SETUP_DONE)
	@mkdir -p $(B_BUILD)/logs $(B_BUILD)/reports
	ECO_B_START=$(B_START) ECO_B_DIR=$(B_BUILD) THREADS=$(B_THREADS) $(call B_OPENROAD,eco_b,flow/eco_b.tcl)

# REROUTE
# The loop of the timing ECO routes the nets listed by the edit and no
# other, at a fixed thread count. A region of 10 nets is small, so one window
# serves, and a net left in a violation by the first pass is routed again in
# the second, which runs the router longer. ECO_B_ROUTE=0 leaves the nets
# without wires, which the logic proofs and the XOR below M1 allow.
$(B_STAMPS)/eco_route.hash: $(B_BUILD)/5_eco_edit.odb FORCE
	$(call stamp,$< $(B_BUILD)/reports/eco_b_nets.txt flow/eco_route.tcl $(FLOW_COMMON),threads=$(B_THREADS) \
	  windows=$(ECO_B_WINDOWS) passes=$(ECO_B_PASSES) route=$(ECO_B_ROUTE))

$(B_BUILD)/5_eco_route.odb: $(B_STAMPS)/eco_route.hash
ifeq ($(ECO_B_ROUTE),0)
	cp $(B_BUILD)/5_eco_edit.odb $@
	: > $(B_BUILD)/reports/5_eco_route_released.txt
else
	$(call eco_route_loop,$(B_BUILD),5_eco_edit,5_eco_route,$(ECO_B_PASSES),$(ECO_B_WINDOWS),$(B_THREADS), \
	  ECO_NETS=$(B_BUILD)/reports/eco_b_nets.txt)
endif

$(B_BUILD)/6_final.odb $(B_BUILD)/6_final.def $(B_BUILD)/6_final.v &: $(B_BUILD)/5_eco_route.odb flow/eco_b_route.tcl
	ECO_B_DIR=$(B_BUILD) THREADS=$(B_THREADS) $(call B_OPENROAD,eco_b_route,flow/eco_b_route.tcl)

b-eco: $(B_BUILD)/6_final.odb
	@sed -n '/spares used/,$$p' $(B_BUILD)/reports/eco_b.txt
	@cat $(B_BUILD)/reports/eco_b_route.txt

b-netlist: $(B_BUILD)/6_final.v

# GDS
$(B_BUILD)/6_final.gds: $(B_BUILD)/6_final.def scripts/write_gds.py
	/usr/bin/time -f '%e' -o $(B_BUILD)/logs/6_gds.seconds \
	klayout -b -r scripts/write_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def=$(abspath $(B_BUILD)/6_final.def) -rd lefs="$(abspath $(wildcard $(BUILD)/setup/lef/*.lef))" \
	  -rd cells="$(CELL_GDS)" -rd design=$(DESIGN) -rd allow_empty='fakeregfile_128x64' -rd gds=$@ \
	  > $(B_BUILD)/logs/6_gds.log 2>&1 || { tail $(B_BUILD)/logs/6_gds.log; exit 1; }

b-gds: $(B_BUILD)/6_final.gds

# XOR BELOW M1
# Every layer of the kit's map under M1 (19/0) that the A GDS holds, with the
# threshold and Vt implants, which the map numbers above the metals.
B_XOR_LAYERS := 1/0 1/251 2/0 3/251 7/0 10/0 11/0 12/0 13/0 16/0 17/0 18/0 88/0 97/0 98/0
XOR = klayout -b -r scripts/xor_base_layers.py -rd a=$(1) -rd b=$(2) -rd layers="$(B_XOR_LAYERS)" -rd below=19 \
	-rd report=$(3)

b-xor: $(B_BUILD)/6_final.gds
	$(call need_file,$(A_GDS),the XOR compares with the A GDS)
	$(call XOR,$(A_GDS),$<,$(B_BUILD)/reports/xor.txt)

# The XOR must fail on a copy of the A GDS with one cell moved by 0.054 um,
# one placement site.
b-xor-fault:
	$(call need_file,$(A_GDS),the XOR compares with the A GDS)
	@mkdir -p $(B_BUILD)/fault
	klayout -b -r tests/cases/fault_move_instance.py -rd source=$(A_GDS) -rd target=$(B_BUILD)/fault/moved.gds -rd shift=0.054
	@if $(call XOR,$(A_GDS),$(B_BUILD)/fault/moved.gds,$(B_BUILD)/fault/xor.txt); then \
	  echo "b-xor-fault: the moved cell was not caught"; exit 1; fi; \
	grep -q 'polygons differ' $(B_BUILD)/fault/xor.txt || { echo "b-xor-fault: the XOR failed for another reason"; exit 1; }; \
	echo "b-xor-fault: the moved cell was caught"

# The ECO's own checks must stop a session in which a cell moved.
b-eco-fault: $(SETUP_DONE)
	$(call need_file,$(B_START),the B stepping starts from the routed A database)
	@mkdir -p $(B_BUILD)/fault/eco/logs
	@if ECO_B_START=$(B_START) ECO_B_DIR=$(B_BUILD)/fault/eco ECO_B_FAULT=tests/cases/fault_eco_b_move_cell.tcl THREADS=$(B_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(B_THREADS) flow/eco_b.tcl > $(B_BUILD)/fault/eco/logs/eco_b.log 2>&1; then \
	  echo "b-eco-fault: the moved cell was not caught"; exit 1; fi; \
	grep 'was moved' $(B_BUILD)/fault/eco/logs/eco_b.log | head -n 1; \
	grep -q 'was moved' $(B_BUILD)/fault/eco/logs/eco_b.log || { echo "b-eco-fault: the session failed for another reason"; exit 1; }; \
	echo "b-eco-fault: the moved cell was caught"

# PATCHED RTL, SYNTHESIZED
# The reference of the equivalence proof, from flow/synth.tcl as the A flow
# runs it.
B_SYNTH ?= build/rcc_b_synth

b-synth: b-rtl
	$(MAKE) --no-print-directory synth BUILD=$(B_SYNTH) RTL_FILES='$(B_RTL_FILES)'

# NETLIST CHECKS
# The chains must be those of the A stitch report, since the flag's flop keeps
# its place on its chain.
b-scan: $(B_BUILD)/6_final.v
	$(call need_python,b-scan)
	python3 scripts/scan_shift.py --name b-scan --netlist $< --report $(BUILD)/reports/scan_chains.txt \
	  --work $(B_BUILD)/own/scan

b-reset: $(B_BUILD)/6_final.v
	$(call need_python,b-reset)
	python3 scripts/reset_four_state.py --name b-reset --netlist $< --work $(B_BUILD)/own/reset

b-electrical: $(B_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory check-electrical OWN_DB=$< OWN_DIR=$(B_BUILD)/own

# TIMING THROUGH THE SPARES
# Setup at the slow corner and hold at the fast one, from the flow's own
# extraction. The ECO's nets must be routed, so B_TIMING_DB names a routed B
# database.
B_TIMING_DB ?= $(B_BUILD)/6_final.odb

b-timing:
	$(call need_file,$(B_TIMING_DB),give a routed B database in B_TIMING_DB)
	CHECK_DB=$(B_TIMING_DB) CHECK_REPORT=$(B_BUILD)/reports/eco_b_paths.txt \
	  openroad -no_init -no_splash -exit -threads $(B_THREADS) scripts/report_eco_b_paths.tcl > $(B_BUILD)/logs/eco_b_paths.log 2>&1 || \
	  { tail $(B_BUILD)/logs/eco_b_paths.log; exit 1; }
	@cat $(B_BUILD)/reports/eco_b_paths.txt

B_SIGNOFF_ONLY ?= equiv,rtl,frozen

b-signoff-logic: $(B_BUILD)/6_final.odb $(B_BUILD)/6_final.gds
	$(call need_file,$(B_SYNTH)/1_synth.v,make b-synth first)
	signoff run signoff/rcc_b.toml -D a_start=$(B_START) -D b_dir=$(B_BUILD) -D b_synth=$(B_SYNTH) \
	  --only $(B_SIGNOFF_ONLY) --out build/signoff/b_logic -j 2

b-checks:
	@failed=0; for target in b-xor b-xor-fault b-eco-fault b-route-check b-route-check-fault b-scan b-reset b-electrical; do \
	  echo "=== $$target"; $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	if [ $$failed = 0 ]; then echo "CHECK PASS b-checks"; else echo "CHECK FAIL b-checks, $$failed failed"; exit 1; fi

# HAND-OFF VIEWS OF THE B STEPPING
# The A stepping's view targets, run on a routed B database. B_VIEWS_FROM is
# its folder, which holds the database, DEF, netlist and GDS. The database of
# make b-eco at ECO_B_ROUTE=0 leaves the ECO's nets without wires, and the
# view check then fails on their missing parasitics.
B_VIEWS_FROM ?= $(B_BUILD)
B_VIEW_GOALS ?= views views-check

# From B_BUILD the B database is made as b-eco makes it, and from elsewhere
# it must exist.
b-views:
	$(if $(filter $(B_BUILD),$(B_VIEWS_FROM)),,$(call need_file,$(B_VIEWS_FROM)/6_final.odb,the B views start from a routed B database))
	$(MAKE) --no-print-directory $(B_VIEW_GOALS) VIEWS_FROM=$(B_VIEWS_FROM) VIEWS_DIR=$(B_BUILD)/views \
	  VIEWS_CHECK=$(B_BUILD)/views_check VIEWS_LOG=b_views VIEWS_STEPPING=B

# ROUTE CHECK
# The B database against the A database it started from: every untouched net
# keeps its wire, fill and placement are unchanged, and the rules are checked
# in 10 um bands over the rerouted wires and 2 um around them, where no
# violation may name a rerouted net or be new.
b-route-check: $(B_BUILD)/6_final.odb
	$(call need_file,$(B_BUILD)/reports/eco_b_box.txt,the reroute wrote no box of its wires)
	@test -s $(B_BUILD)/reports/eco_b_box.txt || { echo "the B database has no rerouted wire"; echo "CHECK FAIL eco-route"; exit 1; }
	$(MAKE) --no-print-directory check-eco-route ECO_BEFORE=$(B_START) ECO_AFTER=$(B_BUILD)/6_final.odb \
	  ECO_RELEASED=$(B_BUILD)/reports/5_eco_route_released.txt OWN_DIR=$(B_BUILD)/own THREADS=$(B_THREADS) \
	  CHECK_BOX="$$(cat $(B_BUILD)/reports/eco_b_box.txt)"

# The route check must fail on a copy of the B database with a routing
# blockage over the combine enable's new wire, checked in a box around it.
b-route-check-fault: $(B_BUILD)/6_final.odb
	@mkdir -p $(B_BUILD)/fault/route
	FAULT_SOURCE=$(B_BUILD)/6_final.odb FAULT_TARGET=$(B_BUILD)/fault/route/blocked.odb \
	  FAULT_NET=u_lookup.l1_combine_enable FAULT_BOX=$(B_BUILD)/fault/route/box.txt \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/fault_eco_b_blockage.tcl > $(B_BUILD)/fault/route/fault.log 2>&1 || \
	  { tail $(B_BUILD)/fault/route/fault.log; exit 1; }
	@grep '^fault:' $(B_BUILD)/fault/route/fault.log
	@if $(MAKE) --no-print-directory check-eco-route ECO_BEFORE=$(B_START) ECO_AFTER=$(B_BUILD)/fault/route/blocked.odb \
	  ECO_RELEASED=$(B_BUILD)/reports/5_eco_route_released.txt OWN_DIR=$(B_BUILD)/fault/route/own THREADS=$(B_THREADS) \
	  CHECK_BOX="$$(cat $(B_BUILD)/fault/route/box.txt)" > $(B_BUILD)/fault/route/check.log 2>&1; then \
	  echo "b-route-check-fault: the blockage was not caught"; exit 1; fi; \
	grep '^CHECK FAIL' $(B_BUILD)/fault/route/check.log | head -n 1; \
	grep -q 'violations on rerouted nets' $(B_BUILD)/fault/route/check.log || \
	  { echo "b-route-check-fault: the check failed for another reason"; exit 1; }; \
	echo "b-route-check-fault: the blockage was caught"
