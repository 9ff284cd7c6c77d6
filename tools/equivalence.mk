# Equivalence of each level's last layout netlist with its RTL

EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1500
EQUIV_STAGES = 6_final 5_route 4_cts 3_place
equiv_clocks_$(PARTITION) = ck_core
equiv_clocks_$(TOP) = ck_core ck_scan
equiv_boxes_$(TOP) = $(PARTITION)
equiv_rtl_$(PARTITION) = $(SHARED_RTL) $(PARTITION_RTL)
equiv_rtl_$(TOP) = $(SHARED_RTL) $(TOP_RTL) $(PARTITION_RTL)

# The last stage netlist of a level, or the level's EQUIV_NETLIST_LEVEL
equiv_netlist = $(or $(EQUIV_NETLIST_$(1)),$(firstword $(wildcard $(foreach stage,$(EQUIV_STAGES),$(call results,$(1))/$(stage).v))))

define equivalence_rule
.PHONY: check-equivalence-$(1)
check-equivalence-$(1):
	@test -n "$$(call equiv_netlist,$(1))" || { echo "equivalence: FAIL $(1) has no layout netlist in $(call results,$(1))"; exit 1; }
	@test -d $(FLOW_DIR)/$(1)/synth/stages || { echo "equivalence: FAIL no synthesis stages in $(FLOW_DIR)/$(1)/synth"; exit 1; }
	@rm -rf $(CHECK_DIR)/equivalence/$(1) && mkdir -p $(CHECK_DIR)/equivalence/$(1)/in/stages
	@echo "equivalence: $(1), RTL against $$(call equiv_netlist,$(1))"

# Write the reference without the scan outputs, which the RTL ties off
	@gatesyn ref --top $(1) $(foreach lib,$(SLOW_CELL_LIBS) $(SRAM_LIBS),--lib $(lib)) \
	  $(foreach box,$(equiv_boxes_$(1)),--blackbox $(box)) --remove-port scan_out --ignore-assertions \
	  --threads $(EQUIV_THREADS) --findings $(CHECK_DIR)/equivalence/$(1)/in/findings.txt \
	  -o $(CHECK_DIR)/equivalence/$(1)/in/ref.v $(equiv_rtl_$(1)) > $(CHECK_DIR)/equivalence/$(1)/ref.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/equivalence/$(1)/ref.log; echo "equivalence: FAIL no reference"; exit 1; }
	@awk '{print $$$$1}' $(CHECK_DIR)/equivalence/$(1)/in/findings.txt | sort | uniq -c | \
	  awk '{printf "equivalence: reference findings %s %s\n", $$$$2, $$$$1}'

	@python3 -B scripts/strip_ports.py $$(call equiv_netlist,$(1)) --module $(1) --port scan_out \
	  -o $(CHECK_DIR)/equivalence/$(1)/in/net.v
	@cp $(FLOW_DIR)/$(1)/synth/stages/hints.lec $(CHECK_DIR)/equivalence/$(1)/in/stages/
	@for file in $$$$(awk '$$$$1 == "middle" {print $$$$3}' $(FLOW_DIR)/$(1)/synth/stages/hints.lec); do \
	  cp $(FLOW_DIR)/$(1)/synth/stages/$$$$file $(CHECK_DIR)/equivalence/$(1)/in/stages/; done

	@sed -e 's/@TOP@/$(1)/' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_CELL_LIBS) $(SRAM_LIBS),'$(lib)'))|" \
	  -e "s/@CLOCKS@/$(subst $(space),$(comma) ,$(foreach clock,$(equiv_clocks_$(1)),'$(clock)'))/" \
	  -e 's/@CONTROL_RULE@/$(if $(word 2,$(equiv_clocks_$(1))),control_rule: off)/' \
	  -e 's/@THREADS@/$(EQUIV_THREADS)/' -e 's/@BUDGET@/$(EQUIV_BUDGET_S)/' \
	  tools/equivalence.yaml > $(CHECK_DIR)/equivalence/$(1)/job.yaml

# Run in the real folder, because the checker refuses a path through a link
	@cd $$$$(realpath $(CHECK_DIR)/equivalence/$(1)) && { eqcheck --config job.yaml 2>&1; echo "exit $$$$?"; } \
	  > run.log; status=$$$$(tail -1 run.log | cut -d' ' -f2); \
	  grep "Verdict\|pass line\|VERIFIED" run.log | sed 's/^.*\] //' | sed 's/^/equivalence: /'; \
	  if [ "$$$$status" = 0 ]; then echo "equivalence: PASS $(1), exit 0, in $$$$(pwd)"; \
	  else echo "equivalence: FAIL $(1), exit $$$$status (0 passes, 1 differs, 2 no answer), in $$$$(pwd)"; exit 1; fi
endef

comma := ,
space := $(empty) $(empty)
$(foreach level,$(PARTITION) $(TOP),$(eval $(call equivalence_rule,$(level))))
