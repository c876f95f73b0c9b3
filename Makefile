# Carrara-RAE build: models, benches, the physical flow of both levels and sign-off
SHELL := /bin/bash
BUILD ?= build
NUM_THREADS ?= 4
SIGNOFF_JOBS ?= 4
LEVELS := rae_slice rae_quad

.PHONY: all model reference bench bench-slice bench-quad early ci signoff help

all: signoff

help:
	@echo "make model          Murphi models of the protocol and pipelines (rumur)"
	@echo "make reference      bench runs checked against the Python reference model"
	@echo "make bench          signoff lock, design and bench checks at both levels"
	@echo "make ci             what .ci/run runs"
	@echo "make signoff        every level from a clean checkout to GDS, sign-off, hand-off views and own checks"
	@echo "make handoff        hand-off views of both levels under build/handoff"
	@echo "make metal-eco      ECO_CHANGE=FILE on ECO_BASE's routed level, with spares only, to GDS and sign-off"

# protocol and pipeline models
model:
	bash model/run_models.sh

# every bench run replayed through the Python reference model
reference:
	python3 model/reference/run_reference.py --work $(BUILD)/reference --threads $(NUM_THREADS)

# function
bench: bench-slice bench-quad

bench-slice:
	signoff run signoff/rae_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench_rae_slice

bench-quad:
	signoff run signoff/rae_quad.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench_rae_quad

# a bench run on RTL with a planted error must exit non-zero, and exit 0 on the RTL as it stands
.PHONY: check-bench-exit
check-bench-exit:
	python3 tests/cases/bench_exit/bench_exit.py --work $(BUILD)/checks/bench_exit --threads $(NUM_THREADS)

-include flow/flow.mk
-include flow/back.mk
-include flow/handoff.mk
-include flow/eco.mk

# what CI runs on every landing
ci:
	bash tests/ci.sh

# layout pictures for the README: make picture LEVEL=rae_slice STAGE=place
STAGE ?= place
# PICTURE_CHANGE: a metal-only change file whose cells are drawn in green
PICTURE_CHANGE ?=
picture:
	@mkdir -p $(BUILD)/pictures
	DATABASE=$(BUILD)/$(LEVEL)/$(STAGE).odb BOXES=$(BUILD)/pictures/$(LEVEL)_$(STAGE).boxes CHANGE=$(PICTURE_CHANGE) \
	  openroad -exit -no_init flow/picture/boxes.tcl > $(BUILD)/pictures/$(LEVEL)_$(STAGE).log 2>&1
	$${PYTHON_EXE:-python3} flow/picture/layout_png.py $(BUILD)/pictures/$(LEVEL)_$(STAGE).boxes \
	  doc/images/$(LEVEL)_$(STAGE).png 600

# scan shift simulation through every chain of a level
SCAN_SIM_STAGE ?= place
.PHONY: $(addprefix scan-sim-,$(LEVELS))
scan-sim-rae_slice: $(BUILD)/rae_slice/$(SCAN_SIM_STAGE).odb
scan-sim-rae_quad: $(BUILD)/rae_quad/$(SCAN_SIM_STAGE).odb $(BUILD)/rae_slice/$(SCAN_SIM_STAGE).odb
$(addprefix scan-sim-,$(LEVELS)): scan-sim-%:
	python3 tests/scan/scan_shift.py $* --build $(BUILD) --stage $(SCAN_SIM_STAGE) --threads $(NUM_THREADS)

# the project's own sign-off scripts; CHECK_STAGE=place holds the placed databases to the targets
CHECK_STAGE ?= final
OWN_CHECKS := xcheck xcheck-netlist targets irsplit flat-timing clock-pins floorplan bumps lef sdc views
.PHONY: checks $(addprefix check-,$(OWN_CHECKS)) check-flat-timing-estimate check-spef-stitch check-views check-views-bad

checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks passed"

check-xcheck:
	python3 tests/checks/xcheck.py --work $(BUILD)/checks/xcheck $(if $(XCHECK_ROOT),--root $(XCHECK_ROOT))

check-xcheck-netlist:
	python3 tests/checks/xcheck.py --netlist --work $(BUILD)/checks/xcheck \
	  --slice-netlist $(BUILD)/rae_slice/synth.v --quad-netlist $(BUILD)/rae_quad/synth.v

check-targets:
	python3 tests/checks/targets.py --stage $(CHECK_STAGE) --build $(BUILD) --work $(BUILD)/checks/targets

check-irsplit:
	python3 tests/checks/irsplit.py --slice-report $(BUILD)/signoff/rae_slice/report.json \
	  --quad-report $(BUILD)/signoff/rae_quad/report.json

check-flat-timing:
	python3 tests/checks/flat_timing.py --from final --build $(BUILD) --work $(BUILD)/checks/flat \
	  --slice-netlist $(BUILD)/signoff/rae_slice/layout/final.v --quad-netlist $(BUILD)/signoff/rae_quad/layout/final.v \
	  --slice-spef '$(BUILD)/signoff/rae_slice/parasitics/{corner}.spef' \
	  --quad-spef '$(BUILD)/signoff/rae_quad/parasitics/{corner}.spef'

check-flat-timing-estimate:
	python3 tests/checks/flat_timing.py --from place --build $(BUILD) --work $(BUILD)/checks/flat

# each level's hand-off SDC of both modes read back in plain OpenSTA, its worst setup and hold slack at SS and FF
# within 1 ps of sign-off's; and the same check on bad copies of the slice's, each of which must fail
.PHONY: check-sdc check-sdc-bad
check-sdc:
	python3 tests/checks/sdc_check.py --build $(BUILD) --work $(BUILD)/checks/sdc

check-sdc-bad:
	python3 tests/cases/sdc_check/sdc_test.py --build $(BUILD) --work $(BUILD)/checks/sdc_bad

# the slices' and the quad's timing views against flat timing and the quad's own analysis, and the same check
# on views written the old way (without the levels' on-chip variation), which must fail
check-views:
	python3 tests/checks/view_check.py --build $(BUILD) --work $(BUILD)/checks/views

check-views-bad:
	python3 tests/cases/view_check/bad_views.py --build $(BUILD) --work $(BUILD)/checks/views_bad

check-clock-pins:
	python3 tests/checks/clock_pins.py --build $(BUILD) --work $(BUILD)/checks/clock_pins

# the clock-pin check on bad inputs, each of which must fail
check-clock-pins-bad:
	python3 tests/cases/clock_pins/bad_inputs.py --build $(BUILD) --work $(BUILD)/checks/clock_pins_bad

# the SPEF stitcher that flat timing reads through, on a toy hierarchy and on bad inputs
check-spef-stitch: $(KIT)/lib/SS.list
	python3 tests/cases/flat_timing/stitch_test.py --liberty-list $(KIT)/lib/SS.list

# the bump array that sign-off feeds the quad from is the one that the finish stage derives from its M9 straps
check-bumps:
	grep -v '^#' signoff/rae_quad.bumps.toml | diff - $(BUILD)/rae_quad/power_sources.toml

check-floorplan:
	@for level in rae_slice rae_quad; do \
	  LEVEL=$$level KIT=$(KIT) OUT=$(BUILD)/$$level NUM_THREADS=$(NUM_THREADS) \
	    DATABASE=$(BUILD)/$$level/$(CHECK_STAGE).odb STAGE=$(CHECK_STAGE) \
	    openroad -exit -no_init -threads $(NUM_THREADS) flow/check/floorplan_check.tcl || exit 1; \
	done

# Every level to GDS and sign-off, the hand-off views, then the project's own checks and the scan shift
# simulations. Every part runs and any failure fails.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-flow || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory ABSTRACT_FROM=final checks || status=1; \
	$(MAKE) --no-print-directory ABSTRACT_FROM=final SCAN_SIM_STAGE=final scan-sim-rae_slice scan-sim-rae_quad || status=1; \
	exit $$status
