# Hand-off views
# Every view is made from a level's final database and stamped by content, so make handoff never
# rebuilds a level. Build them first: make ispp_plane-final ispp_plane-views stomp_ispp-final.

HANDOFF ?= build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typ fast

# Modes as signed off, from the [[mode]] entries of signoff/NAME.toml
signoff_modes = $(shell python3 -c 'import sys, tomllib; print(" ".join(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' signoff/$(1).toml)
PLANE_HANDOFF_MODES := $(call signoff_modes,ispp_plane)
TOP_HANDOFF_MODES := $(call signoff_modes,stomp_ispp)
HANDOFF_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_MACROS := $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Files of one level: $(1) design, $(2) modes
handoff_files = $(HANDOFF)/$(1).gds $(HANDOFF)/$(1).v $(HANDOFF)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).lib $(HANDOFF)/$(1)_$(corner).spef) \
  $(foreach mode,$(2),$(HANDOFF)/$(1)_$(mode).sdc) $(HANDOFF)/$(1)_scan.txt $(HANDOFF)/$(1)_pins.tsv
PLANE_HANDOFF := $(call handoff_files,ispp_plane,$(PLANE_HANDOFF_MODES))
TOP_HANDOFF := $(call handoff_files,stomp_ispp,$(TOP_HANDOFF_MODES))

# Run one openroad session to its log and print its hand-off lines
handoff_session = mkdir -p $(HANDOFF_WORK)/logs; \
  env $(1) HANDOFF=$(HANDOFF) $(OPENROAD) $(2) > $(HANDOFF_WORK)/logs/$(3).log 2>&1 \
    || { tail -20 $(HANDOFF_WORK)/logs/$(3).log; exit 1; }; \
  grep '^handoff:' $(HANDOFF_WORK)/logs/$(3).log | grep -v reading

.PHONY: handoff handoff-ispp_plane handoff-stomp_ispp

handoff: $(HANDOFF)/manifest.tsv
handoff-ispp_plane: $(PLANE_HANDOFF)
handoff-stomp_ispp: $(TOP_HANDOFF)

# File list, written on every run since the commit and the tree's state change without the views
$(HANDOFF)/manifest.tsv: $(PLANE_HANDOFF) $(TOP_HANDOFF) FORCE
	@test -n "$(PLANE_HANDOFF_MODES)" -a -n "$(TOP_HANDOFF_MODES)" || { echo "handoff: no modes read from signoff/*.toml"; exit 1; }
	python3 scripts/handoff_manifest.py $@ $(PLANE_HANDOFF) $(TOP_HANDOFF)

# Partition
PLANE_HANDOFF_ENV := BLOCK=ispp_plane BUILD=$(PLANE)
PLANE_HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ispp_plane_$(corner).lib)
PLANE_HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ispp_plane_$(corner).spef)
PLANE_HANDOFF_SDC := $(foreach mode,$(PLANE_HANDOFF_MODES),$(HANDOFF)/ispp_plane_$(mode).sdc)

$(HANDOFF_WORK)/ispp_plane_gds.hash: FORCE
	@$(STAMP) $@ $(PLANE)/final.gds

$(HANDOFF_WORK)/ispp_plane_netlist.hash: FORCE
	@$(STAMP) $@ $(PLANE)/final.v

$(HANDOFF_WORK)/ispp_plane_views.hash: FORCE
	@$(STAMP) $@ $(PLANE)/ispp_plane.lef $(foreach corner,$(HANDOFF_CORNERS),$(PLANE)/ispp_plane_$(corner).lib) checks/liberty_corners.py

$(HANDOFF_WORK)/ispp_plane_spef.hash: FORCE
	@$(STAMP) $@ $(PLANE)/final.odb flow/lib/handoff_spef.tcl flow/lib/extract.tcl $(PLANE_SETUP)

$(HANDOFF_WORK)/ispp_plane_sdc.hash: FORCE
	@$(STAMP) $@ $(PLANE)/final.odb flow/lib/handoff_sdc.tcl checks/sdc_readback.py $(PLANE_SETUP) $(PLANE_SDC_FILES)

$(HANDOFF_WORK)/ispp_plane_scan.hash: FORCE
	@$(STAMP) $@ $(PLANE)/final.odb $(PLANE)/scan_chains.txt flow/lib/handoff_scan.tcl $(PLANE_SETUP)

$(HANDOFF_WORK)/ispp_plane_pins.hash: FORCE
	@$(STAMP) $@ $(PLANE)/final.odb flow/lib/handoff_pins.tcl checks/pin_order.py $(PLANE_SETUP)

$(HANDOFF)/ispp_plane.gds: $(HANDOFF_WORK)/ispp_plane_gds.hash
	cp $(PLANE)/final.gds $@

$(HANDOFF)/ispp_plane.v: $(HANDOFF_WORK)/ispp_plane_netlist.hash
	cp $(PLANE)/final.v $@

# The partition's abstract and timing views are the flow's own (flow/lib/views.tcl)
$(HANDOFF)/ispp_plane.lef $(PLANE_HANDOFF_LIBS) &: $(HANDOFF_WORK)/ispp_plane_views.hash
	cp $(PLANE)/ispp_plane.lef $(foreach corner,$(HANDOFF_CORNERS),$(PLANE)/ispp_plane_$(corner).lib) $(HANDOFF)/
	python3 checks/liberty_corners.py ispp_plane $(HANDOFF)

$(PLANE_HANDOFF_SPEF): $(HANDOFF)/ispp_plane_%.spef: $(HANDOFF_WORK)/ispp_plane_spef.hash
	$(call handoff_session,$(PLANE_HANDOFF_ENV) CORNER=$*,flow/lib/handoff_spef.tcl,ispp_plane_spef_$*)

$(PLANE_HANDOFF_SDC): $(HANDOFF)/ispp_plane_%.sdc: $(HANDOFF_WORK)/ispp_plane_sdc.hash \
    $(HANDOFF)/ispp_plane_slow.spef $(HANDOFF)/ispp_plane_fast.spef $(HANDOFF)/ispp_plane.v
	$(call handoff_session,$(PLANE_HANDOFF_ENV) SETUP=flow/lib/common.tcl MODE=$*,flow/lib/handoff_sdc.tcl,ispp_plane_sdc_$*)
	python3 checks/sdc_readback.py --design ispp_plane --netlist $(HANDOFF)/ispp_plane.v \
	  $(foreach lib,$(HANDOFF_CELLS) $(HANDOFF_MACROS),--liberty $(lib)) $@

$(HANDOFF)/ispp_plane_scan.txt: $(HANDOFF_WORK)/ispp_plane_scan.hash $(PLANE_HANDOFF_SDC)
	$(call handoff_session,$(PLANE_HANDOFF_ENV) FLOW_CHAINS=$(PLANE)/scan_chains.txt,flow/lib/handoff_scan.tcl,ispp_plane_scan)

$(HANDOFF)/ispp_plane_pins.tsv: $(HANDOFF_WORK)/ispp_plane_pins.hash $(HANDOFF)/ispp_plane.v
	$(call handoff_session,$(PLANE_HANDOFF_ENV),flow/lib/handoff_pins.tcl,ispp_plane_pins)
	python3 checks/pin_order.py $@ --netlist $(HANDOFF)/ispp_plane.v --design ispp_plane

# Top, on the partition's hand-off views
TOP_HANDOFF_ENV := BLOCK=stomp_ispp BUILD=$(TOP) PLANE_LEF=$(HANDOFF)/ispp_plane.lef \
  PLANE_LIB_SLOW=$(HANDOFF)/ispp_plane_slow.lib PLANE_LIB_FAST=$(HANDOFF)/ispp_plane_fast.lib
TOP_HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/stomp_ispp_$(corner).lib)
TOP_HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/stomp_ispp_$(corner).spef)
TOP_HANDOFF_SDC := $(foreach mode,$(TOP_HANDOFF_MODES),$(HANDOFF)/stomp_ispp_$(mode).sdc)

$(HANDOFF_WORK)/stomp_ispp_gds.hash: FORCE
	@$(STAMP) $@ $(TOP)/final.gds

$(HANDOFF_WORK)/stomp_ispp_netlist.hash: FORCE
	@$(STAMP) $@ $(TOP)/final.v

$(HANDOFF_WORK)/stomp_ispp_views.hash: FORCE
	@$(STAMP) $@ $(TOP)/final.odb flow/lib/handoff_views.tcl checks/liberty_corners.py $(TOP_SETUP) $(TOP_SDC_FILES)

$(HANDOFF_WORK)/stomp_ispp_spef.hash: FORCE
	@$(STAMP) $@ $(TOP)/final.odb flow/lib/handoff_spef.tcl flow/lib/extract.tcl $(TOP_SETUP)

$(HANDOFF_WORK)/stomp_ispp_sdc.hash: FORCE
	@$(STAMP) $@ $(TOP)/final.odb flow/lib/handoff_sdc.tcl checks/sdc_readback.py $(TOP_SETUP) $(TOP_SDC_FILES) $(TOP_SHIFT_EXCEPTIONS)

$(HANDOFF_WORK)/stomp_ispp_scan.hash: FORCE
	@$(STAMP) $@ $(TOP)/final.odb $(TOP)/scan_chains.tsv flow/lib/handoff_scan.tcl $(TOP_SETUP)

$(HANDOFF_WORK)/stomp_ispp_pins.hash: FORCE
	@$(STAMP) $@ $(TOP)/final.odb flow/lib/handoff_pins.tcl checks/pin_order.py $(TOP_SETUP)

$(HANDOFF)/stomp_ispp.gds: $(HANDOFF_WORK)/stomp_ispp_gds.hash
	cp $(TOP)/final.gds $@

$(HANDOFF)/stomp_ispp.v: $(HANDOFF_WORK)/stomp_ispp_netlist.hash
	cp $(TOP)/final.v $@

$(TOP_HANDOFF_SPEF): $(HANDOFF)/stomp_ispp_%.spef: $(HANDOFF_WORK)/stomp_ispp_spef.hash
	$(call handoff_session,$(TOP_HANDOFF_ENV) CORNER=$*,flow/lib/handoff_spef.tcl,stomp_ispp_spef_$*)

# Abstract and timing views, one session each
$(HANDOFF)/stomp_ispp.lef $(TOP_HANDOFF_LIBS) &: $(HANDOFF_WORK)/stomp_ispp_views.hash $(TOP_HANDOFF_SPEF) $(PLANE_HANDOFF_LIBS)
	for view in lef $(HANDOFF_CORNERS); do \
	  $(call handoff_session,$(TOP_HANDOFF_ENV) VIEW=$$view,flow/lib/handoff_views.tcl,stomp_ispp_views_$$view); \
	done
	python3 checks/liberty_corners.py stomp_ispp $(HANDOFF)

$(TOP_HANDOFF_SDC): $(HANDOFF)/stomp_ispp_%.sdc: $(HANDOFF_WORK)/stomp_ispp_sdc.hash \
    $(HANDOFF)/stomp_ispp_slow.spef $(HANDOFF)/stomp_ispp_fast.spef $(HANDOFF)/stomp_ispp.v $(PLANE_HANDOFF_LIBS)
	$(call handoff_session,$(TOP_HANDOFF_ENV) SETUP=flow/lib/top_common.tcl MODE=$*,flow/lib/handoff_sdc.tcl,stomp_ispp_sdc_$*)
	python3 checks/sdc_readback.py --design stomp_ispp --netlist $(HANDOFF)/stomp_ispp.v \
	  --liberty $(HANDOFF_CELLS) --liberty $(HANDOFF)/ispp_plane_slow.lib $@

$(HANDOFF)/stomp_ispp_scan.txt: $(HANDOFF_WORK)/stomp_ispp_scan.hash $(TOP_HANDOFF_SDC) \
    $(HANDOFF)/ispp_plane_scan.txt $(HANDOFF)/ispp_plane_slow.lib
	$(call handoff_session,$(TOP_HANDOFF_ENV) FLOW_CHAINS=$(TOP)/scan_chains.tsv,flow/lib/handoff_scan.tcl,stomp_ispp_scan)

$(HANDOFF)/stomp_ispp_pins.tsv: $(HANDOFF_WORK)/stomp_ispp_pins.hash $(HANDOFF)/stomp_ispp.v
	$(call handoff_session,$(TOP_HANDOFF_ENV),flow/lib/handoff_pins.tcl,stomp_ispp_pins)
	python3 checks/pin_order.py $@ --netlist $(HANDOFF)/stomp_ispp.v --design stomp_ispp
