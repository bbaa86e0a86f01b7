.PHONY: release-1.3-sources release-1.3-synth

# Release 1.3 is release 1.2's layout. Its RTL change, the pick order of the
# write combiner at four lanes, leaves the two-lane logic as it was, and its
# testbench change adds phases of raw and compressed slices side by side to
# the raw_one run. Both stand in eco/ as patches, applied over release 1.2's
# to a copy, and rtl/ and tb/ keep release 1.1.
RELEASE_1_3 := build/release_1_3
RELEASE_1_3_RTL := $(patsubst rtl/%,$(RELEASE_1_3)/rtl/%,$(THYME_FBC_RTL))
RELEASE_1_3_RTL_PATCHES := eco/release_1_2_rtl.patch eco/release_1_3_rtl.patch
RELEASE_1_3_TB_PATCHES := eco/release_1_2_tb.patch eco/release_1_3_tb.patch

# patched sources and the bench's design file
$(RELEASE_1_3)/digest/rtl: FORCE
	$(call thyme_fbc_digest,$(sort $(wildcard rtl/*.sv)) $(RELEASE_1_3_RTL_PATCHES),)

$(RELEASE_1_3)/digest/tb: FORCE
	$(call thyme_fbc_digest,$(sort $(shell find tb -type f)) $(RELEASE_1_3_TB_PATCHES),)

$(RELEASE_1_3)/rtl/fbc_pkg.sv: $(RELEASE_1_3)/digest/rtl
	rm -rf $(RELEASE_1_3)/rtl
	cp -r rtl $(RELEASE_1_3)/
	for patch in $(RELEASE_1_3_RTL_PATCHES); do \
	  patch -p1 -d $(RELEASE_1_3) --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	touch $@

$(RELEASE_1_3)/tb/thyme_fbc_tb.sv: $(RELEASE_1_3)/digest/tb
	rm -rf $(RELEASE_1_3)/tb
	cp -r tb $(RELEASE_1_3)/
	for patch in $(RELEASE_1_3_TB_PATCHES); do \
	  patch -p1 -d $(RELEASE_1_3) --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	touch $@

$(RELEASE_1_3)/design.json: $(RELEASE_1_3)/rtl/fbc_pkg.sv $(RELEASE_1_3)/tb/thyme_fbc_tb.sv design.json
	sed -e 's#"rtl/#"$(RELEASE_1_3)/rtl/#' -e 's#"tb/#"$(RELEASE_1_3)/tb/#' design.json > $@.new
	mv $@.new $@

release-1.3-sources: $(RELEASE_1_3)/design.json

# two-lane netlist of the patched RTL, by the top's own synthesis rule, which
# sign-off's equivalence holds release 1.2's fixed layout to
release-1.3-synth: $(RELEASE_1_3)/rtl/fbc_pkg.sv
	$(MAKE) --no-print-directory thyme_fbc-synth THYME_FBC_BUILD=$(RELEASE_1_3)/synth THYME_FBC_RTL="$(RELEASE_1_3_RTL)"
