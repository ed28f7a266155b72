# ============================================================================
# flat.mk  --  flat timing across the hierarchy and stage margins
# ============================================================================

.PHONY: check-flat-timing check-stage-margin

# ============================================================================
# Flat timing
# ============================================================================

# FLAT_SOURCE=final reads the routed top with its parasitics. Until the top
# is routed, FLAT_SOURCE=database writes its netlist from FLAT_TOP_DB, the
# placed database unless named, and leaves the top's parasitics out.
# FLAT_TOP_SPEF=none leaves them out of a final run too.
FLAT_SOURCE   ?= final
FLAT_TOP      := $(BUILD_ROOT)/dmu_top
FLAT_OUT      ?= $(FLAT_TOP)/checks/flat
FLAT_REPORTS  ?= $(FLAT_TOP)/reports
FLAT_THREADS  ?= 2
FLAT_SESSIONS := SS-func SS-shift FF-func FF-shift

FLAT_TOP_DB               ?= $(FLAT_TOP)/4_place.odb
FLAT_TOP_NETLIST_final    := $(FLAT_TOP)/final.v
FLAT_TOP_NETLIST_database := $(FLAT_OUT)/dmu_top.v
FLAT_TOP_SPEF_final       := $(FLAT_TOP)/final.spef
FLAT_TOP_SPEF_database    := none
FLAT_TOP_NETLIST          ?= $(FLAT_TOP_NETLIST_$(FLAT_SOURCE))
FLAT_TOP_SPEF             ?= $(FLAT_TOP_SPEF_$(FLAT_SOURCE))

# The four sessions run side by side, and each one's last log line is its
# summary
check-flat-timing:
	test -f $(KIT)/kit.tcl
	mkdir -p $(FLAT_OUT) $(FLAT_REPORTS)
	python3 flow/clock_gates.py $(KIT)/kit.tcl $(FLAT_OUT)/liberty
ifeq ($(FLAT_SOURCE),database)
	test -f $(FLAT_TOP_DB)
	printf '%s\n' "source $(KIT)/kit.tcl" "read_db $(FLAT_TOP_DB)" \
	  "write_verilog -remove_cells [concat \$$kit_tap_cell \$$kit_fill_cells] $(FLAT_TOP_NETLIST)" \
	  | openroad -no_splash -exit -log $(FLAT_OUT)/netlist.log > /dev/null
endif
	pids=""; \
	for session in $(FLAT_SESSIONS); do \
	  CORNER=$${session%-*} MODE=$${session#*-} FLAT_LIBS=$(FLAT_OUT)/liberty/libs.tcl \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  SLICE_NETLIST=$(SLICE)/final.v SLICE_SPEF=$(SLICE)/final.spef REPORTS=$(FLAT_REPORTS) \
	  /usr/bin/time -o $(FLAT_OUT)/$$session.time -f "$$session %e s %M kB" \
	  sta -no_splash -threads $(FLAT_THREADS) -exit tests/flat_timing/flat_timing.tcl \
	    > $(FLAT_OUT)/$$session.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do \
	  wait $$pid || status=1; \
	done; \
	for session in $(FLAT_SESSIONS); do \
	  tail -n 1 $(FLAT_OUT)/$$session.log; \
	done | tee $(FLAT_REPORTS)/flat_summary.txt; \
	cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session).time); \
	exit $$status

# ============================================================================
# Stage margin
# ============================================================================

# STAGE_MARGIN_SIGNOFF names a sign-off output folder of the level, whose
# timing figures are then held to the post-CTS prediction as well
STAGE_MARGIN_SIGNOFF ?=
STAGE_MARGIN_OUT     ?= $(REPORTS)/stage_margin.txt

check-stage-margin:
	python3 tests/stage_margin/stage_margin.py $(LEVEL) --build $(BUILD_ROOT) --output $(STAGE_MARGIN_OUT) \
	  $(if $(STAGE_MARGIN_SIGNOFF),--signoff $(STAGE_MARGIN_SIGNOFF))
