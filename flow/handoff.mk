# Hand-off views

HANDOFF_REVISION := base
HANDOFF := $(BUILD)/handoff/$(HANDOFF_REVISION)
HANDOFF_MANIFEST := $(HANDOFF)/MANIFEST.txt
HANDOFF_LEVELS := $(PARTITIONS) zeolite_imem
HANDOFF_CORNERS := SS TT FF
handoff_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
handoff_abstract = $(BUILD)/zeolite_imem/abstract

# Copy one view into LEVEL/NAME and give it a manifest line. Arguments:
# level, name, source, "required" or "optional", and for a view written
# from a database, that database. A required view that is absent is
# MISSING. A view older than its database is STALE, because it then
# describes an earlier layout than the GDS beside it.
handoff_take = take() { \
  level=$$1 name=$$2 source=$$3 need=$$4 database=$$5; \
  if [ ! -f "$$source" ]; then \
    if [ $$need = required ]; then status=MISSING; else status=absent; fi; \
    printf '%-8s %-36s %-64s %s\n' $$status $$level/$$name - "$$source ($$need)" >> $(HANDOFF_MANIFEST); \
    echo "handoff: $$status $$level/$$name ($$source)"; \
    return 0; \
  fi; \
  mkdir -p $(HANDOFF)/$$level; \
  cp -L "$$source" $(HANDOFF)/$$level/$$name; \
  sum=$$(sha256sum $(HANDOFF)/$$level/$$name | cut -d' ' -f1); \
  status=ok note=""; \
  if [ -n "$$database" ] && [ -f "$$database" ] && [ "$$source" -ot "$$database" ]; then \
    status=STALE note=", older than $$database"; \
  fi; \
  printf '%-8s %-36s %-64s %s\n' $$status $$level/$$name $$sum "$$source$$note" >> $(HANDOFF_MANIFEST); \
  echo "handoff: $$status $$level/$$name"; \
}; take

# Views of one level: layout, netlist, parasitics and constraints
define handoff_level
	@$(handoff_take) $(1) $(1).gds $(call handoff_results,$(1))/6_final.gds required
	@$(handoff_take) $(1) $(1).v $(call handoff_results,$(1))/6_final.v required
	@$(handoff_take) $(1) $(1).spef $(call handoff_results,$(1))/6_final.spef required
	$(foreach corner,$(HANDOFF_CORNERS),
	@$(handoff_take) $(1) $(1)_$(corner).spef $(BUILD)/signoff/$(1)/parasitics/$(corner).spef optional \
	  $(call handoff_results,$(1))/6_final.odb)
	$(foreach mode,func scan_shift,
	@$(handoff_take) $(1) $(1).$(mode).sdc constraints/$(1).$(mode).sdc required)

endef

# Abstract views of a partition, written for the top
define handoff_abstract_views
	@$(handoff_take) $(1) $(1).lef $(handoff_abstract)/$(1).lef required \
	  $(call handoff_results,$(1))/6_final.odb
	$(foreach corner,slow typ fast,
	@$(handoff_take) $(1) $(1)_$(corner).lib $(handoff_abstract)/$(1)_$(corner).lib required \
	  $(call handoff_results,$(1))/6_final.odb)

endef

.PHONY: handoff
handoff:
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)

# Name the commit and whether the tree differs from it
	@{ echo "# hand-off views of the $(HANDOFF_REVISION) revision, from $(BUILD)"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  changed=$$(git --no-optional-locks status --porcelain | wc -l); \
	  if [ $$changed -eq 0 ]; then echo "tree clean"; \
	  else echo "tree dirty, $$changed paths changed or untracked:"; \
	    git --no-optional-locks status --porcelain | sed 's/^/#   /'; fi; \
	  printf '%-8s %-36s %-64s %s\n' "# status" view sha256 source; \
	} > $(HANDOFF_MANIFEST)

	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level))$(if $(filter $(level),$(PARTITIONS)),\
	  $(call handoff_abstract_views,$(level))))

# Write the pin order of the top
	@echo "handoff: pin order of $(call handoff_results,zeolite_imem)/6_final.odb"
	@if ODB=$(call handoff_results,zeolite_imem)/6_final.odb OUT=$(HANDOFF)/pin_order.txt \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit scripts/pin_order.tcl \
	    > $(HANDOFF)/pin_order.log 2>&1 && grep -q '^PIN_ORDER PASS' $(HANDOFF)/pin_order.log; then \
	  printf '%-8s %-36s %-64s %s\n' ok pin_order.txt $$(sha256sum $(HANDOFF)/pin_order.txt | cut -d' ' -f1) \
	    "scripts/pin_order.tcl on $(call handoff_results,zeolite_imem)/6_final.odb" >> $(HANDOFF_MANIFEST); \
	else \
	  printf '%-8s %-36s %-64s %s\n' FAILED pin_order.txt - \
	    "scripts/pin_order.tcl on $(call handoff_results,zeolite_imem)/6_final.odb, see pin_order.log" >> $(HANDOFF_MANIFEST); \
	fi
	@tail -1 $(HANDOFF)/pin_order.log

# Fail on any required view that is missing, stale or failed
	@problems=$$(grep -c -E '^(MISSING|STALE|FAILED) ' $(HANDOFF_MANIFEST)); \
	  echo "handoff: $(HANDOFF_MANIFEST), $$(grep -c '^ok ' $(HANDOFF_MANIFEST)) views ok, $$problems missing, stale or failed"; \
	  if [ $$problems -gt 0 ]; then grep -E '^(MISSING|STALE|FAILED) ' $(HANDOFF_MANIFEST); \
	    echo "HANDOFF FAIL"; exit 1; fi; \
	  echo "HANDOFF PASS"
