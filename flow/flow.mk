NUM_THREADS ?= 4
LEVEL ?= rae_slice
BUILD ?= build
KIT := $(BUILD)/kit
FLOW_LEVELS := rae_slice rae_quad
STAGES := synth floorplan pdn global_place place spares

# the slice's views that the quad reads, from the stage named here
ABSTRACT_FROM ?= place
ABSTRACT_CORNERS := SS TT FF

rtl_rae_slice := $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
rtl_rae_quad := $(sort $(wildcard rtl/common/*.sv rtl/quad/*.sv))
views_rae_slice :=
views_rae_quad := $(BUILD)/rae_slice/abstract/rae_slice.lef \
  $(foreach corner,$(ABSTRACT_CORNERS),$(BUILD)/rae_slice/abstract/rae_slice_$(corner).lib)

openroad_scripts := flow/scripts/load.tcl /opt/signoff/sdc.tcl
stage_env = LEVEL=$(1) KIT=$(KIT) OUT=$(BUILD)/$(1) NUM_THREADS=$(NUM_THREADS)

# A stamp holds the digest of a stage's inputs and is rewritten only when that digest changes, so a
# stage reruns when the content of its inputs changes, whatever their times.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# $(call run_openroad,LEVEL,SCRIPT,LOG[,MORE_ENV])
define run_openroad
	@echo "openroad $(2) ($(1)) $(4)"
	@$(call stage_env,$(1)) $(4) openroad -exit -no_init -threads $(NUM_THREADS) flow/scripts/$(2).tcl \
	  > $(3) 2>&1 || { tail -30 $(3); echo "failed: $(2) of $(1), log in $(3)"; exit 1; }
endef

.PHONY: FORCE kit flow-ci floorplan-check $(STAGES) abstract
FORCE:

# kit
$(BUILD)/kit.stamp: FORCE flow/kit/setup.sh
	$(write_stamp)

$(KIT)/lib/SS.list: $(BUILD)/kit.stamp
	flow/kit/setup.sh $(KIT)

kit: $(KIT)/lib/SS.list

# stages of one level
define level_rules
$(BUILD)/$(1)/synth.stamp: FORCE $(KIT)/lib/SS.list $(rtl_$(1)) $(views_$(1)) flow/scripts/synth.tcl flow/levels/$(1).tcl
	$$(write_stamp)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@echo "yosys synth ($(1))"
	@$(call stage_env,$(1)) yosys -c flow/scripts/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/synth.log; echo "failed: synth of $(1)"; exit 1; }
	@grep -E 'cells$$$$|Chip area' $(BUILD)/$(1)/synth_stat.txt

$(BUILD)/$(1)/floorplan.stamp: FORCE $(BUILD)/$(1)/synth.v $(views_$(1)) $(openroad_scripts) flow/scripts/floorplan.tcl \
  flow/scripts/scan_replace.tcl \
  flow/levels/$(1).tcl flow/levels/$(1)_floorplan.tcl constraints/$(1).sdc
	$$(write_stamp)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call run_openroad,$(1),floorplan,$(BUILD)/$(1)/floorplan.log)

$(BUILD)/$(1)/pdn.stamp: FORCE $(BUILD)/$(1)/floorplan.odb $(openroad_scripts) flow/scripts/pdn.tcl \
  flow/levels/$(1).tcl flow/levels/$(1)_pdn.tcl
	$$(write_stamp)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.stamp
	$$(call run_openroad,$(1),pdn,$(BUILD)/$(1)/pdn.log)

$(BUILD)/$(1)/global_place.stamp: FORCE $(BUILD)/$(1)/pdn.odb $(openroad_scripts) flow/scripts/global_place.tcl \
  flow/scripts/scan_stitch.tcl \
  flow/levels/$(1).tcl constraints/$(1).sdc
	$$(write_stamp)

$(BUILD)/$(1)/global_place.odb: $(BUILD)/$(1)/global_place.stamp
	$$(call run_openroad,$(1),global_place,$(BUILD)/$(1)/global_place.log)

$(BUILD)/$(1)/place.stamp: FORCE $(BUILD)/$(1)/global_place.odb $(openroad_scripts) flow/scripts/place.tcl \
  flow/levels/$(1).tcl constraints/$(1).sdc
	$$(write_stamp)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	$$(call run_openroad,$(1),place,$(BUILD)/$(1)/place.log)

$(BUILD)/$(1)/spares.stamp: FORCE $(BUILD)/$(1)/place.odb $(openroad_scripts) flow/scripts/spares.tcl \
  flow/levels/$(1).tcl flow/levels/$(1)_spares.tcl
	$$(write_stamp)

$(BUILD)/$(1)/spares.odb: $(BUILD)/$(1)/spares.stamp
	$$(call run_openroad,$(1),spares,$(BUILD)/$(1)/spares.log)
	@grep '^spares:' $(BUILD)/$(1)/spares.log

synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
pdn-$(1): $(BUILD)/$(1)/pdn.odb
global_place-$(1): $(BUILD)/$(1)/global_place.odb
place-$(1): $(BUILD)/$(1)/place.odb
spares-$(1): $(BUILD)/$(1)/spares.odb
.PHONY: $(addsuffix -$(1),$(STAGES))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

$(STAGES): %: %-$(LEVEL)

# the kit's libraries with the sign-off's on-chip variation in their delay tables, late and early, from which
# the routed levels' timing views are written (flow/scripts/ocv_views.tcl)
KIT_OCV := $(BUILD)/kit_ocv
ocv_scripts := flow/scripts/ocv_views.tcl flow/kit/ocv.py flow/scripts/view_merge.py
ocv_inputs := $(KIT_OCV)/late/SS.list $(ocv_scripts)
ocv_env = KIT_OCV=$(KIT_OCV) PYTHON_EXE=$(or $(PYTHON_EXE),python3)

$(BUILD)/kit_ocv.stamp: FORCE $(KIT)/lib/SS.list $(BUILD)/kit.stamp flow/kit/ocv.py \
  constraints/rae_slice.sdc constraints/rae_quad.sdc
	$(write_stamp)

$(KIT_OCV)/late/SS.list: $(BUILD)/kit_ocv.stamp
	$(or $(PYTHON_EXE),python3) flow/kit/ocv.py liberty $(KIT) $(KIT_OCV)

# slice views for the quad, one openroad session a corner
# views from the routed slice come with its extracted parasitics and carry its on-chip variation in their
# check arcs, views from placement come with estimated parasitics and without it
abstract_script := $(if $(filter final,$(ABSTRACT_FROM)),views,abstract)
abstract_inputs := $(if $(filter final,$(ABSTRACT_FROM)),$(BUILD)/rae_slice/final.spef $(ocv_inputs))

$(BUILD)/rae_slice/abstract.stamp: FORCE $(BUILD)/rae_slice/$(ABSTRACT_FROM).odb $(openroad_scripts) \
  flow/scripts/$(abstract_script).tcl constraints/rae_slice.sdc $(abstract_inputs)
	$(write_stamp)

$(BUILD)/rae_slice/abstract/rae_slice_%.lib: $(BUILD)/rae_slice/abstract.stamp
	@mkdir -p $(@D)
	$(call run_openroad,rae_slice,$(abstract_script),$(BUILD)/rae_slice/abstract/$*.log,CORNER=$* ABSTRACT_FROM=$(ABSTRACT_FROM) $(ocv_env))

$(BUILD)/rae_slice/abstract/rae_slice.lef: $(BUILD)/rae_slice/abstract/rae_slice_SS.lib

abstract: $(views_rae_quad)

# CI: the slice through global placement, held to its constraints, supplies, floorplan and chains
flow-ci: $(BUILD)/rae_slice/global_place.odb flow/scripts/ci_check.tcl flow/check/floorplan_check.tcl
	$(call run_openroad,rae_slice,ci_check,$(BUILD)/rae_slice/ci_check.log)
	@tail -12 $(BUILD)/rae_slice/ci_check.log
	@$(call stage_env,rae_slice) DATABASE=$(BUILD)/rae_slice/global_place.odb STAGE=global_place \
	  openroad -exit -no_init -threads $(NUM_THREADS) flow/check/floorplan_check.tcl

floorplan-check: $(BUILD)/$(LEVEL)/place.odb
	@$(call stage_env,$(LEVEL)) DATABASE=$< STAGE=place openroad -exit -no_init -threads $(NUM_THREADS) flow/check/floorplan_check.tcl
