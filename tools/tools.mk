# ============================================================================
# tools.mk
# Tool commands of the flow, included by the Makefile
# ============================================================================

SYNTHESIS_VERSION   := gatesyn --version
PLACE_ROUTE_VERSION := laypnr -version

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The caller sets SYN_TOP, SYN_OUT, SYN_RTL, SYN_PARAMETERS, SYN_DEFINES,
# SYN_BLACKBOXES, SYN_SDC, SYN_LIBERTY and SYN_CLOCK_STOPS for the level.
SYN_EFFORT   ?= medium
SYN_DONT_USE ?= DFFHQx4* DFFLQx4* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# The partitions hold their outline only with the library's small drives
# (xp and x1p cells, the weakest xp33 aside) and with clock gates on the
# enables of register groups. The delay cells stay barred.
PART_SYN_EFFORT     ?= high
PART_SYN_DONT_USE   ?= DFFHQx4* DFFLQx4* SDF* HB*_ASAP7* *xp33_ASAP7*
PART_SYN_CLOCK_GATE ?= ICGx2_ASAP7_75t_R

define run_synthesis
	SYNTH_TOP='$(SYN_TOP)' SYNTH_OUT='$(SYN_OUT)' SYNTH_RTL='$(SYN_RTL)' \
	SYNTH_PARAMETERS='$(SYN_PARAMETERS)' SYNTH_DEFINES='$(SYN_DEFINES)' SYNTH_BLACKBOXES='$(SYN_BLACKBOXES)' \
	SYNTH_SDC='$(SYN_SDC)' SYNTH_LIBERTY='$(SYN_LIBERTY)' SYNTH_LEF='' SYNTH_KEEP='' \
	SYNTH_DONT_USE='$(SYN_DONT_USE)' SYNTH_EFFORT='$(SYN_EFFORT)' \
	SYNTH_CLOCK_STOPS='$(SYN_CLOCK_STOPS)' SYNTH_CLOCK_GATE='$(SYN_CLOCK_GATE)' SYNTH_THREADS='$(THREADS)' \
	gatesyn tools/synth.tcl > $(SYN_OUT)/synth.log 2>&1 || { tail -20 $(SYN_OUT)/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# $(call run_stage,SCRIPT,LOG) runs one stage script in its own session.
PLACE_ROUTE := laypnr -exit
run_stage = $(PLACE_ROUTE) $(1) > $(2) 2>&1 || { grep -E 'ERROR|Error' $(2) | tail -5; exit 1; }

# Options of the tree builder that OpenROAD lacks. Without a bound the tree
# builder spends skew on timing, and the plan allows 40 ps a level. The clock
# muxes stay single, as in their wrapper, rather than copied per branch.
CLOCK_TREE_OPTIONS := -max_skew 40 -no_gate_clones

# The top's designed trunk already bounds its skew, and a skew bound on the
# tap trees cost hold buffers for no gain, so the top keeps only the second.
TOP_CLOCK_TREE_OPTIONS := -no_gate_clones

# Options and hooks that only this router has. Case analysis hides scan_en
# from repair, so its port is named to get a buffer tree, and the floorplan
# aligns the platform's tracks to its sites.
PORT_REPAIR_OPTIONS  := -case_ports
FLOORPLAN_TRACK_HOOK := tools/hooks/floorplan_tracks.tcl

# Hold repair at the top fixes only the ends that miss its margin. Left to
# itself the router also pads ends that meet the margin, against crosstalk
# that no limit asks for, by up to 3% of the cell area in each repair where a
# tree carries skew on purpose (RSZ-9495). At the top of T10 that padding
# made more than half of the hold cells.
HOLD_REPAIR_OPTIONS := -hold_missed_only

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call run_equivalence,FOLDER,KIND) proves FOLDER/in/netlist.v against the
# RTL (KIND rtl, reference written here) or against the gate netlist
# FOLDER/in/golden.v (KIND netlist). The folder must be a real path.
define run_equivalence
	$(if $(filter rtl,$(2)),gatesyn ref --top $(EQ_TOP) $(foreach lib,$(EQ_LIBERTY),--lib $(lib)) \
		$(foreach parameter,$(EQ_PARAMETERS),-G $(parameter)) $(foreach define,$(EQ_DEFINES),-D $(define)) \
		-o $(1)/in/reference.v $(EQ_RTL) > $(1)/reference.log 2>&1)
	tclsh tools/eqcheck_job.tcl $(1) $(EQ_TOP) '$(EQ_CLOCKS)' '$(EQ_RESETS)' '$(EQ_LIBERTY)' $(2) > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
endef

# $(call equivalence_verdict,FOLDER) prints the last line of the proof's log.
equivalence_verdict = tail -1 $(1)/eqcheck.log

# ----------------------------------------------------------------------------
# Presence of the tools
# ----------------------------------------------------------------------------
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present"
