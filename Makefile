# Altay-RTR build
#
# make           the tile to its views, the top through global route
# make test      the landing checks
# make signoff   every level from a clean checkout, then sign-off and the own checks
# make model     the protocol models (outside CI)

SHELL := /bin/bash
export TMPDIR := /tmp
PROJECT := $(CURDIR)
BUILD := build
THREADS ?= 8

.PHONY: all model test clean signoff handoff
all: tile tile-views top

-include flow/common.mk
-include flow/tile/tile.mk
-include flow/top/top.mk
-include model/model.mk
-include tb/tb.mk
-include scripts/checks.mk
-include scripts/power.mk

clean:
	rm -rf $(BUILD)/*

# Sign-off, tile first. Every part runs even when an earlier one fails, and
# the target fails if any did. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff:
	status=0; \
	$(MAKE) tile-signoff || status=1; \
	$(MAKE) top-signoff || status=1; \
	$(MAKE) check-scan-shift check-four-state || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC
handoff: tile-views top-final

# landing checks, as run by continuous integration
test:
	bash scripts/ci.sh
