DESIGN      := rcc
QUEUE_DEPTH ?= 8
THREADS     ?= 8
BUILD       ?= build/$(DESIGN)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES    ?= $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' || ls rtl/*.sv 2>/dev/null)
SDC_FILES    := constraints/rcc_func.sdc constraints/rcc_shift.sdc
FLOW_COMMON  := flow/settings.tcl flow/library.tcl flow/supply_check.tcl

export BUILD THREADS QUEUE_DEPTH RTL_FILES PLATFORM_DIR DESIGN

OPENROAD = /usr/bin/time -f '%e' -o $(BUILD)/logs/$(1).seconds \
	openroad -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/logs/$(1).log $(2)
YOSYS    = /usr/bin/time -f '%e' -o $(BUILD)/logs/$(1).seconds \
	yosys -q -l $(BUILD)/logs/$(1).log -c $(2)

.DELETE_ON_ERROR:
.PHONY: all setup synth floorplan pdn scan global_place place cts global_route detail_route clock_eco eco eco2 final floorplan-image views views-check views-check-fault signoff signoff-record ci-place place-ci ci check-floorplan report-endpoints report-clock-tree report-hold-cells clean-flow FORCE

all: final

-include murphi/model.mk
-include tb/bench.mk
include scripts/own_checks.mk

ifeq ($(wildcard murphi/model.mk),)
model:
	@echo "model: murphi/model.mk is missing"; exit 1
endif
ifeq ($(wildcard tb/bench.mk),)
bench sim:
	@echo "$@: tb/bench.mk is missing"; exit 1
endif

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, never on dates alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.files
	@{ echo '$(strip $(2))'; cat $@.files; } | sha256sum > $@.new && rm $@.files
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAMPS := $(BUILD)/stamps

# SETUP
SETUP_DONE := $(BUILD)/setup/done
VT_FLAVORS  := LVT SLVT RVT
KIT_LIBS    := $(foreach vt,$(VT_FLAVORS),$(foreach corner,SS TT FF, \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
KIT_FILES   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
	$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	$(PLATFORM_DIR)/setRC.tcl \
	$(KIT_LIBS)

$(STAMPS)/setup.hash: FORCE
	$(call stamp,$(KIT_FILES) scripts/macro_liberty.py,)

# Run-time copies only: the kit stays outside the repository.
$(SETUP_DONE): $(STAMPS)/setup.hash
	@rm -rf $(BUILD)/setup
	@mkdir -p $(BUILD)/logs $(BUILD)/setup/lef $(BUILD)/setup/lib
	@start=$$(date +%s.%N); \
	cp $(filter %.lef,$(KIT_FILES)) $(BUILD)/setup/lef/ && \
	cp $(filter %.tcl,$(KIT_FILES)) $(BUILD)/setup/ && \
	for lib in $(KIT_LIBS); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(BUILD)/setup/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(BUILD)/setup/lib/ ;; esac || exit 1; \
	done && \
	python3 scripts/macro_liberty.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(BUILD)/setup/lib/fakeregfile_128x64.lib && \
	echo "$$(date +%s.%N) - $$start" | bc > $(BUILD)/logs/setup.seconds
	touch $@

setup: $(SETUP_DONE)

# SYNTHESIS
$(STAMPS)/synth.hash: $(SETUP_DONE) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: rtl/*.sv or design.json"; exit 1; }
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/settings.tcl $(STAMPS)/setup.hash,QUEUE_DEPTH=$(QUEUE_DEPTH) $(RTL_FILES))

$(BUILD)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call YOSYS,1_synth,flow/synth.tcl)

synth: $(BUILD)/1_synth.v

# FLOORPLAN
$(STAMPS)/floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILES),)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call OPENROAD,2_1_floorplan,flow/floorplan.tcl)

floorplan: $(BUILD)/2_1_floorplan.odb

# POWER GRID
$(STAMPS)/pdn.hash: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_COMMON),)

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.hash
	$(call OPENROAD,2_2_pdn,flow/pdn.tcl)

pdn: $(BUILD)/2_2_pdn.odb

# SCAN FLOPS
$(STAMPS)/scan.hash: $(BUILD)/2_2_pdn.odb FORCE
	$(call stamp,$< flow/scan.tcl $(FLOW_COMMON),)

$(BUILD)/2_3_scan.odb: $(STAMPS)/scan.hash
	$(call OPENROAD,2_3_scan,flow/scan.tcl)

scan: $(BUILD)/2_3_scan.odb

# GLOBAL PLACEMENT, SPARES AND CHAINS
$(STAMPS)/global_place.hash: $(BUILD)/2_3_scan.odb FORCE
	$(call stamp,$< flow/global_place.tcl flow/spares.tcl flow/stitch.tcl $(FLOW_COMMON) $(SDC_FILES),)

$(BUILD)/3_1_global_place.odb: $(STAMPS)/global_place.hash
	$(call OPENROAD,3_1_global_place,flow/global_place.tcl)

global_place: $(BUILD)/3_1_global_place.odb

# PLACEMENT
$(STAMPS)/place.hash: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$< flow/place.tcl $(FLOW_COMMON) $(SDC_FILES),)

$(BUILD)/3_place.odb: $(STAMPS)/place.hash
	$(call OPENROAD,3_place,flow/place.tcl)

$(STAMPS)/report.hash: FORCE
	$(call stamp,flow/report.tcl scripts/layout_image.py $(FLOW_COMMON) $(SDC_FILES),)

$(BUILD)/reports/3_place_%_summary.txt: $(BUILD)/3_place.odb $(STAMPS)/report.hash
	STAGE=3_place MODE=$* $(call OPENROAD,3_place_$*,flow/report.tcl)

$(BUILD)/reports/3_place.png: $(BUILD)/3_place.odb $(STAMPS)/report.hash
	klayout -b -r scripts/layout_image.py -rd def=$(abspath $(BUILD)/3_place.def) \
	  -rd lefs="$(abspath $(wildcard $(BUILD)/setup/lef/*.lef))" -rd image=$@

place: $(BUILD)/3_place.odb $(BUILD)/reports/3_place_func_summary.txt $(BUILD)/reports/3_place_shift_summary.txt $(BUILD)/reports/3_place.png
	@cat $(BUILD)/reports/3_place_func_summary.txt $(BUILD)/reports/3_place_shift_summary.txt

# CLOCK TREE
$(STAMPS)/cts.hash: $(BUILD)/3_place.odb FORCE
	$(call stamp,$< flow/cts_tree.tcl flow/cts.tcl flow/clock_gates.tcl flow/clock_nets.tcl flow/clock_slew.tcl flow/clock_balance.tcl flow/stitch.tcl $(FLOW_COMMON) $(SDC_FILES),)

$(BUILD)/4_cts.odb: $(STAMPS)/cts.hash
	$(call OPENROAD,4_cts_tree,flow/cts_tree.tcl)
	$(call OPENROAD,4_cts,flow/cts.tcl)

cts: $(BUILD)/4_cts.odb $(BUILD)/reports/4_cts_func_summary.txt $(BUILD)/reports/4_cts_shift_summary.txt
	@cat $(BUILD)/reports/4_cts_func_summary.txt $(BUILD)/reports/4_cts_shift_summary.txt

# GLOBAL ROUTING
$(STAMPS)/global_route.hash: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$< flow/global_route.tcl $(FLOW_COMMON) $(SDC_FILES),)

$(BUILD)/5_1_grt.odb: $(STAMPS)/global_route.hash
	$(call OPENROAD,5_1_grt,flow/global_route.tcl)

global_route: $(BUILD)/5_1_grt.odb $(BUILD)/reports/5_1_grt_func_summary.txt $(BUILD)/reports/5_1_grt_shift_summary.txt
	@cat $(BUILD)/reports/5_1_grt_func_summary.txt $(BUILD)/reports/5_1_grt_shift_summary.txt

# DETAILED ROUTING
# The router runs on more threads than the other stages, at a fixed count so
# that its result repeats, and to convergence (the tool's own 64 iterations
# at most). It writes a snapshot after each iteration under
# build/rcc/route_snapshots. A run that was stopped goes on from the snapshot
# after iteration N with ROUTE_RESUME=N, which repeats the router's repair
# schedule from there but not its state, so its result can differ from an
# uninterrupted run. ROUTE_SCHEDULE=repair skips the router's second and
# third passes over every worker and goes from iteration 0 to its repair
# iterations. At 22,000 violations its first repair iteration kept the pace
# of a whole pass, and single steps write no snapshots (runs, record 15), so
# the router's own schedule stays the default.
ROUTE_THREADS    ?= 12
ROUTE_ITERATIONS ?= 64
ROUTE_SCHEDULE   ?= default
export ROUTE_ITERATIONS ROUTE_RESUME ROUTE_SCHEDULE

$(STAMPS)/detail_route.hash: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$< flow/detail_route.tcl $(FLOW_COMMON),threads=$(ROUTE_THREADS) iterations=$(ROUTE_ITERATIONS) schedule=$(ROUTE_SCHEDULE))

$(BUILD)/5_2_route.odb: private THREADS = $(ROUTE_THREADS)

$(BUILD)/5_2_route.odb: $(STAMPS)/detail_route.hash
	$(call OPENROAD,5_2_route,flow/detail_route.tcl)

detail_route: $(BUILD)/5_2_route.odb

# TIMING ECO
# Repair on the routed database with extracted parasitics, then a route of
# the touched nets alone (flow/eco_route.tcl), which leaves every other wire
# as it was. The route runs in passes, and a later pass takes the nets that a
# held wire blocked, released together with that wire. Every pass runs in
# windows, bands of the die in sessions of their own, because the router's
# memory follows the region it routes (about 1.5 MB a gcell) and the nets of
# a later pass are spread over the whole die. Every step runs at a fixed
# thread count so that its result repeats.
ECO_THREADS ?= 12
ECO_WINDOWS ?= 6
ECO_PASSES  ?= 3

# The loop of passes and windows, shared with the B stepping's metal ECO:
# folder, stage routed, stage written, passes, windows, threads and any
# further environment of flow/eco_route.tcl. Each step reads the database of
# the step before and writes its own, and the released nets of every step are
# gathered in reports/STAGE_released.txt.
define eco_route_loop
	@in=$(2); step=0; mkdir -p $(1)/logs $(1)/reports; : > $(1)/reports/$(3)_released.txt; \
	for pass in $$(seq $(4)); do \
	  for window in $$(seq $(5)); do \
	    step=$$((step + 1)); out=$(3)_step$$step; \
	    echo "ECO route step $$step: pass $$pass, window $$window of $(5)"; \
	    BUILD=$(1) THREADS=$(6) ECO_IN=$$in ECO_OUT=$$out ECO_PASS=$$pass ECO_PASSES=$(4) ECO_WINDOW=$$window \
	      ECO_WINDOWS=$(5) $(7) /usr/bin/time -f '%e' -o $(1)/logs/$$out.seconds \
	      openroad -no_init -no_splash -exit -threads $(6) -log $(1)/logs/$$out.log flow/eco_route.tcl || exit 1; \
	    cat $(1)/reports/$${out}_released.txt >> $(1)/reports/$(3)_released.txt; \
	    if [ $$in != $(2) ]; then rm -f $(1)/$$in.odb; fi; \
	    in=$$out; \
	  done; \
	done; \
	mv $(1)/$$in.odb $(1)/$(3).odb
endef

# CLOCK ECO (record 25)
# The branches that routing moved out of the window around the register mean
# are mended on the routed database from its extraction, and their nets are
# routed with the same loop as the timing ECO. The timing ECO starts from its
# database and its extraction.
$(STAMPS)/clock_eco.hash: $(BUILD)/5_2_route.odb $(BUILD)/reports/5_2_route_func_summary.txt FORCE
	$(call stamp,$< $(BUILD)/reports/5_2_route_func.spef flow/clock_eco.tcl $(FLOW_COMMON) $(SDC_FILES),threads=$(ECO_THREADS))

$(BUILD)/5_2_clock_repair.odb: private THREADS = $(ECO_THREADS)

$(BUILD)/5_2_clock_repair.odb: $(STAMPS)/clock_eco.hash
	$(call OPENROAD,5_2_clock_repair,flow/clock_eco.tcl)

$(STAMPS)/clock_eco_route.hash: $(BUILD)/5_2_clock_repair.odb FORCE
	$(call stamp,$< flow/eco_route.tcl $(FLOW_COMMON),threads=$(ECO_THREADS) windows=$(ECO_WINDOWS) passes=$(ECO_PASSES))

$(BUILD)/5_2_clock.odb: private THREADS = $(ECO_THREADS)

$(BUILD)/5_2_clock.odb: $(STAMPS)/clock_eco_route.hash
	$(call eco_route_loop,$(BUILD),5_2_clock_repair,5_2_clock,$(ECO_PASSES),$(ECO_WINDOWS),$(ECO_THREADS),)

$(BUILD)/reports/5_2_clock_%_summary.txt: $(BUILD)/5_2_clock.odb $(STAMPS)/report.hash
	STAGE=5_2_clock MODE=$* $(call OPENROAD,5_2_clock_$*,flow/report.tcl)

clock_eco: $(BUILD)/5_2_clock.odb $(BUILD)/reports/5_2_clock_func_summary.txt $(BUILD)/reports/5_2_clock_shift_summary.txt
	@cat $(BUILD)/reports/5_2_clock_func_summary.txt $(BUILD)/reports/5_2_clock_shift_summary.txt

$(STAMPS)/timing_eco.hash: $(BUILD)/5_2_clock.odb $(BUILD)/reports/5_2_clock_func_summary.txt FORCE
	$(call stamp,$< $(BUILD)/reports/5_2_clock_func.spef flow/timing_eco.tcl $(FLOW_COMMON) $(SDC_FILES),threads=$(ECO_THREADS))

$(BUILD)/5_3_eco_repair.odb: private THREADS = $(ECO_THREADS)

$(BUILD)/5_3_eco_repair.odb: $(STAMPS)/timing_eco.hash
	$(call OPENROAD,5_3_eco_repair,flow/timing_eco.tcl)

$(STAMPS)/eco_route.hash: $(BUILD)/5_3_eco_repair.odb FORCE
	$(call stamp,$< flow/eco_route.tcl $(FLOW_COMMON),threads=$(ECO_THREADS) windows=$(ECO_WINDOWS) passes=$(ECO_PASSES))

$(BUILD)/5_3_eco.odb: private THREADS = $(ECO_THREADS)

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco_route.hash
	$(call eco_route_loop,$(BUILD),5_3_eco_repair,5_3_eco,$(ECO_PASSES),$(ECO_WINDOWS),$(ECO_THREADS),)

$(BUILD)/reports/5_2_route_%_summary.txt: $(BUILD)/5_2_route.odb $(STAMPS)/report.hash
	STAGE=5_2_route MODE=$* $(call OPENROAD,5_2_route_$*,flow/report.tcl)

$(BUILD)/reports/5_3_eco_%_summary.txt: $(BUILD)/5_3_eco.odb $(STAMPS)/report.hash
	STAGE=5_3_eco MODE=$* $(call OPENROAD,5_3_eco_$*,flow/report.tcl)

eco: $(BUILD)/5_3_eco.odb $(BUILD)/reports/5_3_eco_func_summary.txt $(BUILD)/reports/5_3_eco_shift_summary.txt
	@cat $(BUILD)/reports/5_3_eco_func_summary.txt $(BUILD)/reports/5_3_eco_shift_summary.txt

# SECOND TIMING ECO
# The first round times the clock ECO's extraction, and the reroute of the
# nets it touched can take a hold path below its margin (record 30: an input
# port path from +19.7 to -3.9 ps at SS). The same script runs once more on
# the first round's result and its extraction, which the finish stage reads.
$(STAMPS)/timing_eco2.hash: $(BUILD)/5_3_eco.odb $(BUILD)/reports/5_3_eco_func_summary.txt FORCE
	$(call stamp,$< $(BUILD)/reports/5_3_eco_func.spef flow/timing_eco.tcl $(FLOW_COMMON) $(SDC_FILES),threads=$(ECO_THREADS))

$(BUILD)/5_4_eco_repair.odb: private THREADS = $(ECO_THREADS)

$(BUILD)/5_4_eco_repair.odb: $(STAMPS)/timing_eco2.hash
	ECO_FROM=5_3_eco ECO_TO=5_4_eco $(call OPENROAD,5_4_eco_repair,flow/timing_eco.tcl)

$(STAMPS)/eco2_route.hash: $(BUILD)/5_4_eco_repair.odb FORCE
	$(call stamp,$< flow/eco_route.tcl $(FLOW_COMMON),threads=$(ECO_THREADS) windows=$(ECO_WINDOWS) passes=$(ECO_PASSES))

$(BUILD)/5_4_eco.odb: private THREADS = $(ECO_THREADS)

$(BUILD)/5_4_eco.odb: $(STAMPS)/eco2_route.hash
	$(call eco_route_loop,$(BUILD),5_4_eco_repair,5_4_eco,$(ECO_PASSES),$(ECO_WINDOWS),$(ECO_THREADS),)

$(BUILD)/reports/5_4_eco_%_summary.txt: $(BUILD)/5_4_eco.odb $(STAMPS)/report.hash
	STAGE=5_4_eco MODE=$* $(call OPENROAD,5_4_eco_$*,flow/report.tcl)

eco2: $(BUILD)/5_4_eco.odb $(BUILD)/reports/5_4_eco_func_summary.txt $(BUILD)/reports/5_4_eco_shift_summary.txt
	@cat $(BUILD)/reports/5_4_eco_func_summary.txt $(BUILD)/reports/5_4_eco_shift_summary.txt

# FILL, NETLIST AND GDS
$(STAMPS)/finish.hash: $(BUILD)/5_4_eco.odb FORCE
	$(call stamp,$< flow/finish.tcl $(FLOW_COMMON),)

$(BUILD)/6_final.odb: $(STAMPS)/finish.hash
	$(call OPENROAD,6_final,flow/finish.tcl)

CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(STAMPS)/gds.hash: $(BUILD)/6_final.odb FORCE
	$(call stamp,$< scripts/write_gds.py $(CELL_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt,)

# The macros have an abstract only, so their cells stay empty in the GDS.
$(BUILD)/6_final.gds: $(STAMPS)/gds.hash
	/usr/bin/time -f '%e' -o $(BUILD)/logs/6_gds.seconds \
	klayout -b -r scripts/write_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def=$(abspath $(BUILD)/6_final.def) -rd lefs="$(abspath $(wildcard $(BUILD)/setup/lef/*.lef))" \
	  -rd cells="$(CELL_GDS)" -rd design=$(DESIGN) -rd allow_empty='fakeregfile_128x64' -rd gds=$@ \
	  > $(BUILD)/logs/6_gds.log 2>&1 || { tail $(BUILD)/logs/6_gds.log; exit 1; }

$(BUILD)/reports/6_final.png: $(BUILD)/6_final.odb $(STAMPS)/report.hash
	klayout -b -r scripts/layout_image.py -rd def=$(abspath $(BUILD)/6_final.def) \
	  -rd lefs="$(abspath $(wildcard $(BUILD)/setup/lef/*.lef))" -rd routed=1 -rd image=$@

# The README's floorplan picture, from the final DEF in IMAGE_FROM.
IMAGE_FROM ?= $(BUILD)

$(BUILD)/reports/6_final_floorplan.png: $(IMAGE_FROM)/6_final.odb $(SETUP_DONE) scripts/layout_image.py
	@mkdir -p $(@D)
	klayout -b -r scripts/layout_image.py -rd def=$(abspath $(IMAGE_FROM)/6_final.def) \
	  -rd lefs="$(abspath $(wildcard $(BUILD)/setup/lef/*.lef))" -rd style=floorplan -rd image=$@

floorplan-image: $(BUILD)/reports/6_final_floorplan.png

final: $(BUILD)/6_final.gds $(BUILD)/reports/6_final_func_summary.txt $(BUILD)/reports/6_final_shift_summary.txt \
	$(BUILD)/reports/6_final.png $(BUILD)/reports/6_final_floorplan.png
	@cat $(BUILD)/reports/6_final_func_summary.txt $(BUILD)/reports/6_final_shift_summary.txt

# SIGN-OFF
# Every result from a clean checkout: both steppings to GDS with their views,
# one whole sign-off run of each under the release bars, whose record check
# compares the run's figures with the committed runs/signoff.csv, and the
# project's own checks on both, which run beside the sign-off runs (their log
# is printed at the end). The sign-off runs go one at a time: two of them and
# the own checks together ran this machine's memory out. Every verdict is
# printed, and any one failing fails the target. The command refuses to write
# the record in a release run: after a change that moves the figures,
# `make signoff-record` writes it in runs of their own.
SIGNOFF_JOBS ?= 6

signoff: final views b-gds b-synth
	@mkdir -p build
	@rm -f build/signoff_own.rc; status=0; \
	{ $(MAKE) -k --no-print-directory check-reset own-checks views-check b-views b-checks b-timing > build/signoff_own.log 2>&1; \
	  echo $$? > build/signoff_own.rc; } & \
	for config in rcc rcc_b; do \
	  signoff run signoff/$$config.toml --release -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff_$$config.log; \
	  tail -n 1 build/signoff_$$config.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	wait; \
	cat build/signoff_own.log; \
	test "$$(cat build/signoff_own.rc 2>/dev/null)" = 0 || { echo "own checks failed (exit $$(cat build/signoff_own.rc 2>/dev/null || echo none))"; status=1; }; \
	for config in rcc rcc_b; do tail -n 1 build/signoff_$$config.log; done; \
	test $$status = 0

# The record of both steppings' figures (runs/signoff.csv), in sign-off runs
# of their own on the built databases.
signoff-record: final views b-gds b-synth
	@mkdir -p build
	@status=0; for config in rcc rcc_b; do \
	  signoff run signoff/$$config.toml --record -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff_$${config}_record.log; \
	  tail -n 1 build/signoff_$${config}_record.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	test $$status = 0

# HAND-OFF VIEWS
# For each corner the Liberty, the SPEF and the SDC of both modes, one session
# each, then the abstract, the netlist, the GDS and a manifest. VIEWS_FROM is
# the folder of the routed database, VIEWS_DIR the hand-off folder, and the
# reference timing of the view check goes to VIEWS_CHECK.
VIEW_CORNERS   := slow typical fast
VIEW_MODES     := func shift
VIEWS_FROM     ?= $(BUILD)
VIEWS_DIR      ?= $(BUILD)/views
VIEWS_CHECK    ?= $(BUILD)/views_check
VIEWS_LOG      ?= views
VIEWS_STEPPING ?= A
export VIEWS_DIR VIEWS_CHECK

VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc)) \
	$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).gds

$(VIEWS_CHECK)/views.hash: $(VIEWS_FROM)/6_final.odb FORCE
	$(call stamp,$< flow/views.tcl constraints/$(DESIGN)_views.sdc $(FLOW_COMMON),)

$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_CHECK)/views.hash $(SETUP_DONE)
	@mkdir -p $(BUILD)/logs
	VIEWS_DB=$(VIEWS_FROM)/6_final.odb CORNER=$* $(call OPENROAD,$(VIEWS_LOG)_$*,flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/$(DESIGN)_typical.lib
	@test -f $@

$(VIEWS_DIR)/$(DESIGN)_func_%.sdc: $(VIEWS_DIR)/$(DESIGN)_%.spef constraints/$(DESIGN)_func.sdc flow/handoff_sdc.tcl
	VIEWS_DB=$(VIEWS_FROM)/6_final.odb CORNER=$* MODE=func $(call OPENROAD,$(VIEWS_LOG)_func_$*,flow/handoff_sdc.tcl)

$(VIEWS_DIR)/$(DESIGN)_shift_%.sdc: $(VIEWS_DIR)/$(DESIGN)_%.spef constraints/$(DESIGN)_shift.sdc flow/handoff_sdc.tcl
	VIEWS_DB=$(VIEWS_FROM)/6_final.odb CORNER=$* MODE=shift $(call OPENROAD,$(VIEWS_LOG)_shift_$*,flow/handoff_sdc.tcl)

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_FROM)/6_final.odb
	@mkdir -p $(@D)
	cp $(VIEWS_FROM)/6_final.v $@

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_FROM)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/manifest.txt: $(VIEW_FILES) scripts/check_views.py
	python3 scripts/check_views.py manifest --dir $(VIEWS_DIR) --design $(DESIGN) --stepping $(VIEWS_STEPPING) \
	  --corners "$(VIEW_CORNERS)" --modes "$(VIEW_MODES)"

views: $(VIEWS_DIR)/manifest.txt
	@cat $<

# VIEW CHECK
# The netlist, SPEF and hand-off SDC of each corner and mode are timed on
# their own and must give the database's slack within 0.05 ps. The Liberty
# views are read and timed together, and the abstract and the GDS are
# compared with the DEF. views-check-fault breaks one input of each check in
# a copy of the folder (the typical SPEF cut in half, the slow view as the
# fast one, a pin taken out of the LEF, a narrower DEF outline), and each
# check must fail on it.
views-check: $(VIEWS_DIR)/manifest.txt
	@failed=0; mkdir -p $(VIEWS_CHECK)/logs; \
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  CORNER=$$corner MODE=$$mode sta -no_init -no_splash -exit scripts/check_views.tcl \
	    > $(VIEWS_CHECK)/logs/$${mode}_$$corner.log 2>&1; \
	  grep -v -e '^Warning' -e '^\[' $(VIEWS_CHECK)/logs/$${mode}_$$corner.log | grep -e '^CHECK' -e ' ps  hand-off' -e 'drivers without'; \
	  tail -n 1 $(VIEWS_CHECK)/logs/$${mode}_$$corner.log | grep -q '^CHECK PASS' || failed=$$((failed + 1)); \
	done; done; \
	sta -no_init -no_splash -exit scripts/check_view_models.tcl > $(VIEWS_CHECK)/logs/models.log 2>&1; \
	grep -e '^CHECK' -e '^corner' -e '^fault' $(VIEWS_CHECK)/logs/models.log; \
	tail -n 1 $(VIEWS_CHECK)/logs/models.log | grep -q '^CHECK PASS' || failed=$$((failed + 1)); \
	python3 scripts/check_views.py abstract --lef $(VIEWS_DIR)/$(DESIGN).lef --def $(VIEWS_FROM)/6_final.def \
	  --design $(DESIGN) || failed=$$((failed + 1)); \
	klayout -b -r scripts/check_view_gds.py -rd gds=$(VIEWS_DIR)/$(DESIGN).gds -rd def=$(VIEWS_FROM)/6_final.def \
	  -rd design=$(DESIGN) -rd macro_name=fakeregfile_128x64 -rd macro_count=17 || failed=$$((failed + 1)); \
	python3 scripts/check_views.py files --dir $(VIEWS_DIR) || failed=$$((failed + 1)); \
	if [ $$failed = 0 ]; then echo "CHECK PASS views-check $(VIEWS_STEPPING)"; \
	else echo "CHECK FAIL views-check $(VIEWS_STEPPING), $$failed failed"; exit 1; fi

# command, its log, a pattern that names the fault, what was broken
define expect_fault
	@if $(1) > $(2) 2>&1; then echo "views-check-fault: $(4) was not caught"; exit 1; fi; \
	grep -e '^fault' -e 'without parasitics' -e ' ps against ' $(2) | head -n 4; \
	grep -q '$(3)' $(2) || { echo "views-check-fault: the check of $(4) failed for another reason"; exit 1; }; \
	echo "views-check-fault: $(4) was caught"
endef

FAULT_DIR := $(VIEWS_CHECK)/fault

views-check-fault: $(VIEWS_DIR)/manifest.txt
	@rm -rf $(FAULT_DIR); mkdir -p $(FAULT_DIR)/views
	@for file in $(VIEWS_DIR)/*; do ln -s $(abspath $$file) $(FAULT_DIR)/views/; done
	@cp $(VIEWS_CHECK)/$(DESIGN)_func_typical.timing $(FAULT_DIR)/
	@rm $(FAULT_DIR)/views/$(DESIGN)_typical.spef $(FAULT_DIR)/views/$(DESIGN)_fast.lib $(FAULT_DIR)/views/$(DESIGN).lef
	@size=$$(stat -c %s $(VIEWS_DIR)/$(DESIGN)_typical.spef); \
	head -c $$((size / 2)) $(VIEWS_DIR)/$(DESIGN)_typical.spef > $(FAULT_DIR)/views/$(DESIGN)_typical.spef
	@sed 's/^library (\(.*\)_slow)/library (\1_fast)/' $(VIEWS_DIR)/$(DESIGN)_slow.lib > $(FAULT_DIR)/views/$(DESIGN)_fast.lib
	@sed '/^  PIN scan_en$$/,/^  END scan_en$$/d' $(VIEWS_DIR)/$(DESIGN).lef > $(FAULT_DIR)/views/$(DESIGN).lef
	@sed -n '1,/^DIEAREA/p' $(VIEWS_FROM)/6_final.def | sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 117990 235980 ) ;/' > $(FAULT_DIR)/narrow.def
	$(call expect_fault,VIEWS_DIR=$(FAULT_DIR)/views VIEWS_CHECK=$(FAULT_DIR) CORNER=typical MODE=func \
	  sta -no_init -no_splash -exit scripts/check_views.tcl,$(FAULT_DIR)/timing.log,without parasitics,the cut SPEF)
	$(call expect_fault,VIEWS_DIR=$(FAULT_DIR)/views VIEWS_CHECK=$(FAULT_DIR) \
	  sta -no_init -no_splash -exit scripts/check_view_models.tcl,$(FAULT_DIR)/models.log,do not grow,the slow view as the fast one)
	$(call expect_fault,python3 scripts/check_views.py abstract --lef $(FAULT_DIR)/views/$(DESIGN).lef \
	  --def $(VIEWS_FROM)/6_final.def --design $(DESIGN),$(FAULT_DIR)/abstract.log,pins differ,the LEF without scan_en)
	$(call expect_fault,klayout -b -r scripts/check_view_gds.py -rd gds=$(VIEWS_DIR)/$(DESIGN).gds -rd def=$(FAULT_DIR)/narrow.def \
	  -rd design=$(DESIGN) -rd macro_name=fakeregfile_128x64 -rd macro_count=17,$(FAULT_DIR)/gds.log,fault outline,a DEF 54 nm narrower)
	$(call expect_fault,python3 scripts/check_views.py files --dir $(FAULT_DIR)/views,$(FAULT_DIR)/files.log,does not end,the cut SPEF against the manifest)

# STAGE REPORTS
$(BUILD)/reports/4_cts_%_summary.txt: $(BUILD)/4_cts.odb $(STAMPS)/report.hash
	STAGE=4_cts MODE=$* $(call OPENROAD,4_cts_$*,flow/report.tcl)

$(BUILD)/reports/5_1_grt_%_summary.txt: $(BUILD)/5_1_grt.odb $(STAMPS)/report.hash
	STAGE=5_1_grt MODE=$* $(call OPENROAD,5_1_grt_$*,flow/report.tcl)

$(BUILD)/reports/6_final_%_summary.txt: $(BUILD)/6_final.odb $(STAMPS)/report.hash
	STAGE=6_final MODE=$* $(call OPENROAD,6_final_$*,flow/report.tcl)

# ENDPOINT REPORTS
report-endpoints: $(BUILD)/3_place.odb
	$(call OPENROAD,report_endpoints,scripts/report_endpoints.tcl)

# Clock tree by gate depth, and hold cells by the pin they delay, of the clock
# tree stage or of REPORT_DB.
REPORT_DB ?= $(BUILD)/4_cts.odb
report-clock-tree report-hold-cells: $(REPORT_DB)
	@mkdir -p $(BUILD)/reports
	CHECK_DB=$(REPORT_DB) CHECK_CORNER=slow openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/$(subst -,_,$@).tcl > $(BUILD)/reports/$(subst -,_,$(subst report-,,$@)).txt
	@grep -v '^\[' $(BUILD)/reports/$(subst -,_,$(subst report-,,$@)).txt

# CI
$(BUILD)/reports/3_1_global_place_%_summary.txt: $(BUILD)/3_1_global_place.odb $(STAMPS)/report.hash
	STAGE=3_1_global_place MODE=$* $(call OPENROAD,3_1_global_place_$*,flow/report.tcl)

check-floorplan: $(BUILD)/3_1_global_place.odb
	openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

ci-place: $(BUILD)/reports/3_1_global_place_func_summary.txt $(BUILD)/reports/3_1_global_place_shift_summary.txt
	@for stage in setup 1_synth 2_1_floorplan 2_2_pdn 2_3_scan 3_1_global_place 3_1_global_place_func 3_1_global_place_shift; do \
	  test -f $(BUILD)/logs/$$stage.seconds && printf '%-18s %8s s\n' $$stage `cat $(BUILD)/logs/$$stage.seconds`; \
	done; true

place-ci: ci-place check-floorplan

# The landing checks, run by continuous integration.
ci:
	scripts/ci_checks.sh

clean-flow:
	rm -rf $(BUILD)

# B STEPPING
include eco/rtl.mk
include eco/bench.mk
include eco/b.mk

# The B stepping's sign-off runs its bench from the patched copy.
signoff signoff-record: $(B_BENCH_DIR)/patched
