# Valance-IRT build: bench, synthesis, layout and sign-off
#
#   make test        bench and design checks (the command CI runs first)
#   make synth       gate netlist at the slow corner
#   make place       floorplan, scan, power grid and placement, placed DEF
#   make ci          everything CI runs
#   make signoff     the whole sign-off run and the project's own scripts

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
SIGNOFF_CONFIG := signoff/valance_irt.toml
SIGNOFF_OUT := build/signoff

include tools/synthesis.mk
include tools/layout.mk

.PHONY: test place early check-floorplan ci signoff clean

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/test

place: synth
	$(MAKE) layout-place
	$(MAKE) layout-def

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

check-floorplan: place
	$(MAKE) layout-check

ci: test equiv place early check-floorplan

signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf build/*
