ifndef back_rules
$(error flow/eco.mk must be included after flow/flow.mk and flow/back.mk)
endif

# A metal-only change on a routed release: ECO_CHANGE applied to ECO_BASE/final.odb with the placed cells
# and spares only, written with its GDS to ECO_OUT and signed off against the base (tests/cases/metal_eco).
ECO_LEVEL ?= rae_quad
ECO_BASE ?= $(BUILD)/$(ECO_LEVEL)
ECO_CHANGE ?=
ECO_OUT ?= $(BUILD)/$(ECO_LEVEL)_eco
ECO_SIGNOFF ?= $(BUILD)/signoff/$(ECO_LEVEL)_eco
ECO_SIGNOFF_JOBS ?= 4
ECO_ROUTE_THREADS ?= $(NUM_THREADS)
KIT_LYP := $(KIT)/tech/asap7.lyp

.PHONY: metal-eco metal-eco-route metal-eco-gds metal-eco-signoff check-base-layers check-base-layers-bad

metal-eco:
	$(MAKE) --no-print-directory metal-eco-route
	$(MAKE) --no-print-directory metal-eco-gds
	@status=0; \
	$(MAKE) --no-print-directory check-base-layers || status=1; \
	$(MAKE) --no-print-directory metal-eco-signoff || status=1; \
	exit $$status

# The base is a release that is already built, and is never remade from here.
metal-eco-route:
	@[ -n "$(ECO_CHANGE)" ] || { echo "failed: metal_eco needs ECO_CHANGE=FILE"; exit 1; }
	@for file in $(ECO_BASE)/final.odb $(ECO_BASE)/final.spef $(ECO_BASE)/final.gds $(ECO_CHANGE); do \
	  [ -f $$file ] || { echo "failed: metal_eco needs $$file"; exit 1; }; \
	done
	@mkdir -p $(ECO_OUT)
	@echo "openroad metal_eco ($(ECO_LEVEL), $(ECO_CHANGE) on $(ECO_BASE))"
	@rm -f $(ECO_OUT)/final.*
	@for script in metal_eco metal_eco_route metal_eco_finish; do \
	  LEVEL=$(ECO_LEVEL) KIT=$(KIT) OUT=$(ECO_OUT) NUM_THREADS=$(NUM_THREADS) ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
	    ECO_BASE=$(ECO_BASE) ECO_CHANGE=$(ECO_CHANGE) \
	    openroad -exit -no_init -threads $(NUM_THREADS) flow/scripts/$$script.tcl > $(ECO_OUT)/$$script.log 2>&1 \
	    || { tail -30 $(ECO_OUT)/$$script.log; echo "failed: $$script of $(ECO_LEVEL), log in $(ECO_OUT)/$$script.log"; exit 1; }; \
	  grep '^metal_eco:' $(ECO_OUT)/$$script.log; \
	done

metal-eco-gds:
	@echo "klayout stream ($(ECO_LEVEL) after the change)"
	@$(PYTHON_EXE) flow/scripts/stream.py --tech $(KIT)/tech/asap7.lyt --def $(ECO_OUT)/final.def --top $(ECO_LEVEL) \
	  --lef $(kit_lefs) $(foreach block,$(blocks_$(ECO_LEVEL)),$(BUILD)/$(block)/abstract/$(block).lef) \
	  --gds $(kit_gds) $(if $(blocks_$(ECO_LEVEL)),--block $(foreach block,$(blocks_$(ECO_LEVEL)),$(block)=$(BUILD)/$(block)/final.gds)) \
	  --empty 'fake.*' --out $(ECO_OUT)/final.gds > $(ECO_OUT)/gds.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/gds.log; echo "failed: gds of $(ECO_OUT), log in $(ECO_OUT)/gds.log"; exit 1; }
	@tail -1 $(ECO_OUT)/gds.log

# every layer under M1 of the change's GDS equals the base release's
check-base-layers:
	$(PYTHON_EXE) tests/checks/base_layers.py --base $(ECO_BASE)/final.gds --eco $(ECO_OUT)/final.gds \
	  --lyp $(KIT_LYP) --top $(ECO_LEVEL) --threads $(NUM_THREADS)

# a move refused by the stage, and the check on a moved cell, an added cell and a missing GDS, each of which must fail
check-base-layers-bad:
	bash tests/cases/metal_eco/bad_inputs.sh $(BUILD)/rae_slice $(BUILD)/checks/base_layers_bad $(KIT) $(NUM_THREADS)

metal-eco-signoff:
	signoff run signoff/$(ECO_LEVEL)_eco.toml -D base=$(ECO_BASE) -D eco=$(ECO_OUT) \
	  -j $(ECO_SIGNOFF_JOBS) --out $(ECO_SIGNOFF)
