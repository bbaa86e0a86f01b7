.PHONY: fbc_enc-spares fbc_enc-scan
fbc_enc-spares: $(FBC_ENC_BUILD)/3_spares.odb
fbc_enc-scan: $(FBC_ENC_BUILD)/3_scan.odb

# spare cell clusters
$(FBC_ENC_BUILD)/spares.stamp: fbc_enc-FORCE | $(FBC_ENC_BUILD)/3_place.odb
	$(call fbc_enc_stamp,$(FBC_ENC_BUILD)/3_place.odb $(FBC_ENC_FLOW)/spares.tcl $(FBC_ENC_FLOW)/settings.tcl flow/common/spares.tcl flow/common/checks.tcl,)

$(FBC_ENC_BUILD)/3_spares.odb: $(FBC_ENC_BUILD)/spares.stamp
	rm -f $@
	mkdir -p $(FBC_ENC_BUILD)/logs $(FBC_ENC_BUILD)/reports
	/usr/bin/time -f '%e s' -o $(FBC_ENC_BUILD)/logs/3_spares.time \
	  env $(FBC_ENC_STAGE_ENV) $(FBC_ENC_OPENROAD) -log $(FBC_ENC_BUILD)/logs/3_spares.log $(FBC_ENC_FLOW)/spares.tcl

# scan chains
$(FBC_ENC_BUILD)/scan.stamp: fbc_enc-FORCE | $(FBC_ENC_BUILD)/3_spares.odb
	$(call fbc_enc_stamp,$(FBC_ENC_BUILD)/3_spares.odb $(FBC_ENC_FLOW)/scan.tcl $(FBC_ENC_FLOW)/settings.tcl flow/common/scan_stitch.tcl,)

$(FBC_ENC_BUILD)/3_scan.odb: $(FBC_ENC_BUILD)/scan.stamp
	rm -f $@ $(FBC_ENC_BUILD)/scan_chains.txt
	mkdir -p $(FBC_ENC_BUILD)/logs
	/usr/bin/time -f '%e s' -o $(FBC_ENC_BUILD)/logs/3_scan.time \
	  env $(FBC_ENC_STAGE_ENV) $(FBC_ENC_OPENROAD) -log $(FBC_ENC_BUILD)/logs/3_scan.log $(FBC_ENC_FLOW)/scan.tcl
