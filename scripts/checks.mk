# Project checks beyond sign-off

include tools/checks.mk

FLOW_DIR ?= build/flow
PARTITION ?= dmc_subchannel
TOP ?= okehampton_dmc
CHECK_DIR = build/checks
CHECK_LEVELS = $(PARTITION) $(TOP)
check_netlist = $(FLOW_DIR)/$(1)/synth/$(1).v
check_results = $(FLOW_DIR)/$(1)/results/asap7/$(1)/base

# Netlists of a level, the level's own first
level_netlists = $(call check_netlist,$(1)) $(if $(filter $(TOP),$(1)),$(call check_netlist,$(PARTITION)))

.PHONY: check-idle check-flat check-scan
$(foreach level,$(CHECK_LEVELS),$(eval .PHONY: check-reset-$(level) check-slvt-$(level) check-clocks-$(level)))

# Four-state reset check, on the RTL or with CHECK_SOURCE=netlist on the synthesized netlists
CHECK_SOURCE ?= rtl
define reset_rule
check-reset-$(1):
	@mkdir -p $(CHECK_DIR)/reset/$(1)/$(CHECK_SOURCE)
	@python3 -B scripts/reset_check.py prepare --level $(1) --out $(CHECK_DIR)/reset/$(1)/$(CHECK_SOURCE) \
	  $(if $(filter netlist,$(CHECK_SOURCE)),--netlist $(call level_netlists,$(1)))
	$$(call four_state_sim,$(CHECK_DIR)/reset/$(1)/$(CHECK_SOURCE),reset_check_tb,\
	  $(if $(filter netlist,$(CHECK_SOURCE)),$(NETLIST_SIM_OPTIONS)),reset_check: )
	@python3 -B scripts/reset_check.py judge $(CHECK_DIR)/reset/$(1)/$(CHECK_SOURCE)/sim.log \
	  --errors $(CHECK_DIR)/reset/$(1)/$(CHECK_SOURCE)/errors.txt --label "$(1) $(CHECK_SOURCE)"
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call reset_rule,$(level))))

# SLVT share of the synthesized netlist, or of a layout given as CHECK_SLVT_DESIGN
define slvt_rule
check-slvt-$(1):
	@python3 -B scripts/slvt_share.py $$(or $$(CHECK_SLVT_DESIGN),$(call check_netlist,$(1)))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call slvt_rule,$(level))))

# Kit views, as the build names them
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_cell_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*))))
CHECK_SRAM_NAMES = fakeram7_64x256 fakeram7_256x32 fakeram7_64x28 fakeram7_2048x39
CHECK_SRAM_LIBS = $(foreach name,$(CHECK_SRAM_NAMES),$(CHECK_LIB_DIR)/$(name).lib)
CHECK_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,$(CHECK_SRAM_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
CHECK_VIEWS = $(FLOW_DIR)/$(PARTITION)/views
SIGNOFF_HOME ?= $(realpath $(dir $(realpath $(shell command -v signoff)))..)
export SIGNOFF_HOME

# Clock arrivals and crossing skew, from the latest layout of each level (CLOCK_STAGE: 3_place, 4_cts, ...)
CLOCK_STAGE ?= 3_place
CLOCK_DIR = $(CHECK_DIR)/clocks
clock_ports_$(PARTITION) = req_* rsp_* spr_* cfg_* sts_* dfi_* div_sync
clock_ports_$(TOP) = ck_half_phase
clock_lefs_$(TOP) = $(CHECK_VIEWS)/$(PARTITION).lef
clock_libs_$(TOP) = $(CHECK_VIEWS)/$(PARTITION)_ss.lib

define clock_table
	@mkdir -p $(CLOCK_DIR)
	@echo "clock_report: $(1) from $(CLOCK_STAGE).def"
	@CLOCK_LEVEL=$(1) CLOCK_TABLE=$(CLOCK_DIR)/$(1).tsv CLOCK_DEF=$(call check_results,$(1))/$(CLOCK_STAGE).def \
	  CLOCK_SPEF=$(call check_results,$(1))/$(CLOCK_STAGE).spef \
	  CLOCK_LEFS='$(CHECK_LEFS) $(clock_lefs_$(1))' \
	  CLOCK_LIBS='$(call check_cell_libs,SS) $(CHECK_SRAM_LIBS) $(clock_libs_$(1))' \
	  CLOCK_SDC=constraints/$(1).func.sdc CLOCK_PORTS='$(clock_ports_$(1))' CLOCK_PARTITION=$(PARTITION) \
	  openroad -no_init -exit scripts/clock_report.tcl > $(CLOCK_DIR)/$(1).log 2>&1 \
	  || (tail -20 $(CLOCK_DIR)/$(1).log; false)
	@grep "^clock_report" $(CLOCK_DIR)/$(1).log
endef

check-clocks-$(PARTITION):
	$(call clock_table,$(PARTITION))
	@python3 -B scripts/clock_report.py --partition $(CLOCK_DIR)/$(PARTITION).tsv

check-clocks-$(TOP):
	$(call clock_table,$(PARTITION))
	$(call clock_table,$(TOP))
	@python3 -B scripts/clock_report.py --partition $(CLOCK_DIR)/$(PARTITION).tsv --top $(CLOCK_DIR)/$(TOP).tsv \
	  --crossings $(CLOCK_DIR)/crossings.txt

# Flat timing from the final netlists and parasitics, both modes, slow and fast
# The partition alone is timed from its own netlist. The top takes every partition copy with the partition's parasitics.
FLAT_DIR = $(CHECK_DIR)/flat
FLAT_STAGE ?= 6_final
flat_netlists = $(call check_results,$(1))/$(FLAT_STAGE).v $(if $(filter $(TOP),$(1)),$(call check_results,$(PARTITION))/$(FLAT_STAGE).v)
define flat_session
	@mkdir -p $(FLAT_DIR)/$(1)
	@echo "flat_timing: $(1) $(2) $(3) from $(call flat_netlists,$(1)) with $(FLAT_STAGE).spef"
	@FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_TOP=$(1) FLAT_PARTITION=$(PARTITION) \
	  FLAT_NETLISTS='$(call flat_netlists,$(1))' FLAT_SDC=constraints/$(1).$(2).sdc \
	  FLAT_LIBS='$(call check_cell_libs,$(4)) $(CHECK_SRAM_LIBS)' \
	  FLAT_PARTITION_SPEF=$(call check_results,$(PARTITION))/$(FLAT_STAGE).spef \
	  FLAT_TOP_SPEF=$(call check_results,$(TOP))/$(FLAT_STAGE).spef \
	  $(TIMING_EXE) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)/$(2)_$(3).log 2>&1 || (tail -20 $(FLAT_DIR)/$(1)/$(2)_$(3).log; false)
	@grep "^flat_timing: RESULT\|^flat_timing: DONE\|^flat_timing: FAIL" $(FLAT_DIR)/$(1)/$(2)_$(3).log
endef

define flat_rule
.PHONY: check-flat-$(1)
check-flat-$(1):
	@$$(foreach netlist,$$(call flat_netlists,$(1)),test -f $$(netlist) || { echo "flat_timing: FAIL no netlist $$(netlist)"; exit 1; };)
	$$(call flat_session,$(1),func,ss,SS)
	$$(call flat_session,$(1),func,ff,FF)
	$$(call flat_session,$(1),shift,ss,SS)
	$$(call flat_session,$(1),shift,ff,FF)
	@python3 -B scripts/flat_timing.py $$(foreach mode,func shift,$$(foreach corner,ss ff,$(FLAT_DIR)/$(1)/$$(mode)_$$(corner).log))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call flat_rule,$(level))))
check-flat: check-flat-$(TOP)

# Scan shift through every chain, on the netlists written after stitching
SCAN_DIR = $(CHECK_DIR)/scan
SCAN_STAGE ?= 3_place
scan_chains = $(FLOW_DIR)/$(1)/scan_chains.json
scan_netlist = $(call check_results,$(1))/$(SCAN_STAGE).v
scan_count_$(PARTITION) = 8
scan_count_$(TOP) = 40
scan_extra_$(TOP) = --partition-chains $(call scan_chains,$(PARTITION))

define scan_rule
.PHONY: check-scan-$(1)
check-scan-$(1):
	@mkdir -p $(SCAN_DIR)/$(1)
	@python3 -B scripts/scan_shift.py prepare --level $(or $(5),$(1)) --chains $(2) --netlist $(3) --out $(SCAN_DIR)/$(1) $(4)
	$$(call four_state_sim,$(SCAN_DIR)/$(1),scan_shift_tb,$(NETLIST_SIM_OPTIONS),scan_shift: )
	@python3 -B scripts/scan_shift.py judge $(SCAN_DIR)/$(1)/sim.log --label $(1)
endef
$(eval $(call scan_rule,$(PARTITION),$(call scan_chains,$(PARTITION)),$(call scan_netlist,$(PARTITION)),\
  --expect $(scan_count_$(PARTITION))))
$(eval $(call scan_rule,$(TOP),$(call scan_chains,$(TOP)),$(call scan_netlist,$(TOP)) $(call scan_netlist,$(PARTITION)),\
  --expect $(scan_count_$(TOP)) $(scan_extra_$(TOP))))
check-scan: check-scan-$(PARTITION) check-scan-$(TOP)

# The check on a tiny netlist with one broken chain, which must fail
$(eval $(call scan_rule,case,tests/cases/scan_tiny.json,tests/cases/scan_tiny.v,,scan_tiny))

# The check on a tiny top whose description swaps its partition's two chains, which must fail
# Both chains keep their lengths and polarities, so only the partition pins that the check watches can tell.
$(eval $(call scan_rule,case-nested,tests/cases/scan_nested.json,tests/cases/scan_nested.v,\
  --partition-chains tests/cases/scan_nested_part.json,scan_nested))

# Idle ratio: the bench's idle and workload runs on the final netlists, with the toggles of every net counted
# over each run's own window, and standard-cell power from the final layouts and their parasitics
# For the partition the top runs from its RTL around the partition's final netlist. The top's check takes
# both final netlists, and its power is the top's cells and the four partition copies together.
IDLE_STAGE ?= 6_final
IDLE_CORNER ?= SS
IDLE_SCOPE = idle_ratio/u_bench/dut
IDLE_MEMORY_KB ?= 16000000
BENCH_FILES = tb/dmc_tb_pkg.sv tb/axil_master.sv tb/ddr5_device.sv tb/host_lane.sv tb/okehampton_dmc_tb.sv
IDLE_FROM ?= layout
idle_netlist = $(if $(filter synth,$(IDLE_FROM)),$(call check_netlist,$(1)),$(call check_results,$(1))/$(IDLE_STAGE).v)
idle_spef = $(or $(IDLE_SPEF_$(1)),$(call check_results,$(1))/$(IDLE_STAGE).spef)
idle_design_$(PARTITION) = $(filter-out rtl/$(PARTITION).sv,$(SHARED_RTL) $(PARTITION_RTL) $(TOP_RTL)) \
  $(call idle_netlist,$(PARTITION))
idle_design_$(TOP) = $(call idle_netlist,$(TOP)) $(call idle_netlist,$(PARTITION))
idle_watched_$(PARTITION) = $(PARTITION)
idle_watched_$(TOP) = $(TOP) $(PARTITION)
idle_scopes_$(PARTITION) = $(foreach copy,0 1 2 3,$(IDLE_SCOPE)/u_sub$(copy))
idle_scopes_$(TOP) = $(IDLE_SCOPE)
idle_clock_ports_$(PARTITION) = ck_core
idle_clock_ports_$(TOP) = ck_core ck_scan
idle_parts = $(foreach scope,$(idle_scopes_$(PARTITION)),$(scope)=$(call idle_netlist,$(PARTITION))) \
  $(if $(filter $(TOP),$(1)),$(IDLE_SCOPE)=$(call idle_netlist,$(TOP)))

# Run once for the window that the run prints, then again with the toggle counters bound into the netlists
# The counters' build takes several gigabytes, so the simulator's memory is capped to spare the layout runs.
define idle_activity
	@echo "idle_ratio: test=$(2) on $(call idle_design_$(1))" | sed 's/ rtl\/[^ ]*//g'
	@mkdir -p $(IDLE_DIR)/$(2) && cd $(IDLE_DIR)/$(2) && $(BENCH_NETLIST_SIM) -f ../files.f +test=$(2) \
	  +period_ns=0.952381 > run.log 2>&1 || true
	@grep "^FIGURE\|BENCH\|refresh-free" $(IDLE_DIR)/$(2)/run.log || true
	@window="$$(python3 -B scripts/idle_ratio.py window $(IDLE_DIR)/$(2)/run.log)" || { echo "$$window"; exit 1; }; \
	  set -e; set -- $$window; echo "idle_ratio: test=$(2) counted from $$1 to $$2 ns"; echo "$$1 $$2" > $(IDLE_DIR)/$(2)/window; \
	  cd $(IDLE_DIR)/$(2) && rm -f toggles.*.txt && (ulimit -v $(IDLE_MEMORY_KB); $(BENCH_NETLIST_SIM) -f ../files_watch.f \
	    +test=$(2) +period_ns=0.952381 +activity_from_ns=$$1 +activity_to_ns=$$2) > activity.log 2>&1 || true; \
	  grep "^idle_ratio" activity.log || { tail -5 activity.log; exit 1; }
	@set -e; set -- $$(cat $(IDLE_DIR)/$(2)/window); \
	  for part in $(call idle_parts,$(1)); do \
	    scope=$${part%%=*}; netlist=$${part#*=}; \
	    python3 -B scripts/idle_ratio.py saif --netlist $$netlist --scope $$scope \
	      --toggles $(IDLE_DIR)/$(2)/toggles.$$(echo $$scope | tr / .).u_idle_toggles.u_count.txt \
	      --out $(IDLE_DIR)/$(2)/$${scope##*/}.saif --expect-ps $$(( ($$2 - $$1) * 1000 )); \
	  done
endef

define idle_power
	@echo "idle_ratio: power of $(2) at $(IDLE_CORNER) from $(if $(filter synth,$(IDLE_FROM)),$(call idle_netlist,$(2)) alone,$(IDLE_STAGE).def and $(call idle_spef,$(2)))"
	@mkdir -p $(IDLE_DIR)/tables
	@POWER_LEVEL=$(2) POWER_DEF=$(if $(filter synth,$(IDLE_FROM)),,$(call check_results,$(2))/$(IDLE_STAGE).def) \
	  POWER_NETLIST=$(call idle_netlist,$(2)) POWER_SDC=constraints/$(2).func.sdc \
	  POWER_SPEF=$(call idle_spef,$(2)) POWER_LEFS='$(CHECK_LEFS) $(clock_lefs_$(2))' \
	  POWER_LIBS='$(call check_cell_libs,$(IDLE_CORNER)) $(CHECK_SRAM_LIBS) $(clock_libs_$(2))' \
	  POWER_RUNS='idle=$(IDLE_DIR)/idle/%SCOPE%.saif workload=$(IDLE_DIR)/workload/%SCOPE%.saif' \
	  POWER_SCOPES='$(3)' POWER_TABLES=$(IDLE_DIR)/tables \
	  $(POWER_EXE) scripts/idle_ratio.tcl > $(IDLE_DIR)/power_$(2).log 2>&1 \
	  || (tail -20 $(IDLE_DIR)/power_$(2).log; false)
	@grep "^idle_ratio: POWER\|^idle_ratio: FAIL\|^idle_ratio: DONE" $(IDLE_DIR)/power_$(2).log
endef

define idle_rule
.PHONY: check-idle-$(1)
check-idle-$(1): IDLE_DIR = $(CHECK_DIR)/idle/$(1)
check-idle-$(1):
	@mkdir -p $$(IDLE_DIR)
	@python3 -B scripts/idle_ratio.py models --out $$(IDLE_DIR) --netlist $(idle_design_$(1)) --bench $(BENCH_FILES)
	@cp $$(IDLE_DIR)/files.f $$(IDLE_DIR)/files_watch.f
	@$$(foreach level,$(idle_watched_$(1)),python3 -B scripts/idle_ratio.py watch --netlist $$(call idle_netlist,$$(level)) \
	  --out $$(abspath $$(IDLE_DIR))/watch_$$(level).sv && echo $$(abspath $$(IDLE_DIR))/watch_$$(level).sv >> $$(IDLE_DIR)/files_watch.f;)
	$$(call idle_activity,$(1),idle)
	$$(call idle_activity,$(1),workload)
	$$(if $$(filter $(TOP),$(1)),$$(call idle_power,$(1),$(TOP),$(IDLE_SCOPE)))
	$$(call idle_power,$(1),$(PARTITION),$(idle_scopes_$(PARTITION)))
	@python3 -B scripts/idle_ratio.py breakdown --tables $$(IDLE_DIR)/tables $$(foreach part,$$(call idle_parts,$(1)),--part $$(part)) \
	  $$(foreach port,$(idle_clock_ports_$(1)),--clock-port $$(port)) | tee $$(IDLE_DIR)/breakdown.txt
	@python3 -B scripts/idle_ratio.py judge $$(if $$(filter $(TOP),$(1)),$$(IDLE_DIR)/power_$(TOP).log) \
	  $$(IDLE_DIR)/power_$(PARTITION).log
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call idle_rule,$(level))))
check-idle: check-idle-$(TOP)

# The reset check on a tiny design whose output no reset reaches, which must fail
.PHONY: check-reset-case
check-reset-case:
	@mkdir -p $(CHECK_DIR)/reset/case
	@python3 -B scripts/reset_check.py prepare --level reset_unknown --netlist tests/cases/reset_unknown.v \
	  --out $(CHECK_DIR)/reset/case --check-cycles 200
	$(call four_state_sim,$(CHECK_DIR)/reset/case,reset_check_tb,$(NETLIST_SIM_OPTIONS),reset_check: )
	@python3 -B scripts/reset_check.py judge $(CHECK_DIR)/reset/case/sim.log --errors $(CHECK_DIR)/reset/case/errors.txt \
	  --label "reset_unknown case"

# The clock report on an arrival table whose skew is 105 ps, which must fail
.PHONY: check-clocks-case
check-clocks-case:
	@python3 -B scripts/clock_report.py --partition tests/cases/clock_skewed.tsv

# The SLVT share of a netlist with half its cells SLVT, which must fail
.PHONY: check-slvt-case
check-slvt-case:
	@python3 -B scripts/slvt_share.py tests/cases/slvt_heavy.v

# The idle verdict on a power log whose idle run draws 40% of the workload's, which must fail
.PHONY: check-idle-case
check-idle-case:
	@python3 -B scripts/idle_ratio.py judge tests/cases/idle_power_high.txt

# The top's boundary paths on the partition's views, as sign-off times them, against flat timing of both levels
# Each copy's groups of pins are compared in both modes, slow and fast, and must agree within 10 ps.
BOUNDARY_DIR = $(CHECK_DIR)/boundary
BOUNDARY_LIMIT_PS = 10
define boundary_session
	@mkdir -p $(BOUNDARY_DIR)
	@BOUNDARY_MODE=$(1) BOUNDARY_CORNER=$(2) BOUNDARY_SOURCE=$(3) BOUNDARY_TOP=$(TOP) BOUNDARY_PARTITION=$(PARTITION) \
	  BOUNDARY_LIBS='$(call check_cell_libs,$(4)) $(CHECK_SRAM_LIBS) $(if $(filter views,$(3)),$(CHECK_VIEWS)/$(PARTITION)_$(2).lib)' \
	  BOUNDARY_NETLISTS='$(call check_results,$(TOP))/6_final.v $(if $(filter flat,$(3)),$(call check_results,$(PARTITION))/6_final.v)' \
	  BOUNDARY_TOP_SPEF=$(call check_results,$(TOP))/6_final.spef \
	  BOUNDARY_PARTITION_SPEF=$(call check_results,$(PARTITION))/6_final.spef BOUNDARY_SDC=constraints/$(TOP).$(1).sdc \
	  $(TIMING_EXE) scripts/boundary_timing.tcl > $(BOUNDARY_DIR)/$(3)_$(1)_$(2).log 2>&1 \
	  || (tail -20 $(BOUNDARY_DIR)/$(3)_$(1)_$(2).log; false)
	@grep "^boundary_timing: DONE\|^boundary_timing: FAIL" $(BOUNDARY_DIR)/$(3)_$(1)_$(2).log
endef

.PHONY: check-boundary
check-boundary:
	$(call boundary_session,func,ss,flat,SS)
	$(call boundary_session,func,ss,views,SS)
	$(call boundary_session,func,ff,flat,FF)
	$(call boundary_session,func,ff,views,FF)
	$(call boundary_session,shift,ss,flat,SS)
	$(call boundary_session,shift,ss,views,SS)
	$(call boundary_session,shift,ff,flat,FF)
	$(call boundary_session,shift,ff,views,FF)
	@python3 -B scripts/boundary_timing.py --limit $(BOUNDARY_LIMIT_PS) $(foreach mode,func shift,$(foreach corner,ss ff,\
	  $(BOUNDARY_DIR)/flat_$(mode)_$(corner).log $(BOUNDARY_DIR)/views_$(mode)_$(corner).log))

# The functional copy of a netlist whose lockup latch also drives an output, which must fail
.PHONY: check-lockup-case
check-lockup-case:
	@mkdir -p $(CHECK_DIR)/lockup
	@python3 -B scripts/functional_netlist.py tests/cases/lockup_misused.v --module lockup_misused --port scan_out \
	  --chains tests/cases/lockup_misused.json -o $(CHECK_DIR)/lockup/lockup_misused.v

# Equivalence proofs of surviving mutants
.PHONY: check-mutant-proofs
check-mutant-proofs:
	@python3 -B scripts/mutant_proofs.py --keep $(CHECK_DIR)/mutant_proofs

# The mutant proof of an arbiter that gives one lane in place of two, which must fail
.PHONY: check-mutant-proofs-case
check-mutant-proofs-case:
	@python3 -B scripts/mutant_proofs.py --case tests/cases/mutant_proof_unequal.json --keep $(CHECK_DIR)/mutant_proofs/case

# The activity of a tiny netlist whose counts cover half the window, which must fail
.PHONY: check-idle-activity-case
check-idle-activity-case:
	@mkdir -p $(CHECK_DIR)/idle/case
	@python3 -B scripts/idle_ratio.py saif --netlist tests/cases/slvt_heavy.v --toggles tests/cases/idle_toggles_short.txt \
	  --scope idle_ratio/u_bench/dut --out $(CHECK_DIR)/idle/case/short.saif --expect-ps 952381
