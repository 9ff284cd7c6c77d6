# Hand-off views of both levels

# Every view is written from the level's final layout as it stands in build/flow, whatever build made it. A
# level's views are redone when the content of its final files or of the view scripts changes.
HANDOFF_DIR = build/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_LEVELS = $(PARTITION) $(TOP)
handoff_dir = $(HANDOFF_DIR)/$(1)
handoff_final = $(addprefix $(call results,$(1))/6_final.,odb def gds v)
corner_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# Liberty of each corner that a level's own views read, the partition's hand-off view included at the top
TOP_SRAM_LIBS = $(foreach name,fakeram7_2048x39 fakeram7_64x28 fakeram7_64x256,$(ASAP7_LIB_DIR)/$(name).lib)
handoff_libs_$(PARTITION) = $(call corner_cell_libs,$(call corner_upper,$(1))) $(SRAM_LIBS)
handoff_libs_$(TOP) = $(call corner_cell_libs,$(call corner_upper,$(1))) $(TOP_SRAM_LIBS) \
  $(call handoff_dir,$(PARTITION))/$(PARTITION)_$(1).lib

# Stamp of a level's final files
# The files are hashed in the recipe, not named as prerequisites, so that the hand-off never starts a layout run.
define handoff_stamp_rule
$(call handoff_dir,$(1))/final.sha: $(VIEW_SCRIPTS) scripts/handoff_sdc.tcl constraints/$(1).func.sdc \
    constraints/$(1).shift.sdc constraints/$(1).common.sdc FORCE
	@mkdir -p $$(@D)
	@for file in $(call handoff_final,$(1)); do test -f $$$$file || { echo "handoff: FAIL no $$$$file"; exit 1; }; done
	@sha256sum $(call handoff_final,$(1)) $(VIEW_SCRIPTS) scripts/handoff_sdc.tcl constraints/$(1).*.sdc > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp: $$@ changed"; fi
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_stamp_rule,$(level))))

# Copies of the final database, DEF, GDS and netlist
# The top's GDS already holds the partition's, which the final stage merges in.
define handoff_copy_rule
$(call handoff_dir,$(1))/$(1).$(2): $(call handoff_dir,$(1))/final.sha
	@cp $(call results,$(1))/6_final.$(2) $$@
	@echo "handoff: $$@"
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach kind,odb def gds v,$(eval $(call handoff_copy_rule,$(level),$(kind)))))

# Timing view and SPEF of each corner, and the abstract with the slow corner
define handoff_view_rule
$(call handoff_dir,$(1))/$(1)_$(2).lib: $(call handoff_dir,$(1))/final.sha $(if $(filter $(TOP),$(1)),$(call handoff_dir,$(PARTITION))/$(PARTITION)_$(2).lib)
	$$(call write_view,$(1),$(2),$(call handoff_dir,$(1)),$(if $(filter ss,$(2)),$(call handoff_dir,$(1))/$(1).lef),$(call handoff_libs_$(1),$(2)))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_rule,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_dir,$(level))/$(level).lef: $(call handoff_dir,$(level))/$(level)_ss.lib ;))

# Constraints of each mode, as the timer reads them on the final layout at SS
# The written file holds the port budgets as numbers against a reference register, so it needs no sourced procedures.
define handoff_sdc_rule
$(call handoff_dir,$(1))/$(1).$(2).sdc: $(call handoff_dir,$(1))/final.sha $(if $(filter $(TOP),$(1)),$(call handoff_dir,$(PARTITION))/$(PARTITION)_ss.lib)
	$$(call layout_script,scripts/handoff_sdc.tcl,$(call handoff_dir,$(1))/sdc_$(2).log,\
	  SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_OUT=$$@ FINAL_ODB=$(call results,$(1))/6_final.odb \
	  SDC_LIBS='$(call handoff_libs_$(1),ss)')
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

handoff_files = $(addprefix $(call handoff_dir,$(1))/$(1),.odb .def .gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_dir,$(level))/$(level)_$(corner).spef: $(call handoff_dir,$(level))/$(level)_$(corner).lib ;)))

.PHONY: handoff handoff-views
handoff: all
	@$(MAKE) --no-print-directory handoff-views

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))
	@ls -l $^ | awk '{printf "handoff: %12d bytes  %s\n", $$5, $$NF}'

# Each view against what it stands for
# Timing: every boundary port of a level, flat from its final netlist and parasitics, against the same port through the
# level's raw view in a harness, at each corner. The raw view is compared, because the setup margins stand for the
# consumer's clocks and bounds, which the top's own boundary timing checks (scripts/boundary_timing.tcl). The resets
# are left out here, because their arcs follow a bound, from the level's constraints at the top and from the margin
# in the partition, and the harness times them clocked.
VIEW_CHECK_DIR = $(CHECK_DIR)/views
VIEW_LIMIT_PS = 10
view_netlists_$(PARTITION) = $(call check_results,$(PARTITION))/6_final.v
view_netlists_$(TOP) = $(call check_results,$(TOP))/6_final.v $(call check_results,$(PARTITION))/6_final.v
view_spefs_$(PARTITION) = - $(call check_results,$(PARTITION))/6_final.spef
view_spefs_$(TOP) = - $(call check_results,$(TOP))/6_final.spef \
  $(foreach copy,0 1 2 3,u_sub$(copy) $(call check_results,$(PARTITION))/6_final.spef)

# One timing session: SOURCE flat or view, in MODE at CORNER
define view_session_rule
$(VIEW_CHECK_DIR)/$(1)/$(2)_$(3)_$(4).log: $(call handoff_dir,$(1))/$(1)_$(4).lib FORCE
	@mkdir -p $$(@D)
	@python3 -B scripts/view_harness.py $(call check_results,$(1))/6_final.v --module $(1) -o $(VIEW_CHECK_DIR)/$(1)/$(1)_harness.v
	@VIEW_LEVEL=$(1) VIEW_PARTITION=$(PARTITION) VIEW_SOURCE=$(2) VIEW_MODE=$(3) VIEW_CORNER=$(4) \
	  VIEW_LIBS='$(call check_cell_libs,$(call corner_upper,$(4))) $(CHECK_SRAM_LIBS)' \
	  VIEW_MODEL=$(call handoff_dir,$(1))/$(1)_$(4).raw.lib VIEW_NETLISTS='$(view_netlists_$(1))' \
	  VIEW_SPEFS='$(view_spefs_$(1))' VIEW_HARNESS=$(VIEW_CHECK_DIR)/$(1)/$(1)_harness.v \
	  $(TIMING_EXE) scripts/view_timing.tcl > $$@.new 2>&1 || { tail -20 $$@.new; false; }
	@mv $$@.new $$@
	@grep "^view_timing: DONE\|^view_timing: FAIL" $$@
endef
# The top's views are written in functional mode, where ck_core is its clock, so they are compared in that mode only.
view_modes_$(PARTITION) = func shift
view_modes_$(TOP) = func
view_logs = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(view_modes_$(1)),\
  $(VIEW_CHECK_DIR)/$(1)/flat_$(mode)_$(corner).log $(VIEW_CHECK_DIR)/$(1)/view_$(mode)_$(corner).log))
$(foreach level,$(HANDOFF_LEVELS),$(foreach source,flat view,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_session_rule,$(level),$(source),$(mode),$(corner)))))))

# Abstract: each LEF pin drawn and labelled in the GDS, and every drawn metal under a LEF blockage or pin
define abstract_check
	@python3 -B scripts/abstract_check.py --lef $(2) --gds $(3) --macro $(1)
endef

define handoff_check_rule
.PHONY: check-view-$(1) check-abstract-$(1) check-handoff-$(1)
check-view-$(1): $(call view_logs,$(1))
	@python3 -B scripts/view_timing.py --limit $(VIEW_LIMIT_PS) --skip rst $(call view_logs,$(1))

check-abstract-$(1): $(call handoff_dir,$(1))/$(1).lef $(call handoff_dir,$(1))/$(1).gds
	$$(call abstract_check,$(1),$(call handoff_dir,$(1))/$(1).lef,$(call handoff_dir,$(1))/$(1).gds)

# The netlist by equivalence with the RTL, through the equivalence check of the layout netlist
check-handoff-$(1):
	@status=0; for check in check-view-$(1) check-abstract-$(1) check-equivalence-$(1); do \
	  $$(MAKE) --no-print-directory $$$$check || { echo "handoff: FAIL $$$$check"; status=1; }; done; exit $$$$status
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_check_rule,$(level))))

.PHONY: check-handoff
check-handoff:
	@status=0; for level in $(HANDOFF_LEVELS); do $(MAKE) --no-print-directory check-handoff-$$level || status=1; done; \
	  exit $$status

# The view check with the fast view in a slow session against the slow flat session, which must fail
.PHONY: check-view-case
check-view-case: $(VIEW_CHECK_DIR)/$(PARTITION)/flat_func_ss.log $(call handoff_dir,$(PARTITION))/$(PARTITION)_ff.lib
	@mkdir -p $(VIEW_CHECK_DIR)/case
	@VIEW_LEVEL=$(PARTITION) VIEW_PARTITION=$(PARTITION) VIEW_SOURCE=view VIEW_MODE=func VIEW_CORNER=ss \
	  VIEW_LIBS='$(call check_cell_libs,SS) $(CHECK_SRAM_LIBS)' \
	  VIEW_MODEL=$(call handoff_dir,$(PARTITION))/$(PARTITION)_ff.raw.lib \
	  VIEW_HARNESS=$(VIEW_CHECK_DIR)/$(PARTITION)/$(PARTITION)_harness.v \
	  $(TIMING_EXE) scripts/view_timing.tcl > $(VIEW_CHECK_DIR)/case/view_func_ss.log 2>&1
	@python3 -B scripts/view_timing.py --limit $(VIEW_LIMIT_PS) $(VIEW_CHECK_DIR)/$(PARTITION)/flat_func_ss.log \
	  $(VIEW_CHECK_DIR)/case/view_func_ss.log

# The abstract check on a copy of the partition's abstract with one pin moved, which must fail
.PHONY: check-abstract-case
check-abstract-case:
	@mkdir -p $(VIEW_CHECK_DIR)/case
	@awk '/^  PIN req_valid$$/ { moving = 1 } moving && $$1 == "RECT" { $$2 = $$2 + 2; $$4 = $$4 + 2; moving = 0 } { print }' \
	  $(call handoff_dir,$(PARTITION))/$(PARTITION).lef > $(VIEW_CHECK_DIR)/case/$(PARTITION).lef
	$(call abstract_check,$(PARTITION),$(VIEW_CHECK_DIR)/case/$(PARTITION).lef,$(call handoff_dir,$(PARTITION))/$(PARTITION).gds)
