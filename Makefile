# Okehampton-DMC build

.PHONY: all FORCE
.DELETE_ON_ERROR:
all: gds-dmc_subchannel views-dmc_subchannel gds-okehampton_dmc

FORCE:

FLOW_DIR = build/flow
PARTITION = dmc_subchannel
TOP = okehampton_dmc

# Kit views at the slow corner
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
SLOW_CELL_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SRAM_NAMES = fakeram7_64x256 fakeram7_256x32 fakeram7_64x28 fakeram7_2048x39
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(ASAP7_LIB_DIR)/$(name).lib)
KIT_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,$(SRAM_NAMES),$(ASAP7_DIR)/lef/$(name).lef)

# The sign-off command's arrival script that the constraints source
SIGNOFF_HOME ?= $(realpath $(dir $(realpath $(shell command -v signoff)))..)
export SIGNOFF_HOME

include tools/flow.mk

# Sources of each level
SHARED_RTL = rtl/dmc_pkg.sv rtl/dmc_clock_gate.sv rtl/dmc_clock_mux.sv rtl/dmc_reset_sync.sv \
  $(sort $(wildcard rtl/dmc_sram_*.sv))
PARTITION_RTL ?= $(filter-out $(SHARED_RTL),$(sort $(wildcard rtl/dmc_*.sv)))
TOP_RTL ?= rtl/okehampton_dmc.sv $(sort $(wildcard rtl/okh_*.sv))

# Stage results
results = $(FLOW_DIR)/$(1)/results/asap7/$(1)/base
reports = $(FLOW_DIR)/$(1)/reports/asap7/$(1)/base
netlist = $(FLOW_DIR)/$(1)/synth/$(1).v
floorplan_def = $(call results,$(1))/2_floorplan.def
place_def = $(call results,$(1))/3_place.def
cts_def = $(call results,$(1))/4_cts.def
grt_def = $(call results,$(1))/5_1_grt.def
route_def = $(call results,$(1))/5_route.def
final_def = $(call results,$(1))/6_final.def
final_gds = $(call results,$(1))/6_final.gds
PARTITION_VIEWS = $(FLOW_DIR)/$(PARTITION)/views

# Content stamps
# A stage depends on a file that holds the sha256 of its inputs. That file is rewritten only when a hash
# changes, so a file that is touched but not changed redoes nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Inputs of every stage of a level, and the hook scripts that a stage's settings name
level_files = flow/$(1)/config.mk $(wildcard flow/$(1)/*.tcl) $(wildcard constraints/$(1).*.sdc) tools/flow.mk \
  $(if $(filter $(TOP),$(1)),tools/stage_setup.tcl tools/routed_repair.tcl)
hook_scripts = $(shell awk -v names='$(2)' 'BEGIN { split(names, list, " "); for (i in list) wanted[list[i]] = 1 } \
  $$1 == "export" && ($$2 in wanted) { for (i = 4; i <= NF; i++) if (match($$i, /flow\/scripts\/[a-z_]+\.tcl/)) \
  print substr($$i, RSTART, RLENGTH) }' flow/$(1)/config.mk)
floorplan_files = $(call level_files,$(1)) $(call hook_scripts,$(1),PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL \
  MACRO_PLACEMENT_TCL TAPCELL_TCL PDN_TCL POST_PDN_TCL)
place_files = $(call level_files,$(1)) $(call hook_scripts,$(1),PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL \
  POST_DETAIL_PLACE_TCL)
cts_files = $(call level_files,$(1)) $(sort $(call hook_scripts,$(1),PRE_CTS_TCL POST_CTS_TCL) \
  $(addprefix flow/scripts/,clock_tree_prepare.tcl clock_tree_hang.tcl clock_tree_finish.tcl port_hold_pads.tcl \
  port_buffers.tcl test_control_slew.tcl) $(if $(filter $(TOP),$(1)),flow/scripts/sram_clock_pads.tcl \
  flow/scripts/clock_arrivals.tcl)) \
  tools/clock_tree_repair.tcl
grt_files = $(call level_files,$(1)) $(call hook_scripts,$(1),PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL) \
  flow/scripts/port_hold_pads.tcl $(if $(filter $(TOP),$(1)),flow/scripts/sram_clock_pads.tcl flow/scripts/clock_arrivals.tcl)
route_files = $(call level_files,$(1)) $(call hook_scripts,$(1),POST_DETAIL_ROUTE_TCL POST_FILLCELL_TCL) \
  flow/scripts/port_buffers.tcl flow/scripts/test_control_slew.tcl
final_files = $(call level_files,$(1)) $(call hook_scripts,$(1),PRE_FINAL_REPORT_TCL)

# Synthesis
$(FLOW_DIR)/$(PARTITION)/synth.sha: $(SHARED_RTL) $(PARTITION_RTL) $(wildcard constraints/$(PARTITION).*.sdc) \
    tools/synth.tcl tools/flow.mk FORCE
	$(stamp)

$(call netlist,$(PARTITION)): $(FLOW_DIR)/$(PARTITION)/synth.sha
	$(call synthesize,$(PARTITION),$(SHARED_RTL) $(PARTITION_RTL),constraints/$(PARTITION).func.sdc,$(@D),)

$(FLOW_DIR)/$(TOP)/synth.sha: $(SHARED_RTL) $(TOP_RTL) $(PARTITION_RTL) $(wildcard constraints/$(TOP).*.sdc) \
    tools/synth.tcl tools/flow.mk FORCE
	$(stamp)

# Synthesize the top with the partition as a black box
# The partition's sources are read too, because the top shares its clocking unit.
$(call netlist,$(TOP)): $(FLOW_DIR)/$(TOP)/synth.sha
	$(call synthesize,$(TOP),$(SHARED_RTL) $(TOP_RTL) $(PARTITION_RTL),constraints/$(TOP).func.sdc,$(@D),$(PARTITION))

# Floorplan: outline, macros, taps and grid
# The netlist and SDC go where the flow's own synthesis would leave them, so that the flow starts from them.
define floorplan_rule
$(FLOW_DIR)/$(1)/floorplan.sha: $(call netlist,$(1)) $(call floorplan_files,$(1)) $(2) FORCE
	$$(stamp)

$(call floorplan_def,$(1)): $(FLOW_DIR)/$(1)/floorplan.sha
	@echo "floorplan: $(1)"
	@mkdir -p $(call results,$(1))
	@cp $(call netlist,$(1)) $(call results,$(1))/1_2_yosys.v
	@cp constraints/$(1).func.sdc $(call results,$(1))/1_2_yosys.sdc
	@cp constraints/$(1).common.sdc $(call results,$(1))/
	$$(call layout_stages,$(1),do-1_synth do-floorplan)
	$$(call floorplan_summary,$(FLOW_DIR)/$(1)/do-floorplan.log)
endef

# Placement: global placement, pins, repair and detailed placement, with timing at the slow corner
define place_rule
$(FLOW_DIR)/$(1)/place.sha: $(call floorplan_def,$(1)) $(call place_files,$(1)) FORCE
	$$(stamp)

$(call place_def,$(1)): $(FLOW_DIR)/$(1)/place.sha
	@echo "place: $(1)"
	$$(call layout_stages,$(1),do-place)
	@head -3 $(call reports,$(1))/3_place_timing.rpt
endef

$(eval $(call floorplan_rule,$(PARTITION),))
$(eval $(call place_rule,$(PARTITION)))
$(eval $(call floorplan_rule,$(TOP),$(PARTITION_VIEWS)/$(PARTITION).lef $(foreach corner,ss tt ff,$(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib)))
$(eval $(call place_rule,$(TOP)))

# Clock tree: the tree, the constraints read again, and repair at both corners
define cts_rule
$(FLOW_DIR)/$(1)/cts.sha: $(call place_def,$(1)) $(call cts_files,$(1)) $(2) FORCE
	$$(stamp)

$(call cts_def,$(1)): $(FLOW_DIR)/$(1)/cts.sha
	@echo "cts: $(1)"
	$$(call layout_stages,$(1),do-cts)
	@head -3 $(call reports,$(1))/4_cts_timing.rpt
endef

# Routing: global route with repair, then detailed route and fill
# Detailed routing starts only from a global route that leaves no gcell edge short of tracks.
define route_rule
$(FLOW_DIR)/$(1)/grt.sha: $(call cts_def,$(1)) $(call grt_files,$(1)) FORCE
	$$(stamp)

$(call grt_def,$(1)): $(FLOW_DIR)/$(1)/grt.sha
	@echo "global route: $(1)"
	$$(call layout_stages,$(1),do-5_1_grt)
	@head -3 $(call reports,$(1))/5_1_grt_timing.rpt
	$$(call global_route_overflow,$(FLOW_DIR)/$(1)/do-5_1_grt.log)

$(FLOW_DIR)/$(1)/route.sha: $(call grt_def,$(1)) $(call route_files,$(1)) FORCE
	$$(stamp)

$(call route_def,$(1)): $(FLOW_DIR)/$(1)/route.sha
	@echo "detailed route: $(1)"
	$$(call layout_stages,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$$(call route_violations,$(FLOW_DIR)/$(1)/do-5_route.sdc.log)
endef

# Final database, parasitics and reports, then the GDS merge
# The top's routed ECO works on the copy of the routed database that the fill step leaves.
define gds_rule
$(FLOW_DIR)/$(1)/gds.sha: $(call route_def,$(1)) $(call final_files,$(1)) $(2) FORCE
	$$(stamp)

$(call final_gds,$(1)): $(FLOW_DIR)/$(1)/gds.sha
	@echo "final and gds: $(1)"
	$$(call layout_stages,$(1),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc)
	$(if $(filter $(TOP),$(1)),$$(routed_eco))
	$$(call layout_stages,$(1),do-6_report)
	$$(call layout_stages,$(1),do-gds)
	@ls -l $$@ | awk '{print "gds: " $$$$5 " bytes in " $$$$NF}'
endef

# Routed ECO of the top
# SLVT swaps lift the setup paths below 8 ps at the slow corner in functional mode, and those into a
# partition below 28 ps, with no change to the wires. Then each register behind a host or register-interface
# input whose shift-mode hold at the fast corner is below 50 ps gets buffers at its D pin, where its setup
# slack at the slow corner is at least 35 ps, and so does the first register of each of the top's scan chains.
# A register that starts a path into a partition still below 28 ps after the swaps takes its clock from the net
# that feeds its leaf buffer, where its inputs' setup and its outputs' hold leave room for that. Last, the nets
# that drive a pin within 20 ps of the 320 ps slew limit at the slow corner are repaired and routed again.
# The swaps run once more on the final wires, because the pads and the cells that shifted for them cost setup
# that the first swaps did not see (sign-off read -41.4 ps without this stage). Its register moves are not made.
ECO_DIR = $(FLOW_DIR)/$(TOP)/eco
ECO_SETTINGS = flow/$(TOP)/eco.mk
include $(ECO_SETTINGS)
ECO_SCRIPTS = flow/scripts/routed_eco_setup.tcl flow/scripts/routed_eco_hold.tcl flow/scripts/routed_eco_slew.tcl \
  $(ECO_SETTINGS)
define routed_eco
	@mkdir -p $(ECO_DIR)
	$(call layout_script,flow/scripts/routed_eco_setup.tcl,$(ECO_DIR)/setup.log,\
	  ECO_ODB=$(call results,$(TOP))/6_1_fill.odb ECO_SDC=constraints/$(TOP).func.sdc ECO_SPEF=$(ECO_DIR)/setup.spef \
	  ECO_LIBS='$(SLOW_CELL_LIBS) $(SRAM_LIBS) $(PARTITION_VIEWS)/$(PARTITION)_ss.lib' ECO_PADS=$(ECO_DIR)/pads.txt \
	  ECO_SETUP_TARGET_PS=$(ECO_SETUP_TARGET_PS) ECO_PIN_SETUP_TARGET_PS=$(ECO_PIN_SETUP_TARGET_PS) \
	  ECO_PAD_SETUP_PS=$(ECO_PAD_SETUP_PS) ECO_LEND=$(ECO_DIR)/lend.txt ECO_LEND_HOLD_MARGIN_PS=$(ECO_LEND_HOLD_MARGIN_PS))
	$(call layout_script,flow/scripts/routed_eco_hold.tcl,$(ECO_DIR)/hold.log,\
	  ECO_ODB=$(call results,$(TOP))/6_1_fill.odb ECO_SDC=constraints/$(TOP).shift.sdc ECO_SPEF=$(ECO_DIR)/hold.spef \
	  ECO_LIBS='$(call corner_cell_libs,FF) $(SRAM_LIBS) $(PARTITION_VIEWS)/$(PARTITION)_ff.lib' ECO_PADS=$(ECO_DIR)/pads.txt \
	  ECO_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) ECO_DRC=$(ECO_DIR)/drc.rpt ECO_LEND=$(ECO_DIR)/lend.txt)
	$(call layout_script,flow/scripts/routed_eco_slew.tcl,$(ECO_DIR)/slew.log,\
	  ECO_ODB=$(call results,$(TOP))/6_1_fill.odb ECO_SDC=constraints/$(TOP).func.sdc ECO_SPEF=$(ECO_DIR)/slew.spef \
	  ECO_LIBS='$(SLOW_CELL_LIBS) $(SRAM_LIBS) $(PARTITION_VIEWS)/$(PARTITION)_ss.lib' DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	  ECO_SLEW_LIMIT_PS=$(ECO_SLEW_LIMIT_PS) ECO_SLEW_MARGIN_PS=$(ECO_SLEW_MARGIN_PS) ECO_DRC=$(ECO_DIR)/slew_drc.rpt)
	$(call layout_script,flow/scripts/routed_eco_setup.tcl,$(ECO_DIR)/final_setup.log,\
	  ECO_ODB=$(call results,$(TOP))/6_1_fill.odb ECO_SDC=constraints/$(TOP).func.sdc ECO_SPEF=$(ECO_DIR)/final_setup.spef \
	  ECO_LIBS='$(SLOW_CELL_LIBS) $(SRAM_LIBS) $(PARTITION_VIEWS)/$(PARTITION)_ss.lib' ECO_PADS=$(ECO_DIR)/final_pads.txt \
	  ECO_SETUP_TARGET_PS=$(ECO_SETUP_TARGET_PS) ECO_PIN_SETUP_TARGET_PS=$(ECO_PIN_SETUP_TARGET_PS) \
	  ECO_PAD_SETUP_PS=$(ECO_PAD_SETUP_PS) ECO_LEND=$(ECO_DIR)/final_lend.txt ECO_LEND_HOLD_MARGIN_PS=$(ECO_LEND_HOLD_MARGIN_PS))
endef

$(eval $(call cts_rule,$(PARTITION),))
$(eval $(call route_rule,$(PARTITION)))
$(eval $(call gds_rule,$(PARTITION),))

# Timing views and abstract of a level's routed database
# Each corner has a session of its own, because a second corner loaded leaks its clock-to-output into the view.
# The router writes the raw view and the setup margin of each input that its arcs leave out, which
# scripts/view_margins.py then adds to the input's setup arcs.
corner_cell_libs = $(subst _SS_,_$(1)_,$(SLOW_CELL_LIBS))
# The top's own constraints already bound its resets from the ports, and the router writes its view's reset arcs
# to that bound, so only the partition's resets get a margin for it.
view_bounded_$(PARTITION) = rst_core_n rst_half_n rst_quarter_n
view_bounded_$(TOP) =
VIEW_SCRIPTS = flow/scripts/partition_views.tcl scripts/view_margins.py

# $(call write_view,LEVEL,CORNER,FOLDER,ABSTRACT,LIBS)
define write_view
	@mkdir -p $(3)
	$(call layout_script,flow/scripts/partition_views.tcl,$(3)/views_$(2).log,\
	  VIEW_DESIGN=$(1) VIEW_SDC=constraints/$(1).func.sdc VIEWS_DIR=$(3) FINAL_ODB=$(call results,$(1))/6_final.odb \
	  VIEW_CORNER=$(2) VIEW_ABSTRACT=$(4) VIEW_BOUNDED_INPUTS='$(view_bounded_$(1))' VIEW_LIBS='$(5)')
	@python3 -B scripts/view_margins.py $(3)/$(1)_$(2).raw.lib $(3)/$(1)_$(2).margins -o $(3)/$(1)_$(2).lib
endef

# Partition views for the top: the abstract and one timing view a corner of the routed partition
$(FLOW_DIR)/$(PARTITION)/views.sha: $(call final_gds,$(PARTITION)) $(VIEW_SCRIPTS) \
    constraints/$(PARTITION).func.sdc constraints/$(PARTITION).common.sdc FORCE
	$(stamp)

define view_rule
$(PARTITION_VIEWS)/$(PARTITION)_$(1).lib: $(FLOW_DIR)/$(PARTITION)/views.sha
	$$(call write_view,$(PARTITION),$(1),$(PARTITION_VIEWS),$(2),$(call corner_cell_libs,$(3)) $(SRAM_LIBS))
endef

$(eval $(call view_rule,ss,$(PARTITION_VIEWS)/$(PARTITION).lef,SS))
$(eval $(call view_rule,tt,,TT))
$(eval $(call view_rule,ff,,FF))
$(PARTITION_VIEWS)/$(PARTITION).lef: $(PARTITION_VIEWS)/$(PARTITION)_ss.lib ;

# Mean clock latency from the partition's pin to its registers, which the top's tree is balanced to
PARTITION_LATENCY = $(PARTITION_VIEWS)/$(PARTITION)_latency.txt
$(PARTITION_LATENCY): $(PARTITION_VIEWS)/$(PARTITION)_ss.lib flow/scripts/partition_latency.tcl
	$(call layout_script,flow/scripts/partition_latency.tcl,$(PARTITION_VIEWS)/latency.log,\
	  FINAL_ODB=$(call results,$(PARTITION))/6_final.odb LATENCY_SPEF=$(PARTITION_VIEWS)/$(PARTITION)_ss.spef \
	  LATENCY_FILE=$@ LATENCY_LIBS='$(SLOW_CELL_LIBS) $(SRAM_LIBS)')

# Top from its clock tree to the GDS, with the partition's GDS merged in
$(eval $(call cts_rule,$(TOP),$(PARTITION_LATENCY)))
$(eval $(call route_rule,$(TOP)))
$(eval $(call gds_rule,$(TOP),$(call final_gds,$(PARTITION)) $(ECO_SCRIPTS)))

# Trial clock trunk of the top, on a copy of the placed top
TRUNK_DIR = $(FLOW_DIR)/$(TOP)/trunk
$(FLOW_DIR)/$(TOP)/trunk.sha: $(call place_def,$(TOP)) flow/scripts/clock_trunk.tcl FORCE
	$(stamp)

$(TRUNK_DIR)/trunk.rpt: $(FLOW_DIR)/$(TOP)/trunk.sha
	@mkdir -p $(TRUNK_DIR)
	$(call layout_script,flow/scripts/clock_trunk.tcl,$(TRUNK_DIR)/trunk.log,\
	  PLACED_ODB=$(call results,$(TOP))/3_place.odb TRUNK_REPORT=$@ TRUNK_DEF=$(TRUNK_DIR)/trunk.def \
	  TRUNK_LIBS='$(SLOW_CELL_LIBS) $(SRAM_LIBS) $(PARTITION_VIEWS)/$(PARTITION)_ss.lib')

# Trial global route of the top, for the strip's congestion
CONGESTION_DIR = $(FLOW_DIR)/$(TOP)/congestion
$(FLOW_DIR)/$(TOP)/congestion.sha: $(call place_def,$(TOP)) flow/scripts/strip_congestion.tcl FORCE
	$(stamp)

$(CONGESTION_DIR)/summary.txt: $(FLOW_DIR)/$(TOP)/congestion.sha
	@mkdir -p $(CONGESTION_DIR)
	$(call layout_script,flow/scripts/strip_congestion.tcl,$(CONGESTION_DIR)/global_route.log,\
	  PLACED_ODB=$(call results,$(TOP))/3_place.odb CONGESTION_REPORT=$(CONGESTION_DIR)/congestion.rpt \
	  CONGESTION_GUIDES=$(CONGESTION_DIR)/route.guide CONGESTION_SUMMARY=$@)
	$(call global_route_table,$(CONGESTION_DIR)/global_route.log)

# Floorplan checks and pictures, by OpenROAD on the placed DEF
# Utilization at the start of placement is held to the specification's 62%, within two points.
SPEC_UTILIZATION ?= 62
PARTITION_SIDES = north req_* rsp_* spr_* cfg_* sts_* rst_* div_sync test_mode scan_en scan_in* scan_out*;south dfi_* ck_core
TOP_SIDES = north host_*;south dfi*;west axil_* ck_core ck_scan rst_* div_sync test_mode scan_en scan_in* scan_out* ck_half_phase

define check_rule
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(call place_def,$(1))
	@echo "check_floorplan: $(1)"
	@CHECK_LEVEL=$(1) CHECK_CONFIG=flow/$(1)/config.mk CHECK_LEFS='$(KIT_LEFS) $(2)' CHECK_UTILIZATION=$(SPEC_UTILIZATION) \
	  CHECK_FLOORPLAN_DEF=$(call floorplan_def,$(1)) CHECK_DEF=$(call place_def,$(1)) \
	  CHECK_TOP_LAYER=$(3) CHECK_PIN_SIDES='$(4)' CHECK_CHAINS=$(FLOW_DIR)/$(1)/scan_chains.json openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/$(1)/check_floorplan.log 2>&1; status=$$$$?; \
	  grep "^PASS\|^FAIL\|^check_floorplan\|rror" $(FLOW_DIR)/$(1)/check_floorplan.log; exit $$$$status

$(FLOW_DIR)/$(1)/place.png: $(call place_def,$(1)) flow/scripts/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(KIT_LEFS) $(2)' PICTURE_DEF=$(call place_def,$(1)) \
	  PICTURE_PNG=$$@ PICTURE_RESOLUTION=$(5) openroad -no_init -exit flow/scripts/picture.tcl | grep "^picture"
endef

$(eval $(call check_rule,$(PARTITION),,M6,$(PARTITION_SIDES),0.2))
$(eval $(call check_rule,$(TOP),$(PARTITION_VIEWS)/$(PARTITION).lef,M7,$(TOP_SIDES),0.2))

# Stage targets
define stage_targets
.PHONY: synth-$(1) floorplan-$(1) place-$(1)
synth-$(1): $(call netlist,$(1))
floorplan-$(1): $(call floorplan_def,$(1))
place-$(1): $(call place_def,$(1))
endef

$(foreach level,$(PARTITION) $(TOP),$(eval $(call stage_targets,$(level))))

define layout_targets
.PHONY: cts-$(1) grt-$(1) route-$(1) gds-$(1)
cts-$(1): $(call cts_def,$(1))
grt-$(1): $(call grt_def,$(1))
route-$(1): $(call route_def,$(1))
gds-$(1): $(call final_gds,$(1))
endef

$(foreach level,$(PARTITION) $(TOP),$(eval $(call layout_targets,$(level))))

# Router violations of each level, from the detailed router's log
define route_check_rule
.PHONY: check-route-$(1)
check-route-$(1):
	$$(call route_violation_check,$(FLOW_DIR)/$(1)/logs/asap7/$(1)/base/5_2_route.log)
endef

$(foreach level,$(PARTITION) $(TOP),$(eval $(call route_check_rule,$(level))))

.PHONY: views-$(PARTITION)
views-$(PARTITION): $(PARTITION_VIEWS)/$(PARTITION).lef $(foreach corner,ss tt ff,$(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib) \
  $(PARTITION_LATENCY)

# Picture of the routed partition
$(FLOW_DIR)/$(PARTITION)/route.png: $(call final_gds,$(PARTITION)) flow/scripts/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(KIT_LEFS)' PICTURE_DEF=$(call final_def,$(PARTITION)) \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 openroad -no_init -exit flow/scripts/picture.tcl | grep "^picture"

# Picture of the routed top, with the partitions as their abstracts
$(FLOW_DIR)/$(TOP)/route.png: $(call final_gds,$(TOP)) flow/scripts/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(KIT_LEFS) $(PARTITION_VIEWS)/$(PARTITION).lef' PICTURE_DEF=$(call final_def,$(TOP)) \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 openroad -no_init -exit flow/scripts/picture.tcl | grep "^picture"

.PHONY: trunk-$(TOP) congestion-$(TOP) pictures
trunk-$(TOP): $(TRUNK_DIR)/trunk.rpt
	@cat $<
congestion-$(TOP): $(CONGESTION_DIR)/summary.txt
	@cat $<
pictures: $(FLOW_DIR)/$(PARTITION)/place.png $(FLOW_DIR)/$(TOP)/place.png $(FLOW_DIR)/$(PARTITION)/route.png \
  $(FLOW_DIR)/$(TOP)/route.png

# Stage netlists for the equivalence checks, each written from the flow's database at the end of its stage
# The flops are swapped for scan flops with the floorplan and stitched after the first global placement.
EQUIVALENCE_STAGES = 2_floorplan 3_1_place_gp_skip_io 3_place 4_cts 5_1_grt 5_route 6_final
EQUIVALENCE_CHAINED = $(filter-out 2_floorplan,$(EQUIVALENCE_STAGES))
stage_netlist = $(FLOW_DIR)/$(1)/stages/$(2).v
stage_done_2_floorplan = floorplan_def
stage_done_3_1_place_gp_skip_io = place_def
stage_done_3_place = place_def
stage_done_4_cts = cts_def
stage_done_5_1_grt = grt_def
stage_done_5_route = route_def
stage_done_6_final = final_gds

define stage_netlist_rule
$(call stage_netlist,$(1),$(2)): $(call $(stage_done_$(2)),$(1)) flow/scripts/stage_netlist.tcl
	@mkdir -p $$(@D)
	$$(call layout_script,flow/scripts/stage_netlist.tcl,$$(@D)/$(2).log,\
	  STAGE_ODB=$(call results,$(1))/$(2).odb STAGE_NETLIST=$$@)
endef

$(foreach level,$(PARTITION) $(TOP),$(foreach stage,$(EQUIVALENCE_STAGES),$(eval $(call stage_netlist_rule,$(level),$(stage)))))

# Own checks and equivalence
include scripts/checks.mk
include tools/equivalence.mk

# Hand-off views of both levels and their checks
include scripts/handoff.mk

# Sign-off of every level from the RTL: both layouts to the GDS, the sign-off command at each level and the
# project's own checks. Every step runs, and the target fails if any of them failed.
OWN_CHECKS = $(foreach level,$(PARTITION) $(TOP),check-floorplan-$(level) check-route-$(level) check-scan-$(level) \
  check-clocks-$(level) check-slvt-$(level) check-equivalence-$(level) check-view-$(level) check-abstract-$(level)) \
  check-flat check-boundary check-idle
.PHONY: signoff
signoff: all
	@status=0; \
	for level in $(PARTITION) $(TOP); do \
	  signoff run signoff/$$level.toml -j 4 --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory check-reset-$(PARTITION) check-reset-$(TOP) CHECK_SOURCE=netlist || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CLOCK_STAGE=6_final || status=1; \
	done; \
	exit $$status

# Checks of every landing
.PHONY: ci model model-variants
ci:
	bash scripts/ci.sh

# Murphi models, outside CI
model:
	$(MAKE) -C model model

model-variants:
	$(MAKE) -C model model-variants
