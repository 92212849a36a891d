# Release 2.1: release 2.0 with its symbol pairing and reset synchronizers
# mended (eco/pairing_resets.patch, INFO.REV = 4), laid out anew in release
# 2.0's floorplan. Each dense21-NAME target is release 2.0's dense-NAME run
# on release 2.1's build folder, patches, configuration and outputs, so no
# file that release 2.0 reads changes.

DENSE21_PATCHES  := eco/clip_bins.patch eco/clip_sat.patch eco/dense_rev.patch eco/pairing_resets.patch
DENSE21_SETTINGS := DENSE_TARGET=dense21 DENSE_DOC=dense21 DENSE_BUILD=build/dense21 \
	DENSE_PATCHES="$(DENSE21_PATCHES)" DENSE_CONFIG=signoff/sic_dense21.toml \
	DENSE_SCHEDULE=signoff/skew_schedule_dense21.csv DENSE_VIEWS=build/views_dense21 \
	DENSE_SIGNOFF=$(SIGNOFF)/sic_dense21 DENSE_EXTRA_CHECKS=reset-edge-sim \
	DENSE_SDC_DIR=constraints/dense21

# Release 2.0's power feed points and pin table serve release 2.1 unchanged
DENSE21_TARGETS := src model-tests work synth place timing congestion path-classes picture-units global-route \
	final spare gds check-floorplan check-placed ring-reach clock-report cell-mix scan-sim reset-sim spare-report \
	reset-edge-sim checks equiv equiv-final early skew-schedule handoff picture integration-tables signoff signoff-timing

ifndef DENSE_NESTED
.PHONY: $(addprefix dense21-,$(DENSE21_TARGETS))
$(addprefix dense21-,$(DENSE21_TARGETS)): dense21-%:
	@$(MAKE) --no-print-directory dense-$* $(DENSE21_SETTINGS)

# Release 2.1's final DEF joins the released hashes once recorded
release-hashes: dense21-gds
endif
