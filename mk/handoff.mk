# Hand-off views of both levels, gathered in one folder
#
#   make handoff    GDS, LEF, Liberty of each corner, scan-inserted netlist,
#                   SPEF of each corner, the constraints of each mode (they
#                   source each other from constraints/), the same for each
#                   mode and corner with the budgets' reference register
#                   named (LEVEL_MODE_CORNER.sdc), and the UPF

HANDOFF := $(BUILD)/handoff

handoff: $(addsuffix -views,$(LEVELS)) $(addsuffix -spef,$(LEVELS)) $(addsuffix -mode-sdc,$(LEVELS))
	@rm -rf $(HANDOFF)
	@for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final/$$level.gds $(BUILD)/$$level/final/$$level.lef $(HANDOFF)/$$level/; \
	  cp $(BUILD)/$$level/final/$${level}_*.lib $(BUILD)/$$level/final/$${level}_*.spef $(HANDOFF)/$$level/; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/final/$$level.sdc $(HANDOFF)/$$level/$${level}_flow.sdc; \
	  cp $(foreach corner,slow typ fast,$(BUILD)/$$level/final/$${level}_*_$(corner).sdc) $(HANDOFF)/$$level/; \
	done
	@mkdir -p $(HANDOFF)/constraints && cp constraints/*.sdc $(HANDOFF)/constraints/
	@cp upf/qsic.upf $(HANDOFF)/qsic/
	@ls -R $(HANDOFF)

.PHONY: handoff
