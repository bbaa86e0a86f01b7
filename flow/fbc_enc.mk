FBC_ENC_BUILD := build/fbc_enc
FBC_ENC_FLOW := flow/fbc_enc
FBC_ENC_THREADS ?= $(or $(THREADS),4)
FBC_ENC_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fbc_enc.json"))["files"]))')
FBC_ENC_SDC := $(FBC_ENC_FLOW)/func.sdc
FBC_ENC_SDC_PARTS := $(FBC_ENC_SDC) $(FBC_ENC_FLOW)/ports.sdc $(FBC_ENC_FLOW)/shift.sdc
FBC_ENC_ORFS := $(FBC_ENC_BUILD)/orfs
FBC_ENC_ORFS_RESULTS := $(FBC_ENC_ORFS)/results/asap7/fbc_enc/base

# DFFHQx4 has no scan twin, and the platform's own list overwrites any setting in
# the design's config, so the whole list is given here
FBC_ENC_SYNTH_VARS := \
  DESIGN_CONFIG=$(abspath $(FBC_ENC_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(FBC_ENC_ORFS)) \
  FLOW_VARIANT=base \
  FBC_ENC_RTL="$(abspath $(FBC_ENC_RTL))" \
  FBC_ENC_SDC=$(abspath $(FBC_ENC_SDC)) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

FBC_ENC_COMMON := $(filter-out flow/common/scan_stitch.tcl flow/common/scan_reorder.tcl flow/common/spares.tcl,$(wildcard flow/common/*.tcl flow/common/*.py))
FBC_ENC_STAGE_ENV := FBC_ENC_BUILD=$(FBC_ENC_BUILD) FBC_ENC_FLOW=$(FBC_ENC_FLOW)
FBC_ENC_OPENROAD := openroad -exit -no_init -threads $(FBC_ENC_THREADS)

# a stage's stamp holds the hash of its inputs and is rewritten only when that
# hash changes, so make redoes a stage on new content and never on a new date
define fbc_enc_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: fbc_enc-synth fbc_enc-floorplan fbc_enc-place fbc_enc-FORCE
fbc_enc-synth: $(FBC_ENC_BUILD)/1_synth.odb
fbc_enc-floorplan: $(FBC_ENC_BUILD)/2_floorplan.odb
fbc_enc-place: $(FBC_ENC_BUILD)/3_place.odb

# synthesis
$(FBC_ENC_BUILD)/synth.stamp: fbc_enc-FORCE
	$(call fbc_enc_stamp,$(FBC_ENC_RTL) $(FBC_ENC_FLOW)/config.mk $(FBC_ENC_SDC_PARTS),$(FBC_ENC_SYNTH_VARS))

$(FBC_ENC_BUILD)/1_synth.odb: $(FBC_ENC_BUILD)/synth.stamp
	rm -rf $(FBC_ENC_ORFS) $@ $(FBC_ENC_BUILD)/1_synth.v
	mkdir -p $(FBC_ENC_BUILD)/logs $(FBC_ENC_BUILD)/reports
	/usr/bin/time -f '%e s' -o $(FBC_ENC_BUILD)/logs/1_synth.time \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(FBC_ENC_SYNTH_VARS) NUM_CORES=$(FBC_ENC_THREADS) synth
	cp $(FBC_ENC_ORFS_RESULTS)/1_2_yosys.v $(FBC_ENC_BUILD)/1_synth.v
	cp $(FBC_ENC_ORFS)/reports/asap7/fbc_enc/base/synth_stat.txt $(FBC_ENC_BUILD)/reports/1_synth_stat.txt
	cp $(FBC_ENC_ORFS_RESULTS)/1_synth.odb $@

# floorplan, macros, pins, grid and scan flops
$(FBC_ENC_BUILD)/floorplan.stamp: fbc_enc-FORCE | $(FBC_ENC_BUILD)/1_synth.odb
	$(call fbc_enc_stamp,$(FBC_ENC_BUILD)/1_synth.v $(FBC_ENC_SDC_PARTS) $(FBC_ENC_FLOW)/floorplan.tcl $(FBC_ENC_FLOW)/settings.tcl $(FBC_ENC_FLOW)/pin_order.tcl $(FBC_ENC_COMMON),)

$(FBC_ENC_BUILD)/2_floorplan.odb: $(FBC_ENC_BUILD)/floorplan.stamp
	rm -f $@
	mkdir -p $(FBC_ENC_BUILD)/logs $(FBC_ENC_BUILD)/reports
	/usr/bin/time -f '%e s' -o $(FBC_ENC_BUILD)/logs/2_floorplan.time \
	  env $(FBC_ENC_STAGE_ENV) $(FBC_ENC_OPENROAD) -log $(FBC_ENC_BUILD)/logs/2_floorplan.log $(FBC_ENC_FLOW)/floorplan.tcl

# global placement and placement repair
$(FBC_ENC_BUILD)/place.stamp: fbc_enc-FORCE | $(FBC_ENC_BUILD)/2_floorplan.odb
	$(call fbc_enc_stamp,$(FBC_ENC_BUILD)/2_floorplan.odb $(FBC_ENC_SDC_PARTS) $(FBC_ENC_FLOW)/place.tcl $(FBC_ENC_FLOW)/settings.tcl $(FBC_ENC_COMMON),)

$(FBC_ENC_BUILD)/3_place.odb: $(FBC_ENC_BUILD)/place.stamp
	rm -f $@
	mkdir -p $(FBC_ENC_BUILD)/logs $(FBC_ENC_BUILD)/reports
	/usr/bin/time -f '%e s' -o $(FBC_ENC_BUILD)/logs/3_place.time \
	  env $(FBC_ENC_STAGE_ENV) $(FBC_ENC_OPENROAD) -log $(FBC_ENC_BUILD)/logs/3_place.log $(FBC_ENC_FLOW)/place.tcl
