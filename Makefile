# ============================================================================
# Makefile
# Offshore-DMP implementation flow
# ============================================================================

include tools/tools.mk

.DEFAULT_GOAL := all

THREADS   ?= 4
MF_LANES  ?= 2
BUILD     ?= build
RTL       ?= $(sort $(wildcard rtl/*.v))
PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR   := $(PLATFORM)/lib/NLDM

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
# The block runs core_clk at 1.125 GHz. GRADE=1250 builds the 1.25 GHz grade,
# levels dmp_part_1250 and dmp_top_1250, in folders of their own: the same
# modules, placed from the block's synthesized netlists, with the grade's
# constraints. The grade's partition closes on LVT and RVT as the block's
# does. With SLVT it closed no better, and its abstract then obstructs the
# SLVT implant layers too, which the block's does not.
GRADE ?=

# DERIVATIVE=c60 builds the derivative for 60 MHz carriers, levels
# dmp_part_c60 and dmp_top_c60, in folders of their own: the same modules,
# synthesized from rtl/ under the design define DMP_C60 (one matched-filter
# lane, a 162-PRB carrier) at the block's clock, on outlines of their own and
# with pins placed afresh. Its top has no metal-only change, so its final
# layout is the routed one.
DERIVATIVE ?=
DERIVATIVE_DEFINES := $(if $(filter c60,$(DERIVATIVE)),DMP_C60)
DERIVATIVE_LANES   := $(if $(filter c60,$(DERIVATIVE)),1)
ifneq ($(filter-out c60,$(DERIVATIVE)),)
$(error DERIVATIVE=$(DERIVATIVE) is not a derivative of this design, which has c60 alone)
endif

# REVISION=lp builds the low-power revision of the block, levels dmp_part_lp
# and dmp_top_lp, in folders of their own. It is a drop-in replacement: the
# block's partition netlist on the block's outline, and a top synthesized
# from rtl/ under the design define DMP_LP, which gives each macro's clock a
# gate of its own, placed on the block's floorplan with the block's pins.
REVISION ?=
REVISION_DEFINES := $(if $(filter lp,$(REVISION)),DMP_LP)
ifneq ($(filter-out lp,$(REVISION)),)
$(error REVISION=$(REVISION) is not a revision of this design, which has lp alone)
endif
ifneq ($(words $(GRADE) $(DERIVATIVE) $(REVISION)),$(words $(GRADE)$(DERIVATIVE)$(REVISION)))
$(error GRADE, DERIVATIVE and REVISION name levels of their own, so only one may be set)
endif
DESIGN_DEFINES := $(strip $(DERIVATIVE_DEFINES) $(REVISION_DEFINES))

grade_name = $(1)$(if $(GRADE)$(DERIVATIVE)$(REVISION),_$(GRADE)$(DERIVATIVE)$(REVISION))
PART_NAME := $(call grade_name,dmp_part)
TOP_NAME  := $(call grade_name,dmp_top)
GRADE_LABEL := $(if $(filter 1250,$(GRADE)),1.25 GHz,$(GRADE))

# The block's own thread counts in its release runs, which a grade keeps
# when it builds the block's netlists
BLOCK_THREADS := 8

BLOCK_PART := $(BUILD)/dmp_part
BLOCK_TOP  := $(BUILD)/dmp_top
PART       := $(BUILD)/$(PART_NAME)
TOP        := $(BUILD)/$(TOP_NAME)

PART_SYN_VTS := L R
PART_VTS     ?= L R
TOP_VTS      ?= L R SL

PART_FUNC_SDC  := constraints/$(PART_NAME).func.sdc
PART_SHIFT_SDC := constraints/$(PART_NAME).shift.sdc
TOP_FUNC_SDC   := constraints/$(TOP_NAME).func.sdc
TOP_SHIFT_SDC  := constraints/$(TOP_NAME).shift.sdc

.PHONY: ci tools-check all part-synth part-place part-views top-synth top-place ci-flow early \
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

FLOW_ENV = FLOW_PLATFORM=$(PLATFORM) FLOW_THREADS=$(THREADS) FLOW_PORT_REPAIR_OPTIONS='$(PORT_REPAIR_OPTIONS)' \
           FLOW_TRACK_HOOK='$(FLOORPLAN_TRACK_HOOK)' FLOW_HOLD_REPAIR_OPTIONS='$(HOLD_REPAIR_OPTIONS)'
LOAD     := flow/load.tcl flow/settings.tcl

# ----------------------------------------------------------------------------
# Partition: synthesis
# ----------------------------------------------------------------------------
ifdef DERIVATIVE
# The derivative's parameters come from its design define alone, as the
# partition stands in the top with no override.
$(PART)/synth.stamp: private STAMP_SETTINGS = DEFINES=$(DERIVATIVE_DEFINES) VTS=$(PART_SYN_VTS) $(PART_SYN_EFFORT) $(PART_SYN_DONT_USE) $(PART_SYN_CLOCK_GATE)
$(PART)/synth.stamp: $(RTL) $(PART_FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(PART)/synth.v: SYN_TOP = dmp_part
$(PART)/synth.v: SYN_OUT = $(PART)
$(PART)/synth.v: SYN_RTL = $(RTL)
$(PART)/synth.v: SYN_DEFINES = $(DERIVATIVE_DEFINES)
$(PART)/synth.v: SYN_SDC = $(PART_FUNC_SDC)
$(PART)/synth.v: SYN_LIBERTY = $(call corner_liberty,SS,$(PART_SYN_VTS))
$(PART)/synth.v: SYN_CLOCK_STOPS = *u_mux/Y
$(PART)/synth.v: SYN_EFFORT = $(PART_SYN_EFFORT)
$(PART)/synth.v: SYN_DONT_USE = $(PART_SYN_DONT_USE)
$(PART)/synth.v: SYN_CLOCK_GATE = $(PART_SYN_CLOCK_GATE)
$(PART)/synth.v: $(PART)/synth.stamp
	$(run_synthesis)

# Matched-filter lanes, counted on the lane registers that synthesis kept
SYN_LANES = awk -F'\t' '$$1 ~ /^u_mf\.g_lane\[[0-9]+\]\./ { split($$1, name, "]"); lanes[name[1]] = 1 } \
            END { count = 0; for (lane in lanes) count++; print "lanes", count; exit count != $(DERIVATIVE_LANES) }'

part-synth: $(PART)/synth.v
	@grep -E '^(cells|registers|area|worst)' $(PART)/synth_results.rpt
	@$(SYN_LANES) $(PART)/synth_registers.txt || { echo "part-synth: $(DERIVATIVE_LANES) lane expected"; exit 1; }
else ifeq ($(GRADE)$(REVISION),)
$(BLOCK_PART)/synth.stamp: private STAMP_SETTINGS = MF_LANES=$(MF_LANES) VTS=$(PART_SYN_VTS) $(PART_SYN_EFFORT) $(PART_SYN_DONT_USE) $(PART_SYN_CLOCK_GATE)
$(BLOCK_PART)/synth.stamp: $(RTL) constraints/dmp_part.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(BLOCK_PART)/synth.v: SYN_TOP = dmp_part
$(BLOCK_PART)/synth.v: SYN_OUT = $(BLOCK_PART)
$(BLOCK_PART)/synth.v: SYN_RTL = $(RTL)
$(BLOCK_PART)/synth.v: SYN_PARAMETERS = MF_LANES=$(MF_LANES)
$(BLOCK_PART)/synth.v: SYN_SDC = constraints/dmp_part.func.sdc
$(BLOCK_PART)/synth.v: SYN_LIBERTY = $(call corner_liberty,SS,$(PART_SYN_VTS))
$(BLOCK_PART)/synth.v: SYN_CLOCK_STOPS = *u_mux/Y
$(BLOCK_PART)/synth.v: SYN_EFFORT = $(PART_SYN_EFFORT)
$(BLOCK_PART)/synth.v: SYN_DONT_USE = $(PART_SYN_DONT_USE)
$(BLOCK_PART)/synth.v: SYN_CLOCK_GATE = $(PART_SYN_CLOCK_GATE)
$(BLOCK_PART)/synth.v: $(BLOCK_PART)/synth.stamp
	$(run_synthesis)

part-synth: $(BLOCK_PART)/synth.v
	@grep -E '^(cells|registers|area|worst)' $(BLOCK_PART)/synth_results.rpt
else
# The grade and the revision place the block's netlist, synthesized as the
# block's release runs synthesize it. The revision's partition has no change
# of its own.
$(BLOCK_PART)/synth.v: FORCE
	$(MAKE) --no-print-directory GRADE= REVISION= THREADS=$(BLOCK_THREADS) ROUTE_THREADS=$(BLOCK_THREADS) $@
endif

# The grade and the revision place the block's netlist as synthesized, the
# derivative its own.
PART_NETLIST := $(if $(DERIVATIVE),$(PART),$(BLOCK_PART))/synth.v

# ----------------------------------------------------------------------------
# Partition: floorplan to placement
# ----------------------------------------------------------------------------
ifdef DERIVATIVE
# Frozen core of the derivative's partition, width and height in um. Its
# scan netlist at the freeze holds 3,776.7 um2 (3,324.1 of cells and 452.6
# of scan growth), which at 58% needs 6,511.6 um2 of core. At the core aspect
# of 0.62 that is 236 rows (63.72 um) by 1,892 sites (102.17 um), 58.01%,
# and a die of 104.33 x 65.88 um. Each figure sits just below its whole row
# or site, which the floorplan rounds up.
PART_CORE ?= 102.16 63.71

# The derivative's partition met setup at SS by 0.8 ps in the flow's own
# report and missed it by 4.1 ps at sign-off on the est_rdata port paths,
# behind their hold buffers, so its routed database is repaired on extracted
# wires with this margin in ps (flow/detail_route.tcl).
PART_ROUTED_SETUP_MARGIN ?= 10
else
# Frozen partition core, width and height in um (58% of the scan netlist's
# cell area at the freeze)
PART_CORE ?= 111.45 69.11
endif

PART_ENV = $(FLOW_ENV) FLOW_VTS='$(PART_VTS)' FLOW_LEVEL=dmp_part FLOW_CONFIG=$(PART_NAME) FLOW_BUILD=$(PART) FLOW_NETLIST=$(PART_NETLIST) \
           $(if $(PART_CORE),FLOW_CORE_SIZE='$(PART_CORE)')

$(PART)/floorplan.stamp: private STAMP_SETTINGS = $(PART_CORE) $(PART_VTS)
$(PART)/floorplan.stamp: $(PART_NETLIST) flow/part_floorplan.tcl $(PART_FUNC_SDC) $(LOAD) FORCE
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

$(PART)/global_place.stamp: $(PART)/scan_swap.odb flow/global_place.tcl $(PART_FUNC_SDC) $(LOAD) FORCE
	$(stamp)
$(PART)/global_place.odb: $(PART)/global_place.stamp
	$(PART_ENV) $(call run_stage,flow/global_place.tcl,$(PART)/global_place.log)

$(PART)/scan_stitch.stamp: $(PART)/global_place.odb flow/scan_stitch.tcl $(LOAD) FORCE
	$(stamp)
$(PART)/scan_stitch.odb: $(PART)/scan_stitch.stamp
	$(PART_ENV) $(call run_stage,flow/scan_stitch.tcl,$(PART)/scan_stitch.log)

$(PART)/placed.stamp: $(PART)/scan_stitch.odb flow/detail_place.tcl flow/spares.tcl $(PART_FUNC_SDC) $(LOAD) FORCE
	$(stamp)
$(PART)/placed.odb: $(PART)/placed.stamp
	$(PART_ENV) $(call run_stage,flow/detail_place.tcl,$(PART)/detail_place.log)

$(PART)/timing_%.txt: $(PART)/placed.odb flow/report_timing.tcl constraints/$(PART_NAME).%.sdc
	$(PART_ENV) FLOW_MODE=$* $(call run_stage,flow/report_timing.tcl,$(PART)/report_$*.log)

part-place: $(PART)/timing_func.txt $(PART)/timing_shift.txt
	@cat $^

# ----------------------------------------------------------------------------
# Partition: clock trees to GDS
# ----------------------------------------------------------------------------
.PHONY: part-route part-clocks part-clocks-demo part-image

ROUTE_THREADS ?= 8
PART_CELL_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,$(PART_VTS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PART_CELL_GDS := $(foreach vt,$(PART_VTS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PART_SCENES   := flow/scenes.tcl $(PART_FUNC_SDC) $(PART_SHIFT_SDC)

$(PART)/clock_tree.stamp: private STAMP_SETTINGS = $(CLOCK_TREE_OPTIONS)
$(PART)/clock_tree.stamp: $(PART)/placed.odb flow/clock_tree.tcl flow/port_buffers.tcl $(PART_SCENES) $(LOAD) FORCE
	$(stamp)
$(PART)/clock_tree.odb: $(PART)/clock_tree.stamp
	$(PART_ENV) FLOW_CLOCK_TREE_OPTIONS='$(CLOCK_TREE_OPTIONS)' $(call run_stage,flow/clock_tree.tcl,$(PART)/clock_tree.log)

$(PART)/global_route.stamp: $(PART)/clock_tree.odb flow/global_route.tcl flow/port_buffers.tcl $(PART_SCENES) $(LOAD) FORCE
	$(stamp)
$(PART)/global_route.odb: $(PART)/global_route.stamp
	$(PART_ENV) $(call run_stage,flow/global_route.tcl,$(PART)/global_route.log)

$(PART)/final.stamp: private STAMP_SETTINGS = $(PART_ROUTED_SETUP_MARGIN)
$(PART)/final.stamp: $(PART)/global_route.odb flow/detail_route.tcl $(PART_SCENES) $(LOAD) FORCE
	$(stamp)
$(PART)/final.odb $(PART)/final.def $(PART)/final.v &: $(PART)/final.stamp
	$(PART_ENV) FLOW_THREADS=$(ROUTE_THREADS) $(if $(PART_ROUTED_SETUP_MARGIN),FLOW_ROUTED_SETUP_MARGIN=$(PART_ROUTED_SETUP_MARGIN)) \
		$(call run_stage,flow/detail_route.tcl,$(PART)/detail_route.log)

$(PART)/final.gds: $(PART)/final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_in=$(PART)/final.def -rd gds_out=$@ -rd top=dmp_part \
		-rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs='$(PART_CELL_LEF)' -rd cells='$(PART_CELL_GDS)' \
		> $(PART)/stream_gds.log 2>&1 || { tail -5 $(PART)/stream_gds.log; exit 1; }

$(PART)/final_timing.txt $(PART)/final.spef &: $(PART)/final.odb flow/final_report.tcl $(PART_SCENES) $(LOAD)
	$(PART_ENV) $(call run_stage,flow/final_report.tcl,$(PART)/final_report.log)

part-route: $(PART)/final.gds $(PART)/final_timing.txt
	@cat $(PART)/final_timing.txt

# Insertion delay and skew of core_clk, one session a corner
$(PART)/clock_report_%.txt: $(PART)/final.spef scripts/clock_report.tcl $(PART_FUNC_SDC)
	$(PART_ENV) FLOW_CORNER=$* $(call run_stage,scripts/clock_report.tcl,$(PART)/clock_report_$*.log)

part-clocks: $(PART)/clock_report_SS.txt $(PART)/clock_report_TT.txt $(PART)/clock_report_FF.txt
	@cat $^

# The report must fail on an insertion limit that no tree can meet.
part-clocks-demo: $(PART)/final.spef
	@if $(PART_ENV) FLOW_CORNER=SS FLOW_INSERTION_LIMIT=100 $(PLACE_ROUTE) scripts/clock_report.tcl \
		> $(PART)/clock_report_demo.log 2>&1; then \
		echo "part-clocks-demo: a 100 ps insertion limit passed"; exit 1; fi
	@grep -A3 '^clock_report:' $(PART)/clock_report_demo.log

PART_PICTURE := doc/images/$(PART_NAME)_routed.png
TOP_PICTURE  := doc/images/$(TOP_NAME)_routed.png

$(PART_PICTURE): $(PART)/final.def flow/image_routed.tcl
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(PART) FLOW_PLATFORM=$(PLATFORM) FLOW_PICTURE=$@ \
		openroad -exit -no_init flow/image_routed.tcl > $(PART)/image_routed.log 2>&1

part-image: $(PART_PICTURE)

# ----------------------------------------------------------------------------
# Partition: views for the top
# ----------------------------------------------------------------------------
# Views of the routed partition by default. PART_VIEW_STAGE=placed gives
# early views, so that the top can start before the partition is routed.
PART_VIEW_STAGE ?= final
PART_VIEW_INPUTS = $(if $(filter final,$(PART_VIEW_STAGE)),$(PART)/final.odb $(PART)/final.spef,$(PART)/placed.odb)

$(PART)/dmp_part_%.lib: $(PART_VIEW_INPUTS) flow/part_views.tcl $(PART_FUNC_SDC)
	$(PART_ENV) FLOW_CORNER=$* FLOW_VIEW_STAGE=$(PART_VIEW_STAGE) $(call run_stage,flow/part_views.tcl,$(PART)/views_$*.log)

$(PART)/dmp_part.lef: $(PART)/dmp_part_SS.lib

part-views: $(PART)/dmp_part.lef $(PART)/dmp_part_SS.lib $(PART)/dmp_part_TT.lib $(PART)/dmp_part_FF.lib

# ----------------------------------------------------------------------------
# Top: synthesis
# ----------------------------------------------------------------------------
ifndef GRADE
$(TOP)/synth.stamp: private STAMP_SETTINGS = DEFINES=$(DESIGN_DEFINES) VTS=$(TOP_VTS) $(SYN_EFFORT) $(SYN_DONT_USE)
$(TOP)/synth.stamp: $(RTL) $(TOP_FUNC_SDC) $(PART)/dmp_part_SS.lib tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(TOP)/synth.v: SYN_TOP = dmp_top
$(TOP)/synth.v: SYN_OUT = $(TOP)
$(TOP)/synth.v: SYN_RTL = $(RTL)
$(TOP)/synth.v: SYN_DEFINES = $(DESIGN_DEFINES)
$(TOP)/synth.v: SYN_BLACKBOXES = dmp_part
$(TOP)/synth.v: SYN_SDC = $(TOP_FUNC_SDC)
$(TOP)/synth.v: SYN_LIBERTY = $(call corner_liberty,SS,$(TOP_VTS)) $(MEMORY_LIBERTY) $(PART)/dmp_part_SS.lib
$(TOP)/synth.v: SYN_CLOCK_STOPS = *u_mux/Y
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(run_synthesis)

top-synth: $(TOP)/synth.v
	@grep -E '^(cells|registers|area|worst)' $(TOP)/synth_results.rpt

# The synthesized top proved against the RTL under its design define, the
# partitions and SRAMs taken at their pins
TOP_PROOF := $(TOP)/proof

$(TOP_PROOF)/rtl.ok: EQ_TOP = dmp_top
$(TOP_PROOF)/rtl.ok: EQ_RTL = $(RTL)
$(TOP_PROOF)/rtl.ok: EQ_DEFINES = $(DESIGN_DEFINES)
$(TOP_PROOF)/rtl.ok: EQ_LIBERTY = $(call corner_liberty,SS,$(TOP_VTS)) $(MEMORY_LIBERTY) $(abspath $(PART)/dmp_part_SS.lib)
$(TOP_PROOF)/rtl.ok: EQ_CLOCKS = core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 fh_clk ring_clk
$(TOP_PROOF)/rtl.ok: EQ_RESETS = core_rst_n fh_rst_n ring_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3
$(TOP_PROOF)/rtl.ok: $(TOP)/synth.v
	rm -rf $(TOP_PROOF) && mkdir -p $(TOP_PROOF)/in
	cp $(TOP)/synth.v $(TOP_PROOF)/in/netlist.v
	cp -r $(TOP)/stages $(TOP_PROOF)/in/stages
	$(call run_equivalence,$$(realpath $(TOP_PROOF)),rtl)
	@$(call equivalence_verdict,$(TOP_PROOF)) > $@

.PHONY: top-proof
top-proof: $(TOP_PROOF)/rtl.ok
	@cat $<

TOP_NETLIST := $(TOP)/synth.v
else
# The grade places the block's synthesized top, which the block builds
# against its own partition's view. The block's thread counts are those of
# its release runs, so that its partition, and with it that netlist, come
# out as released.
$(BLOCK_TOP)/synth.v: FORCE
	$(MAKE) --no-print-directory GRADE= REVISION= THREADS=$(BLOCK_THREADS) ROUTE_THREADS=$(BLOCK_THREADS) $@

TOP_NETLIST := $(BLOCK_TOP)/synth.v
endif

# ----------------------------------------------------------------------------
# Top: floorplan to placement
# ----------------------------------------------------------------------------
TOP_ENV = $(FLOW_ENV) FLOW_VTS='$(TOP_VTS)' FLOW_LEVEL=dmp_top FLOW_CONFIG=$(TOP_NAME) FLOW_BUILD=$(TOP) FLOW_NETLIST=$(TOP_NETLIST) \
          FLOW_PARTITION_LEF=$(PART)/dmp_part.lef FLOW_PARTITION_LIB_SS=$(PART)/dmp_part_SS.lib \
          $(if $(TOP_PIN_RECORD),FLOW_PIN_RECORD=$(TOP_PIN_RECORD))
TOP_VIEWS := $(PART)/dmp_part.lef $(PART)/dmp_part_SS.lib

# Every top but the derivative's keeps the pins of the block's first release,
# recorded from its placed layout by make pin-record (flow/dmp_top_pins.tcl),
# so that each release of the block, the grade and the revision drops into
# the same place in the chip.
TOP_PIN_RECORD := $(if $(DERIVATIVE),,flow/dmp_top_pins.tcl)

ifeq ($(GRADE)$(DERIVATIVE)$(REVISION),)
.PHONY: pin-record
pin-record: $(TOP)/placed.def scripts/pin_record.py
	python3 scripts/pin_record.py $(TOP)/placed.def --out flow/dmp_top_pins.tcl
endif

$(TOP)/floorplan.stamp: private STAMP_SETTINGS = $(TOP_VTS)
$(TOP)/floorplan.stamp: $(TOP_NETLIST) $(TOP_VIEWS) $(TOP_PIN_RECORD) flow/top_floorplan.tcl $(TOP_FUNC_SDC) $(LOAD) FORCE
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

$(TOP)/global_place.stamp: $(TOP)/scan_swap.odb flow/global_place.tcl $(TOP_FUNC_SDC) $(LOAD) FORCE
	$(stamp)
$(TOP)/global_place.odb: $(TOP)/global_place.stamp
	$(TOP_ENV) $(call run_stage,flow/global_place.tcl,$(TOP)/global_place.log)

$(TOP)/scan_stitch.stamp: $(TOP)/global_place.odb flow/scan_stitch.tcl $(LOAD) FORCE
	$(stamp)
$(TOP)/scan_stitch.odb: $(TOP)/scan_stitch.stamp
	$(TOP_ENV) $(call run_stage,flow/scan_stitch.tcl,$(TOP)/scan_stitch.log)

$(TOP)/placed.stamp: $(TOP)/scan_stitch.odb flow/detail_place.tcl flow/spares.tcl $(TOP_FUNC_SDC) $(LOAD) FORCE
	$(stamp)
$(TOP)/placed.odb: $(TOP)/placed.stamp
	$(TOP_ENV) $(call run_stage,flow/detail_place.tcl,$(TOP)/detail_place.log)

$(TOP)/timing_%.txt: $(TOP)/placed.odb flow/report_timing.tcl constraints/$(TOP_NAME).%.sdc
	$(TOP_ENV) FLOW_MODE=$* $(call run_stage,flow/report_timing.tcl,$(TOP)/report_$*.log)

top-place: $(TOP)/timing_func.txt $(TOP)/timing_shift.txt
	@cat $^

# ----------------------------------------------------------------------------
# Top: clock trees to GDS
# ----------------------------------------------------------------------------
.PHONY: top-route top-clocks top-image

TOP_ROUTE_ENV  = $(TOP_ENV) FLOW_PARTITION_LIB_TT=$(PART)/dmp_part_TT.lib FLOW_PARTITION_LIB_FF=$(PART)/dmp_part_FF.lib
TOP_SCENES    := flow/top_load.tcl flow/settings.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)
TOP_ALL_VIEWS := $(PART)/dmp_part.lef $(PART)/dmp_part_SS.lib $(PART)/dmp_part_TT.lib $(PART)/dmp_part_FF.lib
TOP_CELL_LEF  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,$(TOP_VTS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram_256x64.lef $(abspath $(PART)/dmp_part.lef)
TOP_CELL_GDS  := $(foreach vt,$(TOP_VTS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PART)/final.gds

# Setup margin of the repair on the top's global routes, 5 ps unless set. The
# grade keeps more, because hold repair on extracted wires takes setup slack
# from the scan inputs' paths into the partitions (a 0.1 ps miss with 5 ps).
TOP_ROUTE_SETUP_MARGIN ?= $(if $(GRADE),15.0)

# The top's tap trees take their own options, since a skew bound there lets
# the tree builder spread the top's registers further.
TOP_CLOCK_TREE_OPTIONS ?= $(CLOCK_TREE_OPTIONS)

$(TOP)/trees.stamp: private STAMP_SETTINGS = $(TOP_CLOCK_TREE_OPTIONS)
$(TOP)/trees.stamp: $(TOP)/placed.odb $(TOP_ALL_VIEWS) flow/top_cts.tcl flow/top_clock_lib.tcl $(TOP_SCENES) FORCE
	$(stamp)
$(TOP)/trees.odb: $(TOP)/trees.stamp
	$(TOP_ROUTE_ENV) FLOW_CLOCK_TREE_OPTIONS='$(TOP_CLOCK_TREE_OPTIONS)' $(call run_stage,flow/top_cts.tcl,$(TOP)/cts.log)

$(TOP)/clock_tree.stamp: $(TOP)/trees.odb flow/top_repair.tcl $(TOP_SCENES) FORCE
	$(stamp)
$(TOP)/clock_tree.odb: $(TOP)/clock_tree.stamp
	$(TOP_ROUTE_ENV) $(call run_stage,flow/top_repair.tcl,$(TOP)/repair.log)

$(TOP)/global_route.stamp: private STAMP_SETTINGS = $(TOP_ROUTE_SETUP_MARGIN)
$(TOP)/global_route.stamp: $(TOP)/clock_tree.odb flow/top_global_route.tcl flow/top_clock_lib.tcl $(TOP_SCENES) FORCE
	$(stamp)
$(TOP)/global_route.odb: $(TOP)/global_route.stamp
	$(TOP_ROUTE_ENV) $(if $(TOP_ROUTE_SETUP_MARGIN),FLOW_ROUTE_SETUP_MARGIN=$(TOP_ROUTE_SETUP_MARGIN)) $(call run_stage,flow/top_global_route.tcl,$(TOP)/global_route.log)

# Hold margin of the repair on the top's routed wires, 2 ps unless set. The
# derivative's top keeps 6 ps: at FF two of its paths into a weight SRAM's
# address pins met hold by 2.4 ps on the flow's extraction and missed it by
# 1.3 ps in sign-off (DT1), a gap of 3.7 ps on top of the 2 ps.
TOP_ROUTED_HOLD_MARGIN ?= $(if $(DERIVATIVE),6.0)

$(TOP)/final.stamp: private STAMP_SETTINGS = $(TOP_ROUTED_HOLD_MARGIN)
$(TOP)/final.stamp: $(TOP)/global_route.odb flow/top_detail_route.tcl $(TOP_SCENES) FORCE
	$(stamp)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/final.stamp
	$(TOP_ROUTE_ENV) FLOW_THREADS=$(ROUTE_THREADS) $(if $(TOP_ROUTED_HOLD_MARGIN),FLOW_ROUTED_HOLD_MARGIN=$(TOP_ROUTED_HOLD_MARGIN)) \
		$(call run_stage,flow/top_detail_route.tcl,$(TOP)/detail_route.log)

# The partition's own GDS goes in, and the SRAMs stay black boxes.
$(TOP)/final.gds: $(TOP)/final.def $(PART)/final.gds flow/top_gds.py
	klayout -zz -r flow/top_gds.py -rd def_in=$(TOP)/final.def -rd gds_out=$@ -rd top=dmp_top \
		-rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs='$(TOP_CELL_LEF)' -rd cells='$(TOP_CELL_GDS)' \
		-rd empty='fakeram_.*' > $(TOP)/top_gds.log 2>&1 || { tail -5 $(TOP)/top_gds.log; exit 1; }

$(TOP)/final_timing.txt $(TOP)/final.spef &: $(TOP)/final.odb flow/top_report.tcl $(TOP_SCENES)
	$(TOP_ROUTE_ENV) $(call run_stage,flow/top_report.tcl,$(TOP)/report.log)

top-route: $(TOP)/final.gds $(TOP)/final_timing.txt
	@cat $(TOP)/final_timing.txt

# Insertion delay and skew of every tree at SS, TT and FF, with the
# partitions' registers taken from their views
$(TOP)/clocks_final.txt: $(TOP)/final.spef flow/top_clocks.tcl flow/top_clock_lib.tcl $(TOP_ALL_VIEWS)
	$(TOP_ROUTE_ENV) FLOW_CLOCK_STAGE=final $(call run_stage,flow/top_clocks.tcl,$(TOP)/clocks.log)

top-clocks: $(TOP)/clocks_final.txt
	@cat $<

$(TOP_PICTURE): $(TOP)/final.def flow/top_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(TOP) FLOW_PLATFORM=$(PLATFORM) FLOW_PARTITION_LEF=$(PART)/dmp_part.lef \
		FLOW_PICTURE=$@ openroad -exit -no_init flow/top_image.tcl > $(TOP)/image_routed.log 2>&1

top-image: $(TOP_PICTURE)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The partition through global placement and scan stitch, held to its
# constraints and grid, then its netlist proved against the RTL.
CI := $(PART)/ci

$(CI)/checks_%.txt: $(PART)/scan_stitch.odb flow/ci_checks.tcl constraints/$(PART_NAME).%.sdc
	@mkdir -p $(CI)
	$(PART_ENV) FLOW_CI=$(CI) FLOW_MODE=$* $(call run_stage,flow/ci_checks.tcl,$(CI)/checks_$*.log)
	@cat $@

# The proof runs in two steps that chain: the synthesized netlist against
# the RTL, then the stitched and placed netlist against the synthesized one.
$(CI)/%.ok: EQ_TOP = dmp_part
$(CI)/%.ok: EQ_RTL = $(RTL)
$(CI)/%.ok: EQ_PARAMETERS = $(if $(DERIVATIVE),,MF_LANES=$(MF_LANES))
$(CI)/%.ok: EQ_DEFINES = $(DESIGN_DEFINES)
$(CI)/%.ok: EQ_LIBERTY = $(call corner_liberty,SS,$(PART_SYN_VTS))
$(CI)/%.ok: EQ_CLOCKS = core_clk rx_clk ring_clk
$(CI)/%.ok: EQ_RESETS = core_rst_n rx_rst_n ring_rst_n

$(CI)/rtl.ok: $(PART_NETLIST)
	rm -rf $(CI)/rtl && mkdir -p $(CI)/rtl/in
	cp $(PART_NETLIST) $(CI)/rtl/in/netlist.v
	cp -r $(dir $(PART_NETLIST))stages $(CI)/rtl/in/stages
	$(call run_equivalence,$$(realpath $(CI)/rtl),rtl)
	@$(call equivalence_verdict,$(CI)/rtl) > $@

$(CI)/layout.ok: $(CI)/checks_func.txt $(CI)/checks_shift.txt $(CI)/rtl.ok
	rm -rf $(CI)/layout && mkdir -p $(CI)/layout/in
	cp $(PART_NETLIST) $(CI)/layout/in/golden.v
	cp $(CI)/netlist.v $(CI)/layout/in/netlist.v
	$(call run_equivalence,$$(realpath $(CI)/layout),netlist)
	@$(call equivalence_verdict,$(CI)/layout) > $@

ci-flow: $(CI)/layout.ok
	@cat $(CI)/checks_func.txt $(CI)/checks_shift.txt $(CI)/rtl.ok $(CI)/layout.ok

# ----------------------------------------------------------------------------
# Sign-off, early constraint and tap checks
# ----------------------------------------------------------------------------
PART_DESIGN ?= designs/$(PART_NAME).json
TOP_DESIGN  ?= $(if $(GRADE)$(DERIVATIVE)$(REVISION),designs/$(TOP_NAME).json,design.json)

early: $(PART)/placed.odb $(TOP)/placed.odb part-views
	signoff run signoff/$(PART_NAME).toml -D design=$(PART_DESIGN) -j $(THREADS) \
		--early $(PART)/placed.def --out $(PART)/signoff_early
	signoff run signoff/$(TOP_NAME).toml -D design=$(TOP_DESIGN) -j $(THREADS) \
		--early $(TOP)/placed.def --out $(TOP)/signoff_early

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# CHECK_FLOORPLAN_ITEMS keeps only the items that it names, and
# CHECK_FLOORPLAN_SKIP leaves out those that it names, so that one item can
# be judged apart, as for a derivative whose outline misses its target.
FLOORPLAN_SELECT = $(if $(CHECK_FLOORPLAN_ITEMS),FLOW_CHECK_ITEMS='$(CHECK_FLOORPLAN_ITEMS)') \
                   $(if $(CHECK_FLOORPLAN_SKIP),FLOW_CHECK_SKIP='$(CHECK_FLOORPLAN_SKIP)')

check-floorplan: $(PART)/placed.odb $(TOP)/placed.odb
	@status=0; \
	$(PART_ENV) $(FLOORPLAN_SELECT) $(PLACE_ROUTE) scripts/check_floorplan.tcl > $(PART)/check_floorplan.log 2>&1 || status=1; \
	$(TOP_ENV) $(FLOORPLAN_SELECT) $(PLACE_ROUTE) scripts/check_floorplan.tcl > $(TOP)/check_floorplan.log 2>&1 || status=1; \
	grep -h '^check_floorplan' $(PART)/check_floorplan.log $(TOP)/check_floorplan.log; \
	exit $$status

# The check must fail on a partition placed against its own pin sides.
check-floorplan-demo: $(PART)/placed.odb
	@if $(PART_ENV) FLOW_CHECK_FAULT=1 $(PLACE_ROUTE) scripts/check_floorplan.tcl > $(PART)/check_floorplan_demo.log 2>&1; then \
		echo "check-floorplan-demo: a partition with a misplaced pin passed"; exit 1; fi
	@grep -h '^check_floorplan' $(PART)/check_floorplan_demo.log

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
ifdef DERIVATIVE
# The derivative's pictures, placed and routed, are named after its levels.
PART_PLACED_PICTURE := doc/images/$(PART_NAME)_placed.png
TOP_PLACED_PICTURE  := doc/images/$(TOP_NAME)_placed.png

$(PART_PLACED_PICTURE): $(PART)/placed.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=dmp_part FLOW_BUILD=$(PART) FLOW_PLATFORM=$(PLATFORM) FLOW_PICTURE=$@ \
		openroad -exit -no_init flow/image.tcl > $(PART)/image.log 2>&1

$(TOP_PLACED_PICTURE): $(TOP)/placed.odb $(PART)/dmp_part.lef flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=dmp_top FLOW_BUILD=$(TOP) FLOW_PLATFORM=$(PLATFORM) FLOW_PICTURE=$@ \
		FLOW_PARTITION_LEF=$(PART)/dmp_part.lef openroad -exit -no_init flow/image.tcl > $(TOP)/image.log 2>&1

images: $(PART_PLACED_PICTURE) $(TOP_PLACED_PICTURE) $(PART_PICTURE) $(TOP_PICTURE)
else
images: $(PART)/placed.odb $(TOP)/placed.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=dmp_part FLOW_BUILD=$(PART) FLOW_PLATFORM=$(PLATFORM) \
		openroad -exit -no_init flow/image.tcl > $(PART)/image.log 2>&1
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=dmp_top FLOW_BUILD=$(TOP) FLOW_PLATFORM=$(PLATFORM) \
		FLOW_PARTITION_LEF=$(PART)/dmp_part.lef openroad -exit -no_init flow/image.tcl > $(TOP)/image.log 2>&1
endif

FORCE:

# ----------------------------------------------------------------------------
# Continuous integration, the README's test command
# ----------------------------------------------------------------------------
ci:
	THREADS=$(THREADS) sh scripts/ci.sh

# ----------------------------------------------------------------------------
# Project checks beyond sign-off
# ----------------------------------------------------------------------------
# Each check runs on the latest stage that a level has reached, or on the
# stage named by PART_STAGE and TOP_STAGE, and leaves its logs in build/checks.
.PHONY: checks checks-demo check-scan check-scan-demo check-cells check-cells-demo \
        check-xprop check-xprop-netlist check-xprop-demo check-latency check-latency-demo check-latency-lanes-demo \
        check-flat-timing check-flat-timing-demo signoff signoff-run

CHECKS       := $(BUILD)/$(call grade_name,checks)
CHECK_STAGES := placed clock_tree global_route final
latest_stage  = $(lastword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(1)/$(stage).odb),$(stage))))
PART_STAGE   ?= $(or $(call latest_stage,$(PART)),placed)
TOP_STAGE    ?= $(or $(call latest_stage,$(TOP)),placed)

RUN_CHECK     := scripts/run_check.sh
SHORT_CASE    := $(abspath tests/cases/short)
RTL_MODELS    := $(wildcard tb/models/*.v)
MEMORY_MODELS := $(wildcard tb/models/fakeram_*.v)
PART_EXPORT    = $(CHECKS)/export/dmp_part.$(PART_STAGE)
TOP_EXPORT     = $(CHECKS)/export/dmp_top.$(TOP_STAGE)
CELL_MODELS   := $(CHECKS)/models/cells.v

checks:
	@status=0; \
	for check in check-scan check-cells check-xprop check-xprop-netlist check-latency check-flat-timing; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

checks-demo:
	@status=0; \
	for check in check-scan-demo check-cells-demo check-xprop-demo check-latency-demo check-latency-lanes-demo check-flat-timing-demo; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# A demonstration passes when its check fails on the faulty input.
define expect_failure
	@if $(1); then echo "$(2): the faulty input passed"; exit 1; fi
	@echo "$(2): failed as it must"
endef

# Netlists and estimated parasitics are written afresh from each database.
$(CHECKS)/export/dmp_part.%.v $(CHECKS)/export/dmp_part.%.spef: FORCE
	@mkdir -p $(@D)
	$(PART_ENV) CHECK_STAGE=$* CHECK_OUT=$(CHECKS)/export/dmp_part.$* \
		$(call run_stage,scripts/export_level.tcl,$(CHECKS)/export/dmp_part.$*.log)

$(CHECKS)/export/dmp_top.%.v $(CHECKS)/export/dmp_top.%.spef: FORCE
	@mkdir -p $(@D)
	$(TOP_ENV) CHECK_STAGE=$* CHECK_OUT=$(CHECKS)/export/dmp_top.$* \
		$(call run_stage,scripts/export_level.tcl,$(CHECKS)/export/dmp_top.$*.log)

$(CELL_MODELS): $(PART_EXPORT).v $(TOP_EXPORT).v scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --liberty $(call corner_liberty,TT,R) --out $@ $(PART_EXPORT).v $(TOP_EXPORT).v

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
SCAN_PART = python3 scripts/scan_shift.py --level dmp_part --stage $(PART_STAGE) --top scan_shift_part_tb \
            --chains 8 --record $(PART)/scan_chains.txt --netlist $(PART_EXPORT).v \
            --sources tb/checks/scan_shift_part_tb.sv tb/checks/scan_shift_driver.sv $(CELL_MODELS) \
            --simulator tools/simulate.sh
SCAN_TOP  = python3 scripts/scan_shift.py --level dmp_top --stage $(TOP_STAGE) --top scan_shift_top_tb \
            --chains 40 --record $(TOP)/scan_chains.txt --partition-record $(PART)/scan_chains.txt --partitions 4 \
            --netlist $(TOP_EXPORT).v \
            --sources $(PART_EXPORT).v tb/checks/scan_shift_top_tb.sv tb/checks/scan_shift_driver.sv \
            $(CELL_MODELS) $(MEMORY_MODELS) --simulator tools/simulate.sh

check-scan: $(CELL_MODELS)
	@status=0; \
	THREADS=$(THREADS) $(RUN_CHECK) $(CHECKS)/scan/dmp_part.log scan_shift $(SCAN_PART) --out $(CHECKS)/scan/dmp_part || status=1; \
	THREADS=$(THREADS) $(RUN_CHECK) $(CHECKS)/scan/dmp_top.log scan_shift $(SCAN_TOP) --out $(CHECKS)/scan/dmp_top || status=1; \
	exit $$status

# Chain 3 of the partition loses one flip-flop from its middle.
check-scan-demo: $(CELL_MODELS)
	$(call expect_failure,THREADS=$(THREADS) $(RUN_CHECK) $(CHECKS)/scan/demo.log scan_shift \
		$(SCAN_PART) --out $(CHECKS)/scan/demo --break-chain 3,check-scan-demo)

# ----------------------------------------------------------------------------
# Hold-fix area, SLVT share, spare cells and utilization
# ----------------------------------------------------------------------------
# Spares are held to the record that the placement wrote, spares.txt. The
# derivative's partition is also held to its lane count.
CELL_LANES = $(if $(DERIVATIVE),CHECK_LANES=$(DERIVATIVE_LANES) )

check-cells: $(PART)/scan_swap.odb
	@status=0; \
	CHECK_LEVEL=dmp_part CHECK_STAGE=scan_swap CHECK_BUILD=$(PART) CHECK_OUTLINE=1 \
		$(CELL_LANES)$(RUN_CHECK) $(CHECKS)/cells/dmp_part_outline.log cell_mix $(PLACE_ROUTE) scripts/cell_mix.tcl || status=1; \
	CHECK_LEVEL=dmp_part CHECK_STAGE=$(PART_STAGE) CHECK_BUILD=$(PART) \
		$(CELL_LANES)$(RUN_CHECK) $(CHECKS)/cells/dmp_part.log cell_mix $(PLACE_ROUTE) scripts/cell_mix.tcl || status=1; \
	CHECK_LEVEL=dmp_top CHECK_STAGE=$(TOP_STAGE) CHECK_BUILD=$(TOP) \
		$(RUN_CHECK) $(CHECKS)/cells/dmp_top.log cell_mix $(PLACE_ROUTE) scripts/cell_mix.tcl || status=1; \
	exit $$status

# A copy of the placed partition with every register padded to 200 ps of hold
# slack, the outline judged on the netlist with its tree and repair cells, the
# partition with one spare resized and another removed, and the top with a
# list of used spares that names a clock gate
check-cells-demo:
	$(PART_ENV) CHECK_STAGE=placed CHECK_OUT=$(CHECKS)/cells/demo \
		$(call run_stage,scripts/hold_padding.tcl,$(CHECKS)/cells/demo_padding.log)
	$(call expect_failure,CHECK_LEVEL=dmp_part CHECK_STAGE=padded CHECK_BUILD=$(CHECKS)/cells/demo CHECK_SPARES=$(PART)/spares.txt \
		$(RUN_CHECK) $(CHECKS)/cells/demo.log cell_mix $(PLACE_ROUTE) scripts/cell_mix.tcl,check-cells-demo)
	$(call expect_failure,CHECK_LEVEL=dmp_part CHECK_STAGE=$(PART_STAGE) CHECK_BUILD=$(PART) CHECK_OUTLINE=1 \
		$(RUN_CHECK) $(CHECKS)/cells/demo_outline.log cell_mix $(PLACE_ROUTE) scripts/cell_mix.tcl,check-cells-demo outline)
	$(call expect_failure,CHECK_LEVEL=dmp_part CHECK_STAGE=$(PART_STAGE) CHECK_BUILD=$(PART) CHECK_FAULT=spares \
		$(RUN_CHECK) $(CHECKS)/cells/demo_spares.log cell_mix $(PLACE_ROUTE) scripts/cell_mix.tcl,check-cells-demo spares)
	@mkdir -p $(CHECKS)/cells && echo 'u_eq.u_icg_beat.u_icg ICGx2_ASAP7_75t_R c00' > $(CHECKS)/cells/demo_not_spare.txt
	$(call expect_failure,CHECK_LEVEL=dmp_top CHECK_STAGE=$(TOP_STAGE) CHECK_BUILD=$(TOP) CHECK_SPARES_USED=$(CHECKS)/cells/demo_not_spare.txt \
		$(RUN_CHECK) $(CHECKS)/cells/demo_used.log cell_mix $(PLACE_ROUTE) scripts/cell_mix.tcl,check-cells-demo used spares)

# The partition held to the other lane count
.PHONY: check-cells-lanes-demo
check-cells-lanes-demo: $(PART)/scan_swap.odb
	$(call expect_failure,CHECK_LEVEL=dmp_part CHECK_STAGE=scan_swap CHECK_BUILD=$(PART) CHECK_LANES=$(if $(DERIVATIVE),2,1) \
		$(RUN_CHECK) $(CHECKS)/cells/demo_lanes.log cell_mix $(PLACE_ROUTE) scripts/cell_mix.tcl,check-cells-lanes-demo)

# ----------------------------------------------------------------------------
# Hold-fix cells by endpoint class
# ----------------------------------------------------------------------------
# Each hold cell is charged to the endpoint that it feeds, in the scene where
# that endpoint has the least hold slack. A list of the endpoints is written
# beside each table.
.PHONY: hold-classes

hold-classes:
	@mkdir -p $(CHECKS)/hold
	$(PART_ENV) CHECK_STAGE=$(PART_STAGE) CHECK_OUT=$(CHECKS)/hold/dmp_part.txt \
		$(call run_stage,scripts/hold_classes.tcl,$(CHECKS)/hold/dmp_part.log)
	$(TOP_ROUTE_ENV) CHECK_STAGE=$(TOP_STAGE) CHECK_OUT=$(CHECKS)/hold/dmp_top.txt \
		$(call run_stage,scripts/hold_classes.tcl,$(CHECKS)/hold/dmp_top.log)
	@cat $(CHECKS)/hold/dmp_part.txt $(CHECKS)/hold/dmp_top.txt

# ----------------------------------------------------------------------------
# Four-state run from reset, and latency of one RE at a time
# ----------------------------------------------------------------------------
# $(call bench_list,FOLDER,SOURCES) writes the file list of a testbench.
bench_list = mkdir -p $(1) && printf '%s\n' $(abspath $(2)) > $(1)/files.f
XPROP_BENCH   := tb/checks/case_source.sv tb/checks/xprop_top_tb.sv
LATENCY_BENCH := tb/checks/case_source.sv tb/checks/latency_top_tb.sv

check-xprop:
	@$(call design_list,$(CHECKS)/xprop/rtl,$(RTL) $(RTL_MODELS) $(XPROP_BENCH))
	@THREADS=$(THREADS) $(RUN_CHECK) $(CHECKS)/xprop/rtl/sim.log xprop \
		tools/simulate.sh $(CHECKS)/xprop/rtl xprop_top_tb $(CHECKS)/xprop/rtl/files.f \
		+case=$(SHORT_CASE) +symbols=2 +level=rtl

check-xprop-netlist: $(CELL_MODELS)
	@$(call bench_list,$(CHECKS)/xprop/netlist,$(TOP_EXPORT).v $(PART_EXPORT).v $(CELL_MODELS) $(MEMORY_MODELS) $(XPROP_BENCH))
	@THREADS=$(THREADS) $(RUN_CHECK) $(CHECKS)/xprop/netlist/sim.log xprop \
		tools/simulate.sh $(CHECKS)/xprop/netlist xprop_top_tb $(CHECKS)/xprop/netlist/files.f \
		+case=$(SHORT_CASE) +symbols=2 +level=$(TOP_STAGE)-netlist

# fh_tvalid of a copy of the RTL loses its reset
check-xprop-demo:
	python3 scripts/rtl_fault.py --fault missing-reset --rtl rtl --out $(CHECKS)/xprop/demo/rtl
	@$(call bench_list,$(CHECKS)/xprop/demo,$(RTL_MODELS) $(XPROP_BENCH)) && ls $(abspath $(CHECKS))/xprop/demo/rtl/*.v >> $(CHECKS)/xprop/demo/files.f
	$(call expect_failure,THREADS=$(THREADS) $(RUN_CHECK) $(CHECKS)/xprop/demo/sim.log xprop \
		tools/simulate.sh $(CHECKS)/xprop/demo xprop_top_tb $(CHECKS)/xprop/demo/files.f \
		+case=$(SHORT_CASE) +symbols=2 +level=rtl-missing-reset,check-xprop-demo)

# A derivative's or revision's run compiles the RTL with its define, and a
# derivative takes its own short case.
LATENCY_CHECKS := $(CHECKS)/latency$(if $(DERIVATIVE),_$(DERIVATIVE))
LATENCY_CASE   := $(abspath tests/cases/$(if $(DERIVATIVE),$(DERIVATIVE)/)short)
LATENCY_DEFINE := $(foreach define,$(DESIGN_DEFINES),+define+$(define))
design_list    = $(call bench_list,$(1),$(2))$(if $(LATENCY_DEFINE), && echo $(LATENCY_DEFINE) >> $(1)/files.f)

check-latency:
	@$(call design_list,$(LATENCY_CHECKS)/rtl,$(RTL) $(RTL_MODELS) $(LATENCY_BENCH))
	@THREADS=$(THREADS) $(RUN_CHECK) $(LATENCY_CHECKS)/rtl/sim.log latency \
		tools/simulate.sh $(LATENCY_CHECKS)/rtl latency_top_tb $(LATENCY_CHECKS)/rtl/files.f +case=$(LATENCY_CASE)

# A copy of the block's RTL with 12 register stages in front of the
# packetizer. The derivative's figure would pass even with them, so its
# demonstration is the lane count below.
check-latency-demo:
	python3 scripts/rtl_fault.py --fault late-llr --rtl rtl --out $(CHECKS)/latency/demo/rtl
	@$(call bench_list,$(CHECKS)/latency/demo,$(RTL_MODELS) $(LATENCY_BENCH)) && ls $(abspath $(CHECKS))/latency/demo/rtl/*.v >> $(CHECKS)/latency/demo/files.f
	$(call expect_failure,THREADS=$(THREADS) $(RUN_CHECK) $(CHECKS)/latency/demo/sim.log latency \
		tools/simulate.sh $(CHECKS)/latency/demo latency_top_tb $(CHECKS)/latency/demo/files.f \
		+case=$(SHORT_CASE),check-latency-demo)

# The top given the other lane count by a parameter override, its partitions
# left at their own
LANES_FAULT := $(LATENCY_CHECKS)/lanes_demo/lanes_fault.v

check-latency-lanes-demo:
	@$(call design_list,$(LATENCY_CHECKS)/lanes_demo,$(RTL) $(RTL_MODELS) $(LATENCY_BENCH)) && echo $(abspath $(LANES_FAULT)) >> $(LATENCY_CHECKS)/lanes_demo/files.f
	@printf 'module latency_lanes_fault;\n  latency_top_tb bench ();\n  defparam bench.dut.MF_LANES = %s;\nendmodule\n' \
		$(if $(filter c60,$(DERIVATIVE)),2,1) > $(LANES_FAULT)
	$(call expect_failure,THREADS=$(THREADS) $(RUN_CHECK) $(LATENCY_CHECKS)/lanes_demo/sim.log latency \
		tools/simulate.sh $(LATENCY_CHECKS)/lanes_demo latency_lanes_fault $(LATENCY_CHECKS)/lanes_demo/files.f \
		+case=$(LATENCY_CASE),check-latency-lanes-demo)

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------
# Extracted parasitics where the flow wrote them, else the estimate written
# with the netlist. Clocks are ideal until the top has its tree.
PART_SPEF ?= $(or $(wildcard $(PART)/$(PART_STAGE).spef),$(PART_EXPORT).spef)
TOP_SPEF  ?= $(or $(wildcard $(TOP)/$(TOP_STAGE).spef),$(TOP_EXPORT).spef)
parasitics = $(if $(filter $(CHECKS)/%,$(1)),estimated,extracted)
FLAT_CLOCKS = $(if $(filter placed,$(TOP_STAGE)),ideal,propagated)
FLAT_ENV    = FLAT_STAGE=$(TOP_STAGE) FLAT_CONFIG=$(TOP_NAME) FLAT_PLATFORM=$(PLATFORM) FLAT_OUT=$(CHECKS)/flat/$(TOP_STAGE) \
              FLAT_TOP_NETLIST=$(TOP_EXPORT).v FLAT_PART_NETLIST=$(PART_EXPORT).v \
              FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_PROPAGATED=$(if $(filter propagated,$(FLAT_CLOCKS)),1,0) \
              FLAT_NOTE='$(FLAT_CLOCKS) clocks, parasitics $(call parasitics,$(PART_SPEF)) in the partition \
              ($(PART_STAGE)) and $(call parasitics,$(TOP_SPEF)) at the top ($(TOP_STAGE))'

check-flat-timing: $(PART_EXPORT).v $(TOP_EXPORT).v
	@status=0; \
	for mode in func shift; do \
		$(FLAT_ENV) FLAT_PART_SPEF=$(PART_SPEF) FLAT_MODE=$$mode \
			$(RUN_CHECK) $(CHECKS)/flat/$(TOP_STAGE)/$$mode.log flat_timing $(PLACE_ROUTE) scripts/flat_timing.tcl || status=1; \
	done; \
	exit $$status

# The partitions' parasitics are missing.
check-flat-timing-demo: $(PART_EXPORT).v $(TOP_EXPORT).v
	$(call expect_failure,$(FLAT_ENV) FLAT_PART_SPEF=$(CHECKS)/flat/missing.spef FLAT_MODE=func \
		$(RUN_CHECK) $(CHECKS)/flat/demo.log flat_timing $(PLACE_ROUTE) scripts/flat_timing.tcl,check-flat-timing-demo)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Views of both routed levels for chip integration, with a manifest. No stage
# reads them. The routed products are taken as they stand (make -o), so that
# building views never reruns a stage, even after a flow script has changed.
# The top's views and timing take the partition's hand-off views.
.PHONY: views views-timing

VIEWS        := $(BUILD)/$(call grade_name,views)
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
PART_RUN     ?= unnamed
TOP_RUN      ?= unnamed

TOP_FINAL ?= final

view_mode   = $(basename $(1))
view_corner = $(patsubst .%,%,$(suffix $(1)))

# The derivative keeps the block's module names, so its views are named after
# its levels (dmp_part_c60.lef) and state the level in a comment at their top,
# the GDS in its library name. A grade's views keep the block's file names,
# because they replace the block's in place.
PART_VIEW_NAME := $(if $(DERIVATIVE),$(PART_NAME),dmp_part)
TOP_VIEW_NAME  := $(if $(DERIVATIVE),$(TOP_NAME),dmp_top)
VIEW_LABEL     := $(if $(filter c60,$(DERIVATIVE)),60 MHz-carrier)
VIEW_NOTE      := $(if $(VIEW_LABEL),$(VIEW_LABEL) derivative. Its cells keep the block's names and must not be loaded with the block's views.)
view_label      = $(if $(DERIVATIVE),python3 scripts/view_label.py --level $(1) --note "$(VIEW_NOTE)" $(2))
view_copy       = $(if $(DERIVATIVE),$(call view_label,$(1),--out $(3) $(2)),cp $(2) $(3))

PART_VIEW_ENV = $(PART_ENV) VIEWS_OUT=$(VIEWS)$(if $(DERIVATIVE), VIEWS_NAME=$(PART_VIEW_NAME))
TOP_VIEW_ENV  = $(TOP_ENV) VIEWS_OUT=$(VIEWS)$(if $(DERIVATIVE), VIEWS_NAME=$(TOP_VIEW_NAME)) FLOW_FROM_STAGE=$(TOP_FINAL) \
                FLOW_PARTITION_LEF=$(VIEWS)/$(PART_VIEW_NAME).lef \
                $(foreach corner,$(VIEW_CORNERS),FLOW_PARTITION_LIB_$(corner)=$(VIEWS)/$(PART_VIEW_NAME)_$(corner).lib)
PART_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(PART_VIEW_NAME)_$(corner).lib)

# Layout, netlist and parasitics as the routed run wrote them
$(VIEWS)/$(PART_VIEW_NAME).gds: $(PART)/final.gds
	@mkdir -p $(@D) && $(call view_copy,$(PART_VIEW_NAME),$<,$@)
$(VIEWS)/$(TOP_VIEW_NAME).gds: $(TOP)/$(TOP_FINAL).gds
	@mkdir -p $(@D) && $(call view_copy,$(TOP_VIEW_NAME),$<,$@)
$(VIEWS)/$(PART_VIEW_NAME).v: $(PART)/final.v
	@mkdir -p $(@D) && $(call view_copy,$(PART_VIEW_NAME),$<,$@)
$(VIEWS)/$(TOP_VIEW_NAME).v: $(TOP)/$(TOP_FINAL).v
	@mkdir -p $(@D) && $(call view_copy,$(TOP_VIEW_NAME),$<,$@)
$(VIEWS)/$(PART_VIEW_NAME).def: $(PART)/final.def
	@mkdir -p $(@D) && $(call view_copy,$(PART_VIEW_NAME),$<,$@)
$(VIEWS)/$(TOP_VIEW_NAME).def: $(TOP)/$(TOP_FINAL).def
	@mkdir -p $(@D) && $(call view_copy,$(TOP_VIEW_NAME),$<,$@)

# The platform has one set of extraction rules, so each corner gets the same
# extracted parasitics.
$(VIEWS)/$(PART_VIEW_NAME)_%.spef: $(PART)/final.spef
	@mkdir -p $(@D) && $(call view_copy,$(PART_VIEW_NAME),$<,$@)
$(VIEWS)/$(TOP_VIEW_NAME)_%.spef: $(TOP)/$(TOP_FINAL).spef
	@mkdir -p $(@D) && $(call view_copy,$(TOP_VIEW_NAME),$<,$@)

# Abstracts and timing views, one session a corner
$(VIEWS)/$(PART_VIEW_NAME)_%.lib: $(PART)/final.odb $(PART)/final.spef flow/block_views.tcl $(PART_FUNC_SDC)
	@mkdir -p $(VIEWS)/logs
	$(PART_VIEW_ENV) FLOW_CORNER=$* $(call run_stage,flow/block_views.tcl,$(VIEWS)/logs/$(PART_VIEW_NAME)_views_$*.log)
	$(call view_label,$(PART_VIEW_NAME),$@ $(if $(filter SS,$*),$(VIEWS)/$(PART_VIEW_NAME).lef))
$(VIEWS)/$(PART_VIEW_NAME).lef: $(VIEWS)/$(PART_VIEW_NAME)_SS.lib

$(VIEWS)/$(TOP_VIEW_NAME)_%.lib: $(TOP)/$(TOP_FINAL).odb $(TOP)/$(TOP_FINAL).spef $(VIEWS)/$(PART_VIEW_NAME).lef \
                                 $(VIEWS)/$(PART_VIEW_NAME)_%.lib flow/block_views.tcl $(TOP_FUNC_SDC)
	@mkdir -p $(VIEWS)/logs
	$(TOP_VIEW_ENV) FLOW_CORNER=$* $(call run_stage,flow/block_views.tcl,$(VIEWS)/logs/$(TOP_VIEW_NAME)_views_$*.log)
	$(call view_label,$(TOP_VIEW_NAME),$@ $(if $(filter SS,$*),$(VIEWS)/$(TOP_VIEW_NAME).lef))
$(VIEWS)/$(TOP_VIEW_NAME).lef: $(VIEWS)/$(TOP_VIEW_NAME)_SS.lib

# Standalone constraints, one file a mode and corner (dmp_part.func.SS.sdc)
$(VIEWS)/$(PART_VIEW_NAME).%.sdc: $(PART)/final.odb $(PART)/final.spef scripts/handoff_sdc.tcl \
                                  $(PART_FUNC_SDC) $(PART_SHIFT_SDC)
	@mkdir -p $(VIEWS)/logs $(VIEWS)/sdc
	$(PART_VIEW_ENV) VIEWS_MODE=$(call view_mode,$*) FLOW_CORNER=$(call view_corner,$*) \
		$(call run_stage,scripts/handoff_sdc.tcl,$(VIEWS)/logs/$(PART_VIEW_NAME).$*.sdc.log)
	$(call view_label,$(PART_VIEW_NAME),$@)
$(VIEWS)/$(TOP_VIEW_NAME).%.sdc: $(TOP)/$(TOP_FINAL).odb $(TOP)/$(TOP_FINAL).spef $(VIEWS)/$(PART_VIEW_NAME).lef $(PART_VIEW_LIBS) \
                                 scripts/handoff_sdc.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)
	@mkdir -p $(VIEWS)/logs $(VIEWS)/sdc
	$(TOP_VIEW_ENV) VIEWS_MODE=$(call view_mode,$*) FLOW_CORNER=$(call view_corner,$*) \
		$(call run_stage,scripts/handoff_sdc.tcl,$(VIEWS)/logs/$(TOP_VIEW_NAME).$*.sdc.log)
	$(call view_label,$(TOP_VIEW_NAME),$@)

# Each file is read back with the hand-off netlist and parasitics alone, and
# must give the worst slacks of the project's constraints.
$(VIEWS)/sdc/$(PART_VIEW_NAME).%.ok: $(VIEWS)/$(PART_VIEW_NAME).%.sdc $(VIEWS)/$(PART_VIEW_NAME).v \
                                     $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(PART_VIEW_NAME)_$(corner).spef) \
                                     scripts/handoff_sdc_check.tcl
	$(PART_VIEW_ENV) VIEWS_MODE=$(call view_mode,$*) FLOW_CORNER=$(call view_corner,$*) \
		$(RUN_CHECK) $(VIEWS)/logs/$(PART_VIEW_NAME).$*.check.log handoff_sdc $(PLACE_ROUTE) scripts/handoff_sdc_check.tcl > $@.new
	@mv $@.new $@
$(VIEWS)/sdc/$(TOP_VIEW_NAME).%.ok: $(VIEWS)/$(TOP_VIEW_NAME).%.sdc $(VIEWS)/$(TOP_VIEW_NAME).v \
                                    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP_VIEW_NAME)_$(corner).spef) \
                                    $(VIEWS)/$(PART_VIEW_NAME).lef $(PART_VIEW_LIBS) scripts/handoff_sdc_check.tcl
	$(TOP_VIEW_ENV) VIEWS_MODE=$(call view_mode,$*) FLOW_CORNER=$(call view_corner,$*) \
		$(RUN_CHECK) $(VIEWS)/logs/$(TOP_VIEW_NAME).$*.check.log handoff_sdc $(PLACE_ROUTE) scripts/handoff_sdc_check.tcl > $@.new
	@mv $@.new $@

# Flat timing of the boundary groups on the hand-off netlists and parasitics
VIEW_FLAT_ENV = FLAT_STAGE=handoff FLAT_CONFIG=$(TOP_NAME) FLAT_PLATFORM=$(PLATFORM) FLAT_OUT=$(VIEWS)/flat \
                FLAT_TOP_NETLIST=$(VIEWS)/$(TOP_VIEW_NAME).v FLAT_PART_NETLIST=$(VIEWS)/$(PART_VIEW_NAME).v \
                FLAT_TOP_SPEF=$(VIEWS)/$(TOP_VIEW_NAME)_SS.spef FLAT_PART_SPEF=$(VIEWS)/$(PART_VIEW_NAME)_SS.spef FLAT_PROPAGATED=1 \
                FLAT_NOTE='propagated clocks, extracted parasitics of both levels'

$(VIEWS)/flat/%_summary.txt: $(VIEWS)/$(TOP_VIEW_NAME).v $(VIEWS)/$(PART_VIEW_NAME).v \
                             $(VIEWS)/$(TOP_VIEW_NAME)_SS.spef $(VIEWS)/$(PART_VIEW_NAME)_SS.spef \
                             scripts/flat_timing.tcl constraints/$(TOP_NAME).%.sdc
	$(VIEW_FLAT_ENV) FLAT_MODE=$* $(RUN_CHECK) $(VIEWS)/logs/flat_$*.log flat_timing $(PLACE_ROUTE) scripts/flat_timing.tcl

# The same groups as the top sees them through the partition's views
$(VIEWS)/view_timing/%_summary.txt: $(VIEWS)/$(TOP_VIEW_NAME).v $(VIEWS)/$(TOP_VIEW_NAME)_SS.spef $(PART_VIEW_LIBS) \
                                    scripts/view_timing.tcl constraints/$(TOP_NAME).%.sdc
	FLOW_PLATFORM=$(PLATFORM) FLOW_CONFIG=$(TOP_NAME) VIEWS_OUT=$(VIEWS)$(if $(DERIVATIVE), VIEWS_PART=$(PART_VIEW_NAME) VIEWS_TOP=$(TOP_VIEW_NAME)) VIEWS_MODE=$* \
		$(RUN_CHECK) $(VIEWS)/logs/view_timing_$*.log view_timing $(PLACE_ROUTE) scripts/view_timing.tcl

$(VIEWS)/view_against_flat.txt: $(foreach mode,$(VIEW_MODES),$(VIEWS)/flat/$(mode)_summary.txt $(VIEWS)/view_timing/$(mode)_summary.txt) \
                                scripts/views_compare.py
	python3 scripts/views_compare.py --views $(VIEWS) --modes $(VIEW_MODES) --out $@

VIEW_FILES := $(foreach level,$(PART_VIEW_NAME) $(TOP_VIEW_NAME),$(VIEWS)/$(level).gds $(VIEWS)/$(level).def $(VIEWS)/$(level).lef $(VIEWS)/$(level).v \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(level)_$(corner).lib $(VIEWS)/$(level)_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(level).$(mode).$(corner).sdc \
                $(VIEWS)/sdc/$(level).$(mode).$(corner).ok)))
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(VIEWS)/flat/$(mode)_summary.txt $(VIEWS)/view_timing/$(mode)_summary.txt)

views-timing: $(VIEWS)/view_against_flat.txt
	@cat $<

ROUTED   := $(foreach file,final.odb final.def final.v final.gds final.spef,$(PART)/$(file)) \
            $(foreach file,odb def v gds spef,$(TOP)/$(TOP_FINAL).$(file))
AS_BUILT := $(foreach file,$(ROUTED),-o $(file))

# The hold-fix table by class comes from its own target. Every part runs
# even after a failure, and the manifest lists what was built. A
# derivative's views are also checked for their level names.
VIEW_HOLD_COPY = $(if $(DERIVATIVE),cp $(CHECKS)/hold/dmp_part.txt $(VIEWS)/hold/$(PART_VIEW_NAME).txt && \
                 cp $(CHECKS)/hold/dmp_top.txt $(VIEWS)/hold/$(TOP_VIEW_NAME).txt,cp $(CHECKS)/hold/dmp_part.txt $(CHECKS)/hold/dmp_top.txt $(VIEWS)/hold/)
VIEW_MANIFEST_LEVELS = $(if $(DERIVATIVE), --derivative '$(VIEW_LABEL)' --levels $(PART_VIEW_NAME) $(TOP_VIEW_NAME))

.PHONY: views-inputs views-fresh views-hold views-manifest

views-inputs:
	@status=0; \
	for file in $(ROUTED); do \
		test -f $$file || { echo "views: cannot run: no $$file"; status=1; }; \
	done; \
	exit $$status

# The routed products are passed as built (make -o), which also hides them
# from the rules that copy or read them. The views are therefore cleared
# whenever the routed products' content differs from that of the last build
# of the views, so that none is kept from an earlier layout.
views-fresh:
	@mkdir -p $(VIEWS) && md5sum $(ROUTED) > $(VIEWS)/routed.md5.new; \
	if ! cmp -s $(VIEWS)/routed.md5.new $(VIEWS)/routed.md5; then \
		echo "views: the routed products changed, the views are built again"; \
		find $(VIEWS) -mindepth 1 -maxdepth 1 ! -name routed.md5.new ! -name logs -exec rm -rf {} +; \
	fi; \
	mv $(VIEWS)/routed.md5.new $(VIEWS)/routed.md5

views-hold:
	mkdir -p $(VIEWS)/hold && $(VIEW_HOLD_COPY)

views-manifest:
	python3 scripts/views_manifest.py --views $(VIEWS) --part-run '$(PART_RUN)' --top-run '$(TOP_RUN)' \
		--part-stamp $(PART)/final.stamp --top-stamp $(TOP)/$(TOP_FINAL).stamp $(if $(GRADE),--grade '$(GRADE_LABEL)')$(if $(REVISION),--revision low-power)$(VIEW_MANIFEST_LEVELS)

views:
	@status=0; \
	$(MAKE) --no-print-directory views-inputs || status=1; \
	$(MAKE) --no-print-directory views-fresh || status=1; \
	$(MAKE) --no-print-directory -k $(AS_BUILT) $(VIEW_FILES) || status=1; \
	$(MAKE) --no-print-directory $(AS_BUILT) views-timing || status=1; \
	$(MAKE) --no-print-directory $(AS_BUILT) hold-classes PART_STAGE=final TOP_STAGE=$(TOP_FINAL) || status=1; \
	$(MAKE) --no-print-directory views-hold || status=1; \
	$(if $(DERIVATIVE),$(MAKE) --no-print-directory views-level-check || status=1;) \
	$(MAKE) --no-print-directory views-manifest || status=1; \
	exit $$status

ifdef DERIVATIVE
# ----------------------------------------------------------------------------
# Level names in the derivative's views
# ----------------------------------------------------------------------------
.PHONY: views-level-check views-level-check-demo

views_level = python3 scripts/views_level_check.py --levels $(PART_VIEW_NAME) $(TOP_VIEW_NAME) --views $(1) $(2)
VIEWS_LEVEL_CHECK = $(RUN_CHECK) $(VIEWS)/logs/views_level.log views_level $(call views_level,$(VIEWS),$(filter-out %.ok,$(VIEW_FILES)))

views-level-check:
	@$(VIEWS_LEVEL_CHECK)

# The partition's labelled netlist must pass. The same netlist under the
# block's file name, the netlist without its header and the routed GDS with
# its own library name must each fail.
LEVEL_DEMO := $(CHECKS)/views_level/demo

views-level-check-demo:
	@rm -rf $(LEVEL_DEMO) && mkdir -p $(LEVEL_DEMO)/good $(LEVEL_DEMO)/name $(LEVEL_DEMO)/header $(LEVEL_DEMO)/gds
	$(call view_label,$(PART_VIEW_NAME),--out $(LEVEL_DEMO)/good/$(PART_VIEW_NAME).v $(PART)/final.v)
	$(RUN_CHECK) $(LEVEL_DEMO)/good.log views_level $(call views_level,$(LEVEL_DEMO)/good,$(LEVEL_DEMO)/good/$(PART_VIEW_NAME).v)
	cp $(LEVEL_DEMO)/good/$(PART_VIEW_NAME).v $(LEVEL_DEMO)/name/dmp_part.v
	$(call expect_failure,$(RUN_CHECK) $(LEVEL_DEMO)/name.log views_level \
		$(call views_level,$(LEVEL_DEMO)/name,$(LEVEL_DEMO)/name/dmp_part.v),views-level-check-demo block name)
	cp $(PART)/final.v $(LEVEL_DEMO)/header/$(PART_VIEW_NAME).v
	$(call expect_failure,$(RUN_CHECK) $(LEVEL_DEMO)/header.log views_level \
		$(call views_level,$(LEVEL_DEMO)/header,$(LEVEL_DEMO)/header/$(PART_VIEW_NAME).v),views-level-check-demo no header)
	cp $(PART)/final.gds $(LEVEL_DEMO)/gds/$(PART_VIEW_NAME).gds
	$(call expect_failure,$(RUN_CHECK) $(LEVEL_DEMO)/gds.log views_level \
		$(call views_level,$(LEVEL_DEMO)/gds,$(LEVEL_DEMO)/gds/$(PART_VIEW_NAME).gds),views-level-check-demo GDS library name)
endif

# ----------------------------------------------------------------------------
# Power by group and unit, and the top's idle power
# ----------------------------------------------------------------------------
# The sign-off command's power check alone on each routed level, each in a
# folder of its own, then its instances summed by unit. The top counts each
# partition with the figure of the partition's whole sign-off run, from
# build/signoff/$(PART_NAME)/report.json; without that report the partitions
# count as nothing, and the breakdown says so. The idle run holds the clocks
# running and the registers written, with no samples and no descriptors, on
# the final netlists with those runs' parasitics at TT.
.PHONY: power-breakdown idle-power

POWER_RUNS        := $(BUILD)/$(call grade_name,power)
BREAKDOWN_LIBERTY := $(call corner_liberty,TT,R) $(MEMORY_LIBERTY)
TOP_RELEASED       = $(TOP)/$(TOP_FINAL)

$(POWER_RUNS)/%/report.json:
	signoff run signoff/$*.toml -j $(THREADS) --only power --out $(POWER_RUNS)/$*

power-breakdown: $(POWER_RUNS)/$(PART_NAME)/report.json $(POWER_RUNS)/$(TOP_NAME)/report.json
	python3 scripts/power_breakdown.py $(POWER_RUNS)/$(PART_NAME) --liberty $(BREAKDOWN_LIBERTY) \
		--out $(POWER_RUNS)/breakdown_$(PART_NAME)
	python3 scripts/power_breakdown.py $(POWER_RUNS)/$(TOP_NAME) --liberty $(BREAKDOWN_LIBERTY) $(PART)/dmp_part_TT.lib \
		--out $(POWER_RUNS)/breakdown_$(TOP_NAME)

IDLE_INPUTS = --top-netlist $(TOP_RELEASED).v --part-netlist $(PART)/final.v \
              --top-spef $(POWER_RUNS)/$(TOP_NAME)/parasitics/TT.spef --part-spef $(POWER_RUNS)/$(PART_NAME)/parasitics/TT.spef \
              --sdc $(TOP_FUNC_SDC) --liberty $(call corner_liberty,TT,$(TOP_VTS)) $(MEMORY_LIBERTY) \
              --signoff-config signoff/$(TOP_NAME).toml

idle-power: $(POWER_RUNS)/$(PART_NAME)/report.json $(POWER_RUNS)/$(TOP_NAME)/report.json
	THREADS=$(THREADS) python3 scripts/idle_power.py --idle --cycles 4000 $(IDLE_INPUTS) \
		--memory-models $(MEMORY_MODELS) --model-liberty $(call corner_liberty,TT,R) --out $(POWER_RUNS)/idle

# ----------------------------------------------------------------------------
# Drop-in check of a speed grade
# ----------------------------------------------------------------------------
# A grade must replace the released block unchanged at the top and in the
# chip. Its placed and final DEFs and hand-off LEFs are held to the block's,
# which may come from another build folder (DROPIN_BLOCK). The products are
# read as they stand and never built from here, and a missing one fails.
.PHONY: dropin-check dropin-check-demo

DROPIN_BLOCK   ?= $(BUILD)
BLOCK_VIEWS    := $(DROPIN_BLOCK)/views
GRADE_PART     := $(PART)
GRADE_TOP      := $(TOP)
GRADE_VIEWS    := $(VIEWS)
DROPIN_OUT     ?= $(CHECKS)/dropin
DROPIN_COMPARE := python3 scripts/dropin_compare.py
DROPIN_REPORTS := $(foreach level,dmp_part dmp_top,$(foreach stage,placed final,$(DROPIN_OUT)/$(level)_$(stage).txt))

# The partition holds no macro, the top its four partitions and 15 memories.
dropin-check:
	@mkdir -p $(DROPIN_OUT) && rm -f $(DROPIN_REPORTS)
	@status=0; \
	$(DROPIN_COMPARE) --macro-count 0 --def $(DROPIN_BLOCK)/dmp_part/placed.def $(GRADE_PART)/placed.def \
		--out $(DROPIN_OUT)/dmp_part_placed.txt > /dev/null || status=1; \
	$(DROPIN_COMPARE) --macro-count 0 --def $(DROPIN_BLOCK)/dmp_part/final.def $(GRADE_PART)/final.def \
		--lef $(BLOCK_VIEWS)/dmp_part.lef $(GRADE_VIEWS)/dmp_part.lef \
		--out $(DROPIN_OUT)/dmp_part_final.txt > /dev/null || status=1; \
	$(DROPIN_COMPARE) --macro-count 19 --def $(DROPIN_BLOCK)/dmp_top/placed.def $(GRADE_TOP)/placed.def \
		--out $(DROPIN_OUT)/dmp_top_placed.txt > /dev/null || status=1; \
	$(DROPIN_COMPARE) --macro-count 19 --def $(DROPIN_BLOCK)/dmp_top/final.def $(GRADE_TOP)/final.def \
		--lef $(BLOCK_VIEWS)/dmp_top.lef $(GRADE_VIEWS)/dmp_top.lef \
		--out $(DROPIN_OUT)/dmp_top_final.txt > /dev/null || status=1; \
	grep -H -E '^(FAIL|dropin_compare)' $(DROPIN_REPORTS); \
	exit $$status

# One pin of the block's own partition is moved by one track, once in the
# placed DEF (by the X track step of its layer) and once in the hand-off LEF.
# The LEF holds no tracks, so its step is the M5 pitch in microns.
DROPIN_DEMO_PIN  ?= core_rst_n
DROPIN_DEMO_STEP ?= 0.048
DROPIN_MOVE_DEF  := $$1 == "TRACKS" && $$2 == "X" { step[$$(NF - 1)] = $$(NF - 3) } \
                    /^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
                    pins && $$1 == "-" { inside = ($$2 == pin) } \
                    inside && $$2 == "LAYER" { layer = $$3 } \
                    inside && ($$2 == "PLACED" || $$2 == "FIXED") && step[layer] > 0 { $$4 += step[layer]; moved = 1 } \
                    { print } END { exit !moved }
DROPIN_MOVE_LEF  := $$1 == "PIN" { inside = ($$2 == pin) } $$1 == "END" && $$2 == pin { inside = 0 } \
                    inside && $$1 == "RECT" && !moved { $$2 += step; $$4 += step; moved = 1 } \
                    { print } END { exit !moved }

dropin-check-demo:
	@mkdir -p $(DROPIN_OUT)/demo
	awk -v pin='$(DROPIN_DEMO_PIN)' '$(DROPIN_MOVE_DEF)' $(DROPIN_BLOCK)/dmp_part/placed.def > $(DROPIN_OUT)/demo/moved_pin.def
	$(call expect_failure,$(DROPIN_COMPARE) --macro-count 0 --def $(DROPIN_BLOCK)/dmp_part/placed.def $(DROPIN_OUT)/demo/moved_pin.def \
		--out $(DROPIN_OUT)/demo/moved_pin_def.txt > /dev/null,dropin-check-demo def)
	@grep -F '    $(DROPIN_DEMO_PIN): place' $(DROPIN_OUT)/demo/moved_pin_def.txt
	awk -v pin='$(DROPIN_DEMO_PIN)' -v step=$(DROPIN_DEMO_STEP) '$(DROPIN_MOVE_LEF)' $(BLOCK_VIEWS)/dmp_part.lef \
		> $(DROPIN_OUT)/demo/moved_pin.lef
	$(call expect_failure,$(DROPIN_COMPARE) --lef $(BLOCK_VIEWS)/dmp_part.lef $(DROPIN_OUT)/demo/moved_pin.lef \
		--out $(DROPIN_OUT)/demo/moved_pin_lef.txt > /dev/null,dropin-check-demo lef)
	@grep -F '    $(DROPIN_DEMO_PIN): shapes' $(DROPIN_OUT)/demo/moved_pin_lef.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels are rebuilt from nothing to GDS, then judged by the sign-off
# command and the project's own checks, and their hand-off views are built.
# Every part runs even after a failure. SIGNOFF_FLAGS=--release applies the
# release bars, under which an open item fails.
SIGNOFF_FLAGS ?=

# A top-level sign-off run takes up to 20 GB, and two at once overrun a 48 GB
# machine. Each one therefore holds a lock file for its whole run, and a top
# run of another build on the same machine waits for it. SIGNOFF_LOCK moves
# the file, to share it between machines or to keep builds apart.
SIGNOFF_LOCK ?= /var/tmp/offshore-dmp-signoff-top.lock

.PHONY: signoff-top
signoff-top:
	@exec 9>> $(SIGNOFF_LOCK); \
	if ! flock -n 9; then \
		echo "signoff-top: $(TOP_NAME) waits for $(SIGNOFF_LOCK) from $$(date -u +%H:%M:%S)"; \
		flock 9 || exit 1; \
	fi; \
	echo "signoff-top: $(TOP_NAME) holds $(SIGNOFF_LOCK) from $$(date -u +%H:%M:%S)"; \
	signoff run signoff/$(TOP_NAME).toml -D design=$(TOP_DESIGN) -j $(THREADS) $(SIGNOFF_FLAGS)

# A dry run (make -n) still runs every recipe line that holds $(MAKE), so
# such lines call make alone. The runs, the deletions and the files that
# they write stand in recipes of their own, which a dry run only prints.
.PHONY: signoff-clean signoff-part

signoff-clean:
	rm -rf $(PART) $(TOP) $(CHECKS) $(VIEWS)

signoff-part:
	signoff run signoff/$(PART_NAME).toml -D design=$(PART_DESIGN) -j $(THREADS) $(SIGNOFF_FLAGS)

signoff:
	$(MAKE) --no-print-directory signoff-clean
	$(MAKE) --no-print-directory signoff-run

signoff-run: $(PART)/final.gds $(PART)/final.spef $(TOP)/final.gds $(TOP)/final.spef
	@status=0; \
	$(MAKE) --no-print-directory $(CI)/rtl.ok $(if $(GRADE),,top-proof) || status=1; \
	$(MAKE) --no-print-directory signoff-part || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory checks PART_STAGE=final TOP_STAGE=final || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status
