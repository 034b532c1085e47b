# Celestine-BND build, checks and sign-off

SHELL := /bin/bash
PYTHON ?= python3
VERILATOR_THREADS ?= 4

# Stage inputs by content
# A stage depends on a stamp that holds the checksums of its inputs and is
# rewritten only when they change, so a new date alone redoes nothing.
STAMPS = build/stamps

.PHONY: FORCE
FORCE:

define content_stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# Clock trunk routing after global routing: three passes of
# flow/scripts/trunk_route.tcl, each in a session of its own, on a copy of the
# global-routed database that then replaces it. On a failure the global-routed
# database is removed, so that no stage runs on a database without the trunk.
# $(1): the level's ORFS command, $(2): its work folder
define trunk_route
	cp $(2)/5_1_grt.odb $(2)/5_1_trunk.odb
	for pass in 1 2 3; do \
		$(1) RUN_SCRIPT=flow/scripts/trunk_route.tcl TRUNK_PASS=$$pass TRUNK_DB=$(2)/5_1_trunk.odb \
			RUN_LOG_NAME_STEM=5_1_trunk$$pass run || { rm -f $(2)/5_1_grt.odb; exit 1; }; \
	done
	mv $(2)/5_1_trunk.odb $(2)/5_1_grt.odb
endef

include Makefile.flow
include Makefile.check
include Makefile.top
include Makefile.xreset
include Makefile.flat
include checks/eco/Makefile.eco_checks
include Makefile.scansim
include Makefile.report
include Makefile.handoff
include Makefile.eco
include Makefile.classes
include Makefile.eco_scan

.DEFAULT_GOAL := all

.PHONY: all model pytest lock bench ci signoff signoff-early clean

all: carrier-place

# Murphi protocol models (outside CI)
model:
	$(MAKE) -C model

# Reference model
pytest:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

tests/cases/hash_cases.memh: model/gen_cases.py model/bnd_model.py
	$(PYTHON) model/gen_cases.py --output $@

# Sign-off groups that need only the sources
lock:
	signoff lock

bench:
	signoff run signoff/bnd_carrier.toml --only lock,design,bench
	signoff run signoff/bnd_top.toml --only lock,design,bench

ci:
	bash scripts/ci.sh

# Both levels to GDS, sign-off and the own checks (outside CI)
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/flow build/signoff build/tb
