# Sign-off of every level

# The top's last flow target, once it has one
TOP_FINAL_TARGET ?= final-zeolite_imem
SIGNOFF_OUT := $(BUILD)/signoff_all
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/summary.txt
SIGNOFF_LEVELS := $(PARTITIONS) zeolite_imem
final_odb = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_final.odb

# Run one step, keep its log and add its verdict to the summary. A failed
# step does not stop the run, so that the summary is complete.
define signoff_step
	@echo "== $(1)"
	@if $(2) > $(SIGNOFF_OUT)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
	  printf '%-4s  %-24s %s\n' $$result $(1) "$$(grep -v '^\s*$$' $(SIGNOFF_OUT)/$(1).log | tail -1)" \
	  | tee -a $(SIGNOFF_SUMMARY)

endef

.PHONY: signoff signoff-build signoff-checks
signoff: signoff-build
	$(MAKE) signoff-checks

# Every level to GDS, the partitions first, since the top reads their views
signoff-build:
	$(MAKE) final-imem_slice final-imem_adu
	$(MAKE) $(TOP_FINAL_TARGET)

signoff-checks:
	@rm -rf $(SIGNOFF_OUT)
	@mkdir -p $(SIGNOFF_OUT)
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_step,signoff_$(level),\
	  signoff run signoff/$(level).toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/signoff/$(level)))
	$(call signoff_step,flat_timing,scripts/flat_timing.sh)
	$(foreach level,$(PARTITIONS),$(call signoff_step,utilization_$(level),\
	  scripts/odb_check.sh utilization $(call final_odb,$(level))))
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_step,slvt_share_$(level),\
	  scripts/odb_check.sh slvt_share $(call final_odb,$(level))))
	$(call signoff_step,channels,scripts/odb_check.sh channels $(call final_odb,zeolite_imem))
	$(call signoff_step,m6_tracks,scripts/odb_check.sh m6_tracks \
	  $(BUILD)/zeolite_imem/orfs/results/asap7/zeolite_imem/base/5_1_grt.odb)
	$(call signoff_step,bench_latency,scripts/bench_latency.sh)
	$(call signoff_step,macro_power,scripts/macro_power.sh --signoff $(SIGNOFF_OUT)/signoff/imem_slice)
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_step,gate_xcheck_$(level),scripts/gate_xcheck.sh $(level)))
	$(foreach level,$(PARTITIONS),$(call signoff_step,scan_shift_$(level),\
	  scripts/scan_shift_sim.sh $(level) $(call final_odb,$(level))))
	@echo "summary in $(SIGNOFF_SUMMARY)"
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)
