# Hand-off views of both levels, gathered in one folder
#
#   make handoff    GDS, LEF, Liberty of each corner, scan-inserted netlist,
#                   SPEF of each corner, the constraints of each mode (they
#                   source each other from constraints/), and the UPF

HANDOFF := $(BUILD)/handoff

handoff: $(addsuffix -views,$(LEVELS)) $(addsuffix -spef,$(LEVELS))
	@rm -rf $(HANDOFF)
	@for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final/$$level.gds $(BUILD)/$$level/final/$$level.lef $(HANDOFF)/$$level/; \
	  cp $(BUILD)/$$level/final/$${level}_*.lib $(BUILD)/$$level/final/$${level}_*.spef $(HANDOFF)/$$level/; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/final/$$level.sdc $(HANDOFF)/$$level/$${level}_flow.sdc; \
	done
	@mkdir -p $(HANDOFF)/constraints && cp constraints/*.sdc $(HANDOFF)/constraints/
	@cp upf/qsic.upf $(HANDOFF)/qsic/
	@ls -R $(HANDOFF)

.PHONY: handoff
