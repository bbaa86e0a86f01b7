.PHONY: release-1.2-sources release-1.2-synth release-1.2-edits thyme_fbc-release-1.2

# Release 1.2 is release 1.1's databases with a metal-only fix at the top. The
# RTL and testbench change stands in eco/ as patches, applied to a copy here,
# and rtl/ and tb/ keep release 1.1.
RELEASE_1_2 := build/release_1_2
RELEASE_1_2_RTL := $(patsubst rtl/%,$(RELEASE_1_2)/rtl/%,$(THYME_FBC_RTL))
RELEASE_1_2_EDITS := eco/release_1_2.edits

# patched sources and the bench's design file
$(RELEASE_1_2)/digest/rtl: FORCE
	$(call thyme_fbc_digest,$(sort $(wildcard rtl/*.sv)) eco/release_1_2_rtl.patch,)

$(RELEASE_1_2)/digest/tb: FORCE
	$(call thyme_fbc_digest,$(sort $(shell find tb -type f)) eco/release_1_2_tb.patch,)

$(RELEASE_1_2)/rtl/fbc_pkg.sv: $(RELEASE_1_2)/digest/rtl
	rm -rf $(RELEASE_1_2)/rtl
	cp -r rtl $(RELEASE_1_2)/
	patch -p1 -d $(RELEASE_1_2) --no-backup-if-mismatch --forward --quiet < eco/release_1_2_rtl.patch
	touch $@

$(RELEASE_1_2)/tb/thyme_fbc_tb.sv: $(RELEASE_1_2)/digest/tb
	rm -rf $(RELEASE_1_2)/tb
	cp -r tb $(RELEASE_1_2)/
	patch -p1 -d $(RELEASE_1_2) --no-backup-if-mismatch --forward --quiet < eco/release_1_2_tb.patch
	touch $@

$(RELEASE_1_2)/design.json: $(RELEASE_1_2)/rtl/fbc_pkg.sv $(RELEASE_1_2)/tb/thyme_fbc_tb.sv design.json
	sed -e 's#"rtl/#"$(RELEASE_1_2)/rtl/#' -e 's#"tb/#"$(RELEASE_1_2)/tb/#' design.json > $@.new
	mv $@.new $@

release-1.2-sources: $(RELEASE_1_2)/design.json

# reference netlist for equivalence, synthesized from the patched RTL by the
# top's own rule, which redoes it when the sources' content changes
release-1.2-synth: $(RELEASE_1_2)/rtl/fbc_pkg.sv
	$(MAKE) --no-print-directory thyme_fbc-synth THYME_FBC_BUILD=$(RELEASE_1_2)/synth THYME_FBC_RTL="$(RELEASE_1_2_RTL)"

# The edit list is generated from the top's final database and committed. This
# target writes it again and fails where it differs from the committed one.
release-1.2-edits:
	@[ -s $(THYME_FBC_BUILD)/6_final.odb ] || { echo "FAIL no $(THYME_FBC_BUILD)/6_final.odb (make thyme_fbc-gds)"; exit 1; }
	mkdir -p $(RELEASE_1_2)/logs
	RELEASE_DB=$(THYME_FBC_BUILD)/6_final.odb RELEASE_EDITS=$(RELEASE_1_2)/release_1_2.edits \
	  openroad -exit -no_init flow/thyme_fbc/release_1_2_edits.tcl > $(RELEASE_1_2)/logs/edits.log 2>&1 \
	  || { tail -20 $(RELEASE_1_2)/logs/edits.log; exit 1; }
	diff -u $(RELEASE_1_2_EDITS) $(RELEASE_1_2)/release_1_2.edits

# the fix on the top's final database, with the partition views and layout of
# the partition's build
$(RELEASE_1_2)/digest/fix: $(THYME_FBC_BUILD)/6_final.odb FORCE
	$(call thyme_fbc_digest,$(THYME_FBC_BUILD)/6_final.odb $(THYME_FBC_BUILD)/6_final.spef $(RELEASE_1_2_EDITS) \
	  $(THYME_FBC_VIEWS)/fbc_enc.lef $(FBC_ENC_BUILD)/6_final.gds flow/spare_eco.mk flow/common/spare_eco.tcl \
	  flow/common/spare_eco_timing.tcl flow/common/route_held.tcl flow/common/route_held_session.tcl flow/common/stream.sh,$(SPARE_THREADS))

$(RELEASE_1_2)/fix/6_final.odb: $(RELEASE_1_2)/digest/fix
	$(MAKE) --no-print-directory thyme_fbc-spare-eco SPARE_EDITS=$(RELEASE_1_2_EDITS) SPARE_BUILD=$(RELEASE_1_2)/fix

thyme_fbc-release-1.2: $(RELEASE_1_2)/fix/6_final.odb release-1.2-synth
