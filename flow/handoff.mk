HANDOFF := build/handoff
HANDOFF_PARTITION_DB ?= build/fbc_enc/6_final.odb
HANDOFF_TOP_DB ?= build/thyme_fbc/6_final.odb
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/thyme_fbc
HANDOFF_TAPS ?= build/thyme_fbc/reports
HANDOFF_THREADS ?= $(or $(THREADS),4)
HANDOFF_OPENROAD := openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_MANIFEST := $(HANDOFF)/manifest.csv
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_PARTITION := $(HANDOFF)/fbc_enc
HANDOFF_TOP := $(HANDOFF)/thyme_fbc

# The hand-off reads the final databases, their layouts and sign-off's
# parasitics as they stand, and rebuilds none of them, since that takes hours
# (make signoff). Each view is recorded against its database's checksum.
HANDOFF_INPUTS := $(HANDOFF_PARTITION_DB) $(basename $(HANDOFF_PARTITION_DB)).spef $(basename $(HANDOFF_PARTITION_DB)).gds \
  $(HANDOFF_TOP_DB) $(basename $(HANDOFF_TOP_DB)).gds \
  $(foreach folder,$(HANDOFF_SIGNOFF)/fbc_enc $(HANDOFF_TOP_SIGNOFF),$(folder)/report.json \
    $(foreach corner,SS TT FF,$(folder)/parasitics/$(corner).spef))

# runs one step with its log and time: $(1) step, $(2) command
define handoff_step
	/usr/bin/time -f '%e s %M KB' -o $(HANDOFF)/logs/$(1).time $(2) > $(HANDOFF)/logs/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1).log; exit 1; }
endef

# records views against the checksum taken before the level's first view:
# $(1) level, $(2) database, $(3) step, $(4) files
define handoff_record
	python3 scripts/handoff.py record --manifest $(HANDOFF_MANIFEST) --level $(1) --database $(2) \
	  --database-sha $$(cat $(HANDOFF_WORK)/$(1).sha256) --by $(3) $(4)
endef

HANDOFF_PARTITION_ENV := HANDOFF_DATABASE=$(HANDOFF_PARTITION_DB) HANDOFF_OUT=$(HANDOFF_PARTITION) HANDOFF_WORK=$(HANDOFF_WORK) \
  HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/fbc_enc/parasitics/SS.spef THYME_FBC_CORNER=slow
HANDOFF_TOP_ENV := HANDOFF_DATABASE=$(HANDOFF_TOP_DB) HANDOFF_OUT=$(HANDOFF_TOP) HANDOFF_WORK=$(HANDOFF_WORK) \
  HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef HANDOFF_PARTITION_LIBERTY=$(HANDOFF_PARTITION)/fbc_enc_slow.lib \
  THYME_FBC_CORNER=slow

.PHONY: handoff-catches

handoff:
	@for file in $(HANDOFF_INPUTS); do [ -s $$file ] || { echo "FAIL handoff: $$file is missing or empty"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_PARTITION) $(HANDOFF_TOP) $(HANDOFF)/logs $(HANDOFF_WORK)

# partition constraints, netlist and timing models
	sha256sum $(HANDOFF_PARTITION_DB) | cut -c1-64 > $(HANDOFF_WORK)/fbc_enc.sha256
	$(call handoff_step,fbc_enc_func,env $(HANDOFF_PARTITION_ENV) HANDOFF_MODE=func $(HANDOFF_OPENROAD) flow/handoff/fbc_enc.tcl)
	$(call handoff_step,fbc_enc_shift,env $(HANDOFF_PARTITION_ENV) HANDOFF_MODE=shift $(HANDOFF_OPENROAD) flow/handoff/fbc_enc.tcl)
	$(call handoff_record,fbc_enc,$(HANDOFF_PARTITION_DB),flow/handoff/fbc_enc.tcl,\
	  $(HANDOFF_PARTITION)/fbc_enc_func.sdc $(HANDOFF_PARTITION)/fbc_enc_shift.sdc $(HANDOFF_PARTITION)/fbc_enc.v)
	for corner in slow typical fast; do \
	  $(call handoff_step,fbc_enc_$$corner,env THYME_FBC_CORNER=$$corner THYME_FBC_PARTITION_DB=$(HANDOFF_PARTITION_DB) \
	    THYME_FBC_OUT=$(HANDOFF_PARTITION) $(HANDOFF_OPENROAD) flow/thyme_fbc/partition_views.tcl); \
	done
	python3 scripts/handoff.py liberty-note --facts $(HANDOFF_WORK)/register_file_paths.txt --database $(HANDOFF_PARTITION_DB) \
	  --database-sha $$(cat $(HANDOFF_WORK)/fbc_enc.sha256) --sdc flow/thyme_fbc/fbc_enc_views.sdc \
	  $(foreach corner,slow typical fast,$(HANDOFF_PARTITION)/fbc_enc_$(corner).lib)
	$(call handoff_record,fbc_enc,$(HANDOFF_PARTITION_DB),flow/thyme_fbc/partition_views.tcl,\
	  $(HANDOFF_PARTITION)/fbc_enc.lef $(foreach corner,slow typical fast,$(HANDOFF_PARTITION)/fbc_enc_$(corner).lib) \
	  $(foreach corner,slow typical fast,$(HANDOFF_PARTITION)/fbc_enc_clock_$(corner).txt))

# partition pins and budgets
	$(call handoff_step,fbc_enc_pins,openroad -no_init -no_splash -exit -python scripts/handoff.py database --level fbc_enc \
	  --database $(HANDOFF_PARTITION_DB) --pins $(HANDOFF_PARTITION)/fbc_enc_pins.csv)
	$(call handoff_step,fbc_enc_budgets,python3 scripts/handoff.py budgets --pins $(HANDOFF_PARTITION)/fbc_enc_pins.csv \
	  --sdc func=$(HANDOFF_PARTITION)/fbc_enc_func.sdc --sdc shift=$(HANDOFF_PARTITION)/fbc_enc_shift.sdc \
	  --out $(HANDOFF_PARTITION)/fbc_enc_budgets.csv)
	$(call handoff_record,fbc_enc,$(HANDOFF_PARTITION_DB),scripts/handoff.py,\
	  $(HANDOFF_PARTITION)/fbc_enc_pins.csv $(HANDOFF_PARTITION)/fbc_enc_budgets.csv)

# partition layout and parasitics
	python3 scripts/handoff.py copy --manifest $(HANDOFF_MANIFEST) --level fbc_enc --database $(HANDOFF_PARTITION_DB) \
	  --report $(HANDOFF_SIGNOFF)/fbc_enc/report.json $(basename $(HANDOFF_PARTITION_DB)).gds $(HANDOFF_PARTITION)/fbc_enc.gds \
	  $(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF)/fbc_enc/parasitics/$(corner).spef $(HANDOFF_PARTITION)/fbc_enc_$(corner).spef)

# top constraints, netlist and abstract
	sha256sum $(HANDOFF_TOP_DB) | cut -c1-64 > $(HANDOFF_WORK)/thyme_fbc.sha256
	$(call handoff_step,thyme_fbc_func,env $(HANDOFF_TOP_ENV) HANDOFF_MODE=func $(HANDOFF_OPENROAD) flow/handoff/thyme_fbc.tcl)
	$(call handoff_step,thyme_fbc_shift,env $(HANDOFF_TOP_ENV) HANDOFF_MODE=shift $(HANDOFF_OPENROAD) flow/handoff/thyme_fbc.tcl)
	$(call handoff_step,thyme_fbc_pins,openroad -no_init -no_splash -exit -python scripts/handoff.py database --level thyme_fbc \
	  --database $(HANDOFF_TOP_DB) --pins $(HANDOFF_TOP)/thyme_fbc_pins.csv \
	  --abstract $(HANDOFF_WORK)/thyme_fbc_abstract.lef --lef $(HANDOFF_TOP)/thyme_fbc.lef)
	$(call handoff_step,thyme_fbc_budgets,python3 scripts/handoff.py budgets --pins $(HANDOFF_TOP)/thyme_fbc_pins.csv \
	  --sdc func=$(HANDOFF_TOP)/thyme_fbc_func.sdc --sdc shift=$(HANDOFF_TOP)/thyme_fbc_shift.sdc \
	  --out $(HANDOFF_TOP)/thyme_fbc_budgets.csv)
	$(call handoff_record,thyme_fbc,$(HANDOFF_TOP_DB),flow/handoff/thyme_fbc.tcl,\
	  $(HANDOFF_TOP)/thyme_fbc_func.sdc $(HANDOFF_TOP)/thyme_fbc_shift.sdc $(HANDOFF_TOP)/thyme_fbc.v $(HANDOFF_TOP)/thyme_fbc.lef)
	$(call handoff_record,thyme_fbc,$(HANDOFF_TOP_DB),scripts/handoff.py,\
	  $(HANDOFF_TOP)/thyme_fbc_pins.csv $(HANDOFF_TOP)/thyme_fbc_budgets.csv)

# top layout, streamed by the flow with the partitions in place, and parasitics
	python3 scripts/handoff.py copy --manifest $(HANDOFF_MANIFEST) --level thyme_fbc --database $(HANDOFF_TOP_DB) \
	  --report $(HANDOFF_TOP_SIGNOFF)/report.json $(basename $(HANDOFF_TOP_DB)).gds $(HANDOFF_TOP)/thyme_fbc.gds \
	  $(foreach corner,SS TT FF,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef $(HANDOFF_TOP)/thyme_fbc_$(corner).spef)

# h-tree script, tap report and pin orders as the flow reads them
	mkdir -p $(HANDOFF)/scripts
	cp flow/thyme_fbc/htree.tcl flow/thyme_fbc/pin_order.tcl $(HANDOFF)/scripts/
	cp flow/fbc_enc/pin_order.tcl $(HANDOFF)/scripts/fbc_enc_pin_order.tcl
	for corner in slow typical fast; do \
	  [ -s $(HANDOFF_TAPS)/taps_$$corner.txt ] || { echo "FAIL handoff: no tap report at $$corner (make taps)"; exit 1; }; \
	  cp $(HANDOFF_TAPS)/taps_$$corner.txt $(HANDOFF)/scripts/; \
	done

	@for file in $(HANDOFF)/logs/*.time; do printf '%-18s %s\n' $$(basename $$file .time) "$$(cat $$file)"; done
	python3 scripts/check_handoff.py --handoff $(HANDOFF) --partition-database $(HANDOFF_PARTITION_DB) \
	  --top-database $(HANDOFF_TOP_DB) 2>&1 | tee $(HANDOFF)/logs/check.log

# the check must refuse a hand-off set with one fault put in
handoff-catches:
	bash scripts/handoff_catches.sh $(HANDOFF)
