.PHONY: fbc_enc-spare-eco thyme_fbc-spare-eco fbc_enc-spare-candidates thyme_fbc-spare-candidates

# metal-only fix with spare cells on a level's final database
#   make fbc_enc-spare-eco SPARE_EDITS=eco/fbc_enc_rehearsal.edits
# SPARE_START holds the level's 6_final.odb and 6_final.spef, and the fix
# writes its own database, layout, netlist and parasitics in SPARE_BUILD.
SPARE_THREADS ?= $(THREADS)
SPARE_OPENROAD = openroad -exit -no_init -threads $(SPARE_THREADS)

fbc_enc-spare-eco fbc_enc-spare-candidates: SPARE_START ?= $(FBC_ENC_BUILD)
fbc_enc-spare-eco fbc_enc-spare-candidates: SPARE_BUILD ?= build/fbc_enc_spare_eco
thyme_fbc-spare-eco thyme_fbc-spare-candidates: SPARE_START ?= $(THYME_FBC_BUILD)
thyme_fbc-spare-eco thyme_fbc-spare-candidates: SPARE_BUILD ?= build/thyme_fbc_spare_eco
SPARE_VIEWS ?= $(THYME_FBC_VIEWS)
SPARE_PARTITION_GDS ?= $(FBC_ENC_BUILD)/6_final.gds

# one step of the fix: $(1) step, $(2) script, $(3) environment
define spare_step
	/usr/bin/time -f '%e s %M KB' -o $(SPARE_BUILD)/logs/$(1).time \
	  env $(3) $(SPARE_OPENROAD) -log $(SPARE_BUILD)/logs/$(1).log $(2) > $(SPARE_BUILD)/logs/$(1).out 2>&1 \
	  || { tail -20 $(SPARE_BUILD)/logs/$(1).out; exit 1; }
endef

# timing before, edits and route, layout, timing after: $(1) level,
# $(2) signal layers, $(3) clock layers, $(4) LEFs, $(5) cell layouts
define spare_eco
	@[ -n "$(SPARE_EDITS)" ] || { echo "SPARE_EDITS names no edit file"; exit 1; }
	@for folder in $(SPARE_START) $(FBC_ENC_BUILD) $(THYME_FBC_BUILD); do \
	  [ "$$(realpath -m $(SPARE_BUILD))" != "$$(realpath -m $$folder)" ] || { echo "SPARE_BUILD must not be a level's build"; exit 1; }; \
	done
	mkdir -p $(SPARE_BUILD)/logs $(SPARE_BUILD)/reports
	rm -f $(SPARE_BUILD)/6_final.* $(SPARE_BUILD)/reports/spare_eco* $(SPARE_BUILD)/logs/*
	date +%s > $(SPARE_BUILD)/logs/begin
	$(call spare_step,spare_eco_before,flow/common/spare_eco_timing.tcl,SPARE_LEVEL=$(1) SPARE_DB=$(SPARE_START)/6_final.odb \
	  SPARE_SPEF=$(SPARE_START)/6_final.spef SPARE_EDITS=$(SPARE_EDITS) SPARE_CANDIDATES=0 SPARE_VIEWS=$(SPARE_VIEWS) \
	  SPARE_REPORT=$(SPARE_BUILD)/reports/spare_eco_before.rpt)
	$(call spare_step,spare_eco,flow/common/spare_eco.tcl,SPARE_START=$(SPARE_START) SPARE_BUILD=$(SPARE_BUILD) SPARE_EDITS=$(SPARE_EDITS) \
	  SPARE_SIGNAL_LAYERS=$(2) SPARE_CLOCK_LAYERS=$(3) SPARE_LEFS="$(strip $(4))" SPARE_THREADS=$(SPARE_THREADS))
	/usr/bin/time -f '%e s %M KB' -o $(SPARE_BUILD)/logs/6_stream.time \
	  flow/common/stream.sh $(SPARE_BUILD)/6_final.def $(1) $(SPARE_BUILD)/6_final.gds $(4) -- $(5) \
	  > $(SPARE_BUILD)/logs/6_stream.log 2>&1 || { tail -20 $(SPARE_BUILD)/logs/6_stream.log; exit 1; }
	$(call spare_step,spare_eco_after,flow/common/spare_eco_timing.tcl,SPARE_LEVEL=$(1) SPARE_DB=$(SPARE_BUILD)/6_final.odb \
	  SPARE_SPEF=$(SPARE_BUILD)/6_final.spef SPARE_EDITS=$(SPARE_EDITS) SPARE_CANDIDATES=0 SPARE_VIEWS=$(SPARE_VIEWS) \
	  SPARE_REPORT=$(SPARE_BUILD)/reports/spare_eco_after.rpt)
	{ cat $(SPARE_BUILD)/reports/spare_eco_edits.rpt; \
	  echo "stage $$(( $$(date +%s) - $$(cat $(SPARE_BUILD)/logs/begin) )) s"; \
	  for step in before after; do \
	    echo "$$step"; \
	    grep -E '^(slow|fast) |^  \S+ +\S+/\S+ +setup' $(SPARE_BUILD)/reports/spare_eco_$$step.rpt; \
	  done; \
	} | tee $(SPARE_BUILD)/reports/spare_eco.rpt
endef

fbc_enc-spare-eco:
	$(call spare_eco,fbc_enc,M2-M5,M4-M5,$(FBC_ENC_LEFS),$(FBC_ENC_CELL_GDS))

# the partition's abstract and layout are those that the fix's top is built on
thyme_fbc-spare-eco:
	$(call spare_eco,thyme_fbc,M2-M7,M2-M7,$(filter-out %/fbc_enc.lef,$(THYME_FBC_LEFS)) $(SPARE_VIEWS)/fbc_enc.lef,\
	  $(filter-out $(THYME_FBC_PARTITION_GDS),$(THYME_FBC_CELL_GDS)) $(SPARE_PARTITION_GDS))

# slack of the level's final database and the nets near each spare cluster
# that suit a neutral rehearsal, in reports/spare_candidates.rpt
define spare_candidates
	mkdir -p $(SPARE_BUILD)/logs $(SPARE_BUILD)/reports
	$(call spare_step,spare_candidates,flow/common/spare_eco_timing.tcl,SPARE_LEVEL=$(1) SPARE_DB=$(SPARE_START)/6_final.odb \
	  SPARE_SPEF=$(SPARE_START)/6_final.spef SPARE_EDITS= SPARE_CANDIDATES=1 SPARE_VIEWS=$(SPARE_VIEWS) \
	  SPARE_REPORT=$(SPARE_BUILD)/reports/spare_candidates.rpt)
	cat $(SPARE_BUILD)/reports/spare_candidates.rpt
endef

fbc_enc-spare-candidates:
	$(call spare_candidates,fbc_enc)

thyme_fbc-spare-candidates:
	$(call spare_candidates,thyme_fbc)
