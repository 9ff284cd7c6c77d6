# Equivalence of each level with eqcheck

EQUIV_THREADS ?= 3
EQUIV_REFERENCE_BUDGET_S ?= 300
EQUIV_PAIR_BUDGET_S ?= 120
EQUIV_DIR = $(CHECK_DIR)/equivalence
equiv_clocks_$(PARTITION) = ck_core
equiv_clocks_$(TOP) = ck_core ck_scan
equiv_boxes_$(TOP) = $(PARTITION)
equiv_rtl_$(PARTITION) = $(SHARED_RTL) $(PARTITION_RTL)
equiv_rtl_$(TOP) = $(SHARED_RTL) $(TOP_RTL) $(PARTITION_RTL)

# Libraries of the jobs between netlists
# At the top the partition's timing view has no function, so each copy is compared at its pins.
equiv_libs_$(PARTITION) = $(SLOW_CELL_LIBS) $(SRAM_LIBS)
equiv_libs_$(TOP) = $(SLOW_CELL_LIBS) $(SRAM_LIBS) $(abspath $(PARTITION_VIEWS)/$(PARTITION)_ss.lib)
equiv_views_$(TOP) = $(PARTITION_VIEWS)/$(PARTITION)_ss.lib

# $(call equiv_input,LEVEL,NETLIST,STAGE,COPY): the functional copy of a netlist
equiv_input = python3 -B scripts/functional_netlist.py $(2) --module $(1) --port scan_out \
  $(if $(filter $(3),$(EQUIVALENCE_CHAINED)),--chains $(FLOW_DIR)/$(1)/scan_chains.json) -o $(4)

# $(call equiv_job,LEVEL,NAME,DIR,TEMPLATE,BUDGET,LIBS)
equiv_job = EQUIV_TOP=$(1) EQUIV_LIBS='$(6)' EQUIV_CLOCKS='$(equiv_clocks_$(1))' EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_BUDGET_S=$(5) bash tools/equivalence_job.sh '$(2)' $(3) $(4)

# $(call equiv_pair,LEVEL,NAME,DIR,GOLDEN,GOLDEN_STAGE,CANDIDATE,CANDIDATE_STAGE): two netlists, register by register
define equiv_pair

	@rm -rf $(3) && mkdir -p $(3)/in
	@$(call equiv_input,$(1),$(4),$(5),$(3)/in/gold.v)
	@$(call equiv_input,$(1),$(6),$(7),$(3)/in/net.v)
	-@$(call equiv_job,$(1),$(2),$(3),tools/equivalence_paired.yaml,$(EQUIV_PAIR_BUDGET_S),$(equiv_libs_$(1)))
endef

# $(call equiv_reference,LEVEL,DIR): the RTL against the synthesized netlist, guided by the synthesis stages
# Every stage goes in with the ladder of register fates. With only the three that hints.lec names, the top with
# its register stages had no answer in 1,500 s, and with all of them it was proved in 41 s.
define equiv_reference
	@rm -rf $(2) && mkdir -p $(2)/in/stages
	@echo "equivalence: $(1), reference of the RTL"
	@gatesyn ref --top $(1) $(foreach lib,$(SLOW_CELL_LIBS) $(SRAM_LIBS),--lib $(lib)) \
	  $(foreach box,$(equiv_boxes_$(1)),--blackbox $(box)) --remove-port scan_out --ignore-assertions \
	  --threads $(EQUIV_THREADS) --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(equiv_rtl_$(1)) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; echo "equivalence: FAIL no reference"; exit 1; }
	@awk '{print $$$$1}' $(2)/in/findings.txt | sort | uniq -c | awk '{printf "equivalence: reference findings %s %s\n", $$$$2, $$$$1}'
	@$(call equiv_input,$(1),$(call netlist,$(1)),synthesis,$(2)/in/net.v)
	@test -f $(FLOW_DIR)/$(1)/synth/stages/ladder.txt || { echo "equivalence: FAIL no synthesis stages"; exit 1; }
	@cp $(FLOW_DIR)/$(1)/synth/stages/* $(2)/in/stages/
	-@$(call equiv_job,$(1),RTL to synthesis,$(2),tools/equivalence.yaml,$(EQUIV_REFERENCE_BUDGET_S),$(SLOW_CELL_LIBS) $(SRAM_LIBS))
endef

# RTL to the final netlist in three jobs: the RTL to synthesis, synthesis to the scan swap, and the swap to the final netlist
# The swap keeps every register by name and gives each scan flop an SI pin, so the later jobs pair registers.
define equivalence_rule
.PHONY: check-equivalence-$(1)
check-equivalence-$(1): $(call netlist,$(1)) $(call stage_netlist,$(1),2_floorplan) $(call stage_netlist,$(1),6_final) \
    $(equiv_views_$(1))
	@mkdir -p $(EQUIV_DIR)/$(1)
	$(call equiv_reference,$(1),$(EQUIV_DIR)/$(1)/rtl)
	$(call equiv_pair,$(1),synthesis to scan swap,$(EQUIV_DIR)/$(1)/swap,$(call netlist,$(1)),synthesis,\
	  $(call stage_netlist,$(1),2_floorplan),2_floorplan)
	$(call equiv_pair,$(1),scan swap to final,$(EQUIV_DIR)/$(1)/final,$(call stage_netlist,$(1),2_floorplan),2_floorplan,\
	  $(call stage_netlist,$(1),6_final),6_final)
	@bash tools/equivalence_job.sh --table $(EQUIV_DIR)/$(1)/final_proof.tsv $(foreach job,rtl swap final,$(EQUIV_DIR)/$(1)/$(job))

# Each stage against the one before
.PHONY: check-equivalence-stages-$(1)
check-equivalence-stages-$(1): $(call netlist,$(1)) $(foreach stage,$(EQUIVALENCE_STAGES),$(call stage_netlist,$(1),$(stage))) \
    $(equiv_views_$(1))
	@mkdir -p $(EQUIV_DIR)/$(1)/stages
	$(foreach pair,$(join $(addsuffix :,synthesis $(filter-out $(lastword $(EQUIVALENCE_STAGES)),$(EQUIVALENCE_STAGES))),$(EQUIVALENCE_STAGES)),\
	  $(call equiv_pair,$(1),$(subst :, to ,$(pair)),$(EQUIV_DIR)/$(1)/stages/$(lastword $(subst :, ,$(pair))),\
	  $(if $(filter synthesis:%,$(pair)),$(call netlist,$(1)),$(call stage_netlist,$(1),$(firstword $(subst :, ,$(pair))))),\
	  $(firstword $(subst :, ,$(pair))),$(call stage_netlist,$(1),$(lastword $(subst :, ,$(pair)))),$(lastword $(subst :, ,$(pair))))
	)
	@bash tools/equivalence_job.sh --table $(EQUIV_DIR)/$(1)/stages.tsv \
	  $(foreach stage,$(EQUIVALENCE_STAGES),$(EQUIV_DIR)/$(1)/stages/$(stage))
endef

$(foreach level,$(PARTITION) $(TOP),$(eval $(call equivalence_rule,$(level))))

# The job from the scan swap to the partition's final netlist with its first AND2 made an OR2, which must fail
EQUIV_CASE_DIR = $(EQUIV_DIR)/case
.PHONY: check-equivalence-case
check-equivalence-case: $(call stage_netlist,$(PARTITION),2_floorplan) $(call stage_netlist,$(PARTITION),6_final)
	@mkdir -p $(EQUIV_CASE_DIR)
	@awk '!done && $$1 == "AND2x2_ASAP7_75t_R" { $$1 = " OR2x2_ASAP7_75t_R"; done = 1; \
	  print "equivalence: case, " $$2 " made an OR2x2" > "/dev/stderr" } { print }' \
	  $(call stage_netlist,$(PARTITION),6_final) > $(EQUIV_CASE_DIR)/6_final_changed.v
	$(call equiv_pair,$(PARTITION),scan swap to changed final,$(EQUIV_CASE_DIR)/job,\
	  $(call stage_netlist,$(PARTITION),2_floorplan),2_floorplan,$(EQUIV_CASE_DIR)/6_final_changed.v,6_final)
	@bash tools/equivalence_job.sh --table $(EQUIV_CASE_DIR)/case.tsv $(EQUIV_CASE_DIR)/job
