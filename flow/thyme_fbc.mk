THYME_FBC_FLOW := flow/thyme_fbc
THYME_FBC_BUILD := build/thyme_fbc
THYME_FBC_ORFS := $(abspath $(THYME_FBC_BUILD))/orfs
THYME_FBC_THREADS ?= 4
THYME_FBC_OPENROAD = openroad -no_init -threads $(THYME_FBC_THREADS) -exit

# Every stage is redone when the content of its inputs changes. A digest file
# is rewritten only when its text changes, so its date follows the content and
# make compares that date with the stage's output.
define thyme_fbc_digest
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: thyme_fbc-synth thyme_fbc-views thyme_fbc-floorplan thyme_fbc-place thyme_fbc-clean

# synthesis
THYME_FBC_RTL ?= rtl/fbc_pkg.sv $(filter-out %/fbc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
THYME_FBC_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
THYME_FBC_ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(THYME_FBC_FLOW)/config.mk) \
	WORK_HOME=$(THYME_FBC_ORFS) NUM_CORES=$(THYME_FBC_THREADS) THYME_FBC_RTL="$(abspath $(THYME_FBC_RTL))" \
	DONT_USE_CELLS="$(THYME_FBC_DONT_USE)"
THYME_FBC_ORFS_RESULTS := $(THYME_FBC_ORFS)/results/asap7/thyme_fbc/base

$(THYME_FBC_BUILD)/digest/synth: FORCE
	$(call thyme_fbc_digest,$(THYME_FBC_RTL) $(THYME_FBC_FLOW)/config.mk,$(THYME_FBC_DONT_USE))

$(THYME_FBC_BUILD)/1_synth.v: $(THYME_FBC_BUILD)/digest/synth
	rm -rf $(THYME_FBC_ORFS)
	$(THYME_FBC_ORFS_MAKE) $(THYME_FBC_ORFS_RESULTS)/1_2_yosys.v
	cp $(THYME_FBC_ORFS)/reports/asap7/thyme_fbc/base/synth_stat.txt $(THYME_FBC_BUILD)/1_synth_stat.txt
	cp $(THYME_FBC_ORFS_RESULTS)/1_2_yosys.v $@

thyme_fbc-synth: $(THYME_FBC_BUILD)/1_synth.v

# partition views, one corner a session
THYME_FBC_PARTITION_DB ?= build/fbc_enc/6_final.odb
THYME_FBC_VIEWS ?= $(THYME_FBC_BUILD)/views
THYME_FBC_CORNERS := slow typical fast

$(THYME_FBC_BUILD)/digest/views: $(THYME_FBC_PARTITION_DB) FORCE
	$(call thyme_fbc_digest,$(THYME_FBC_PARTITION_DB) $(wildcard $(basename $(THYME_FBC_PARTITION_DB)).spef) $(THYME_FBC_FLOW)/partition_views.tcl $(THYME_FBC_FLOW)/fbc_enc_views.sdc $(THYME_FBC_FLOW)/load.tcl,)

$(THYME_FBC_BUILD)/views/fbc_enc.lef: $(THYME_FBC_BUILD)/digest/views
	@mkdir -p $(THYME_FBC_BUILD)/views $(THYME_FBC_BUILD)/logs
	for corner in $(THYME_FBC_CORNERS); do \
		THYME_FBC_CORNER=$$corner THYME_FBC_PARTITION_DB=$(THYME_FBC_PARTITION_DB) THYME_FBC_OUT=$(THYME_FBC_BUILD)/views \
		$(THYME_FBC_OPENROAD) $(THYME_FBC_FLOW)/partition_views.tcl > $(THYME_FBC_BUILD)/logs/views_$$corner.log 2>&1 \
		|| { tail -20 $(THYME_FBC_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

thyme_fbc-views: $(THYME_FBC_BUILD)/views/fbc_enc.lef

# floorplan, pins, partitions and power grid
THYME_FBC_STAGE_ENV = THYME_FBC_VIEWS=$(THYME_FBC_VIEWS) THYME_FBC_BUILD=$(THYME_FBC_BUILD) THYME_FBC_THREADS=$(THYME_FBC_THREADS)
THYME_FBC_COMMON := $(THYME_FBC_FLOW)/load.tcl $(THYME_FBC_FLOW)/thyme_fbc.sdc $(THYME_FBC_VIEWS)/fbc_enc.lef \
	$(foreach corner,$(THYME_FBC_CORNERS),$(THYME_FBC_VIEWS)/fbc_enc_$(corner).lib)

$(THYME_FBC_BUILD)/digest/floorplan: $(THYME_FBC_BUILD)/1_synth.v $(THYME_FBC_VIEWS)/fbc_enc.lef FORCE
	$(call thyme_fbc_digest,$(THYME_FBC_BUILD)/1_synth.v $(THYME_FBC_COMMON) $(THYME_FBC_FLOW)/floorplan.tcl $(THYME_FBC_FLOW)/pins.tcl $(THYME_FBC_FLOW)/pin_order.tcl $(THYME_FBC_FLOW)/pdn.tcl flow/common/scan_swap.tcl flow/common/checks.tcl,)

$(THYME_FBC_BUILD)/2_floorplan.odb: $(THYME_FBC_BUILD)/digest/floorplan
	@mkdir -p $(THYME_FBC_BUILD)/logs $(THYME_FBC_BUILD)/reports
	$(THYME_FBC_STAGE_ENV) $(THYME_FBC_OPENROAD) $(THYME_FBC_FLOW)/floorplan.tcl > $(THYME_FBC_BUILD)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(THYME_FBC_BUILD)/logs/2_floorplan.log; exit 1; }

thyme_fbc-floorplan: $(THYME_FBC_BUILD)/2_floorplan.odb

# global placement and repair of the spine
$(THYME_FBC_BUILD)/digest/place: $(THYME_FBC_BUILD)/2_floorplan.odb FORCE
	$(call thyme_fbc_digest,$(THYME_FBC_BUILD)/2_floorplan.odb $(THYME_FBC_COMMON) $(THYME_FBC_FLOW)/place.tcl $(THYME_FBC_FLOW)/image.tcl flow/common/checks.tcl,)

$(THYME_FBC_BUILD)/3_place.odb: $(THYME_FBC_BUILD)/digest/place
	@mkdir -p $(THYME_FBC_BUILD)/logs $(THYME_FBC_BUILD)/reports
	$(THYME_FBC_STAGE_ENV) $(THYME_FBC_OPENROAD) $(THYME_FBC_FLOW)/place.tcl > $(THYME_FBC_BUILD)/logs/3_place.log 2>&1 \
	  || { tail -20 $(THYME_FBC_BUILD)/logs/3_place.log; exit 1; }
	$(THYME_FBC_STAGE_ENV) QT_QPA_PLATFORM=offscreen $(THYME_FBC_OPENROAD) -gui $(THYME_FBC_FLOW)/image.tcl \
		> $(THYME_FBC_BUILD)/logs/3_place_image.log 2>&1

thyme_fbc-place: $(THYME_FBC_BUILD)/3_place.odb

thyme_fbc-clean:
	rm -rf $(THYME_FBC_BUILD)/orfs $(THYME_FBC_BUILD)/digest $(THYME_FBC_BUILD)/*.odb $(THYME_FBC_BUILD)/1_synth.v

.PHONY: FORCE
FORCE:

# spare cell clusters
.PHONY: thyme_fbc-spares
thyme_fbc-spares: $(THYME_FBC_BUILD)/3_spares.odb

$(THYME_FBC_BUILD)/digest/spares: $(THYME_FBC_BUILD)/3_place.odb FORCE
	$(call thyme_fbc_digest,$(THYME_FBC_BUILD)/3_place.odb $(THYME_FBC_FLOW)/spares.tcl flow/common/spares.tcl flow/common/scan_stitch.tcl flow/common/checks.tcl,)

$(THYME_FBC_BUILD)/3_spares.odb: $(THYME_FBC_BUILD)/digest/spares
	@mkdir -p $(THYME_FBC_BUILD)/logs $(THYME_FBC_BUILD)/reports
	rm -f $@
	$(THYME_FBC_STAGE_ENV) $(THYME_FBC_OPENROAD) $(THYME_FBC_FLOW)/spares.tcl > $(THYME_FBC_BUILD)/logs/3_spares.log 2>&1 \
	  || { tail -20 $(THYME_FBC_BUILD)/logs/3_spares.log; exit 1; }

# top scan chains through the spine and the partitions
.PHONY: thyme_fbc-scan thyme_fbc-cts thyme_fbc-taps
thyme_fbc-scan: $(THYME_FBC_BUILD)/3_scan.odb

THYME_FBC_PARTITION_CHAINS ?= build/fbc_enc/4_cts_scan_chains.txt

$(THYME_FBC_BUILD)/digest/scan: $(THYME_FBC_BUILD)/3_spares.odb FORCE
	$(call thyme_fbc_digest,$(THYME_FBC_BUILD)/3_spares.odb $(THYME_FBC_PARTITION_CHAINS) $(THYME_FBC_COMMON) \
	  $(THYME_FBC_FLOW)/scan.tcl flow/common/scan_stitch.tcl flow/common/checks.tcl,)

$(THYME_FBC_BUILD)/3_scan.odb: $(THYME_FBC_BUILD)/digest/scan
	@mkdir -p $(THYME_FBC_BUILD)/logs $(THYME_FBC_BUILD)/reports
	rm -f $@
	$(THYME_FBC_STAGE_ENV) THYME_FBC_PARTITION_CHAINS=$(THYME_FBC_PARTITION_CHAINS) $(THYME_FBC_OPENROAD) $(THYME_FBC_FLOW)/scan.tcl \
	  > $(THYME_FBC_BUILD)/logs/3_scan.log 2>&1 \
	  || { tail -20 $(THYME_FBC_BUILD)/logs/3_scan.log; exit 1; }

# h-tree, spine and pclk trees, repair
thyme_fbc-cts: $(THYME_FBC_BUILD)/4_cts.odb

$(THYME_FBC_BUILD)/digest/cts: $(THYME_FBC_BUILD)/3_scan.odb FORCE
	$(call thyme_fbc_digest,$(THYME_FBC_BUILD)/3_scan.odb $(THYME_FBC_BUILD)/scan_chains.txt $(THYME_FBC_COMMON) $(THYME_FBC_FLOW)/cts.tcl $(THYME_FBC_FLOW)/htree.tcl flow/common/checks.tcl flow/common/reports.tcl flow/common/scan_stitch.tcl flow/common/scan_reorder.tcl flow/common/clock_split.tcl flow/common/hold_cells.tcl \
	  $(THYME_FBC_VIEWS)/fbc_enc_clock_slow.txt,)

$(THYME_FBC_BUILD)/4_cts.odb: $(THYME_FBC_BUILD)/digest/cts
	@mkdir -p $(THYME_FBC_BUILD)/logs $(THYME_FBC_BUILD)/reports
	rm -f $@
	$(THYME_FBC_STAGE_ENV) THYME_FBC_CTS_INPUT=$(THYME_FBC_BUILD)/3_scan.odb $(THYME_FBC_OPENROAD) $(THYME_FBC_FLOW)/cts.tcl \
	  > $(THYME_FBC_BUILD)/logs/4_cts.log 2>&1 || { tail -20 $(THYME_FBC_BUILD)/logs/4_cts.log; exit 1; }

thyme_fbc-taps: $(THYME_FBC_BUILD)/4_cts.odb
	THYME_FBC_VIEWS=$(THYME_FBC_VIEWS) scripts/tap_report.sh $(THYME_FBC_BUILD)/4_cts.odb

# global route and repair, detailed route, fill and layout
THYME_FBC_ROUTE_THREADS := 8
THYME_FBC_ROUTE_OPENROAD = openroad -no_init -threads $(THYME_FBC_ROUTE_THREADS) -exit
THYME_FBC_STAGE_COMMON := $(THYME_FBC_COMMON) flow/common/checks.tcl flow/common/reports.tcl flow/common/hold_cells.tcl

define thyme_fbc_stage
	@mkdir -p $(THYME_FBC_BUILD)/logs $(THYME_FBC_BUILD)/reports
	rm -f $@
	$(THYME_FBC_STAGE_ENV) /usr/bin/time -f '%e s %M KB' -o $(THYME_FBC_BUILD)/logs/$(1).time \
	  $(THYME_FBC_ROUTE_OPENROAD) -log $(THYME_FBC_BUILD)/logs/$(1).log $(2) > $(THYME_FBC_BUILD)/logs/$(1).out 2>&1 \
	  || { tail -20 $(THYME_FBC_BUILD)/logs/$(1).out; exit 1; }
endef

.PHONY: thyme_fbc-grt thyme_fbc-route thyme_fbc-eco thyme_fbc-final thyme_fbc-gds
thyme_fbc-grt: $(THYME_FBC_BUILD)/5_1_grt.odb
thyme_fbc-route: $(THYME_FBC_BUILD)/5_2_route.odb
thyme_fbc-eco: $(THYME_FBC_BUILD)/5_3_eco.odb
thyme_fbc-final: $(THYME_FBC_BUILD)/6_final.odb
thyme_fbc-gds: $(THYME_FBC_BUILD)/6_final.gds

$(THYME_FBC_BUILD)/digest/grt: $(THYME_FBC_BUILD)/4_cts.odb FORCE
	$(call thyme_fbc_digest,$(THYME_FBC_BUILD)/4_cts.odb $(THYME_FBC_STAGE_COMMON) $(THYME_FBC_FLOW)/grt.tcl,$(THYME_FBC_ROUTE_THREADS))

$(THYME_FBC_BUILD)/5_1_grt.odb: $(THYME_FBC_BUILD)/digest/grt
	$(call thyme_fbc_stage,5_1_grt,$(THYME_FBC_FLOW)/grt.tcl)

$(THYME_FBC_BUILD)/digest/route: $(THYME_FBC_BUILD)/5_1_grt.odb FORCE
	$(call thyme_fbc_digest,$(THYME_FBC_BUILD)/5_1_grt.odb $(THYME_FBC_FLOW)/route.tcl,$(THYME_FBC_ROUTE_THREADS))

$(THYME_FBC_BUILD)/5_2_route.odb: $(THYME_FBC_BUILD)/digest/route
	$(call thyme_fbc_stage,5_2_route,$(THYME_FBC_FLOW)/route.tcl)

# setup, hold and slew repair on extracted parasitics, and its routing
$(THYME_FBC_BUILD)/digest/eco: $(THYME_FBC_BUILD)/5_2_route.odb FORCE
	$(call thyme_fbc_digest,$(THYME_FBC_BUILD)/5_2_route.odb $(THYME_FBC_STAGE_COMMON) $(THYME_FBC_FLOW)/extract.tcl $(THYME_FBC_FLOW)/eco.tcl \
	  flow/common/eco_route.tcl flow/common/eco_markers.tcl flow/common/route_held.tcl flow/common/route_held_session.tcl flow/common/eco_nets.tcl,$(THYME_FBC_ROUTE_THREADS))

# the eco's route starts again in a new session for each pin without access,
# up to eight sessions
THYME_FBC_ECO_ROUTE_ENV := ECO_BUILD=$(THYME_FBC_BUILD) ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M2-M7

$(THYME_FBC_BUILD)/5_3_eco.odb: $(THYME_FBC_BUILD)/digest/eco
	$(call thyme_fbc_stage,5_2_extract,$(THYME_FBC_FLOW)/extract.tcl)
	$(call thyme_fbc_stage,5_3_eco,$(THYME_FBC_FLOW)/eco.tcl)
	rm -f $(THYME_FBC_BUILD)/5_3_eco_access.txt
	for attempt in 1 2 3 4 5 6 7 8; do \
	  env $(THYME_FBC_ECO_ROUTE_ENV) $(THYME_FBC_ROUTE_OPENROAD) -log $(THYME_FBC_BUILD)/logs/5_3_eco_route_$$attempt.log \
	    flow/common/eco_route.tcl > $(THYME_FBC_BUILD)/logs/5_3_eco_route_$$attempt.out 2>&1 && status=0 || status=$$?; \
	  [ $$status -eq 3 ] || break; \
	done; \
	[ $$status -eq 0 ] || { tail -20 $(THYME_FBC_BUILD)/logs/5_3_eco_route_$$attempt.out; exit 1; }
	if [ -s $(THYME_FBC_BUILD)/reports/5_3_eco_drc.rpt ]; then \
	  env $(THYME_FBC_ECO_ROUTE_ENV) ECO_LEFS="$(strip $(THYME_FBC_LEFS))" ECO_THREADS=$(THYME_FBC_ROUTE_THREADS) \
	    $(THYME_FBC_ROUTE_OPENROAD) -log $(THYME_FBC_BUILD)/logs/5_3_eco_markers.log flow/common/eco_markers.tcl \
	    > $(THYME_FBC_BUILD)/logs/5_3_eco_markers.out 2>&1 || { tail -20 $(THYME_FBC_BUILD)/logs/5_3_eco_markers.out; exit 1; }; \
	fi

# threshold swaps for the last misses, chosen on the eco route's parasitics
$(THYME_FBC_BUILD)/digest/vt: $(THYME_FBC_BUILD)/5_3_eco.odb FORCE
	$(call thyme_fbc_digest,$(THYME_FBC_BUILD)/5_3_eco.odb $(THYME_FBC_STAGE_COMMON) $(THYME_FBC_FLOW)/vt_swap.tcl $(THYME_FBC_FLOW)/vt_apply.tcl,$(THYME_FBC_ROUTE_THREADS))

$(THYME_FBC_BUILD)/5_4_vt.odb: $(THYME_FBC_BUILD)/digest/vt
	$(call thyme_fbc_stage,5_4_vt_choose,$(THYME_FBC_FLOW)/vt_swap.tcl)
	$(call thyme_fbc_stage,5_4_vt,$(THYME_FBC_FLOW)/vt_apply.tcl)

$(THYME_FBC_BUILD)/digest/final: $(THYME_FBC_BUILD)/5_4_vt.odb FORCE
	$(call thyme_fbc_digest,$(THYME_FBC_BUILD)/5_4_vt.odb $(THYME_FBC_STAGE_COMMON) $(THYME_FBC_FLOW)/finish.tcl,$(THYME_FBC_ROUTE_THREADS))

$(THYME_FBC_BUILD)/6_final.odb: $(THYME_FBC_BUILD)/digest/final
	$(call thyme_fbc_stage,6_final,$(THYME_FBC_FLOW)/finish.tcl)

# the partitions' layout joins the kit's cells
THYME_FBC_PLATFORM := $(FLOW_HOME)/platforms/asap7
THYME_FBC_LEFS := $(THYME_FBC_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(THYME_FBC_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(THYME_FBC_VIEWS)/fbc_enc.lef
THYME_FBC_PARTITION_GDS ?= $(basename $(THYME_FBC_PARTITION_DB)).gds
THYME_FBC_CELL_GDS := $(foreach vt,L R SL,$(THYME_FBC_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(THYME_FBC_PARTITION_GDS)

$(THYME_FBC_BUILD)/6_final.gds: $(THYME_FBC_BUILD)/6_final.odb $(THYME_FBC_PARTITION_GDS) flow/common/stream.sh
	rm -f $@
	flow/common/stream.sh $(THYME_FBC_BUILD)/6_final.def thyme_fbc $@ $(THYME_FBC_LEFS) -- $(THYME_FBC_CELL_GDS) \
	  > $(THYME_FBC_BUILD)/logs/6_stream.log 2>&1 || { tail -20 $(THYME_FBC_BUILD)/logs/6_stream.log; exit 1; }

# picture of the routed top for the readme: partitions and their register
# files, spine cells, the h-tree on M6 and M7, and the pin groups
.PHONY: thyme_fbc-picture
thyme_fbc-picture: $(THYME_FBC_BUILD)/6_final.gds flow/common/layout_picture.py
	python3 flow/common/layout_picture.py --gds $(THYME_FBC_BUILD)/6_final.gds --def $(THYME_FBC_BUILD)/6_final.def \
	  --technology $(THYME_FBC_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(THYME_FBC_PLATFORM)/lef/fakeregfile_64x64.lef $(THYME_FBC_PLATFORM)/lef/fakeregfile_128x64.lef \
	  --out doc/images/thyme_fbc_route.png
