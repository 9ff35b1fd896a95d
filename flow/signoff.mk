# Sign-off of every level

# The top's last flow target, once it has one
TOP_FINAL_TARGET ?= final-zeolite_imem
SIGNOFF_OUT := $(BUILD)/signoff_all
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/summary.txt
SIGNOFF_LEVELS := $(PARTITIONS) zeolite_imem
final_odb = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_final.odb

# Run one step, keep its log and add its verdict to the summary. A failed
# step does not stop the run, so that the summary is complete. The summary
# skips make's own error lines, so that a step run through make shows why
# it failed.
define signoff_step
	@echo "== $(1)"
	@if $(2) > $(SIGNOFF_OUT)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
	  printf '%-4s  %-24s %s\n' $$result $(1) \
	    "$$(grep -v -e '^\s*$$' -e '^make\(\[[0-9]*\]\)\?: \*\*\* ' $(SIGNOFF_OUT)/$(1).log | tail -1)" \
	  | tee -a $(SIGNOFF_SUMMARY)

endef

# The parity-squash revision: the patched copy, the ECO on the routed slice
# once the base slice is signed off, both configurations, and latency and
# bypass from the revision's bench
define signoff_eco_steps
	$(call signoff_step,eco_rtl,$(MAKE) --no-print-directory eco-rtl)
	$(call signoff_step,eco_slice,$(MAKE) --no-print-directory signoff-eco-slice)
	$(foreach level,imem_slice zeolite_imem,$(call signoff_step,signoff_$(level)_eco,\
	  signoff run signoff/$(level)_eco.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/signoff/$(level)_eco))
	$(call signoff_step,bench_latency_eco,scripts/bench_latency.sh --src $(ECO_SRC) \
	  --out $(BUILD)/bench_latency_eco --jobs $(NUM_CORES))
endef

.PHONY: signoff signoff-build signoff-checks signoff-eco signoff-eco-slice
signoff: signoff-build
	$(MAKE) signoff-checks

# Every level to GDS, the partitions first, since the top reads their views
signoff-build:
	$(MAKE) final-imem_slice final-imem_adu
	$(MAKE) $(TOP_FINAL_TARGET)

signoff-checks:
	@rm -rf $(SIGNOFF_OUT)
	@mkdir -p $(SIGNOFF_OUT)
	$(call signoff_step,ir_sources,$(MAKE) --no-print-directory ir-sources-zeolite_imem)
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
	$(call signoff_step,scan_shift_zeolite_imem,scripts/scan_shift_sim.sh zeolite_imem $(call final_odb,zeolite_imem))
	$(call signoff_step,scan_shift_zeolite_imem_bad,scripts/scan_shift_sim.sh --break tests/cases/scan_shift_top_broken.txt \
	  --expect-fail zeolite_imem $(call final_odb,zeolite_imem))
	$(signoff_eco_steps)
	@echo "summary in $(SIGNOFF_SUMMARY)"
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

# The revision's steps alone, with a summary of their own. The ECO step
# reads the verdict of the last full run's base slice.
signoff-eco: SIGNOFF_OUT := $(BUILD)/signoff_eco
signoff-eco: SIGNOFF_SUMMARY := $(BUILD)/signoff_eco/summary.txt
signoff-eco:
	@rm -rf $(SIGNOFF_OUT)
	@mkdir -p $(SIGNOFF_OUT)
	$(signoff_eco_steps)
	@echo "summary in $(SIGNOFF_SUMMARY)"
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

# Run the ECO on the routed slice only when the base slice has passed
# sign-off, since the ECO's frozen check compares against that database
SIGNOFF_BASE_SLICE_LOG := $(SIGNOFF_OUT)/signoff_imem_slice.log
signoff-eco-slice:
	@verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_BASE_SLICE_LOG) 2> /dev/null | tail -1); \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*) ;; \
	    "") echo "eco-slice: no sign-off run of the base slice in $(SIGNOFF_BASE_SLICE_LOG)"; exit 1 ;; \
	    *) echo "eco-slice: the ECO waits for a signed-off base slice, and its last run gave: $$verdict"; exit 1 ;; \
	  esac
	$(MAKE) --no-print-directory eco-slice
