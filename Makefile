# ============================================================================
# Makefile  --  CONON-DMU flow from RTL to GDS
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

# Release runs are made at eight threads, and the flow repeats exactly only
# at a fixed count, so a plain make runs at eight too
LEVEL   ?= dmu_slice
THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow
export LEVEL

# build/ links to a cache outside the checkout
BUILD_ROOT   ?= build
export KIT   := $(BUILD_ROOT)/kit

# The kit settings that the setup writes, known before any target names them
KIT_FILES := $(KIT)/kit.tcl $(KIT)/rc.tcl $(KIT)/tracks_dmu_slice.tcl $(KIT)/tracks_dmu_top.tcl \
             $(KIT)/fakeram_256x128_nopower.lib $(KIT)/fakeram_256x64_nopower.lib
export BUILD := $(BUILD_ROOT)/$(LEVEL)

# Pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_splash -exit -threads $(THREADS)
PYROAD   := openroad -python -exit -threads $(THREADS)
YOSYS    := yosys -q

B       := $(BUILD)
REPORTS := $(B)/reports
LOGS    := $(B)/logs

# ============================================================================
# Design by level
# ============================================================================

RTL_FILES    ?= rtl/dmu_pkg.sv $(filter-out rtl/dmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

# The func constraints drive optimization, and scan_en stays free in them
SDC_dmu_slice ?= constraints/dmu_slice_func.sdc
SDC_dmu_top   ?= constraints/dmu_top_func.sdc
export SDC    := $(SDC_$(LEVEL))

# Mapping target, in ps
CLOCK_PERIOD_dmu_slice := 1157.4
CLOCK_PERIOD_dmu_top   := 1157.4
export CLOCK_PERIOD    := $(CLOCK_PERIOD_$(LEVEL))

# The top reads the hardened slice by its abstract and timing views
SLICE              := $(BUILD_ROOT)/dmu_slice
BLOCK_VIEWS_dmu_top := $(SLICE)/dmu_slice
BLOCK_VIEWS        := $(BLOCK_VIEWS_$(LEVEL))
BLOCK_FILES        := $(foreach view,$(BLOCK_VIEWS),$(view).lef $(view)_slow.lib $(view)_fast.lib)
BLOCK_CLOCKS       := $(foreach view,$(BLOCK_VIEWS),$(view)_slow.clocks $(view)_fast.clocks)

ifneq ($(BLOCK_VIEWS),)
export BLOCK_VIEWS
endif

# ============================================================================
# Stamps
# ============================================================================

# A stage reruns when the content of its inputs changes. Each stamp holds a
# hash of those inputs and of the settings above, and is rewritten only when
# that hash changes, so its date moves only with the content. The new hash
# is written to a file of the shell's own, since make signoff runs two makes
# side by side that both judge the kit's stamp.
SETTINGS = $(LEVEL) $(SDC) $(CLOCK_PERIOD) $(RTL_FILES) $(BLOCK_VIEWS)

define stamp
	@mkdir -p $(@D) $(REPORTS) $(LOGS)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# Wall time and peak memory of each step
time = /usr/bin/time -a -o $(REPORTS)/runtime.txt -f "$(1) %e s %M kB"

.PHONY: FORCE
FORCE:

# ============================================================================
# Targets
# ============================================================================

.PHONY: setup synth floorplan pdn gplace place cts route eco finish views clean-level

setup:     $(KIT_FILES)
synth:     $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn:       $(B)/3_pdn.odb
gplace:    $(B)/4_1_gplace.odb $(B)/check.done
place:     $(B)/4_place.odb
cts:       $(B)/5_cts.odb
route:     $(B)/6_route.odb
eco:       $(ROUTED)
finish:    $(B)/7_final.odb
views:     $(SLICE)/dmu_slice.lef

clean-level:
	rm -rf $(B)

# ============================================================================
# Setup: kit settings
# ============================================================================

$(BUILD_ROOT)/kit.stamp: flow/setup.py flow/layer_rc.tcl FORCE
	$(call stamp,$(FLOW_HOME))


$(KIT_FILES) &: $(BUILD_ROOT)/kit.stamp
	mkdir -p $(KIT)
	python3 flow/setup.py $(KIT)

# ============================================================================
# Synthesis
# ============================================================================

$(B)/synth.stamp: $(RTL_FILES) flow/synth.tcl $(KIT)/kit.tcl FORCE
	$(call stamp,$(SETTINGS))

$(B)/1_synth.v: $(B)/synth.stamp
	rm -f $(REPORTS)/runtime.txt
	$(call time,synth) $(YOSYS) -l $(LOGS)/1_synth.log -c flow/synth.tcl

# ============================================================================
# Floorplan: netlist, scan flops, macros, pins, bands and taps
# ============================================================================

$(B)/floorplan.stamp: $(B)/1_synth.v $(SDC) $(BLOCK_FILES) flow/open.tcl flow/floorplan.tcl \
                      flow/scan.py flow/floorplan.py $(KIT_FILES) FORCE
	$(call stamp,$(SETTINGS))

$(B)/2_floorplan.odb: $(B)/floorplan.stamp
	$(call time,netlist) $(OPENROAD) -log $(LOGS)/2_1_netlist.log flow/floorplan.tcl
	$(call time,scan_swap) $(PYROAD) flow/scan.py swap $(B)/2_1_netlist.odb $(B)/2_2_scan.odb \
	  2>&1 | tee $(LOGS)/2_2_scan.log
	$(call time,floorplan) $(PYROAD) flow/floorplan.py $(B)/2_2_scan.odb $@ \
	  2>&1 | tee $(LOGS)/2_3_floorplan.log

# ============================================================================
# Power grid
# ============================================================================

$(B)/pdn.stamp: $(B)/2_floorplan.odb flow/pdn.tcl $(KIT)/kit.tcl FORCE
	$(call stamp,$(SETTINGS))

$(B)/3_pdn.odb: $(B)/pdn.stamp
	$(call time,pdn) $(OPENROAD) -log $(LOGS)/3_pdn.log flow/pdn.tcl

# ============================================================================
# Placement: global placement and scan stitch, checks, repair and legalization
# ============================================================================

$(B)/gplace.stamp: $(B)/3_pdn.odb $(SDC) flow/open.tcl flow/global_place.tcl flow/scan.py \
                   $(KIT)/kit.tcl $(KIT)/rc.tcl FORCE
	$(call stamp,$(SETTINGS))

$(B)/4_1_gplace.odb: $(B)/gplace.stamp
	$(call time,global_place) $(OPENROAD) -log $(LOGS)/4_1_gplace.log flow/global_place.tcl
	$(call time,scan_stitch) $(PYROAD) flow/scan.py stitch $(B)/4_1_unstitched.odb $@ \
	  2>&1 | tee $(LOGS)/4_2_stitch.log

# The checks that CI holds the placed slice to, reported in checks.txt
$(B)/check.stamp: $(B)/4_1_gplace.odb $(SDC) flow/open.tcl flow/check.tcl FORCE
	$(call stamp,$(SETTINGS))

$(B)/check.done: $(B)/check.stamp
	$(call time,check) $(OPENROAD) -log $(LOGS)/4_3_check.log flow/check.tcl
	touch $@

$(B)/place.stamp: $(B)/4_1_gplace.odb $(SDC) flow/open.tcl flow/place.tcl \
                  $(KIT)/kit.tcl $(KIT)/rc.tcl FORCE
	$(call stamp,$(SETTINGS))

$(B)/4_place.odb: $(B)/place.stamp | $(B)/check.done
	$(call time,place) $(OPENROAD) -log $(LOGS)/4_4_place.log flow/place.tcl

# ============================================================================
# Clock tree: trees, SRAM clock taps, repair with the built tree's budgets
# ============================================================================

$(B)/cts.stamp: $(B)/4_place.odb $(SDC) flow/open.tcl flow/cts.tcl flow/clock_rc.tcl $(BLOCK_CLOCKS) \
                $(KIT)/kit.tcl $(KIT)/rc.tcl FORCE
	$(call stamp,$(SETTINGS))

$(B)/5_cts.odb: $(B)/cts.stamp
	$(call time,cts) $(OPENROAD) -log $(LOGS)/5_cts.log flow/cts.tcl

# ============================================================================
# Routing: global route and repair, detailed route, extraction
# ============================================================================

$(B)/route.stamp: $(B)/5_cts.odb $(SDC) flow/open.tcl flow/route.tcl flow/clock_rc.tcl \
                  $(KIT)/kit.tcl $(KIT)/rc.tcl FORCE
	$(call stamp,$(SETTINGS))

$(B)/6_route.odb $(B)/6_route.spef &: $(B)/route.stamp
	$(call time,route) $(OPENROAD) -log $(LOGS)/6_route.log flow/route.tcl

# ============================================================================
# ECO: timing repair on the routed database
# ============================================================================

# Each level's last misses are repaired on its routed database, where the
# flow's extraction now reads what sign-off reads. The slice's route stage
# alone missed setup by 18.2 ps on a column select path in R21, 38 ps below
# its global route's estimate.
ECO_LAST_dmu_slice := $(B)/6_2_eco.odb
ECO_LAST_dmu_top   := $(B)/6_3_eco.odb
export ECO_LAST    := $(ECO_LAST_$(LEVEL))
ROUTED_dmu_slice := $(B)/6_4_swap.odb
ROUTED_dmu_top   := $(B)/6_6_eco.odb
export ROUTED    := $(ROUTED_$(LEVEL))

$(B)/eco.stamp: $(B)/6_route.odb $(B)/6_route.spef $(SDC) flow/open.tcl flow/eco.tcl flow/eco_route.tcl flow/clock_rc.tcl \
                flow/clock_feed.tcl $(BLOCK_CLOCKS) \
                $(KIT)/kit.tcl $(KIT)/rc.tcl FORCE
	$(call stamp,$(SETTINGS))

# Each round repairs in one session and routes in another, which starts
# again (exit status 3) while the router finds pins without access
ECO_ROUNDS_dmu_slice := 1
ECO_ROUNDS_dmu_top   := 2
ECO_ROUNDS           := $(ECO_ROUNDS_$(LEVEL))

define eco_route_round
	for attempt in 1 2 3; do \
	  status=0; \
	  $(call time,eco_route_$(1)) env ECO_ROUND=$(1) ECO_ROUNDS=$(ECO_ROUNDS) $(OPENROAD) -log $(LOGS)/$(2)_route_$$attempt.log \
	    flow/eco_route.tcl || status=$$?; \
	  test $$status -eq 3 || break; \
	done; test $$status -eq 0
endef

define eco_round
	$(call time,eco_$(1)) env ECO_ROUND=$(1) ECO_ROUNDS=$(ECO_ROUNDS) $(OPENROAD) -log $(LOGS)/$(2).log flow/eco.tcl
	$(call eco_route_round,$(1),$(2))
endef

ifeq ($(ECO_ROUNDS),2)
$(B)/6_2_eco.odb $(B)/6_2_eco.spef $(B)/6_3_eco.odb &: $(B)/eco.stamp
	$(call eco_round,1,6_2_eco)
	$(call eco_round,2,6_3_eco)
else
$(B)/6_2_eco.odb: $(B)/eco.stamp
	$(call eco_round,1,6_2_eco)
endif

# Setup still missed after the last round is taken back by threshold swaps,
# which need no placement or routing
$(B)/swap.stamp: $(ECO_LAST) $(SDC) flow/open.tcl flow/extract.tcl flow/eco_swap.tcl $(BLOCK_CLOCKS) \
                 $(KIT)/kit.tcl $(KIT)/rc.tcl FORCE
	$(call stamp,$(SETTINGS))

$(B)/6_4_swap.odb: $(B)/swap.stamp
	$(call time,eco_extract) env EXTRACT_DB=$(ECO_LAST) EXTRACT_SPEF=$(B)/6_4_swap_input.spef \
	  $(OPENROAD) -log $(LOGS)/6_4_extract.log flow/extract.tcl
	$(call time,eco_swap) $(OPENROAD) -log $(LOGS)/6_4_swap.log flow/eco_swap.tcl

# Pins that the last round or the swap leaves over the slew limit get a buffer
# on the swapped database at the top, which ECO round 4 routes, and round 5
# repairs hold after it. The slice's
# sign-off reads no pin over the limit after its swap (run R45).
$(B)/slew.stamp: $(B)/6_4_swap.odb $(B)/6_4_swap_input.spef $(SDC) flow/open.tcl flow/eco_slew.tcl \
                 flow/eco_route.tcl flow/clock_rc.tcl $(BLOCK_CLOCKS) $(KIT)/kit.tcl $(KIT)/rc.tcl FORCE
	$(call stamp,$(SETTINGS))

$(B)/6_5_eco.odb: $(B)/slew.stamp
	$(call time,eco_4) env ECO_ROUND=4 ECO_ROUNDS=$(ECO_ROUNDS) $(OPENROAD) -log $(LOGS)/6_5_eco.log flow/eco_slew.tcl
	$(call eco_route_round,4,6_5_eco)

# Hold is repaired again on the slew stage's extracted parasitics, since its
# buffer on the clk_axi port moves the domain's mean arrival (flow/eco_hold.tcl)
$(B)/hold.stamp: $(B)/6_5_eco.odb $(SDC) flow/open.tcl flow/extract.tcl flow/eco_hold.tcl \
                 flow/eco_route.tcl flow/clock_rc.tcl $(BLOCK_CLOCKS) $(KIT)/kit.tcl $(KIT)/rc.tcl FORCE
	$(call stamp,$(SETTINGS))

$(B)/6_6_eco.odb: $(B)/hold.stamp
	$(call time,eco_extract_4) env EXTRACT_DB=$(B)/6_5_eco.odb EXTRACT_SPEF=$(B)/6_5_eco.spef \
	  $(OPENROAD) -log $(LOGS)/6_5_extract.log flow/extract.tcl
	$(call time,eco_5) env ECO_ROUND=5 ECO_ROUNDS=$(ECO_ROUNDS) $(OPENROAD) -log $(LOGS)/6_6_eco.log flow/eco_hold.tcl
	$(call eco_route_round,5,6_6_eco)

# ============================================================================
# Finishing: fill, final database, netlist, parasitics, GDS
# ============================================================================

FINAL_FILES   := $(B)/7_final.odb $(B)/final.def $(B)/final.v $(B)/final.spef $(B)/final.gds
BLOCK_LAYOUTS := $(foreach view,$(BLOCK_VIEWS),$(dir $(view))final.gds)

$(B)/finish.stamp: $(ROUTED) $(SDC) flow/open.tcl flow/finish.tcl flow/stream.py \
                   $(KIT)/kit.tcl $(BLOCK_LAYOUTS) FORCE
	$(call stamp,$(SETTINGS))

$(FINAL_FILES) &: $(B)/finish.stamp
	$(call time,finish) $(OPENROAD) -log $(LOGS)/7_finish.log flow/finish.tcl

# ============================================================================
# Views of the hardened slice for the top
# ============================================================================

# Taken from the slice's final database, one corner a session. An earlier
# database (SLICE_SOURCE=$(SLICE)/4_place.odb) lets the top start sooner.
SLICE_SOURCE ?= $(SLICE)/7_final.odb

SLICE_PARASITICS := $(if $(findstring 7_final,$(SLICE_SOURCE)),$(SLICE)/final.spef)

$(SLICE)/views.stamp: $(SLICE_SOURCE) $(SLICE_PARASITICS) $(SDC_dmu_slice) flow/open.tcl \
                      flow/abstract.tcl FORCE
	$(call stamp,$(SLICE_SOURCE))

$(SLICE)/dmu_slice.lef $(foreach corner,slow typical fast,$(SLICE)/dmu_slice_$(corner).lib \
$(SLICE)/dmu_slice_$(corner).clocks) &: $(SLICE)/views.stamp
	for corner in slow typical fast; do \
	  LEVEL=dmu_slice BUILD=$(SLICE) SDC=$(SDC_dmu_slice) CORNERS=$$corner BLOCK_VIEWS= \
	  ABSTRACT_SOURCE=$(SLICE_SOURCE) \
	  $(OPENROAD) -log $(SLICE)/logs/8_views_$$corner.log flow/abstract.tcl; \
	done

# The top's own views, for hand-off
TOP := $(BUILD_ROOT)/dmu_top

$(TOP)/views.stamp: $(TOP)/7_final.odb $(TOP)/final.spef $(SDC_dmu_top) flow/open.tcl flow/abstract.tcl \
                    $(BLOCK_FILES) FORCE
	$(call stamp,$(TOP)/7_final.odb)

$(TOP)/dmu_top.lef $(foreach corner,slow typical fast,$(TOP)/dmu_top_$(corner).lib \
$(TOP)/dmu_top_$(corner).clocks) &: $(TOP)/views.stamp
	for corner in slow typical fast; do \
	  LEVEL=dmu_top BUILD=$(TOP) SDC=$(SDC_dmu_top) CORNERS=$$corner BLOCK_VIEWS=$(SLICE)/dmu_slice \
	  ABSTRACT_SOURCE=$(TOP)/7_final.odb \
	  $(OPENROAD) -log $(TOP)/logs/8_views_$$corner.log flow/abstract.tcl; \
	done

# The top brings the slice up to date first, unless SLICE_AS_BUILT=1 takes
# the slice's files as they stand
ifneq ($(LEVEL)$(SLICE_AS_BUILT),dmu_top1)
ifneq ($(LEVEL),dmu_slice)
$(SLICE_SOURCE) $(SLICE_PARASITICS) $(SLICE)/final.gds: FORCE
	$(MAKE) --no-print-directory $@ LEVEL=dmu_slice
endif
endif

# ============================================================================
# Later stages: eco, signoff
# ============================================================================

-include mk/*.mk
