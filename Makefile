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
include model/model.mk

.PHONY: test bench mutants early floorcheck xcheck scan-shift synth place signoff

# landing checks
test:
	bash scripts/ci_checks.sh

# bench and mutants at both levels
bench:
	signoff run signoff/fbc_enc.toml --only lock,design,bench
	signoff run signoff/thyme_fbc.toml --only lock,design,bench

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

# gate-level shift through every partition chain
scan-shift: fbc_enc-scan
	bash scripts/scan_shift.sh

synth: fbc_enc-synth thyme_fbc-synth

place: fbc_enc-place thyme_fbc-place
