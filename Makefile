DESIGN      := rcc
QUEUE_DEPTH ?= 8
THREADS     ?= 8
BUILD       ?= build/$(DESIGN)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES    ?= $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' || ls rtl/*.sv 2>/dev/null)
SDC_FILES    := constraints/rcc_func.sdc constraints/rcc_shift.sdc
FLOW_COMMON  := flow/settings.tcl flow/library.tcl

export BUILD THREADS QUEUE_DEPTH RTL_FILES PLATFORM_DIR DESIGN

OPENROAD = /usr/bin/time -f '%e' -o $(BUILD)/logs/$(1).seconds \
	openroad -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/logs/$(1).log $(2)
YOSYS    = /usr/bin/time -f '%e' -o $(BUILD)/logs/$(1).seconds \
	yosys -q -l $(BUILD)/logs/$(1).log -c $(2)

.DELETE_ON_ERROR:
.PHONY: all setup synth floorplan pdn scan global_place place ci-place place-ci ci check-floorplan report-endpoints clean-flow FORCE

all: place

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

# ENDPOINT REPORTS
report-endpoints: $(BUILD)/3_place.odb
	$(call OPENROAD,report_endpoints,scripts/report_endpoints.tcl)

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
