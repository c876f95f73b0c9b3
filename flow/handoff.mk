ifndef back_rules
$(error flow/handoff.mk must be included after flow/flow.mk and flow/back.mk)
endif

HANDOFF := $(BUILD)/handoff

# A level that another level places as a block hands off the very LEF and Liberty that the other level was
# built with. Every other level gets its own, written from its routed database.
handoff_blocks := $(sort $(foreach level,$(FLOW_LEVELS),$(blocks_$(level))))
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _physical.v .spef .sdc _shift.sdc \
  $(foreach corner,$(ABSTRACT_CORNERS),_$(corner).lib))
handoff_env = HANDOFF=$(HANDOFF)/$(1) WORK=$(HANDOFF)/work/$(1)

define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

# SDC of a level and mode, written from the routed database after the clock tree with each port budget's
# reference resolved (flow/scripts/handoff_sdc.tcl), so that it reads without the sign-off helper: the
# registers' clock arrivals one corner a session, as sign-off times them, then the SDC from those.
# $(call handoff_sdc_rules,LEVEL,MODE,NAME): constraints/NAME.sdc to $(HANDOFF)/LEVEL/NAME.sdc
handoff_sdc_inputs = $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(views_$(1)) $(KIT)/lib/SS.list \
  $(sort $(wildcard $(KIT)/lib/*.list $(KIT)/lib/*/*.lib)) /opt/signoff/sdc.tcl flow/scripts/handoff_sdc.tcl \
  flow/levels/$(1).tcl
handoff_sdc_env = MODE=$(2) SDC=constraints/$(3).sdc WORK=$(HANDOFF)/work/$(1)/sdc_$(2)_$(4) CORNER=$(4)
define handoff_sdc_rules
$(HANDOFF)/work/$(1)/sdc_$(2).stamp: FORCE $(call handoff_sdc_inputs,$(1)) constraints/$(3).sdc
	$$(write_stamp)

$(HANDOFF)/work/$(1)/sdc_$(2)_%.arrivals: $(HANDOFF)/work/$(1)/sdc_$(2).stamp
	$$(call run_openroad,$(1),handoff_sdc,$(HANDOFF)/work/$(1)/sdc_$(2)_$$*.log,$(call handoff_sdc_env,$(1),$(2),$(3),$$*) \
	  STEP=arrivals ARRIVALS=$$@)

$(HANDOFF)/$(1)/$(3).sdc: $(foreach corner,$(ABSTRACT_CORNERS),$(HANDOFF)/work/$(1)/sdc_$(2)_$(corner).arrivals)
	@mkdir -p $$(@D)
	$$(call run_openroad,$(1),handoff_sdc,$(HANDOFF)/work/$(1)/sdc_$(2).log,$(call handoff_sdc_env,$(1),$(2),$(3),SS) \
	  STEP=write ARRIVALS='$$^' HANDOFF_SDC=$$@)
endef

# views of every level
define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	$$(copy_view)

$(HANDOFF)/$(1)/$(1).spef: $(BUILD)/$(1)/final.spef
	$$(copy_view)

$(call handoff_sdc_rules,$(1),func,$(1))
$(call handoff_sdc_rules,$(1),shift,$(1)_shift)

$(HANDOFF)/work/$(1)/netlist.stamp: FORCE $(BUILD)/$(1)/final.odb $(views_$(1)) $(openroad_scripts) \
  flow/scripts/handoff.tcl flow/levels/$(1).tcl
	$$(write_stamp)

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/work/$(1)/netlist.stamp
	@mkdir -p $$(@D)
	$$(call run_openroad,$(1),handoff,$(HANDOFF)/work/$(1)/netlist.log,$(call handoff_env,$(1)) CORNER=SS VIEWS=netlist)

$(HANDOFF)/$(1)/$(1)_physical.v: $(HANDOFF)/$(1)/$(1).v

handoff-views-$(1): $(call handoff_views,$(1))
.PHONY: handoff-views-$(1)
endef

# abstract and timing model of a block, as its parent reads them
define handoff_block_rules
$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/abstract/$(1)_%.lib
	$$(copy_view)

$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract/$(1).lef
	$$(copy_view)
endef

# abstract and timing model of any other level, one openroad session a corner, the abstract with the slow one
define handoff_model_rules
# The model's check arcs carry the level's on-chip variation, its delay arcs stay nominal (flow/scripts/ocv_views.tcl).
$(HANDOFF)/work/$(1)/views.stamp: FORCE $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(views_$(1)) \
  $(openroad_scripts) flow/scripts/handoff.tcl flow/levels/$(1).tcl constraints/$(1).sdc $(ocv_inputs)
	$$(write_stamp)

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/work/$(1)/views.stamp
	@mkdir -p $$(@D)
	$$(call run_openroad,$(1),handoff,$(HANDOFF)/work/$(1)/$$*.log,$(call handoff_env,$(1)) CORNER=$$* VIEWS=liberty $(ocv_env))

$(HANDOFF)/work/$(1)/$(1).lef $(HANDOFF)/work/$(1)/$(1).notch: $(HANDOFF)/$(1)/$(1)_SS.lib

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/work/$(1)/$(1).lef $(HANDOFF)/work/$(1)/$(1).notch flow/scripts/lef_outline.py
	@$(PYTHON_EXE) flow/scripts/lef_outline.py --notch-file $(HANDOFF)/work/$(1)/$(1).notch $$< $$@
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(filter $(handoff_blocks),$(FLOW_LEVELS)),$(eval $(call handoff_block_rules,$(level))))
$(foreach level,$(filter-out $(handoff_blocks),$(FLOW_LEVELS)),$(eval $(call handoff_model_rules,$(level))))

# The hand-off stands on the routed levels, so the quad is taken on the routed slice's views, as in sign-off.
.PHONY: handoff $(addprefix handoff-,$(FLOW_LEVELS))
handoff:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ABSTRACT_FROM=final $(addprefix handoff-views-,$(FLOW_LEVELS))

$(addprefix handoff-,$(FLOW_LEVELS)): handoff-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ABSTRACT_FROM=final handoff-views-$*

# the quad's hand-off LEF against its routed database, and the same check on the toy block's bad copies
.PHONY: check-lef check-lef-bad
check-lef:
	python3 tests/checks/lef_check.py --lef $(HANDOFF)/rae_quad/rae_quad.lef --database $(BUILD)/rae_quad/final.odb \
	  --work $(BUILD)/checks/lef

check-lef-bad:
	python3 tests/cases/lef_check/lef_test.py
