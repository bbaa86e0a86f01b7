.PHONY: fbc_enc-cts fbc_enc-grt fbc_enc-route fbc_enc-eco fbc_enc-clock fbc_enc-final fbc_enc-gds
fbc_enc-cts: $(FBC_ENC_BUILD)/4_cts.odb
fbc_enc-grt: $(FBC_ENC_BUILD)/5_1_grt.odb
fbc_enc-route: $(FBC_ENC_BUILD)/5_2_route.odb
fbc_enc-eco: $(FBC_ENC_BUILD)/5_3_eco.odb
fbc_enc-clock: $(FBC_ENC_BUILD)/5_4_clock.odb
fbc_enc-final: $(FBC_ENC_BUILD)/6_final.odb
fbc_enc-gds: $(FBC_ENC_BUILD)/6_final.gds

# the stages after placement run on eight threads, and their results repeat
# only at that count
FBC_ENC_ROUTE_THREADS := 8
FBC_ENC_ROUTE_OPENROAD := openroad -exit -no_init -threads $(FBC_ENC_ROUTE_THREADS)
FBC_ENC_ROUTE_COMMON := $(FBC_ENC_SDC_PARTS) $(FBC_ENC_FLOW)/settings.tcl flow/common/asap7.tcl flow/common/checks.tcl \
  flow/common/reports.tcl

# runs one stage: $(1) stage name, $(2) script
define fbc_enc_route_stage
	rm -f $@
	mkdir -p $(FBC_ENC_BUILD)/logs $(FBC_ENC_BUILD)/reports
	/usr/bin/time -f '%e s %M KB' -o $(FBC_ENC_BUILD)/logs/$(1).time \
	  env $(FBC_ENC_STAGE_ENV) $(FBC_ENC_ROUTE_OPENROAD) -log $(FBC_ENC_BUILD)/logs/$(1).log $(2) \
	  > $(FBC_ENC_BUILD)/logs/$(1).out 2>&1 || { tail -20 $(FBC_ENC_BUILD)/logs/$(1).out; exit 1; }
endef

# clock tree, scan order by leaf, repair
$(FBC_ENC_BUILD)/cts.stamp: fbc_enc-FORCE | $(FBC_ENC_BUILD)/3_scan.odb
	$(call fbc_enc_stamp,$(FBC_ENC_BUILD)/3_scan.odb $(FBC_ENC_BUILD)/scan_chains.txt $(FBC_ENC_FLOW)/cts.tcl $(FBC_ENC_FLOW)/key_leaves.tcl \
	  $(FBC_ENC_ROUTE_COMMON) flow/common/scan_stitch.tcl flow/common/scan_reorder.tcl flow/common/clock_split.tcl,$(FBC_ENC_ROUTE_THREADS))

$(FBC_ENC_BUILD)/4_cts.odb: $(FBC_ENC_BUILD)/cts.stamp
	$(call fbc_enc_route_stage,4_cts,$(FBC_ENC_FLOW)/cts.tcl)

# global route and repair
$(FBC_ENC_BUILD)/grt.stamp: fbc_enc-FORCE | $(FBC_ENC_BUILD)/4_cts.odb
	$(call fbc_enc_stamp,$(FBC_ENC_BUILD)/4_cts.odb $(FBC_ENC_FLOW)/grt.tcl $(FBC_ENC_FLOW)/clock_route.tcl $(FBC_ENC_ROUTE_COMMON),$(FBC_ENC_ROUTE_THREADS))

$(FBC_ENC_BUILD)/5_1_grt.odb: $(FBC_ENC_BUILD)/grt.stamp
	$(call fbc_enc_route_stage,5_1_grt,$(FBC_ENC_FLOW)/grt.tcl)

# detailed route
$(FBC_ENC_BUILD)/route.stamp: fbc_enc-FORCE | $(FBC_ENC_BUILD)/5_1_grt.odb
	$(call fbc_enc_stamp,$(FBC_ENC_BUILD)/5_1_grt.odb $(FBC_ENC_FLOW)/route.tcl $(FBC_ENC_FLOW)/settings.tcl,$(FBC_ENC_ROUTE_THREADS))

$(FBC_ENC_BUILD)/5_2_route.odb: $(FBC_ENC_BUILD)/route.stamp
	$(call fbc_enc_route_stage,5_2_route,$(FBC_ENC_FLOW)/route.tcl)

# hold and setup repair on extracted parasitics, and its routing
$(FBC_ENC_BUILD)/eco.stamp: fbc_enc-FORCE | $(FBC_ENC_BUILD)/5_2_route.odb
	$(call fbc_enc_stamp,$(FBC_ENC_BUILD)/5_2_route.odb $(FBC_ENC_FLOW)/extract.tcl $(FBC_ENC_FLOW)/eco.tcl flow/common/eco_route.tcl flow/common/eco_markers.tcl flow/common/route_held.tcl flow/common/route_held_session.tcl flow/common/eco_nets.tcl \
	  $(FBC_ENC_ROUTE_COMMON),$(FBC_ENC_ROUTE_THREADS))

# the eco's route starts again in a new session for each pin without access
FBC_ENC_ECO_ROUTE_ENV := ECO_BUILD=$(FBC_ENC_BUILD) ECO_SIGNAL_LAYERS=M2-M5 ECO_CLOCK_LAYERS=M4-M5

$(FBC_ENC_BUILD)/5_3_eco.odb: $(FBC_ENC_BUILD)/eco.stamp
	$(call fbc_enc_route_stage,5_2_extract,$(FBC_ENC_FLOW)/extract.tcl)
	$(call fbc_enc_route_stage,5_3_eco,$(FBC_ENC_FLOW)/eco.tcl)
	rm -f $(FBC_ENC_BUILD)/5_3_eco_access.txt
	for attempt in 1 2 3 4 5; do \
	  env $(FBC_ENC_ECO_ROUTE_ENV) $(FBC_ENC_ROUTE_OPENROAD) -log $(FBC_ENC_BUILD)/logs/5_3_eco_route_$$attempt.log \
	    flow/common/eco_route.tcl > $(FBC_ENC_BUILD)/logs/5_3_eco_route_$$attempt.out 2>&1 && status=0 || status=$$?; \
	  [ $$status -eq 3 ] || break; \
	done; \
	[ $$status -eq 0 ] || { tail -20 $(FBC_ENC_BUILD)/logs/5_3_eco_route_$$attempt.out; exit 1; }
	if [ -s $(FBC_ENC_BUILD)/reports/5_3_eco_drc.rpt ]; then \
	  env $(FBC_ENC_ECO_ROUTE_ENV) ECO_LEFS="$(strip $(FBC_ENC_LEFS))" ECO_THREADS=$(FBC_ENC_ROUTE_THREADS) \
	    $(FBC_ENC_ROUTE_OPENROAD) -log $(FBC_ENC_BUILD)/logs/5_3_eco_markers.log flow/common/eco_markers.tcl \
	    > $(FBC_ENC_BUILD)/logs/5_3_eco_markers.out 2>&1 || { tail -20 $(FBC_ENC_BUILD)/logs/5_3_eco_markers.out; exit 1; }; \
	fi

# threshold swaps of clock buffers for the port window
$(FBC_ENC_BUILD)/clock.stamp: fbc_enc-FORCE | $(FBC_ENC_BUILD)/5_3_eco.odb
	$(call fbc_enc_stamp,$(FBC_ENC_BUILD)/5_3_eco.odb $(FBC_ENC_FLOW)/clock_swap.tcl $(FBC_ENC_FLOW)/clock_apply.tcl $(FBC_ENC_ROUTE_COMMON),$(FBC_ENC_ROUTE_THREADS))

$(FBC_ENC_BUILD)/5_4_clock.odb: $(FBC_ENC_BUILD)/clock.stamp
	$(call fbc_enc_route_stage,5_4_clock_choose,$(FBC_ENC_FLOW)/clock_swap.tcl)
	$(call fbc_enc_route_stage,5_4_clock,$(FBC_ENC_FLOW)/clock_apply.tcl)

# fill, netlist, layout, parasitics
$(FBC_ENC_BUILD)/final.stamp: fbc_enc-FORCE | $(FBC_ENC_BUILD)/5_4_clock.odb
	$(call fbc_enc_stamp,$(FBC_ENC_BUILD)/5_4_clock.odb $(FBC_ENC_FLOW)/finish.tcl $(FBC_ENC_ROUTE_COMMON),$(FBC_ENC_ROUTE_THREADS))

$(FBC_ENC_BUILD)/6_final.odb: $(FBC_ENC_BUILD)/final.stamp
	$(call fbc_enc_route_stage,6_final,$(FBC_ENC_FLOW)/finish.tcl)

FBC_ENC_PLATFORM := $(FLOW_HOME)/platforms/asap7
FBC_ENC_LEFS := $(FBC_ENC_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FBC_ENC_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FBC_ENC_PLATFORM)/lef/fakeregfile_64x64.lef $(FBC_ENC_PLATFORM)/lef/fakeregfile_128x64.lef
FBC_ENC_CELL_GDS := $(foreach vt,L R SL,$(FBC_ENC_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FBC_ENC_BUILD)/6_final.gds: $(FBC_ENC_BUILD)/6_final.odb flow/common/stream.sh
	rm -f $@
	flow/common/stream.sh $(FBC_ENC_BUILD)/6_final.def fbc_enc $@ $(FBC_ENC_LEFS) -- $(FBC_ENC_CELL_GDS) \
	  > $(FBC_ENC_BUILD)/logs/6_stream.log 2>&1 || { tail -20 $(FBC_ENC_BUILD)/logs/6_stream.log; exit 1; }
