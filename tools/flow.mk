# Tool commands of the flow

FLOW_THREADS ?= 8

# Cells that synthesis leaves out
# DFFHQx4 and the falling-edge flops have no scan twin, and the x1p and xp cells crowd the pins.
SYNTH_DONT_USE = DFFHQx4* DFFLQ* DHLx* DLLx* SDF* ICGx1* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*

# $(call synthesize,TOP,FILES,SDC,OUT,BLACKBOXES)
define synthesize
	@echo "synthesis: $(1) into $(4)"
	@mkdir -p $(4)
	@SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_BLACKBOXES='$(5)' \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_CELL_LIBS='$(SLOW_CELL_LIBS)' SYNTH_MACRO_LIBS='$(SRAM_LIBS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	gatesyn tools/synth.tcl > $(4)/synth.log 2>&1 || (tail -30 $(4)/synth.log; false)
	@grep -E "FLOW-04[0-2]|PROOF-001" $(4)/synth.log | sort -u || true
endef

# Layout: the stock flow's make, with laypnr standing in for OpenROAD
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*

# Clock tree options
# Skew is bounded below the 60 ps that crossings allow, leaving room for routing, and the sinks' slew below
# 70 ps at SS. With -useful_skew 20 the sparing port's capture registers moved 20 ps late and hold failed.
LAYOUT_CTS_ARGS = -max_skew 40 -max_sink_slew 70 -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Stage settings and the routed repair, at both levels
# The top's clock balance at global route needs estimates that follow the extraction rules. The partition's
# estimates passed hold at its sparing port by 4 ps where sign-off, on the extracted wires, found -16 ps.
layout_stage_settings = LAYER_PARASITICS_FILE=$(CURDIR)/tools/stage_setup.tcl \
  ROUTED_REPAIR_TCL=$(CURDIR)/tools/routed_repair.tcl

# $(call failure_lines,LOG): print a failed stage's error lines ahead of its last lines
# A short report of the failure can keep only its first lines, so the cause goes first.
failure_lines = echo "failed: $(1)"; grep -n -E '^\[ERROR|^Error|rror:|\*\*\* |Killed|Segmentation|Abort|cannot' $(1) | tail -8; \
  tail -30 $(1)

# $(call layout_stages,LEVEL,TARGETS)
define layout_stages
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR)/$(1) \
	  PROJECT_ROOT=$(CURDIR) PARTITION_VIEWS=$(CURDIR)/$(PARTITION_VIEWS) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' CTS_ARGS='$(LAYOUT_CTS_ARGS)' \
	  CLOCK_TREE_REPAIR_TCL=$(CURDIR)/tools/clock_tree_repair.tcl $(layout_stage_settings) \
	  $(2) > $(CURDIR)/$(FLOW_DIR)/$(1)/$(lastword $(2)).log 2>&1 \
	  || ($(call failure_lines,$(CURDIR)/$(FLOW_DIR)/$(1)/$(lastword $(2)).log); false)
endef

# $(call layout_script,SCRIPT,LOG,VARIABLES): a script of our own in one session of laypnr
define layout_script
	@echo "layout script: $(1)"
	@PROJECT_ROOT=$(CURDIR) $(3) $(LAYOUT_EXE) -no_init -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1 \
	  || (tail -30 $(2); false)
	@grep -h "^[a-z_]*: " $(2) || true
endef

# $(call floorplan_summary,LOG): print the hooks' lines and the floorplan's outline from a floorplan log
define floorplan_summary
	@grep -h "^[a-z_]*: \|IFP-010[0-4]" $(1) | sort -u
endef

# $(call global_route_table,LOG): print the router's final congestion table
define global_route_table
	@grep -h "GRT-0096" -A8 $(1)
endef

# $(call global_route_overflow,LOG): print the router's final congestion, and fail on a gcell edge short of tracks
# The table counts edges over the capacity less the flow's 25% margin. GRT-9038 after the first route and GRT-9010
# after each repair tell whether such edges still have free tracks. The last of them describes the routes that
# detailed routing starts from.
define global_route_overflow
	@grep -h -A12 "GRT-0096" $(1) | grep -E "^Total|^M[0-9]" || true
	@grep -h -E "GRT-9038|GRT-9010" $(1) | awk '{print "global route: " $$0} END { \
	  if (NR == 0) { print "global route: no overflow line"; exit 1 } \
	  if ($$0 ~ /GRT-9038/) exit ($$(NF-4) != 0); exit ($$0 !~ /all have free tracks/) }'
endef

# $(call route_violations,LOG): print the detailed router's last violation count
define route_violations
	@grep -h "Number of violations" $(1) | tail -1 | sed 's/^.*Number of violations = /detailed route violations: /'
endef

# $(call route_violation_check,LOG): fail unless the detailed router's last pass in LOG left no violations
define route_violation_check
	@awk '/DRT-0199/ { count = $$NF; sub(/\.$$/, "", count); found = 1 } \
	  END { if (!found) { print "check_route: no violation count in $(1)"; exit 1 } \
	  print "check_route: " count " violations after detailed routing"; exit (count != 0) }' $(1)
endef
