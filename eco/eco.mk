# Parity-squash revision

ECO_OUT := $(BUILD)/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCH := eco/parity_squash.patch
eco_sources = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv designs/*.json))

.PHONY: eco-rtl eco-copy

# Rebuild the copy when a source, the patch or the design script differs in
# content from the last build, or when the copy no longer matches what that
# build wrote. New dates alone rebuild nothing.
eco-rtl:
	@mkdir -p $(ECO_OUT)
	@sha256sum $(eco_sources) $(ECO_PATCH) eco/design_paths.py > $(ECO_OUT)/inputs.new
	@if cmp -s $(ECO_OUT)/inputs.new $(ECO_OUT)/inputs.sha256 \
	    && (cd $(ECO_OUT) && sha256sum --quiet --strict -c copy.sha256) > /dev/null 2>&1; then \
	  echo "eco-rtl: $(ECO_SRC) is up to date"; \
	else \
	  $(MAKE) --no-print-directory eco-copy && mv $(ECO_OUT)/inputs.new $(ECO_OUT)/inputs.sha256; \
	fi
	@rm -f $(ECO_OUT)/inputs.new

# Copy the sources, apply the patch and write the revision's design files,
# which name the sources in the copy. A hunk that does not apply exactly
# stops the build and leaves no copy behind.
eco-copy:
	rm -rf $(ECO_SRC) $(ECO_SRC).new $(ECO_OUT)/designs $(ECO_OUT)/copy.sha256 $(ECO_OUT)/inputs.sha256
	mkdir -p $(ECO_SRC).new $(ECO_OUT)/designs
	cp --parents $(eco_sources) $(ECO_SRC).new
	patch -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- \
	  -d $(ECO_SRC).new -i $(abspath $(ECO_PATCH)) \
	  || { rm -rf $(ECO_SRC).new; echo "eco-rtl: $(ECO_PATCH) does not apply to the sources"; exit 1; }
	mv $(ECO_SRC).new $(ECO_SRC)
	python3 eco/design_paths.py $(ECO_SRC) $(ECO_SRC)/designs/imem_slice.json > $(ECO_OUT)/designs/imem_slice.json
	python3 eco/design_paths.py $(ECO_SRC) $(ECO_SRC)/designs/zeolite_imem.json > $(ECO_OUT)/designs/zeolite_imem.json
	cd $(ECO_OUT) && find src designs -type f | sort | xargs sha256sum > copy.sha256
