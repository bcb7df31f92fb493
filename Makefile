ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

.PHONY: all check FORCE
FORCE:

-include $(ROOT)/flow/tile.mk
include $(ROOT)/flow/top.mk
-include $(ROOT)/tests/check.mk
-include $(ROOT)/tests/own.mk
-include $(ROOT)/tests/scan.mk
-include $(ROOT)/tests/flat.mk
-include $(ROOT)/tests/formal.mk
include $(ROOT)/flow/handoff.mk

all: tile-abstract top-place

check: check-floorplan
ifneq ($(wildcard $(ROOT)/tests/check.mk),)
check: check-model check-fma
endif

# the README's test command runs this through .ci/run
.PHONY: ci
ci:
	scripts/ci.sh

# Every level from a clean checkout to GDS, then sign-off on each level and the project's own
# checks on the final netlists. It runs outside CI, in about three hours on 8 threads, and goes
# on past a failing step so that every result is seen.
.PHONY: signoff signoff-tile signoff-top
signoff:
	$(MAKE) -k signoff-tile signoff-top check-scan-tile check-scan-top check-reset \
	  check-layout-tile check-layout-top check-drop check-clocks check-flat check-gate-enables handoff

signoff-tile: tile-views
	signoff run signoff/mscg_tile.toml -j 8

signoff-top: top-final
	signoff run signoff/yapok_mscg.toml -j 8
