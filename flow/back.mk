PYTHON_EXE ?= python3
ROUTE_THREADS ?= 10
SIGNOFF_THREADS ?= 8
BACK_STAGES := cts route eco finish gds

back_scripts := flow/scripts/load_corners.tcl /opt/signoff/sdc.tcl
blocks_rae_slice :=
blocks_rae_quad := rae_slice

kit_lefs = $(KIT)/lef/asap7_tech_1x_201209.lef $(sort $(wildcard $(KIT)/lef/asap7sc7p5t_28_*.lef)) \
  $(sort $(wildcard $(KIT)/lef/fake*.lef))
kit_gds = $(sort $(wildcard $(KIT)/gds/*.gds))

# clock tree, routing, fill and GDS of one level
define back_rules
$(BUILD)/$(1)/cts.stamp: FORCE $(BUILD)/$(1)/spares.odb $(views_$(1)) $(back_scripts) flow/scripts/cts.tcl \
  flow/levels/$(1).tcl constraints/$(1).sdc
	$$(write_stamp)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	$$(call run_openroad,$(1),cts,$(BUILD)/$(1)/cts.log)

$(BUILD)/$(1)/route.stamp: FORCE $(BUILD)/$(1)/cts.odb $(back_scripts) flow/scripts/route.tcl flow/scripts/route.sh \
  flow/scripts/long_nets.tcl flow/levels/$(1).tcl constraints/$(1).sdc
	$$(write_stamp)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.stamp
	@bash flow/scripts/route.sh $(1) $(BUILD) $(NUM_THREADS) $(ROUTE_THREADS) $(KIT)

$(BUILD)/$(1)/eco.stamp: FORCE $(BUILD)/$(1)/route.odb $(back_scripts) flow/scripts/eco.tcl flow/scripts/eco_apply.tcl \
  flow/scripts/eco_repair.tcl flow/scripts/eco_repair.sh \
  flow/levels/$(1).tcl constraints/$(1).sdc
	$$(write_stamp)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.stamp
	$$(call run_openroad,$(1),eco,$(BUILD)/$(1)/eco.log)
	$$(call run_openroad,$(1),eco_apply,$(BUILD)/$(1)/eco_apply.log)
	@bash flow/scripts/eco_repair.sh $(1) $(BUILD) $(NUM_THREADS) $(ROUTE_THREADS) $(KIT)

$(BUILD)/$(1)/finish.stamp: FORCE $(BUILD)/$(1)/eco.odb $(back_scripts) flow/scripts/finish.tcl \
  flow/levels/$(1).tcl constraints/$(1).sdc
	$$(write_stamp)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/finish.stamp
	$$(call run_openroad,$(1),finish,$(BUILD)/$(1)/finish.log)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb

$(BUILD)/$(1)/gds.stamp: FORCE $(BUILD)/$(1)/final.odb flow/scripts/stream.py $(KIT)/tech/asap7.lyt \
  $(foreach block,$(blocks_$(1)),$(BUILD)/$(block)/final.gds $(BUILD)/$(block)/abstract/$(block).lef)
	$$(write_stamp)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.stamp
	@echo "klayout stream ($(1))"
	@$(PYTHON_EXE) flow/scripts/stream.py --tech $(KIT)/tech/asap7.lyt --def $(BUILD)/$(1)/final.def --top $(1) \
	  --lef $$(kit_lefs) $(foreach block,$(blocks_$(1)),$(BUILD)/$(block)/abstract/$(block).lef) \
	  --gds $$(kit_gds) $(if $(blocks_$(1)),--block $(foreach block,$(blocks_$(1)),$(block)=$(BUILD)/$(block)/final.gds)) \
	  --empty 'fake.*' --out $$@ > $(BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/gds.log; echo "failed: gds of $(1), log in $(BUILD)/$(1)/gds.log"; exit 1; }
	@tail -1 $(BUILD)/$(1)/gds.log

cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/route.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
finish-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
.PHONY: $(addsuffix -$(1),$(BACK_STAGES))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call back_rules,$(level))))

$(BACK_STAGES): %: %-$(LEVEL)
.PHONY: $(BACK_STAGES)

# Both levels to GDS, the quad on views of the routed slice, then sign-off of each level. The slice's
# sign-off runs beside the quad's flow, on SLICE_SIGNOFF_THREADS so that both fit the machine, and its
# output is shown once it ends. Every part goes ahead when another fails, so one pass shows every miss.
SLICE_SIGNOFF_THREADS ?= 4
.PHONY: signoff-flow signoff-rae_slice signoff-rae_quad
signoff-flow:
	$(MAKE) ABSTRACT_FROM=final gds-rae_slice
	@status=0; mkdir -p $(BUILD)/signoff; \
	signoff run signoff/rae_slice.toml -j $(SLICE_SIGNOFF_THREADS) --out $(BUILD)/signoff/rae_slice \
	  > $(BUILD)/signoff/rae_slice.log 2>&1 & slice=$$!; \
	$(MAKE) ABSTRACT_FROM=final gds-rae_quad || status=1; \
	wait $$slice || status=1; \
	cat $(BUILD)/signoff/rae_slice.log; \
	signoff run signoff/rae_quad.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/rae_quad || status=1; \
	exit $$status

$(addprefix signoff-,$(FLOW_LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$*
