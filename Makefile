SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := test

export TMPDIR := /tmp
THREADS ?= 4
SIGNOFF_OUT := build/signoff

include flow/fbc_enc.mk
include flow/fbc_enc_scan.mk
include flow/fbc_enc_route.mk
include flow/thyme_fbc.mk
include flow/handoff.mk
include flow/spare_eco.mk
include flow/release_1_2.mk
include flow/release_1_3.mk
include model/model.mk

.PHONY: test bench mutants early floorcheck xcheck scan-shift top-scan-shift taps flat-timing targets hold-buffers hold-buffers-catches synth place signoff handoff

# landing checks
test:
	bash scripts/ci_checks.sh

# bench and mutants at both levels
bench:
	signoff run signoff/fbc_enc.toml --only lock,design,bench
	signoff run signoff/thyme_fbc.toml --only lock,design,bench

# short runs of the bench at each lane count (BENCH_LANES="2" for one)
bench-lanes:
	bash scripts/bench_lanes.sh $(or $(BENCH_LANES),2 4)

mutants:
	signoff run signoff/fbc_enc.toml --only mutants
	signoff run signoff/thyme_fbc.toml --only mutants

# constraints and taps before routing
early: fbc_enc-place thyme_fbc-synth
	signoff run signoff/fbc_enc.toml --early build/fbc_enc/3_place.odb
	signoff run signoff/thyme_fbc.toml --early build/thyme_fbc/1_synth.v

floorcheck: fbc_enc-place
	python3 scripts/check_floorplan.py fbc_enc build/fbc_enc/3_place.odb

xcheck:
	bash scripts/reset_xcheck.sh

# gate-level shift through every partition chain of the routed netlist
scan-shift: fbc_enc-final
	bash scripts/scan_shift.sh --netlist build/fbc_enc/6_final.v --chains build/fbc_enc/4_cts_scan_chains.txt

# gate-level shift through every top chain of the routed netlists
top-scan-shift: thyme_fbc-final fbc_enc-final
	bash scripts/top_scan_shift.sh build/fbc_enc/6_final.v --partition-chains build/fbc_enc/4_cts_scan_chains.txt \
	  --database build/thyme_fbc/6_final.odb --chains build/thyme_fbc/4_cts_scan_chains.txt

# tap arrivals of the routed top at every corner
taps: thyme_fbc-final
	bash scripts/tap_report.sh build/thyme_fbc/6_final.odb $(wildcard build/signoff/thyme_fbc/parasitics)

# flat timing across both levels on the sign-off layouts
flat-timing:
	bash scripts/flat_timing.sh

# the specification's targets that the signoff command does not measure
targets:
	python3 scripts/targets.py

# slew of each spare master into 25 um of wire, at both levels
.PHONY: spare-drive
spare-drive: fbc_enc-spares thyme_fbc-spares
	SPARE_REPORT=build/fbc_enc/reports/3_spares.txt sta -no_init -exit scripts/spare_drive.tcl
	SPARE_REPORT=build/thyme_fbc/reports/3_spares.txt sta -no_init -exit scripts/spare_drive.tcl

# the top's hold buffers sorted by the paths that they serve
hold-buffers:
	python3 scripts/hold_buffers.py build/thyme_fbc/6_final.odb --list build/thyme_fbc/reports/hold_buffers.tsv

hold-buffers-catches:
	bash scripts/hold_buffers_catches.sh

# every level to GDS, the signoff command at each, and the project's checks
signoff:
	bash scripts/signoff_all.sh

synth: fbc_enc-synth thyme_fbc-synth

place: fbc_enc-place thyme_fbc-place
