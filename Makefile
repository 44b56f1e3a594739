# dpd_actuator build

include tools/tools.mk

DESIGN := dpd_actuator
KERNELS := 3
THREADS := 8
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

export DESIGN KERNELS THREADS PLATFORM_DIR
export BUILD_DIR := $(abspath $(BUILD))
export FLOW_DIR := $(abspath flow)
export SDC_FILE := $(abspath constraints/func.sdc)
export SIGNOFF_HELPER_DIR := /opt/signoff
export RTL_FILES
export QT_QPA_PLATFORM := offscreen

SETTINGS := flow/settings.tcl flow/setup.tcl constraints/func.sdc tools/tools.mk
STAGES := floorplan pdn scan_swap global_place scan_stitch detail_place

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch place picture \
        check-plan check-layout early equiv ci ci-bench ci-flow ci-early ci-equiv model versions clean FORCE

all: place picture

# Input stamps
# Each stage reruns only when the content of one of its inputs changes.
define stamp
$(BUILD)/$(1)/inputs.sha: FORCE $(filter $(BUILD)/%,$(2))
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(DESIGN) $(KERNELS) $(PLATFORM_DIR)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl $(SETTINGS)))
$(eval $(call stamp,floorplan,$(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl $(SETTINGS)))
$(eval $(call stamp,pdn,$(BUILD)/floorplan/$(DESIGN).odb flow/pdn.tcl $(SETTINGS)))
$(eval $(call stamp,scan_swap,$(BUILD)/pdn/$(DESIGN).odb flow/scan_swap.tcl $(SETTINGS)))
$(eval $(call stamp,global_place,$(BUILD)/scan_swap/$(DESIGN).odb flow/global_place.tcl $(SETTINGS)))
$(eval $(call stamp,scan_stitch,$(BUILD)/global_place/$(DESIGN).odb flow/scan_stitch.tcl $(SETTINGS)))
$(eval $(call stamp,detail_place,$(BUILD)/scan_stitch/$(DESIGN).odb flow/detail_place.tcl $(SETTINGS)))

# Synthesis
synth: $(BUILD)/synth/$(DESIGN).v
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	@echo "synthesis: $(DESIGN) with KERNELS=$(KERNELS)"
	$(SYNTH_RUN) > $(BUILD)/synth/log.txt 2>&1 || { tail -20 $(BUILD)/synth/log.txt; exit 1; }
	@$(SYNTH_SUMMARY)

# Layout stages, one script and one database each
define stage
$(1): $(BUILD)/$(1)/$(DESIGN).odb
$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha
	@echo "layout: $(1)"
	$(PLACE_ROUTE) -log $(BUILD)/$(1)/log.txt flow/$(1).tcl > /dev/null 2>&1 || { tail -30 $(BUILD)/$(1)/log.txt; exit 1; }
	@grep -h "^$(1):" $(BUILD)/$(1)/log.txt || true
endef
$(foreach name,$(STAGES),$(eval $(call stage,$(name))))

export SYNTH_NETLIST := $(abspath $(BUILD)/synth/$(DESIGN).v)

place: detail_place

# Picture of the placed layout
picture: $(BUILD)/detail_place/$(DESIGN).png
$(BUILD)/detail_place/$(DESIGN).png: $(BUILD)/detail_place/$(DESIGN).odb scripts/picture.tcl
	openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/detail_place/picture.log 2>&1 || { tail -20 $(BUILD)/detail_place/picture.log; exit 1; }
	@echo "picture: $@"

# Floorplan and scan targets of the placed design
check-plan: $(BUILD)/scan_stitch/$(DESIGN).odb
	$(PLACE_ROUTE) scripts/check_plan.tcl

# Constraints, macros and supplies of the placed design, in each mode
MODES := func shift
check-layout: $(BUILD)/scan_stitch/$(DESIGN).odb
	for mode in $(MODES); do \
	    CHECK_SDC=constraints/$$mode.sdc $(PLACE_ROUTE) scripts/check_layout.tcl || exit 1; \
	done

# Early sign-off on the placed DEF
early: $(BUILD)/scan_stitch/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/scan_stitch/$(DESIGN).def

# Equivalence of the last netlist with the RTL
EQUIV_NETLIST ?= $(BUILD)/detail_place/$(DESIGN).v
equiv: $(EQUIV_NETLIST)
	$(EQUIVALENCE) $(EQUIV_NETLIST)

# Continuous integration
ci: ci-bench ci-flow ci-early ci-equiv

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

ci-flow: check-layout check-plan

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/scan_stitch/$(DESIGN).def

ci-equiv: ci-flow
	$(EQUIVALENCE) $(BUILD)/scan_stitch/$(DESIGN).v

$(BUILD)/detail_place/$(DESIGN).v: $(BUILD)/detail_place/$(DESIGN).odb
$(BUILD)/scan_stitch/$(DESIGN).v: $(BUILD)/scan_stitch/$(DESIGN).odb

# Reference model cases
model:
	python3 model/gen_cases.py

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/synth $(addprefix $(BUILD)/,$(STAGES)) $(BUILD)/equiv

FORCE:
