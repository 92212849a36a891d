# Release 2.3: release 2.2 with every symbol ended at its count
# (eco/symbol_count.patch, INFO.REV = 6), laid out anew in release 2.0's
# floorplan. Each dense23-NAME target is release 2.0's dense-NAME run on
# release 2.3's build folder, patches, configuration and outputs, so no file
# that release 2.0, 2.1 or 2.2 reads changes.

DENSE23_PATCHES  := $(DENSE22_PATCHES) eco/symbol_count.patch
DENSE23_SETTINGS := DENSE_TARGET=dense23 DENSE_DOC=dense23 DENSE_BUILD=build/dense23 \
	DENSE_PATCHES="$(DENSE23_PATCHES)" DENSE_CONFIG=signoff/sic_dense23.toml \
	DENSE_SCHEDULE=signoff/skew_schedule_dense23.csv DENSE_VIEWS=build/views_dense23 \
	DENSE_SIGNOFF=$(SIGNOFF)/sic_dense23 DENSE_EXTRA_CHECKS=reset-edge-sim \
	DENSE_SDC_DIR=constraints/dense21

# Release 2.1's constraints, power feed points and pin table serve release
# 2.3 unchanged
DENSE23_TARGETS := $(DENSE21_TARGETS)

ifndef DENSE_NESTED
.PHONY: $(addprefix dense23-,$(DENSE23_TARGETS))
$(addprefix dense23-,$(DENSE23_TARGETS)): dense23-%:
	@$(MAKE) --no-print-directory dense-$* $(DENSE23_SETTINGS)

# Release 2.3's final DEF joins the released hashes once recorded
release-hashes: dense23-gds
endif
