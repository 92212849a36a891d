# Release 2.2: release 2.1 with partner data paired by its place in the
# stream order (eco/pairing_order.patch, INFO.REV = 5), laid out anew in
# release 2.0's floorplan. Each dense22-NAME target is release 2.0's
# dense-NAME run on release 2.2's build folder, patches, configuration and
# outputs, so no file that release 2.0 or 2.1 reads changes.

DENSE22_PATCHES  := $(DENSE21_PATCHES) eco/pairing_order.patch
DENSE22_SETTINGS := DENSE_TARGET=dense22 DENSE_DOC=dense22 DENSE_BUILD=build/dense22 \
	DENSE_PATCHES="$(DENSE22_PATCHES)" DENSE_CONFIG=signoff/sic_dense22.toml \
	DENSE_SCHEDULE=signoff/skew_schedule_dense22.csv DENSE_VIEWS=build/views_dense22 \
	DENSE_SIGNOFF=$(SIGNOFF)/sic_dense22 DENSE_EXTRA_CHECKS=reset-edge-sim \
	DENSE_SDC_DIR=constraints/dense21

# Release 2.1's constraints, power feed points and pin table serve release
# 2.2 unchanged
DENSE22_TARGETS := $(DENSE21_TARGETS)

ifndef DENSE_NESTED
.PHONY: $(addprefix dense22-,$(DENSE22_TARGETS))
$(addprefix dense22-,$(DENSE22_TARGETS)): dense22-%:
	@$(MAKE) --no-print-directory dense-$* $(DENSE22_SETTINGS)

# Release 2.2's final DEF joins the released hashes once recorded
release-hashes: dense22-gds
endif
