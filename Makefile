# dpd_actuator build

include tools/tools.mk

# Threads of each flow and sign-off run
# The three layouts build side by side, so three flows take the 15 cores.
# The count is pinned, since the placer's and router's results depend on it.
THREADS := 5
SIGNOFF_JOBS := 5

# Speed grade or derivative
# dpd_actuator comes in two grades, 1228 and 1474, and the four-kernel
# derivative dpd_actuator_k4 in one, named k4. Each has its own build
# folder, sign-off configuration and skew schedule, and its dp_clk period
# in constraints/grade.tcl.
GRADES := 1228 1474 k4
GRADE ?= 1228
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of $(GRADES))
endif
BUILD := build/$(GRADE)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(sort $(wildcard rtl/*.sv))
DESIGN := dpd_actuator
KERNELS := 3
DERIVATIVE_FILES :=
TB_DEFINES :=
ifeq ($(GRADE),k4)
DESIGN := dpd_actuator_k4
KERNELS := 4
DERIVATIVE_FILES := rtl_k4/dpd_actuator_k4.sv
RTL_FILES += $(DERIVATIVE_FILES)
TB_DEFINES := +define+DPD_TOP=dpd_actuator_k4 +define+DPD_KERNELS=4
endif
SIGNOFF_CONFIG_1228 := signoff/dpd_actuator.toml
SIGNOFF_CONFIG_1474 := signoff/dpd_actuator_1474.toml
SIGNOFF_CONFIG_k4 := signoff/dpd_actuator_k4.toml
SIGNOFF_CONFIG := $(SIGNOFF_CONFIG_$(GRADE))
LAYOUT_STAGE := final

export DESIGN KERNELS THREADS PLATFORM_DIR GRADE
export BUILD_DIR := $(abspath $(BUILD))
export FLOW_DIR := $(abspath flow)
export SDC_FILE := $(abspath constraints/func.sdc)
export LAYOUT_STAGE
export SIGNOFF_HELPER_DIR := /opt/signoff
# The hold stages read their wires from OpenROAD's extraction, as sign-off does
export EXTRACT := openroad -no_splash -threads $(THREADS) -exit
export RTL_FILES
export QT_QPA_PLATFORM := offscreen

SETTINGS := flow/settings.tcl flow/setup.tcl constraints/func.sdc constraints/grade.tcl tools/tools.mk tools/place_route.tcl
STAGES := floorplan pdn scan_swap global_place scan_stitch detail_place
ROUTE_STAGES := cts shift_clock schedule global_route detail_route shift_hold eco leakage final
SCHEDULE := flow/schedule_$(GRADE).csv

.PHONY: ir-map all synth floorplan pdn scan_swap global_place scan_stitch place picture \
        check-plan check-layout early equiv ci ci-model ci-bench ci-changes ci-flow ci-early ci-equiv model versions clean FORCE \
        cts shift_clock schedule global_route detail_route shift_hold eco leakage final route views reports schedule-report clock-report \
        hold-report spare-report leakage-report output-distance report-docs plant-fault derive-schedule route-picture signoff-route floorplan-picture scan-pair-hold

all: place picture

# Input stamps
# Each stage reruns only when the content of one of its inputs changes.
define stamp
$(BUILD)/$(1)/inputs.sha: FORCE $(filter $(BUILD)/%,$(2))
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(DESIGN) $(KERNELS) $(PLATFORM_DIR) $(GRADE)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl $(SETTINGS)))
$(eval $(call stamp,floorplan,$(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl $(SETTINGS)))
$(eval $(call stamp,pdn,$(BUILD)/floorplan/$(DESIGN).odb flow/pdn.tcl $(SETTINGS)))
$(eval $(call stamp,scan_swap,$(BUILD)/pdn/$(DESIGN).odb flow/scan_swap.tcl $(SETTINGS)))
$(eval $(call stamp,global_place,$(BUILD)/scan_swap/$(DESIGN).odb flow/global_place.tcl $(SETTINGS)))
$(eval $(call stamp,scan_stitch,$(BUILD)/global_place/$(DESIGN).odb flow/scan_stitch.tcl $(SETTINGS)))
$(eval $(call stamp,detail_place,$(BUILD)/scan_stitch/$(DESIGN).odb flow/detail_place.tcl $(SETTINGS)))
$(eval $(call stamp,cts,$(BUILD)/detail_place/$(DESIGN).odb flow/cts.tcl $(SCHEDULE) $(SETTINGS)))
$(eval $(call stamp,shift_clock,$(BUILD)/cts/$(DESIGN).odb flow/shift_clock.tcl constraints/shift.sdc $(SETTINGS)))
$(eval $(call stamp,schedule,$(BUILD)/shift_clock/$(DESIGN).odb $(BUILD)/scan_stitch/chains.txt flow/schedule.tcl flow/scan_order.tcl $(SCHEDULE) $(SETTINGS)))
$(eval $(call stamp,global_route,$(BUILD)/schedule/$(DESIGN).odb flow/global_route.tcl $(SETTINGS)))
$(eval $(call stamp,detail_route,$(BUILD)/global_route/$(DESIGN).odb flow/detail_route.tcl flow/extract.tcl $(SETTINGS)))
$(eval $(call stamp,shift_hold,$(BUILD)/detail_route/$(DESIGN).odb flow/shift_hold.tcl flow/extract.tcl constraints/shift.sdc $(SETTINGS)))
$(eval $(call stamp,eco,$(BUILD)/shift_hold/$(DESIGN).odb flow/eco.tcl flow/extract.tcl $(SCHEDULE) $(SETTINGS)))
$(eval $(call stamp,leakage,$(BUILD)/eco/$(DESIGN).odb flow/leakage.tcl constraints/shift.sdc flow/extract.tcl $(SETTINGS)))
$(eval $(call stamp,final,$(BUILD)/leakage/$(DESIGN).odb flow/final.tcl flow/extract.tcl $(SETTINGS)))
$(eval $(call stamp,views,$(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).odb flow/views.tcl constraints/shift.sdc $(SETTINGS)))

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
$(foreach name,$(STAGES) $(ROUTE_STAGES),$(eval $(call stage,$(name))))

export SYNTH_NETLIST := $(abspath $(BUILD)/synth/$(DESIGN).v)

place: detail_place
route: final

# Hand-off views
# One session writes the abstract, the netlist and the parasitics, and one
# session a mode and corner writes each timing model, because with several
# corners loaded the fast model takes the slow clock-to-output.
.PHONY: handoff check-views
VIEW_DIR := $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := ss tt ff
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
views: $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).lef $(VIEW_MODELS)

$(VIEW_DIR)/$(DESIGN).gds: $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).gds $@

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DIR)/inputs.sha
	@echo "layout: views, abstract, netlist and parasitics"
	@VIEW_CORNER=ss $(PLACE_ROUTE) -log $(VIEW_DIR)/log_layout.txt flow/views.tcl > /dev/null 2>&1 \
	    || { tail -30 $(VIEW_DIR)/log_layout.txt; exit 1; }
	@grep -h "^views:" $(VIEW_DIR)/log_layout.txt || true

define view_model
$(VIEW_DIR)/$(DESIGN)_$(1)_$(2).lib: $(VIEW_DIR)/$(DESIGN).lef
	@echo "layout: views, $(1) mode at $(2)"
	@VIEW_MODE=$(1) VIEW_CORNER=$(2) $(PLACE_ROUTE) -log $(VIEW_DIR)/log_$(1)_$(2).txt flow/views.tcl > /dev/null 2>&1 \
	    || { tail -30 $(VIEW_DIR)/log_$(1)_$(2).txt; exit 1; }
	@grep -h "^views:" $(VIEW_DIR)/log_$(1)_$(2).txt || true
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# Copy the abstract and the timing models to views/GRADE, where they are committed
handoff: views
	@mkdir -p views/$(GRADE)
	cp $(VIEW_DIR)/$(DESIGN).lef $(VIEW_MODELS) views/$(GRADE)/

# Read the views back as the chip sees them
check-views:
	@$(RUN_CHECK) check-views $(VIEW_DIR)/reports/check_views.log "VIEWS PASS" $(CHECK_TIMEOUT) \
	    python3 scripts/read_views.py $(VIEW_DIR) --tables

# Skew schedule from the placed timing, to compare with the committed one
derive-schedule: $(BUILD)/detail_place/$(DESIGN).odb
	$(PLACE_ROUTE) scripts/derive_schedule.tcl
	@diff -q $(BUILD)/detail_place/schedule.csv $(SCHEDULE) && echo "derive-schedule: the committed schedule is current" \
	    || echo "derive-schedule: $(BUILD)/detail_place/schedule.csv differs from $(SCHEDULE)"

# Reports of the schedule, the trees and the hold buffers
# The reports read the database of REPORT_STAGE as it stands and never
# rebuild it, so that a changed schedule or setting is judged against the
# layout that was built. Each report fails if the database is missing.
REPORT_STAGE ?= $(LAYOUT_STAGE)
REPORT_LOGS := $(BUILD)/reports
REPORTS := schedule-report clock-report hold-report spare-report leakage-report output-distance
export REPORT_STAGE
reports:
	@failed=""; \
	for report in $(REPORTS); do \
	    $(MAKE) --no-print-directory $$report || failed="$$failed $$report"; \
	done; \
	if [ -n "$$failed" ]; then echo "reports: FAIL,$$failed"; exit 1; fi; \
	echo "reports: all passed"
schedule-report:
	@$(RUN_CHECK) $@ $(REPORT_LOGS)/schedule_$(REPORT_STAGE).log "schedule_report: PASS" $(CHECK_TIMEOUT) \
	    $(PLACE_ROUTE) scripts/schedule_report.tcl
clock-report:
	@$(RUN_CHECK) $@ $(REPORT_LOGS)/clock_$(REPORT_STAGE).log "clock_report: PASS" $(CHECK_TIMEOUT) \
	    $(PLACE_ROUTE) scripts/clock_report.tcl
hold-report:
	@$(RUN_CHECK) $@ $(REPORT_LOGS)/hold_$(REPORT_STAGE).log "hold_report: PASS" $(CHECK_TIMEOUT) \
	    $(PLACE_ROUTE) scripts/hold_report.tcl
output-distance:
	@$(RUN_CHECK) $@ $(REPORT_LOGS)/output_distance_$(REPORT_STAGE).log "output_distance: PASS" $(CHECK_TIMEOUT) \
	    $(PLACE_ROUTE) scripts/output_distance.tcl
spare-report:
	@$(RUN_CHECK) $@ $(REPORT_LOGS)/spare_$(REPORT_STAGE).log "spare_report: PASS" $(CHECK_TIMEOUT) \
	    $(PLACE_ROUTE) scripts/spare_report.tcl

# Hold of each scan pair at FF in shift mode, with and without its hold cells
# It reads the database of REPORT_STAGE like the reports above, and is not
# one of them.
scan-pair-hold:
	@$(RUN_CHECK) $@ $(REPORT_LOGS)/scan_pair_hold_$(REPORT_STAGE).log "scan_pair_hold: PASS" $(CHECK_TIMEOUT) \
	    $(PLACE_ROUTE) scripts/scan_pair_hold.tcl

# Flow timing against sign-off, endpoint by endpoint
# The flow times the database of REPORT_STAGE on CORRELATION_PARASITICS,
# the stage's own parasitics unless it names another SPEF of that layout or
# is router, for the router's own extraction. SIGNOFF_DIR must hold
# sign-off's timing of the same layout.
CORRELATION_PARASITICS ?= $(abspath $(BUILD))/$(REPORT_STAGE)/extract.spef
SIGNOFF_DIR ?= $(SIGNOFF_OUT)
# Hold must agree within 1 ps and functional setup within 2 ps. Shift-mode
# setup keeps over 5 ns of slack, and its port budgets count from a
# reference register that the two timers pick apart, so it is held to 60 ps.
CORRELATION_TOLERANCE ?= 1
CORRELATION_LIMITS ?= --limit func-setup=2 --limit shift-setup=60
CORRELATION_SOURCE := $(if $(filter router,$(CORRELATION_PARASITICS)),router,spef)
CORRELATION_BASE := $(REPORT_LOGS)/correlation_$(REPORT_STAGE)_$(CORRELATION_SOURCE)
CORRELATION_SUMMARIES ?= $(wildcard build/*/reports/correlation_$(REPORT_STAGE)_*_summary.tsv)
CORRELATION_TABLE ?= build/correlation_$(REPORT_STAGE).rst
.PHONY: timing-correlation correlation-table
timing-correlation:
	@$(RUN_CHECK) $@-slacks $(CORRELATION_BASE)_slacks.log "timing_correlation: PASS" $(CHECK_TIMEOUT) \
	    env CORRELATION_PARASITICS=$(CORRELATION_PARASITICS) CORRELATION_TSV=$(abspath $(CORRELATION_BASE)_slacks.tsv) \
	    $(PLACE_ROUTE) scripts/timing_correlation.tcl
	@$(RUN_CHECK) $@ $(CORRELATION_BASE).log "correlation: PASS" $(CHECK_TIMEOUT) \
	    $(PYTHON_EXE) scripts/timing_correlation.py compare $(CORRELATION_BASE)_slacks.tsv $(SIGNOFF_DIR) \
	    --tolerance $(CORRELATION_TOLERANCE) $(CORRELATION_LIMITS) --label "$(GRADE), $(CORRELATION_SOURCE)" --summary $(CORRELATION_BASE)_summary.tsv
correlation-table:
	$(PYTHON_EXE) scripts/timing_correlation.py table $(CORRELATION_TABLE) $(CORRELATION_SUMMARIES)


# Setup by path class at the slow corner, on placement-estimated wires
# It reads the database of PATHS_STAGE as it stands.
PATHS_STAGE ?= detail_place
.PHONY: path-classes
path-classes:
	@$(RUN_CHECK) $@ $(REPORT_LOGS)/path_classes_$(PATHS_STAGE).log "path_classes: PASS" $(CHECK_TIMEOUT) \
	    env PATHS_STAGE=$(PATHS_STAGE) PATHS_REPORT=$(abspath $(REPORT_LOGS))/path_classes_$(PATHS_STAGE).txt \
	    $(PLACE_ROUTE) scripts/path_classes.tcl

# Committed reports of the schedule and the hold buffers
# Both name the run that built the database: make report-docs REPORT_RUN=NAME
REPORT_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)
export REPORT_RUN REPORT_COMMIT
report-docs:
	@failed=""; \
	$(RUN_CHECK) schedule-doc $(REPORT_LOGS)/schedule_doc.log "schedule_report: PASS" $(CHECK_TIMEOUT) \
	    env REPORT_DOC=doc/schedule_$(GRADE).rst $(PLACE_ROUTE) scripts/schedule_report.tcl || failed="$$failed schedule"; \
	$(RUN_CHECK) hold-doc $(REPORT_LOGS)/hold_doc.log "hold_report: PASS" $(CHECK_TIMEOUT) \
	    env REPORT_DOC=doc/hold_buffers_$(GRADE).rst $(PLACE_ROUTE) scripts/hold_report.tcl || failed="$$failed hold"; \
	if [ -n "$$failed" ]; then echo "report-docs: FAIL,$$failed"; exit 1; fi; \
	echo "report-docs: wrote doc/schedule_$(GRADE).rst and doc/hold_buffers_$(GRADE).rst"

# Static drop map of the routed layout
# It takes each instance's power from sign-off's power report of the
# workload run, so sign-off's power check must have run on this layout.
IR_POWER ?= $(BUILD)/signoff/$(DESIGN)/power/instances.tsv
IR_MACRO_SCALE ?= 1
ir-map:
	@test -f "$(IR_POWER)" || { echo "ir-map: FAIL, no power report $(IR_POWER)"; exit 1; }
	@mkdir -p $(BUILD)/ir_map
	IR_POWER=$(abspath $(IR_POWER)) IR_MACRO_SCALE=$(IR_MACRO_SCALE) $(PLACE_ROUTE) -log $(BUILD)/ir_map/log.txt scripts/ir_map.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/ir_map/log.txt; exit 1; }
	@grep -h "^ir_map:" $(BUILD)/ir_map/log.txt
	$(PYTHON_EXE) scripts/ir_map.py $(BUILD)/ir_map/VDD.csv $(BUILD)/ir_map/VSS.csv $(BUILD)/ir_map/drop.png

# Planted faults for the fault runs of sign-off
# A script of tests/faults damages a database in the project copy that
# sign-off makes, and refuses a build folder that is a link, which would be
# the real one: make plant-fault FAULT_SCRIPT=tests/faults/NAME.tcl
FAULT_SCRIPT ?=
plant-fault:
	@test -f "$(FAULT_SCRIPT)" || { echo "plant-fault: FAIL, no script in FAULT_SCRIPT"; exit 1; }
	$(PLACE_ROUTE) $(FAULT_SCRIPT)

# Picture of the routed layout
route-picture: $(BUILD)/final/$(DESIGN).png
$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).odb scripts/picture.tcl
	PICTURE_DEF=$(BUILD)/final/$(DESIGN).def openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/final/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/final/picture.log; exit 1; }
	@echo "picture: $@"

# Sign-off checks of the routed layout, short of a full run
signoff-route: $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --only slack,clocks,electrical,routing --out $(BUILD)/signoff_route

# Picture of the placed layout
picture: $(BUILD)/detail_place/$(DESIGN).png
$(BUILD)/detail_place/$(DESIGN).png: $(BUILD)/detail_place/$(DESIGN).odb scripts/picture.tcl
	openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/detail_place/picture.log 2>&1 || { tail -20 $(BUILD)/detail_place/picture.log; exit 1; }
	@echo "picture: $@"

# Floorplan picture for the README, from the routed DEF or else the placed one
# It is written to the build folder unless FLOORPLAN_PICTURE names another
# file, such as doc/layout.png.
PYTHON_EXE ?= python3
FLOORPLAN_DEF ?= $(firstword $(wildcard $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).def $(BUILD)/final/$(DESIGN).def) $(BUILD)/detail_place/$(DESIGN).def)
FLOORPLAN_PICTURE ?= $(BUILD)/floorplan_picture/$(DESIGN).png
FLOORPLAN_LEFS = $(foreach tag,L R SL,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_*.lef)) \
    $(foreach macro,fakeregfile_128x64 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(macro).lef)
floorplan-picture: $(FLOORPLAN_DEF) scripts/floorplan_picture.py
	@mkdir -p $(dir $(FLOORPLAN_PICTURE))
	$(PYTHON_EXE) scripts/floorplan_picture.py $(FLOORPLAN_DEF) $(FLOORPLAN_PICTURE) --lef $(FLOORPLAN_LEFS)

# Floorplan and scan targets of the placed design
check-plan: $(BUILD)/scan_stitch/$(DESIGN).odb
	$(PLACE_ROUTE) scripts/check_plan.tcl

# Constraints, macros and supplies of the placed design, in each mode
MODES := func shift
check-layout: $(BUILD)/scan_stitch/$(DESIGN).odb
	for mode in $(MODES); do \
	    CHECK_SDC=constraints/$$mode.sdc $(PLACE_ROUTE) scripts/check_layout.tcl || exit 1; \
	done

# The same checks on the released database
.PHONY: check-plan-release check-layout-release
check-plan-release: $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).odb
	CHECK_STAGE=$(LAYOUT_STAGE) $(PLACE_ROUTE) scripts/check_plan.tcl
check-layout-release: $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).odb
	for mode in $(MODES); do \
	    CHECK_STAGE=$(LAYOUT_STAGE) CHECK_SDC=constraints/$$mode.sdc $(PLACE_ROUTE) scripts/check_layout.tcl || exit 1; \
	done

# Early sign-off on the placed DEF
early: $(BUILD)/scan_stitch/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/scan_stitch/$(DESIGN).def

# Equivalence of the last netlist with the RTL
EQUIV_NETLIST ?= $(BUILD)/detail_place/$(DESIGN).v
equiv: $(EQUIV_NETLIST)
	$(EQUIVALENCE) $(EQUIV_NETLIST)

# Continuous integration
ci: ci-model ci-bench ci-changes ci-derivative ci-grades

# Generated files of the derivative against their generators
.PHONY: ci-derivative
ci-derivative:
	bash scripts/derivative_top.sh --check
	@$(MAKE) --no-print-directory port-sim GRADE=k4
	@mkdir -p build
	@python3 scripts/derivative_pins.py flow/pins.csv build/pins_k4.csv > /dev/null
	@cmp -s flow/pins_k4.csv build/pins_k4.csv \
	    && echo "derivative-pins: PASS, flow/pins_k4.csv is current" \
	    || { echo "derivative-pins: FAIL, flow/pins_k4.csv differs from its generator's output"; exit 1; }

# Layout checks, early sign-off and proof of each grade and the derivative,
# side by side
.PHONY: ci-grades ci-layout
ci-grades:
	@status=0; jobs=""; \
	for grade in $(GRADES); do \
	    mkdir -p build/$$grade; \
	    echo "ci: $$grade, log in build/$$grade/ci.log"; \
	    $(MAKE) --no-print-directory ci-layout GRADE=$$grade > build/$$grade/ci.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for grade in $(GRADES); do \
	    echo "ci: $$grade"; \
	    tail -n 40 build/$$grade/ci.log; \
	done; \
	exit $$status
ci-layout: ci-flow ci-early ci-equiv

# Reference model against its stated facts
ci-model:
	python3 model/test_dpd_model.py

# Bench, mutants and coverage of the release and of the derivative under the sign-off command
ci-bench:
	signoff run $(SIGNOFF_CONFIG_1228) --only lock,design,bench,mutants,coverage --out build/1228/signoff_bench -j 8
	signoff run $(SIGNOFF_CONFIG_1474) --only lock,design,bench --out build/1474/signoff_bench -j 8
	signoff run $(SIGNOFF_CONFIG_k4) --only lock,design,bench,mutants,coverage --out build/k4/signoff_bench -j 8

# Mutants of the logic of the changes since release 1.1
ci-changes: change-mutants extra-cases port-sim

ci-flow: check-layout check-plan

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/scan_stitch/$(DESIGN).def --out $(BUILD)/signoff_early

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
	rm -rf $(BUILD)/synth $(addprefix $(BUILD)/,$(STAGES) $(ROUTE_STAGES)) $(BUILD)/views $(BUILD)/equiv

FORCE:

# Own checks
# The checks read the database and the netlist of the last layout stage
# that has written one, in flow order, unless CHECK_DB and CHECK_NETLIST
# name others. A stale later stage is still taken, so rebuild or remove it
# after going back in the flow.
.PHONY: scan-sim reset-sim port-sim figures own-checks
OWN_DIR := $(BUILD)/own_checks
CHECK_STAGES = $(STAGES) final $(LAYOUT_STAGE)
last_built = $(or $(lastword $(foreach stage,$(CHECK_STAGES),$(wildcard $(BUILD)/$(stage)/$(DESIGN).$(1)))),$(BUILD)/detail_place/$(DESIGN).$(1))
CHECK_DB ?= $(call last_built,odb)
CHECK_NETLIST ?= $(call last_built,v)
FIRST_DB ?= $(BUILD)/floorplan/$(DESIGN).odb
SCAN_CHAINS ?= $(or $(lastword $(wildcard $(BUILD)/scan_stitch/chains.txt $(BUILD)/schedule/chains.txt $(BUILD)/$(LAYOUT_STAGE)/chains.txt)),$(BUILD)/scan_stitch/chains.txt)
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_FLOP_CELLS := ^ *SDF[A-Za-z0-9]+_ASAP7_75t_
MACRO_MODELS := rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_32x46.sv
RESET_RTL ?= rtl
CHECK_TIMEOUT := 900
EXTRA_CHECKS ?=
RUN_CHECK := bash scripts/run_check.sh

$(BUILD)/scan_stitch/chains.txt: $(BUILD)/scan_stitch/$(DESIGN).odb

# Kit cell models under every threshold's names
$(OWN_DIR)/cells/cells.f: scripts/cell_models.sh
	bash scripts/cell_models.sh $(CELL_MODEL_DIR) $(OWN_DIR)/cells

# Scan shift through every chain of the netlist
scan-sim: $(CHECK_NETLIST) $(SCAN_CHAINS) $(OWN_DIR)/cells/cells.f
	@echo "scan-sim: $(CHECK_NETLIST), chains of $(SCAN_CHAINS)"
	@mkdir -p $(OWN_DIR)/scan_sim
	@cp $(OWN_DIR)/cells/cells.f $(OWN_DIR)/scan_sim/files.f
	@for define in $(TB_DEFINES); do echo $$define; done >> $(OWN_DIR)/scan_sim/files.f
	@realpath $(MACRO_MODELS) $(CHECK_NETLIST) tb/scan_shift_tb.sv >> $(OWN_DIR)/scan_sim/files.f
	@$(RUN_CHECK) scan-sim $(OWN_DIR)/scan_sim/log.txt "SCAN PASS" $(CHECK_TIMEOUT) \
	    $(call SIM_NETLIST,$(OWN_DIR)/scan_sim/files.f,scan_shift_tb) +chains=$(abspath $(SCAN_CHAINS)) \
	    +scan_flops=$$(grep -cE '$(SCAN_FLOP_CELLS)' $(CHECK_NETLIST))

# Outputs known after reset, from an all-X start
RESET_FILES = $(sort $(wildcard $(RESET_RTL)/*.sv)) $(sort $(wildcard $(RESET_RTL)/macros/*.sv))
reset-sim: tb/reset_x_tb.sv
	@echo "reset-sim: RTL of $(RESET_RTL)"
	@test -n "$(RESET_FILES)" || { echo "reset-sim: FAIL, no RTL in $(RESET_RTL)"; exit 1; }
	@mkdir -p $(OWN_DIR)/reset_sim
	@for define in $(TB_DEFINES); do echo $$define; done > $(OWN_DIR)/reset_sim/files.f
	@realpath $(RESET_FILES) $(DERIVATIVE_FILES) tb/reset_x_tb.sv >> $(OWN_DIR)/reset_sim/files.f
	@$(RUN_CHECK) reset-sim $(OWN_DIR)/reset_sim/log.txt "RESET PASS" $(CHECK_TIMEOUT) \
	    $(call SIM_RTL,$(OWN_DIR)/reset_sim/files.f,reset_x_tb)

# Register port and bank swap rules, one run and log per test
# PORT_RTL names another RTL folder, such as a copy with a mend applied.
PORT_RTL ?= rtl
PORT_TESTS := reset_short lowered_early reg_reset_cut swap_reread test_mode_reset
PORT_FILES = $(sort $(wildcard $(PORT_RTL)/*.sv)) $(sort $(wildcard $(PORT_RTL)/macros/*.sv))
port-sim: tb/port_rules_tb.sv
	@echo "port-sim: RTL of $(PORT_RTL)"
	@test -n "$(PORT_FILES)" || { echo "port-sim: FAIL, no RTL in $(PORT_RTL)"; exit 1; }
	@mkdir -p $(OWN_DIR)/port_sim
	@for define in $(TB_DEFINES); do echo $$define; done > $(OWN_DIR)/port_sim/files.f
	@realpath $(PORT_FILES) $(DERIVATIVE_FILES) tb/port_rules_tb.sv >> $(OWN_DIR)/port_sim/files.f
	@failed=""; \
	for test in $(PORT_TESTS); do \
	    $(RUN_CHECK) port-sim-$$test $(OWN_DIR)/port_sim/$$test.log "PORT PASS" $(CHECK_TIMEOUT) \
	        $(call SIM_RTL,$(OWN_DIR)/port_sim/files.f,port_rules_tb) +test=$$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "port-sim: FAIL,$$failed"; exit 1; fi; \
	echo "port-sim: all tests passed"

# Utilization, outline, threshold mix and size
# Both databases are measured even when the first misses.
# A figure listed under figures-GRADE in signoff/pending is open, not met:
# its FIGURE line says OPEN with the row's reason, and the database ends on
# FIGURES OPEN, which the check reports as open, not as a failure.
figures: $(FIRST_DB) $(CHECK_DB)
	@status=0; \
	for when in synthesis now; do \
	    database=$$([ $$when = synthesis ] && echo $(FIRST_DB) || echo $(CHECK_DB)); \
	    log=$(OWN_DIR)/figures/$$when.txt; \
	    $(RUN_CHECK) figures-$$when $$log "FIGURES PASS" $(CHECK_TIMEOUT) \
	        env FIGURES_DB=$$database FIGURES_WHEN=$$when $(PLACE_ROUTE) scripts/figures.tcl; \
	    code=$$?; \
	    [ $$code -eq 0 ] || [ $$code -eq 3 ] || status=1; \
	done; \
	exit $$status

# Every own check, the rest still run after a failure
OWN_CHECKS = check-plan check-layout check-plan-release check-layout-release check-views scan-sim reset-sim port-sim figures \
    equiv-final change-mutants extra-cases unloaded-cells port-hold port-credit timing-correlation $(EXTRA_CHECKS)
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "own-checks: $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL,$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# Whole sign-off
# Builds the layout and views of both grades and of the derivative side by
# side, each in its own build folder with its log there. Then each runs the
# sign-off command and the project's own scripts, and the run fails if any
# of them fails.
.PHONY: signoff signoff-layout signoff-grade
SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)
# More options of the sign-off command, such as --record
SIGNOFF_ARGS ?=
SIGNOFF_GRADES ?= $(GRADES)
# Phases of make signoff
# The layouts build side by side first. Release 1.3's rebuild keeps its
# own six threads, since its DEF must equal the released one, so it runs
# next beside the sign-off of the derivative, and the two grades whose
# abstracts are checked against it follow once it has passed or failed.
# No phase asks for more than the machine's 15 threads.
FROZEN_GRADES := 1228 1474
signoff:
	@status=0; jobs=""; mkdir -p build; \
	for grade in $(SIGNOFF_GRADES); do \
	    mkdir -p build/$$grade; \
	    echo "signoff: $$grade, log in build/$$grade/signoff.log"; \
	    $(MAKE) --no-print-directory signoff-layout GRADE=$$grade > build/$$grade/signoff.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL, a layout failed"; exit 1; fi; \
	echo "signoff: release 1.3, log in build/check_start.log"; \
	$(MAKE) --no-print-directory check-start > build/check_start.log 2>&1 & \
	start_job=$$!; \
	jobs=""; \
	for grade in $(filter-out $(FROZEN_GRADES),$(SIGNOFF_GRADES)); do \
	    $(MAKE) --no-print-directory signoff-grade GRADE=$$grade >> build/$$grade/signoff.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; \
	wait $$start_job || status=1; \
	grep "^check-start:" build/check_start.log || true; \
	for grade in $(filter $(FROZEN_GRADES),$(SIGNOFF_GRADES)); do \
	    $(MAKE) --no-print-directory signoff-grade GRADE=$$grade >> build/$$grade/signoff.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for grade in $(SIGNOFF_GRADES); do \
	    echo "signoff: $$grade"; \
	    grep -E "^(SIGNOFF |reports: |own-checks: )" build/$$grade/signoff.log || true; \
	done; \
	exit $$status
signoff-layout:
	$(MAKE) --no-print-directory $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).odb
	$(MAKE) --no-print-directory views
signoff-grade: signoff-layout
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory reports || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Earlier releases
# Each release builds from its own commit, in a folder of its own under
# the build folder, with the scripts of that commit. Sign-off compares
# this layout's abstract with the release 1.3 DEF, which must equal the
# released one by checksum.
.PHONY: release-1.3 check-start
RELEASE_1.3 := 7d7e616
RELEASE_1.3_DIR := build/release_1.3
RELEASE_1.3_LAYOUT := $(RELEASE_1.3_DIR)/source/build/metal_final
release-1.3: $(RELEASE_1.3_LAYOUT)/$(DESIGN).def
$(RELEASE_1.3_LAYOUT)/$(DESIGN).def: FORCE
	@bash scripts/build_release.sh $(RELEASE_1.3) $(RELEASE_1.3_DIR) metal-final metal-source
check-start: release-1.3
	@cd $(RELEASE_1.3_LAYOUT) && sha256sum -c $(abspath releases/1.3.sha256) \
	    && echo "check-start: PASS, the rebuilt release 1.3 equals the released one" \
	    || { echo "check-start: FAIL, the rebuilt release 1.3 differs from the released one"; exit 1; }

# Proof of the routed netlist against the RTL
# The synthesis of the same RTL guides the search.
.PHONY: equiv-final
equiv-final: $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v
	@$(RUN_CHECK) equiv-final $(OWN_DIR)/equiv_final.log "equiv: PASS" 3600 \
	    $(EQUIVALENCE) $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).v

# Mutants of the changes since release 1.1
# The saturation flags of release 1.2 and the status flags of release 1.3,
# each list with its own runs first. The 8 ns case needs the slow dp_clk at
# which the clip's valid gate matters, and runs outside sign-off's bench.
.PHONY: change-mutants
CHANGE_MUTANTS := saturation_flags:status_sat status_flags:reset_seen,regmap
CHANGE_EXTRA_RUNS := reset_align_sat:8 port_slow:9.9
change-mutants:
	@status=0; \
	for entry in $(CHANGE_MUTANTS); do \
	    list=$${entry%%:*}; first=$$(echo $${entry#*:} | tr , ' '); \
	    $(RUN_CHECK) change-mutants $(OWN_DIR)/mutants_$$list.log "MUTANTS PASS" 3600 \
	        env VERILATE="$(VERILATE)" FIRST_RUN="$$first" EXTRA_RUNS="$(CHANGE_EXTRA_RUNS)" \
	        bash scripts/change_mutants.sh tests/mutants/$$list.txt || status=1; \
	done; \
	exit $$status

# Bench runs outside design.json, each at its case's dp_clk period
.PHONY: extra-cases
extra-cases:
	@$(RUN_CHECK) extra-cases $(OWN_DIR)/extra_cases.log "EXTRA CASES PASS" $(CHECK_TIMEOUT) \
	    env VERILATE="$(VERILATE)" bash scripts/extra_cases.sh $(OWN_DIR)/extra_cases

# Logic without a load, and the input ports' hold against their basis
.PHONY: unloaded-cells port-hold leakage-report
unloaded-cells:
	@$(RUN_CHECK) $@ $(REPORT_LOGS)/unloaded_cells_$(REPORT_STAGE).log "unloaded_cells: PASS" $(CHECK_TIMEOUT) \
	    $(PLACE_ROUTE) scripts/unloaded_cells.tcl
port-hold:
	@failed=""; \
	for mode in func shift; do \
	    HOLD_MODE=$$mode $(RUN_CHECK) port-hold-$$mode $(REPORT_LOGS)/port_hold_$${mode}_$(REPORT_STAGE).log \
	        "port_hold: PASS" $(CHECK_TIMEOUT) $(PLACE_ROUTE) scripts/port_hold.tcl || failed="$$failed $$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "port-hold: FAIL,$$failed"; exit 1; fi; \
	echo "port-hold: both modes passed"

# Hold credit of the constraints' driving cell at each input
# The input ports are timed again without their driving cells, which the
# hand-off views leave to the chip, and compared with port-hold's reading.
.PHONY: port-credit
port-credit:
	@for mode in func shift; do \
	    PORT_HOLD_UNDRIVEN=1 HOLD_MODE=$$mode $(RUN_CHECK) port-credit-$$mode \
	        $(REPORT_LOGS)/port_hold_$${mode}_$(REPORT_STAGE)_undriven.log "port_hold: PASS" $(CHECK_TIMEOUT) \
	        $(PLACE_ROUTE) scripts/port_hold.tcl || exit 1; \
	done
	@$(RUN_CHECK) port-credit $(REPORT_LOGS)/port_credit_$(REPORT_STAGE).log "port_credit: PASS" $(CHECK_TIMEOUT) \
	    python3 scripts/port_credit.py $(REPORT_LOGS) $(REPORT_STAGE)

# Leakage by threshold and group at each corner of the power figure and views
# On the release layout, once sign-off's power check has run on it, the
# workload's activity weights the leakage states as sign-off weights them.
# The file is looked for when the report runs, since sign-off writes it in
# the same make run.
LEAKAGE_CORNERS := slow typical fast
LEAKAGE_ACTIVITY_FILE := $(abspath $(SIGNOFF_OUT))/activity/activity.tcl
leakage-report:
	@status=0; activity=""; \
	if [ "$(REPORT_STAGE)" = "$(LAYOUT_STAGE)" ] && [ -f $(LEAKAGE_ACTIVITY_FILE) ]; then \
	    activity=$(LEAKAGE_ACTIVITY_FILE); \
	fi; \
	for corner in $(LEAKAGE_CORNERS); do \
	    $(RUN_CHECK) $@ $(REPORT_LOGS)/leakage_$(REPORT_STAGE)_$$corner.log "leakage_report: PASS" $(CHECK_TIMEOUT) \
	        env LEAKAGE_DB=$(abspath $(BUILD)/$(REPORT_STAGE)/$(DESIGN).odb) LEAKAGE_CORNER=$$corner \
	        LEAKAGE_ACTIVITY=$$activity \
	        LEAKAGE_REPORT=$(abspath $(REPORT_LOGS))/leakage_$(REPORT_STAGE)_$$corner.txt \
	        $(PLACE_ROUTE) scripts/leakage_report.tcl || status=1; \
	done; \
	exit $$status
