# ============================================================================
# Makefile
# Offshore-DMP implementation flow
# ============================================================================

include tools/tools.mk

THREADS   ?= 4
MF_LANES  ?= 2
PART_VTS  ?= L R
TOP_VTS   ?= L R SL
BUILD     ?= build
RTL       ?= $(sort $(wildcard rtl/*.v))
PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR   := $(PLATFORM)/lib/NLDM

PART := $(BUILD)/dmp_part
TOP  := $(BUILD)/dmp_top

.PHONY: all part-synth part-place part-views top-synth top-place ci-flow early \
        check-floorplan check-floorplan-demo images FORCE
.DELETE_ON_ERROR:

all: part-place top-place

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
vt_name = $(if $(filter SL,$(1)),SLVT,$(if $(filter L,$(1)),LVT,RVT))
corner_liberty = $(foreach vt,$(2), \
    $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(call vt_name,$(vt))_$(1)_nldm_2*.lib.gz))) \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)
MEMORY_LIBERTY := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hash of its prerequisites' content and of the settings
# named in STAMP_SETTINGS. It is rewritten only when that hash changes, so a
# stage is redone when its inputs change, whatever their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(STAMP_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_ENV = FLOW_PLATFORM=$(PLATFORM) FLOW_THREADS=$(THREADS)
LOAD     := flow/load.tcl flow/settings.tcl

# ----------------------------------------------------------------------------
# Partition: synthesis
# ----------------------------------------------------------------------------
$(PART)/synth.stamp: STAMP_SETTINGS = MF_LANES=$(MF_LANES) VTS=$(PART_VTS) $(SYN_EFFORT) $(SYN_DONT_USE)
$(PART)/synth.stamp: $(RTL) constraints/dmp_part.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(PART)/synth.v: SYN_TOP = dmp_part
$(PART)/synth.v: SYN_OUT = $(PART)
$(PART)/synth.v: SYN_RTL = $(RTL)
$(PART)/synth.v: SYN_PARAMETERS = MF_LANES=$(MF_LANES)
$(PART)/synth.v: SYN_SDC = constraints/dmp_part.func.sdc
$(PART)/synth.v: SYN_LIBERTY = $(call corner_liberty,SS,$(PART_VTS))
$(PART)/synth.v: SYN_CLOCK_STOPS = *u_mux/Y
$(PART)/synth.v: $(PART)/synth.stamp
	$(run_synthesis)

part-synth: $(PART)/synth.v
	@grep -E '^(cells|registers|area|worst)' $(PART)/synth_results.rpt

# ----------------------------------------------------------------------------
# Partition: floorplan to placement
# ----------------------------------------------------------------------------
PART_ENV = $(FLOW_ENV) FLOW_VTS='$(PART_VTS)' FLOW_LEVEL=dmp_part FLOW_BUILD=$(PART) FLOW_NETLIST=$(PART)/synth.v \
           $(if $(PART_CORE),FLOW_CORE_SIZE='$(PART_CORE)')

$(PART)/floorplan.stamp: STAMP_SETTINGS = $(PART_CORE) $(PART_VTS)
$(PART)/floorplan.stamp: $(PART)/synth.v flow/part_floorplan.tcl constraints/dmp_part.func.sdc $(LOAD) FORCE
	$(stamp)
$(PART)/floorplan.odb: $(PART)/floorplan.stamp
	$(PART_ENV) $(call run_stage,flow/part_floorplan.tcl,$(PART)/floorplan.log)

$(PART)/pdn.stamp: $(PART)/floorplan.odb flow/part_pdn.tcl $(LOAD) FORCE
	$(stamp)
$(PART)/pdn.odb: $(PART)/pdn.stamp
	$(PART_ENV) $(call run_stage,flow/part_pdn.tcl,$(PART)/pdn.log)

$(PART)/scan_swap.stamp: $(PART)/pdn.odb flow/scan_swap.tcl $(LOAD) FORCE
	$(stamp)
$(PART)/scan_swap.odb: $(PART)/scan_swap.stamp
	$(PART_ENV) $(call run_stage,flow/scan_swap.tcl,$(PART)/scan_swap.log)

$(PART)/global_place.stamp: $(PART)/scan_swap.odb flow/global_place.tcl constraints/dmp_part.func.sdc $(LOAD) FORCE
	$(stamp)
$(PART)/global_place.odb: $(PART)/global_place.stamp
	$(PART_ENV) $(call run_stage,flow/global_place.tcl,$(PART)/global_place.log)

$(PART)/scan_stitch.stamp: $(PART)/global_place.odb flow/scan_stitch.tcl $(LOAD) FORCE
	$(stamp)
$(PART)/scan_stitch.odb: $(PART)/scan_stitch.stamp
	$(PART_ENV) $(call run_stage,flow/scan_stitch.tcl,$(PART)/scan_stitch.log)

$(PART)/placed.stamp: $(PART)/scan_stitch.odb flow/detail_place.tcl constraints/dmp_part.func.sdc $(LOAD) FORCE
	$(stamp)
$(PART)/placed.odb: $(PART)/placed.stamp
	$(PART_ENV) $(call run_stage,flow/detail_place.tcl,$(PART)/detail_place.log)

$(PART)/timing_%.txt: $(PART)/placed.odb flow/report_timing.tcl constraints/dmp_part.%.sdc
	$(PART_ENV) FLOW_MODE=$* $(call run_stage,flow/report_timing.tcl,$(PART)/report_$*.log)

part-place: $(PART)/timing_func.txt $(PART)/timing_shift.txt
	@cat $^

# ----------------------------------------------------------------------------
# Partition: views for the top
# ----------------------------------------------------------------------------
$(PART)/dmp_part_%.lib: $(PART)/placed.odb flow/part_views.tcl constraints/dmp_part.func.sdc
	$(PART_ENV) FLOW_CORNER=$* FLOW_VIEW_STAGE=placed $(call run_stage,flow/part_views.tcl,$(PART)/views_$*.log)

$(PART)/dmp_part.lef: $(PART)/dmp_part_SS.lib

part-views: $(PART)/dmp_part.lef $(PART)/dmp_part_SS.lib $(PART)/dmp_part_TT.lib $(PART)/dmp_part_FF.lib

# ----------------------------------------------------------------------------
# Top: synthesis
# ----------------------------------------------------------------------------
$(TOP)/synth.stamp: STAMP_SETTINGS = VTS=$(TOP_VTS) $(SYN_EFFORT) $(SYN_DONT_USE)
$(TOP)/synth.stamp: $(RTL) constraints/dmp_top.func.sdc $(PART)/dmp_part_SS.lib tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(TOP)/synth.v: SYN_TOP = dmp_top
$(TOP)/synth.v: SYN_OUT = $(TOP)
$(TOP)/synth.v: SYN_RTL = $(RTL)
$(TOP)/synth.v: SYN_BLACKBOXES = dmp_part
$(TOP)/synth.v: SYN_SDC = constraints/dmp_top.func.sdc
$(TOP)/synth.v: SYN_LIBERTY = $(call corner_liberty,SS,$(TOP_VTS)) $(MEMORY_LIBERTY) $(PART)/dmp_part_SS.lib
$(TOP)/synth.v: SYN_CLOCK_STOPS = *u_mux/Y
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(run_synthesis)

top-synth: $(TOP)/synth.v
	@grep -E '^(cells|registers|area|worst)' $(TOP)/synth_results.rpt

# ----------------------------------------------------------------------------
# Top: floorplan to placement
# ----------------------------------------------------------------------------
TOP_ENV = $(FLOW_ENV) FLOW_VTS='$(TOP_VTS)' FLOW_LEVEL=dmp_top FLOW_BUILD=$(TOP) FLOW_NETLIST=$(TOP)/synth.v \
          FLOW_PARTITION_LEF=$(PART)/dmp_part.lef FLOW_PARTITION_LIB_SS=$(PART)/dmp_part_SS.lib
TOP_VIEWS := $(PART)/dmp_part.lef $(PART)/dmp_part_SS.lib

$(TOP)/floorplan.stamp: STAMP_SETTINGS = $(TOP_VTS)
$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TOP_VIEWS) flow/top_floorplan.tcl constraints/dmp_top.func.sdc $(LOAD) FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(TOP_ENV) $(call run_stage,flow/top_floorplan.tcl,$(TOP)/floorplan.log)

$(TOP)/pdn.stamp: $(TOP)/floorplan.odb flow/top_pdn.tcl $(LOAD) FORCE
	$(stamp)
$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(TOP_ENV) $(call run_stage,flow/top_pdn.tcl,$(TOP)/pdn.log)

$(TOP)/scan_swap.stamp: $(TOP)/pdn.odb flow/scan_swap.tcl $(LOAD) FORCE
	$(stamp)
$(TOP)/scan_swap.odb: $(TOP)/scan_swap.stamp
	$(TOP_ENV) $(call run_stage,flow/scan_swap.tcl,$(TOP)/scan_swap.log)

$(TOP)/global_place.stamp: $(TOP)/scan_swap.odb flow/global_place.tcl constraints/dmp_top.func.sdc $(LOAD) FORCE
	$(stamp)
$(TOP)/global_place.odb: $(TOP)/global_place.stamp
	$(TOP_ENV) $(call run_stage,flow/global_place.tcl,$(TOP)/global_place.log)

$(TOP)/scan_stitch.stamp: $(TOP)/global_place.odb flow/scan_stitch.tcl $(LOAD) FORCE
	$(stamp)
$(TOP)/scan_stitch.odb: $(TOP)/scan_stitch.stamp
	$(TOP_ENV) $(call run_stage,flow/scan_stitch.tcl,$(TOP)/scan_stitch.log)

$(TOP)/placed.stamp: $(TOP)/scan_stitch.odb flow/detail_place.tcl constraints/dmp_top.func.sdc $(LOAD) FORCE
	$(stamp)
$(TOP)/placed.odb: $(TOP)/placed.stamp
	$(TOP_ENV) $(call run_stage,flow/detail_place.tcl,$(TOP)/detail_place.log)

$(TOP)/timing_%.txt: $(TOP)/placed.odb flow/report_timing.tcl constraints/dmp_top.%.sdc
	$(TOP_ENV) FLOW_MODE=$* $(call run_stage,flow/report_timing.tcl,$(TOP)/report_$*.log)

top-place: $(TOP)/timing_func.txt $(TOP)/timing_shift.txt
	@cat $^

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The partition through global placement and scan stitch, held to its
# constraints and grid, then its netlist proved against the RTL.
CI := $(PART)/ci

$(CI)/checks_%.txt: $(PART)/scan_stitch.odb flow/ci_checks.tcl constraints/dmp_part.%.sdc
	@mkdir -p $(CI)
	$(PART_ENV) FLOW_CI=$(CI) FLOW_MODE=$* $(call run_stage,flow/ci_checks.tcl,$(CI)/checks_$*.log)
	@cat $@

# The proof runs in two steps that chain: the synthesized netlist against
# the RTL, then the stitched and placed netlist against the synthesized one.
$(CI)/%.ok: EQ_TOP = dmp_part
$(CI)/%.ok: EQ_RTL = $(RTL)
$(CI)/%.ok: EQ_PARAMETERS = MF_LANES=$(MF_LANES)
$(CI)/%.ok: EQ_LIBERTY = $(call corner_liberty,SS,$(PART_VTS))
$(CI)/%.ok: EQ_CLOCKS = core_clk rx_clk ring_clk
$(CI)/%.ok: EQ_RESETS = core_rst_n rx_rst_n ring_rst_n

$(CI)/rtl.ok: $(PART)/synth.v
	rm -rf $(CI)/rtl && mkdir -p $(CI)/rtl/in
	cp $(PART)/synth.v $(CI)/rtl/in/netlist.v
	cp -r $(PART)/stages $(CI)/rtl/in/stages
	$(call run_equivalence,$$(realpath $(CI)/rtl),rtl)
	@$(call equivalence_verdict,$(CI)/rtl) > $@

$(CI)/layout.ok: $(CI)/checks_func.txt $(CI)/checks_shift.txt $(CI)/rtl.ok
	rm -rf $(CI)/layout && mkdir -p $(CI)/layout/in
	cp $(PART)/synth.v $(CI)/layout/in/golden.v
	cp $(CI)/netlist.v $(CI)/layout/in/netlist.v
	$(call run_equivalence,$$(realpath $(CI)/layout),netlist)
	@$(call equivalence_verdict,$(CI)/layout) > $@

ci-flow: $(CI)/layout.ok
	@cat $(CI)/checks_func.txt $(CI)/checks_shift.txt $(CI)/rtl.ok $(CI)/layout.ok

# ----------------------------------------------------------------------------
# Sign-off, early constraint and tap checks
# ----------------------------------------------------------------------------
PART_DESIGN ?= designs/dmp_part.json
TOP_DESIGN  ?= design.json

early: $(PART)/placed.odb $(TOP)/placed.odb
	signoff run signoff/dmp_part.toml -D design=$(PART_DESIGN) -j $(THREADS) \
		--early $(PART)/placed.def --out $(PART)/signoff_early
	signoff run signoff/dmp_top.toml -D design=$(TOP_DESIGN) -j $(THREADS) \
		--early $(TOP)/placed.def --out $(TOP)/signoff_early

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
check-floorplan: $(PART)/placed.odb $(TOP)/placed.odb
	$(PART_ENV) $(call run_stage,scripts/check_floorplan.tcl,$(PART)/check_floorplan.log)
	$(TOP_ENV) $(call run_stage,scripts/check_floorplan.tcl,$(TOP)/check_floorplan.log)
	@grep -h '^check_floorplan' $(PART)/check_floorplan.log $(TOP)/check_floorplan.log

# The check must fail on a partition placed against its own pin sides.
check-floorplan-demo: $(PART)/placed.odb
	@if $(PART_ENV) FLOW_CHECK_FAULT=1 $(PLACE_ROUTE) scripts/check_floorplan.tcl > $(PART)/check_floorplan_demo.log 2>&1; then \
		echo "check-floorplan-demo: a partition with a misplaced pin passed"; exit 1; fi
	@grep -h '^check_floorplan' $(PART)/check_floorplan_demo.log

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
images: $(PART)/placed.odb $(TOP)/placed.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=dmp_part FLOW_BUILD=$(PART) FLOW_PLATFORM=$(PLATFORM) \
		openroad -exit -no_init flow/image.tcl > $(PART)/image.log 2>&1
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=dmp_top FLOW_BUILD=$(TOP) FLOW_PLATFORM=$(PLATFORM) \
		FLOW_PARTITION_LEF=$(PART)/dmp_part.lef openroad -exit -no_init flow/image.tcl > $(TOP)/image.log 2>&1

FORCE:
