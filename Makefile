# Stomp-ISPP implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export THREADS ?= 4
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export HOME := $(if $(HOME),$(HOME),$(CURDIR)/build)

OPENROAD := openroad -exit -no_init
YOSYS := yosys -c
KLAYOUT := klayout -zz -r
STAMP := scripts/stamp.sh
TIMED = /usr/bin/time -f "$(1): %e s, %M KB peak" -o $(2)/logs/$(1).time
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# RTL lists come from designs/NAME.json once it exists
rtl_list = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),$(2))
PLANE_RTL := $(call rtl_list,ispp_plane,rtl/ispp_plane.sv rtl/ispp_step_ctrl.sv rtl/ispp_page_loader.sv \
  rtl/ispp_bad_column_map.sv rtl/ispp_verify_engine.sv rtl/ispp_fail_counter.sv rtl/ispp_mbist_compare.sv \
  rtl/ispp_sram_1p.sv rtl/ispp_sram_2p.sv rtl/ispp_clock_gate.sv)
TOP_RTL := $(call rtl_list,stomp_ispp,$(sort $(wildcard rtl/*.sv)))

PLANE := build/ispp_plane
TOP := build/stomp_ispp
PLANE_SDC := flow/ispp_plane/func.sdc
PLANE_SDC_FILES := $(wildcard flow/ispp_plane/*.sdc)
PLANE_SETUP := flow/ispp_plane/setup.tcl flow/lib/common.tcl
PLANE_ENV := BLOCK=ispp_plane BUILD=$(PLANE) SDC=$(PLANE_SDC)

.PHONY: all ci synth floorplan place check clean FORCE
.PHONY: ispp_plane-synth ispp_plane-floorplan ispp_plane-pdn ispp_plane-place_global ispp_plane-scan ispp_plane-place ispp_plane-cts
.PHONY: ispp_plane-route_global ispp_plane-route ispp_plane-eco ispp_plane-final ispp_plane-views ispp_plane-modes
.PHONY: ispp_plane-check ispp_plane-image stomp_ispp-synth

all: synth place check
synth: ispp_plane-synth stomp_ispp-synth
floorplan: ispp_plane-floorplan
place: ispp_plane-place
check: ispp_plane-check
ci: ispp_plane-place_global

ispp_plane-synth: $(PLANE)/synth.v
ispp_plane-floorplan: $(PLANE)/floorplan.odb
ispp_plane-pdn: $(PLANE)/pdn.odb
ispp_plane-place_global: $(PLANE)/place_global.odb
ispp_plane-scan: $(PLANE)/scan.odb
ispp_plane-place: $(PLANE)/place.odb $(PLANE)/place.png
ispp_plane-cts: $(PLANE)/cts.odb
ispp_plane-route_global: $(PLANE)/route_global.odb
ispp_plane-route: $(PLANE)/route.odb
ispp_plane-eco: $(PLANE)/eco.odb
ispp_plane-final: $(PLANE)/final.gds $(PLANE)/final.png $(PLANE)/ispp_plane.lef
ispp_plane-views: $(PLANE)/ispp_plane.lef
ispp_plane-modes: $(PLANE)/reports/final_modes.rpt
ispp_plane-check: $(PLANE)/check.log
stomp_ispp-synth: $(TOP)/synth.v

# Stage stamps
# The eco stage fixes what the routed database misses, and the final stage reads its database.
$(PLANE)/synth.hash: FORCE
	@$(STAMP) $@ $(PLANE_RTL) flow/lib/synth.tcl flow/ispp_plane/setup.tcl

$(PLANE)/floorplan.hash: $(PLANE)/synth.v FORCE
	@$(STAMP) $@ $(PLANE)/synth.v flow/lib/floorplan.tcl flow/ispp_plane/floorplan.tcl $(PLANE_SETUP) $(PLANE_SDC_FILES)

$(PLANE)/pdn.hash: $(PLANE)/floorplan.odb FORCE
	@$(STAMP) $@ $(PLANE)/floorplan.odb flow/lib/pdn.tcl flow/ispp_plane/pdn.tcl $(PLANE_SETUP)

$(PLANE)/place_global.hash: $(PLANE)/pdn.odb FORCE
	@$(STAMP) $@ $(PLANE)/pdn.odb flow/lib/place_global.tcl $(PLANE_SETUP) $(PLANE_SDC_FILES)

$(PLANE)/scan.hash: $(PLANE)/place_global.odb FORCE
	@$(STAMP) $@ $(PLANE)/place_global.odb flow/lib/scan.tcl $(PLANE_SETUP)

$(PLANE)/place.hash: $(PLANE)/scan.odb FORCE
	@$(STAMP) $@ $(PLANE)/scan.odb flow/lib/place.tcl $(PLANE_SETUP) $(PLANE_SDC_FILES)

$(PLANE)/cts.hash: $(PLANE)/place.odb FORCE
	@$(STAMP) $@ $(PLANE)/place.odb flow/lib/cts.tcl flow/lib/repair_mode.tcl flow/ispp_plane/clock.tcl $(PLANE_SETUP) $(PLANE_SDC_FILES)

$(PLANE)/route_global.hash: $(PLANE)/cts.odb FORCE
	@$(STAMP) $@ $(PLANE)/cts.odb flow/lib/route_global.tcl $(PLANE_SETUP) $(PLANE_SDC_FILES)

$(PLANE)/route.hash: $(PLANE)/route_global.odb FORCE
	@$(STAMP) $@ $(PLANE)/route_global.odb flow/lib/route.tcl $(PLANE_SETUP)

$(PLANE)/eco.hash: $(PLANE)/route.odb FORCE
	@$(STAMP) $@ $(PLANE)/route.odb flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/extract_stage.tcl flow/ispp_plane/eco.tcl $(PLANE_SETUP) $(PLANE_SDC_FILES)

$(PLANE)/final.hash: $(PLANE)/eco.odb FORCE
	@$(STAMP) $@ $(PLANE)/eco.odb flow/lib/final.tcl flow/lib/scan_chains.tcl $(PLANE_SETUP) $(PLANE_SDC_FILES)

$(PLANE)/gds.hash: $(PLANE)/final.odb FORCE
	@$(STAMP) $@ $(PLANE)/final.def flow/lib/gds.py

$(PLANE)/views.hash: $(PLANE)/final.odb FORCE
	@$(STAMP) $@ $(PLANE)/final.odb $(PLANE)/final.spef $(PLANE)/final_slow.spef $(PLANE)/final_fast.spef flow/lib/views.tcl $(PLANE_SETUP) $(PLANE_SDC_FILES)

$(PLANE)/check.hash: $(PLANE)/floorplan.odb $(PLANE)/place.odb FORCE
	@$(STAMP) $@ $(PLANE)/floorplan.odb $(PLANE)/place.odb flow/lib/check_floorplan.tcl $(PLANE_SETUP)

$(TOP)/synth.hash: FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/lib/synth.tcl flow/stomp_ispp/setup.tcl

# Plane partition
$(PLANE)/synth.v: $(PLANE)/synth.hash
	@mkdir -p $(PLANE)/logs $(PLANE)/reports
	$(call TIMED,synth,$(PLANE)) env BLOCK=ispp_plane BUILD=$(PLANE) RTL_FILES="$(PLANE_RTL)" \
	  $(YOSYS) flow/lib/synth.tcl > $(PLANE)/logs/synth.log 2>&1 || { tail -20 $(PLANE)/logs/synth.log; exit 1; }
	@grep '^synth:' $(PLANE)/logs/synth.log; cat $(PLANE)/logs/synth.time

$(PLANE)/floorplan.odb: $(PLANE)/floorplan.hash
	$(call TIMED,floorplan,$(PLANE)) env $(PLANE_ENV) $(OPENROAD) flow/lib/floorplan.tcl | tee $(PLANE)/logs/floorplan.log
	@cat $(PLANE)/logs/floorplan.time
	env $(PLANE_ENV) STAGE=floorplan $(OPENROAD) flow/lib/check_floorplan.tcl | tee $(PLANE)/logs/check_floorplan.log

$(PLANE)/pdn.odb: $(PLANE)/pdn.hash
	$(call TIMED,pdn,$(PLANE)) env $(PLANE_ENV) $(OPENROAD) flow/lib/pdn.tcl | tee $(PLANE)/logs/pdn.log
	@cat $(PLANE)/logs/pdn.time

$(PLANE)/place_global.odb: $(PLANE)/place_global.hash
	$(call TIMED,place_global,$(PLANE)) env $(PLANE_ENV) $(OPENROAD) flow/lib/place_global.tcl | tee $(PLANE)/logs/place_global.log
	@cat $(PLANE)/logs/place_global.time

$(PLANE)/scan.odb: $(PLANE)/scan.hash
	$(call TIMED,scan,$(PLANE)) env $(PLANE_ENV) $(OPENROAD) flow/lib/scan.tcl | tee $(PLANE)/logs/scan.log
	@cat $(PLANE)/logs/scan.time
	env $(PLANE_ENV) DESIGN_FILE=$@ $(OPENROAD) flow/lib/scan_chains.tcl | tee $(PLANE)/logs/scan_chains.log

$(PLANE)/place.odb: $(PLANE)/place.hash
	$(call TIMED,place,$(PLANE)) env $(PLANE_ENV) $(OPENROAD) flow/lib/place.tcl | tee $(PLANE)/logs/place.log
	@cat $(PLANE)/logs/place.time

$(PLANE)/cts.odb: $(PLANE)/cts.hash
	$(call TIMED,cts,$(PLANE)) env $(PLANE_ENV) $(OPENROAD) flow/lib/cts.tcl | tee $(PLANE)/logs/cts.log
	@cat $(PLANE)/logs/cts.time
	env $(PLANE_ENV) MODE=capture $(OPENROAD) flow/lib/repair_mode.tcl | tee $(PLANE)/logs/cts_capture.log

$(PLANE)/route_global.odb: $(PLANE)/route_global.hash
	$(call TIMED,route_global,$(PLANE)) env $(PLANE_ENV) $(OPENROAD) flow/lib/route_global.tcl | tee $(PLANE)/logs/route_global.log
	@cat $(PLANE)/logs/route_global.time

$(PLANE)/route.odb: $(PLANE)/route.hash
	$(call TIMED,route,$(PLANE)) env $(PLANE_ENV) $(OPENROAD) flow/lib/route.tcl > $(PLANE)/logs/route.log 2>&1 \
	  || { tail -20 $(PLANE)/logs/route.log; exit 1; }
	@grep -E '^stage:|DRT-0199|Number of violations' $(PLANE)/logs/route.log | tail -5; cat $(PLANE)/logs/route.time

$(PLANE)/eco.odb: $(PLANE)/eco.hash
	env $(PLANE_ENV) EXTRACT_STAGE=route EXTRACT_LABEL=eco_before $(OPENROAD) flow/lib/extract_stage.tcl > $(PLANE)/logs/eco_before.log 2>&1 \
	  || { tail -20 $(PLANE)/logs/eco_before.log; exit 1; }
	$(call TIMED,eco,$(PLANE)) env $(PLANE_ENV) $(OPENROAD) flow/lib/eco.tcl > $(PLANE)/logs/eco.log 2>&1 \
	  || { tail -20 $(PLANE)/logs/eco.log; exit 1; }
	@grep -E '^eco:|DRT-0199|Number of violations' $(PLANE)/logs/eco.log | tail -12; cat $(PLANE)/logs/eco.time
	env $(PLANE_ENV) EXTRACT_STAGE=eco EXTRACT_LABEL=eco_after $(OPENROAD) flow/lib/extract_stage.tcl > $(PLANE)/logs/eco_after.log 2>&1 \
	  || { tail -20 $(PLANE)/logs/eco_after.log; exit 1; }
	@echo 'eco: result after the reroute, from the extraction of eco.odb'; head -3 $(PLANE)/reports/eco_after.rpt

$(PLANE)/final.odb $(PLANE)/final.def $(PLANE)/final.v $(PLANE)/final.spef $(PLANE)/final_slow.spef $(PLANE)/final_fast.spef &: $(PLANE)/final.hash
	$(call TIMED,final,$(PLANE)) env $(PLANE_ENV) $(OPENROAD) flow/lib/final.tcl | tee $(PLANE)/logs/final.log
	@cat $(PLANE)/logs/final.time
	env $(PLANE_ENV) DESIGN_FILE=$(PLANE)/final.odb $(OPENROAD) flow/lib/scan_chains.tcl | tee $(PLANE)/logs/scan_chains.log

$(PLANE)/final.gds: $(PLANE)/gds.hash
	env BUILD=$(PLANE) DESIGN=ispp_plane MACROS="$(MACROS)" $(KLAYOUT) flow/lib/gds.py | tee $(PLANE)/logs/gds.log

# Hand-off views, each in a session of its own
$(PLANE)/ispp_plane.lef $(PLANE)/ispp_plane_slow.lib $(PLANE)/ispp_plane_typ.lib $(PLANE)/ispp_plane_fast.lib &: $(PLANE)/views.hash
	for view in lef slow typ fast; do \
	  env $(PLANE_ENV) VIEW_STAGE=final VIEW=$$view $(OPENROAD) flow/lib/views.tcl > $(PLANE)/logs/views_$$view.log 2>&1 \
	    || { tail -20 $(PLANE)/logs/views_$$view.log; exit 1; }; \
	  grep '^views: wrote' $(PLANE)/logs/views_$$view.log; \
	done

# Timing of every mode on the final layout
$(PLANE)/reports/final_modes.rpt: $(PLANE)/final.spef
	for mode in func mbist shift capture; do \
	  env $(PLANE_ENV) MODE_STAGE=final MODE=$$mode $(OPENROAD) flow/lib/modes.tcl > $(PLANE)/logs/modes_$$mode.log 2>&1 \
	    || { tail -20 $(PLANE)/logs/modes_$$mode.log; exit 1; }; \
	  grep '^modes:' $(PLANE)/logs/modes_$$mode.log; \
	done | tee $@

$(PLANE)/image.hash: $(PLANE)/place.odb FORCE
	@$(STAMP) $@ $(PLANE)/place.def flow/lib/image.py

$(PLANE)/place.png: $(PLANE)/image.hash
	env BUILD=$(PLANE) STAGE=place MACROS="$(MACROS)" $(KLAYOUT) flow/lib/image.py

$(PLANE)/final.png: $(PLANE)/gds.hash
	env BUILD=$(PLANE) STAGE=final MACROS="$(MACROS)" $(KLAYOUT) flow/lib/image.py

$(PLANE)/check.log: $(PLANE)/check.hash
	env $(PLANE_ENV) STAGE=place $(OPENROAD) flow/lib/check_floorplan.tcl | tee $@

# Top level
TOP_SDC := flow/stomp_ispp/func.sdc
# Exceptions that only sign-off's shift mode and the hand-off read are no input of any stage
TOP_SHIFT_EXCEPTIONS := flow/stomp_ispp/shift_exceptions.sdc
TOP_SDC_FILES := $(filter-out $(TOP_SHIFT_EXCEPTIONS),$(wildcard flow/stomp_ispp/*.sdc))
TOP_SETUP := flow/stomp_ispp/setup.tcl flow/lib/common.tcl flow/lib/top_common.tcl

# Partition views: the partition's own once written, until then an interim abstract from its placement.
# They are stamped by content only, so that the top never rebuilds the partition.
plane_view = $(if $(wildcard $(PLANE)/$(1)),$(PLANE)/$(1),$(TOP)/$(2))
PLANE_LEF := $(call plane_view,ispp_plane.lef,ispp_plane_interim.lef)
PLANE_LIB_SLOW := $(call plane_view,ispp_plane_slow.lib,ispp_plane_interim_slow.lib)
PLANE_LIB_FAST := $(call plane_view,ispp_plane_fast.lib,ispp_plane_interim_fast.lib)
PLANE_VIEWS := $(PLANE_LEF) $(PLANE_LIB_SLOW) $(PLANE_LIB_FAST)
PLANE_CLOCK_REPORT := $(PLANE)/reports/final_clock.rpt
TOP_ENV := BLOCK=stomp_ispp BUILD=$(TOP) SDC=$(TOP_SDC) PLANE_LEF=$(PLANE_LEF) \
  PLANE_LIB_SLOW=$(PLANE_LIB_SLOW) PLANE_LIB_FAST=$(PLANE_LIB_FAST) PLANE_CLOCK_REPORT=$(PLANE_CLOCK_REPORT)
TOP_STAGES := floorplan pdn place_global scan place cts route eco final

.PHONY: stomp_ispp-views $(addprefix stomp_ispp-,$(TOP_STAGES)) stomp_ispp-image

stomp_ispp-views: $(PLANE_VIEWS)
stomp_ispp-floorplan: $(TOP)/floorplan.odb
stomp_ispp-pdn: $(TOP)/pdn.odb
stomp_ispp-place_global: $(TOP)/place_global.odb
stomp_ispp-scan: $(TOP)/scan.odb
stomp_ispp-place: $(TOP)/place.odb
stomp_ispp-cts: $(TOP)/cts.odb
stomp_ispp-route: $(TOP)/route.odb
stomp_ispp-eco: $(TOP)/eco.odb
stomp_ispp-final: $(TOP)/final.gds $(TOP)/final.png

$(TOP)/synth.v: $(TOP)/synth.hash
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(call TIMED,synth,$(TOP)) env BLOCK=stomp_ispp BUILD=$(TOP) RTL_FILES="$(TOP_RTL)" \
	  $(YOSYS) flow/lib/synth.tcl > $(TOP)/logs/synth.log 2>&1 || { tail -20 $(TOP)/logs/synth.log; exit 1; }
	@grep '^synth:' $(TOP)/logs/synth.log; cat $(TOP)/logs/synth.time

# Interim partition views, one session a view
$(TOP)/views.hash: FORCE
	@$(STAMP) $@ $(PLANE)/place.odb flow/lib/top_plane_views.tcl

$(TOP)/ispp_plane_interim.lef $(TOP)/ispp_plane_interim_slow.lib $(TOP)/ispp_plane_interim_fast.lib &: $(TOP)/views.hash
	@mkdir -p $(TOP)/logs
	for view in lef slow fast; do \
	  env BUILD=$(TOP) VIEW=$$view PLANE_DB=$(PLANE)/place.odb $(OPENROAD) flow/lib/top_plane_views.tcl > $(TOP)/logs/views_$$view.log 2>&1 \
	    || { tail -20 $(TOP)/logs/views_$$view.log; exit 1; }; \
	  tail -1 $(TOP)/logs/views_$$view.log; \
	done

# Top stage stamps
$(TOP)/floorplan.hash: $(TOP)/synth.v $(filter $(TOP)/%,$(PLANE_VIEWS)) FORCE
	@$(STAMP) $@ $(TOP)/synth.v $(PLANE_VIEWS) flow/lib/top_floorplan.tcl flow/stomp_ispp/floorplan.tcl $(TOP_SETUP) $(TOP_SDC_FILES)

$(TOP)/pdn.hash: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP)/floorplan.odb flow/lib/pdn.tcl flow/stomp_ispp/pdn.tcl $(TOP_SETUP)

$(TOP)/place_global.hash: $(TOP)/pdn.odb FORCE
	@$(STAMP) $@ $(TOP)/pdn.odb flow/lib/top_place_global.tcl $(TOP_SETUP) $(TOP_SDC_FILES)

$(TOP)/scan.hash: $(TOP)/place_global.odb FORCE
	@$(STAMP) $@ $(TOP)/place_global.odb flow/stomp_ispp/scan.tcl $(TOP_SETUP) $(TOP_SDC_FILES)

$(TOP)/place.hash: $(TOP)/scan.odb FORCE
	@$(STAMP) $@ $(TOP)/scan.odb flow/lib/top_place.tcl $(TOP_SETUP) $(TOP_SDC_FILES)

$(TOP)/cts.hash: $(TOP)/place.odb FORCE
	@$(STAMP) $@ $(TOP)/place.odb flow/stomp_ispp/clock.tcl $(TOP_SETUP) $(TOP_SDC_FILES)

$(TOP)/route.hash: $(TOP)/cts.odb FORCE
	@$(STAMP) $@ $(TOP)/cts.odb flow/lib/top_route.tcl $(TOP_SETUP) $(TOP_SDC_FILES)

$(TOP)/eco.hash: $(TOP)/route.odb FORCE
	@$(STAMP) $@ $(TOP)/route.odb $(PLANE_CLOCK_REPORT) flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/extract_stage.tcl flow/stomp_ispp/eco.tcl $(TOP_SETUP) $(TOP_SDC_FILES)

$(TOP)/final.hash: $(TOP)/eco.odb FORCE
	@$(STAMP) $@ $(TOP)/eco.odb flow/lib/top_final.tcl $(TOP_SETUP)

$(TOP)/gds.hash: $(TOP)/final.odb FORCE
	@$(STAMP) $@ $(TOP)/final.def $(PLANE)/final.gds $(PLANE_LEF) flow/lib/top_gds.py

# Top stages
top_stage = $(call TIMED,$(1),$(TOP)) env $(TOP_ENV) $(OPENROAD) $(2) | tee $(TOP)/logs/$(1).log; cat $(TOP)/logs/$(1).time

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call top_stage,floorplan,flow/lib/top_floorplan.tcl)

$(TOP)/pdn.odb: $(TOP)/pdn.hash
	$(call top_stage,pdn,flow/lib/pdn.tcl)

$(TOP)/place_global.odb: $(TOP)/place_global.hash
	$(call top_stage,place_global,flow/lib/top_place_global.tcl)

$(TOP)/scan.odb: $(TOP)/scan.hash
	$(call top_stage,scan,flow/stomp_ispp/scan.tcl)

$(TOP)/place.odb: $(TOP)/place.hash
	$(call top_stage,place,flow/lib/top_place.tcl)

$(TOP)/cts.odb: $(TOP)/cts.hash
	$(call top_stage,cts,flow/stomp_ispp/clock.tcl)

$(TOP)/route.odb: $(TOP)/route.hash
	$(call top_stage,route,flow/lib/top_route.tcl)

$(TOP)/eco.odb: $(TOP)/eco.hash
	env $(TOP_ENV) EXTRACT_STAGE=route EXTRACT_LABEL=eco_before $(OPENROAD) flow/lib/extract_stage.tcl > $(TOP)/logs/eco_before.log 2>&1 \
	  || { tail -20 $(TOP)/logs/eco_before.log; exit 1; }
	$(call top_stage,eco,flow/lib/eco.tcl)
	env $(TOP_ENV) EXTRACT_STAGE=eco EXTRACT_LABEL=eco_after $(OPENROAD) flow/lib/extract_stage.tcl > $(TOP)/logs/eco_after.log 2>&1 \
	  || { tail -20 $(TOP)/logs/eco_after.log; exit 1; }
	@echo 'eco: result after the reroute, from the extraction of eco.odb'; head -3 $(TOP)/reports/eco_after.rpt

$(TOP)/final.odb: $(TOP)/final.hash
	$(call top_stage,final,flow/lib/top_final.tcl)

$(TOP)/final.gds: $(TOP)/gds.hash
	env BUILD=$(TOP) PLANE_GDS=$(PLANE)/final.gds PLANE_LEF=$(PLANE_LEF) MACROS="$(MACROS)" $(KLAYOUT) flow/lib/top_gds.py | tee $(TOP)/logs/gds.log

$(TOP)/final.png: $(TOP)/final.odb
	env BUILD=$(TOP) STAGE=final PLANE_LEF=$(PLANE_LEF) $(KLAYOUT) flow/lib/top_image.py

clean:
	rm -rf $(PLANE) $(TOP)

FORCE:

# Project sign-off scripts, for what the signoff command does not check
.PHONY: signoff check-scan check-four-state check-flat-timing check-targets

# RELEASE=1 applies the signoff command's release bars to both sign-off runs
signoff:
	checks/signoff.sh

check-scan:
	python3 checks/scan_shift.py ispp_plane
	python3 checks/scan_shift.py stomp_ispp

check-four-state:
	checks/four_state.sh

check-flat-timing:
	python3 checks/flat_timing.py

check-targets:
	python3 checks/targets.py
include flow/handoff.mk
