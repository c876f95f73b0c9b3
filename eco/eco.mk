# Release 1.2's metal-only change of release 1.1's quad, kept with its patches. The rules run at commit
# 07be87e (release 1.2) on release 1.1's sources, where the Makefile includes this file and the first part
# below stands in flow/eco.mk. Later sources carry the patches, and their Makefile includes neither.
ECO_CHANGE := eco/rae_quad/release_1_2.eco

# Release 1.2 is release 1.1's quad with the RTL patches of eco/rae_quad/. The patched RTL is synthesized
# as the base flow synthesizes the quad, in a copy of the sources, and is the netlist that the change is
# proved against.
ECO_RTL_PATCHES := eco/rae_quad/rtl-slverr.patch eco/rae_quad/rtl-saturate.patch
ECO_SYNTH := $(BUILD)/rae_quad_eco/synth

$(ECO_SYNTH).stamp: FORCE $(KIT)/lib/SS.list $(rtl_rae_quad) $(ECO_RTL_PATCHES) eco/apply.py $(views_rae_quad) \
  flow/scripts/synth.tcl flow/levels/rae_quad.tcl
	$(write_stamp)

$(ECO_SYNTH).v: $(ECO_SYNTH).stamp
	@echo "yosys synth (rae_quad with $(ECO_RTL_PATCHES))"
	@python3 eco/apply.py --out $(@D)/src $(ECO_RTL_PATCHES) > $(@D)/apply.log
	@ln -sfn $(CURDIR)/flow $(@D)/src/flow
	@cd $(@D)/src && LEVEL=rae_quad KIT=$(abspath $(KIT)) OUT=$(abspath $(@D)) yosys -c flow/scripts/synth.tcl \
	  > $(abspath $(@D))/synth.log 2>&1 || { tail -30 $(@D)/synth.log; echo "failed: synth of the patched quad"; exit 1; }
	@grep -E 'cells$$|Chip area' $(@D)/synth_stat.txt

.PHONY: synth-rae_quad_eco
synth-rae_quad_eco: $(ECO_SYNTH).v

# Release 1.2's hand-off and own checks read a tree of links in which the changed quad stands under the
# quad's name beside release 1.1's slice, so that they run as on the base. Files of the quad that the change
# leaves as they are link to the base's, folders are left out so that no work folder is shared, and the
# slice's views and hand-off are release 1.1's. Nothing under the tree is remade from it (make -o).
RELEASE_TREE := $(BUILD)/release_1_2
ECO_QUAD_FILES := synth.v final.odb final.def final.v final.spef final.gds
release_old := $(foreach file,rae_quad/final.odb rae_quad/final.spef rae_quad/final.gds rae_slice/final.odb \
  rae_slice/final.spef rae_slice/final.gds rae_slice/abstract/rae_slice.lef \
  $(foreach corner,$(ABSTRACT_CORNERS),rae_slice/abstract/rae_slice_$(corner).lib) kit/lib/SS.list kit_ocv/late/SS.list,\
  -o $(RELEASE_TREE)/$(file))
release_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(RELEASE_TREE) ABSTRACT_FROM=final $(release_old)

.PHONY: release-tree release-handoff release-checks release-scan-sim
release-tree:
	@for file in $(addprefix $(ECO_OUT)/,$(ECO_QUAD_FILES)); do \
	  [ -f $$file ] || { echo "failed: the release tree needs $$file"; exit 1; }; \
	done
	@rm -rf $(RELEASE_TREE)
	@mkdir -p $(RELEASE_TREE)/rae_quad $(RELEASE_TREE)/signoff $(RELEASE_TREE)/handoff/work
	@for entry in kit kit_ocv kit.stamp kit_ocv.stamp rae_slice; do ln -s $(abspath $(BUILD))/$$entry $(RELEASE_TREE)/$$entry; done
	@for file in $(BUILD)/rae_quad/*; do [ -f $$file ] && ln -s $(abspath $$file) $(RELEASE_TREE)/rae_quad/; done; true
	@for file in $(ECO_QUAD_FILES); do ln -sfn $(abspath $(ECO_OUT))/$$file $(RELEASE_TREE)/rae_quad/$$file; done
	@ln -s $(abspath $(BUILD))/signoff/rae_slice $(RELEASE_TREE)/signoff/rae_slice
	@ln -s $(abspath $(ECO_SIGNOFF)) $(RELEASE_TREE)/signoff/rae_quad
	@ln -s $(abspath $(BUILD))/handoff/rae_slice $(RELEASE_TREE)/handoff/rae_slice
	@ln -s $(abspath $(BUILD))/handoff/work/rae_slice $(RELEASE_TREE)/handoff/work/rae_slice
	@echo "release tree $(RELEASE_TREE): rae_quad from $(ECO_OUT), sign-off from $(ECO_SIGNOFF)"

release-handoff:
	$(release_make) handoff-views-rae_quad

# the four-state simulation reads the patched RTL
release-checks:
	$(release_make) XCHECK_ROOT=$(abspath $(ECO_QUAD_SRC)) checks

release-scan-sim:
	$(release_make) SCAN_SIM_STAGE=final scan-sim-rae_quad

# release 1.2 from release 1.1's routed quad: the patched sources, their synthesis and the metal-only change
.PHONY: release-1-2
release-1-2:
	$(MAKE) --no-print-directory ABSTRACT_FROM=final eco-src synth-rae_quad_eco
	$(MAKE) --no-print-directory ABSTRACT_FROM=final metal-eco


# the patches in the order applied: the RTL changes, the new runs under release 1.1's rules, release 1.2's rules
# in the bench, and release 1.2's rules in the reference model
ECO_QUAD_PATCHES ?= eco/rae_quad/rtl-slverr.patch eco/rae_quad/rtl-saturate.patch eco/rae_quad/tb-runs.patch \
  eco/rae_quad/tb-rules.patch eco/rae_quad/model.patch
ECO_QUAD_SRC ?= $(BUILD)/eco/rae_quad/src
ECO_QUAD_FUNCTION ?= $(BUILD)/signoff/eco_function
ECO_QUAD_REFERENCE ?= $(BUILD)/eco/reference

.PHONY: eco-src eco-function eco-reference eco-cross

eco-src:
	python3 eco/apply.py --out $(ECO_QUAD_SRC) $(ECO_QUAD_PATCHES)

eco-function: eco-src
	signoff run signoff/rae_quad_eco.toml -D src=$(ECO_QUAD_SRC) --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(ECO_QUAD_FUNCTION)

# the copy's runner and model (release 1.2's rules) on the copy's sources; the bad traces are the repository's and
# those of release 1.2's register rules, which eco/rae_quad/reference_cases.py writes
eco-reference: eco-src
	python3 eco/rae_quad/reference_cases.py --out $(ECO_QUAD_REFERENCE)/cases
	python3 $(ECO_QUAD_SRC)/model/reference/run_reference.py --root $(ECO_QUAD_SRC) --level rae_quad \
	  --cases tests/cases/reference --cases $(ECO_QUAD_REFERENCE)/cases --work $(ECO_QUAD_REFERENCE) \
	  --threads $(NUM_THREADS)

# Cross checks. Each case applies its patches into its own copy, runs sign-off's design and bench checks on it into
# its own folder, and passes only if the design check passes and the bench fails at exactly the runs listed, each
# with the text given in its first error; a case that cannot run fails. Every case runs, and any failure fails.
eco_quad_rtl = $(filter %/rtl-slverr.patch %/rtl-saturate.patch,$(ECO_QUAD_PATCHES))
eco_quad_bench = $(filter %/tb-runs.patch %/tb-rules.patch,$(ECO_QUAD_PATCHES))
eco_quad_runs = $(filter %/tb-runs.patch,$(ECO_QUAD_PATCHES))

ECO_CROSS_CASES ?= drop_saturate drop_slverr rules_11_on_rtl_12 bench_11_on_rtl_12 bench_12_on_rtl_11

# the saturation dropped: only the saturation run fails, at its read past 0xFFFF
ECO_CROSS_PATCHES_drop_saturate ?= $(filter-out %/rtl-saturate.patch,$(ECO_QUAD_PATCHES))
ECO_CROSS_FAILS_drop_saturate = 'test=timeout_saturation:ACQUIRE_TIMEOUTS reads'
# SLVERR dropped: the runs that write read-only registers fail at the first such write
ECO_CROSS_PATCHES_drop_slverr ?= $(filter-out %/rtl-slverr.patch,$(ECO_QUAD_PATCHES))
ECO_CROSS_FAILS_drop_slverr = 'test=axi:not SLVERR' 'test=ro_writes:not SLVERR'
# release 1.1's rules with the new runs on release 1.2's RTL: both changes seen as errors
ECO_CROSS_PATCHES_rules_11_on_rtl_12 ?= $(eco_quad_rtl) $(eco_quad_runs)
ECO_CROSS_FAILS_rules_11_on_rtl_12 = 'test=axi:answers 2' 'test=ro_writes:answers 2' \
  'test=timeout_saturation:ACQUIRE_TIMEOUTS reads'
# release 1.1's bench as it is on release 1.2's RTL: its axi run writes read-only registers expecting OKAY
ECO_CROSS_PATCHES_bench_11_on_rtl_12 ?= $(eco_quad_rtl)
ECO_CROSS_FAILS_bench_11_on_rtl_12 = 'test=axi:answers 2'
# release 1.2's bench on release 1.1's RTL
ECO_CROSS_PATCHES_bench_12_on_rtl_11 ?= $(eco_quad_bench)
ECO_CROSS_FAILS_bench_12_on_rtl_11 = 'test=axi:not SLVERR' 'test=ro_writes:not SLVERR' \
  'test=timeout_saturation:ACQUIRE_TIMEOUTS reads'

eco-cross:
	@failed=""; for case in $(ECO_CROSS_CASES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-cross-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-cross failed:$$failed"; exit 1; fi; echo "eco-cross passed: $(ECO_CROSS_CASES)"

eco-cross-%:
	@rm -rf $(BUILD)/signoff/eco_cross_$*
	@[ -n "$(ECO_CROSS_FAILS_$*)" ] || { echo "eco-cross $*: no such case"; exit 1; }
	python3 eco/apply.py --out $(BUILD)/eco/cross/$*/src $(ECO_CROSS_PATCHES_$*) || { echo "eco-cross $*: FAILED to apply"; exit 1; }
	-signoff run signoff/rae_quad_eco.toml -D src=$(BUILD)/eco/cross/$*/src --only design,bench \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco_cross_$* > $(BUILD)/eco/cross/$*/signoff.log 2>&1; \
	  grep -E '^(PASS|FAIL|SIGNOFF)|^ +fail' $(BUILD)/eco/cross/$*/signoff.log
	python3 eco/rae_quad/expect_bench_fail.py --case $* --out $(BUILD)/signoff/eco_cross_$* $(ECO_CROSS_FAILS_$*)

# Cross checks on netlists. Each case runs sign-off's design and gatesim checks with the sources of its patches and
# the layout folder given (files.synth, files.odb: release 1.1's quad or the changed one), and passes only if the
# design check passes and gatesim fails at exactly the runs listed, on both netlists, each start that fails with the
# text given in its first error. They need the routed quads (make signoff-flow release-1-2); make does not run them
# within make signoff, since each takes gatesim's time of the whole bench.
ECO_NET_CASES ?= bench_12_on_net_11 bench_11_on_net_12 rules_11_on_net_12
ECO_NET_BASE ?= $(BUILD)/rae_quad
ECO_NET_ECO ?= $(BUILD)/rae_quad_eco

# release 1.2's bench on release 1.1's netlists: both changes seen
ECO_NET_PATCHES_bench_12_on_net_11 ?= $(ECO_QUAD_PATCHES)
ECO_NET_LAYOUT_bench_12_on_net_11 = $(ECO_NET_BASE)
ECO_NET_FAILS_bench_12_on_net_11 = $(ECO_CROSS_FAILS_bench_12_on_rtl_11)
# release 1.1's bench as it is on the changed quad's netlists: its axi run writes read-only registers expecting OKAY
ECO_NET_PATCHES_bench_11_on_net_12 ?= $(eco_quad_rtl)
ECO_NET_LAYOUT_bench_11_on_net_12 = $(ECO_NET_ECO)
ECO_NET_FAILS_bench_11_on_net_12 = $(ECO_CROSS_FAILS_bench_11_on_rtl_12)
# release 1.1's rules with the new runs on the changed quad's netlists: both changes seen
ECO_NET_PATCHES_rules_11_on_net_12 ?= $(eco_quad_rtl) $(eco_quad_runs)
ECO_NET_LAYOUT_rules_11_on_net_12 = $(ECO_NET_ECO)
ECO_NET_FAILS_rules_11_on_net_12 = $(ECO_CROSS_FAILS_rules_11_on_rtl_12)

.PHONY: eco-cross-net

eco-cross-net:
	@failed=""; for case in $(ECO_NET_CASES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-cross-net-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-cross-net failed:$$failed"; exit 1; fi; echo "eco-cross-net passed: $(ECO_NET_CASES)"

eco-cross-net-%:
	@rm -rf $(BUILD)/signoff/eco_net_$*
	@[ -n "$(ECO_NET_FAILS_$*)" ] || { echo "eco-cross-net $*: no such case"; exit 1; }
	@[ -f $(ECO_NET_LAYOUT_$*)/final.odb ] && [ -f $(ECO_NET_LAYOUT_$*)/synth.v ] || \
	  { echo "eco-cross-net $*: FAILED, no netlists in $(ECO_NET_LAYOUT_$*)"; exit 1; }
	python3 eco/apply.py --out $(BUILD)/eco/cross_net/$*/src $(ECO_NET_PATCHES_$*) || \
	  { echo "eco-cross-net $*: FAILED to apply"; exit 1; }
	-signoff run signoff/rae_quad_eco.toml -D src=$(BUILD)/eco/cross_net/$*/src -D eco=$(ECO_NET_LAYOUT_$*) \
	  --only design,gatesim -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco_net_$* > $(BUILD)/eco/cross_net/$*/signoff.log 2>&1; \
	  grep -E '^(PASS|FAIL|SIGNOFF)|^ +fail' $(BUILD)/eco/cross_net/$*/signoff.log
	python3 eco/rae_quad/expect_bench_fail.py --check gatesim --case $* --out $(BUILD)/signoff/eco_net_$* $(ECO_NET_FAILS_$*)

# The changed quad's scan paths against release 1.1's: every scan flip-flop's SI, SE and CLK, every scan and clock
# pin of the slices and register files, and every scan output, traced back through their cones in both routed
# netlists (tests/checks/scan_same.py). It needs the routed quads (make signoff-flow release-1-2).
.PHONY: check-scan-same check-scan-same-bad
check-scan-same:
	python3 tests/checks/scan_same.py --base $(ECO_NET_BASE)/final.v --changed $(ECO_NET_ECO)/final.v --top rae_quad

# the check on planted changes of a small netlist written for it, each of which must fail (SCAN_SAME_NETLIST and
# SCAN_SAME_TOP take a routed netlist instead)
SCAN_SAME_NETLIST ?= tests/cases/scan_same/tiny.v
SCAN_SAME_TOP ?= tiny
check-scan-same-bad:
	python3 tests/cases/scan_same/bad_inputs.py --netlist $(SCAN_SAME_NETLIST) --top $(SCAN_SAME_TOP) \
	  --work $(BUILD)/checks/scan_same_bad

# the nets of release 1.1's quad that the change taps, each with its driver and loads (eco/rae_quad/taps.py)
.PHONY: eco-taps
eco-taps:
	python3 eco/rae_quad/taps.py --netlist $(ECO_NET_BASE)/final.v --top rae_quad --change $(ECO_CHANGE)
