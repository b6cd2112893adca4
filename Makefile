TOP := monoceros
# speed grade: empty for the 1.05 GHz grade, the default and release 1.1's build, or 1200 for the 1.2 GHz
# grade; each grade has its own build folder and sign-off configuration, and the constraints and the flow
# read it from the environment
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
export GRADE
# the grade's core period, for the simulations that measure power at it; the constraints hold their own copy
CORE_PERIOD_NS := $(if $(filter 1200,$(GRADE)),0.833,0.952)
BUILD_DIR ?= build/$(TOP)$(GRADE_SUFFIX)
SDC := constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

include tools/tools.mk
include tools/mutants.mk

export BUILD_DIR SDC
export NETLIST := $(BUILD_DIR)/synth.v

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/scan_cells.tcl flow/scan_chains.tcl

# a stage runs again only when the content of its inputs or its command changes; its hash file holds the
# digest of both and is written once the stage has passed
define stage
	@mkdir -p $(BUILD_DIR)
	@digest=$$( (cat $(2); echo '$(3)') | sha256sum | cut -d' ' -f1); \
	if [ -f $(BUILD_DIR)/$(1).hash ] && [ "$$(cat $(BUILD_DIR)/$(1).hash)" = "$$digest" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD_DIR)/$(1).hash; \
	  echo "$(1): running, log in $(BUILD_DIR)/$(1).log"; \
	  start=$$(date +%s); \
	  if $(3) > $(BUILD_DIR)/$(1).log 2>&1; then \
	    echo "$$digest" > $(BUILD_DIR)/$(1).hash; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 30 $(BUILD_DIR)/$(1).log; echo "$(1): failed"; exit 1; \
	  fi; \
	fi
endef

.PHONY: synth floorplan scan pdn place cts grt hold route eco eco_hold vt final check-route check-route-fault check-floorplan check-floorplan-fault ci-flow equiv equiv-final

synth:
	$(call stage,synth,$(RTL_FILES) $(SDC) tools/synth.tcl,$(synth_command))

floorplan: synth
	$(call stage,floorplan,$(NETLIST) $(SDC) flow/floorplan.tcl $(FLOW_COMMON),$(call pnr_command,flow/floorplan.tcl))

scan: floorplan
	$(call stage,scan,$(BUILD_DIR)/floorplan.def flow/scan.tcl $(FLOW_COMMON),$(call pnr_command,flow/scan.tcl))

pdn: scan
	$(call stage,pdn,$(BUILD_DIR)/scan.def flow/pdn.tcl $(FLOW_COMMON),$(call pnr_command,flow/pdn.tcl))

place: pdn
	$(call stage,place,$(BUILD_DIR)/pdn.def $(SDC) flow/place.tcl $(FLOW_COMMON),$(call pnr_command,flow/place.tcl))

cts: place
	$(call stage,cts,$(BUILD_DIR)/place.def $(SDC) flow/cts.tcl flow/settings.tcl flow/corners.tcl flow/scan_chains.tcl flow/clock_tree.tcl tools/layout.tcl,$(call pnr_command,flow/cts.tcl))

ROUTE_INPUTS := flow/settings.tcl flow/corners.tcl flow/route_settings.tcl tools/layout.tcl

grt: cts
	$(call stage,grt,$(BUILD_DIR)/cts.def $(SDC) flow/grt.tcl $(ROUTE_INPUTS),$(call pnr_command,flow/grt.tcl))

hold: grt
	$(call stage,hold,$(BUILD_DIR)/grt.def $(SDC) flow/hold.tcl $(ROUTE_INPUTS),$(call pnr_command,flow/hold.tcl))

route: hold
	$(call stage,route,$(BUILD_DIR)/hold.def $(SDC) flow/route.tcl $(ROUTE_INPUTS),$(call pnr_command,flow/route.tcl))

eco: route
	$(call stage,eco,$(BUILD_DIR)/route.def $(SDC) flow/eco.tcl flow/scan_chains.tcl flow/clock_tree.tcl $(ROUTE_INPUTS),$(call pnr_command,flow/eco.tcl))

eco_hold: eco
	$(call stage,eco_hold,$(BUILD_DIR)/eco.def $(SDC) flow/eco_hold.tcl $(ROUTE_INPUTS),$(call pnr_command,flow/eco_hold.tcl))

vt: eco_hold
	$(call stage,vt,$(BUILD_DIR)/eco_hold.def $(SDC) flow/vt_swap.tcl $(ROUTE_INPUTS),$(call pnr_command,flow/vt_swap.tcl))

final: vt
	$(call stage,final,$(BUILD_DIR)/vt.def $(SDC) flow/final.tcl $(ROUTE_INPUTS),$(call pnr_command,flow/final.tcl))

check-floorplan: place
	CHECK_DEF=$(BUILD_DIR)/place.def $(call pnr_command,flow/check_floorplan.tcl) > $(BUILD_DIR)/check_floorplan.log 2>&1 || { cat $(BUILD_DIR)/check_floorplan.log; exit 1; }
	@grep -v '^read\|^\[INFO\|^generated-by' $(BUILD_DIR)/check_floorplan.log

# the check must fail on a placed design whose interrupt pin has been moved to the north edge, and on one
# whose die is wider than the frozen outline
check-floorplan-fault: place
	CHECK_DEF=$(BUILD_DIR)/place.def FAULT_DEF=$(BUILD_DIR)/fault_pin_north.def $(call pnr_command,tests/cases/pin_north.tcl) > $(BUILD_DIR)/fault_pin_north.log 2>&1
	@if CHECK_DEF=$(BUILD_DIR)/fault_pin_north.def $(call pnr_command,flow/check_floorplan.tcl) > $(BUILD_DIR)/check_fault.log 2>&1; then \
	  echo "floorplan check passed a pin on the north edge"; exit 1; \
	fi
	@grep '^FAIL pin irq is not on the west or east edge' $(BUILD_DIR)/check_fault.log
	@echo "floorplan check failed on the moved pin, as it must"
	CHECK_DEF=$(BUILD_DIR)/place.def FAULT_DEF=$(BUILD_DIR)/fault_die_wider.def $(call pnr_command,tests/cases/die_wider.tcl) > $(BUILD_DIR)/fault_die_wider.log 2>&1
	@if CHECK_DEF=$(BUILD_DIR)/fault_die_wider.def $(call pnr_command,flow/check_floorplan.tcl) > $(BUILD_DIR)/check_fault_die.log 2>&1; then \
	  echo "floorplan check passed a die wider than the frozen outline"; exit 1; \
	fi
	@grep '^FAIL die is ' $(BUILD_DIR)/check_fault_die.log
	@echo "floorplan check failed on the wider die, as it must"

# the routed database against the sign-off rules that CI holds it to
ROUTE_WARNINGS := STA-0366|STA-0349|STA-0471|not found
# structure in one session, slack at SS and at FF in one session each
check-route: final
	@status=0; \
	$(call pnr_command,flow/check_route.tcl) > $(BUILD_DIR)/check_route.log 2>&1 & structure=$$!; \
	ROUTE_CORNER=SS $(call pnr_command,flow/check_route.tcl) > $(BUILD_DIR)/check_route_ss.log 2>&1 & slow=$$!; \
	ROUTE_CORNER=FF $(call pnr_command,flow/check_route.tcl) > $(BUILD_DIR)/check_route_ff.log 2>&1 & fast=$$!; \
	wait $$structure || status=1; wait $$slow || status=1; wait $$fast || status=1; \
	for log in check_route check_route_ss check_route_ff; do \
	  grep -E '^(PASS|OPEN|FAIL) |route check|Error' $(BUILD_DIR)/$$log.log || status=1; \
	  if grep -E '$(ROUTE_WARNINGS)' $(BUILD_DIR)/$$log.log; then echo "route check: a constraint matches nothing"; status=1; fi; \
	done; \
	exit $$status

# the check must fail on a routed database with one net's wire removed
check-route-fault: final
	CHECK_SOURCE_DB=$(BUILD_DIR)/final.odb FAULT_DB=$(BUILD_DIR)/fault_unrouted.odb $(call pnr_command,tests/cases/route_unrouted.tcl) > $(BUILD_DIR)/fault_unrouted.log 2>&1
	@if CHECK_DB=$(BUILD_DIR)/fault_unrouted.odb $(call pnr_command,flow/check_route.tcl) > $(BUILD_DIR)/check_route_fault.log 2>&1; then \
	  echo "route check passed a net without wire"; exit 1; \
	fi
	@grep '^FAIL route_unrouted: 1 signal nets without wire' $(BUILD_DIR)/check_route_fault.log
	@echo "route check failed on the unrouted net, as it must"

ci-flow: check-floorplan check-floorplan-fault check-route check-route-fault reset-fourstate reset-fourstate-fault scan-shift scan-shift-fault

equiv: synth
	$(equiv_command)

# the routed netlist against the RTL, with the scan outputs taken off both
equiv-final: final
	EQUIV_NETLIST=$(BUILD_DIR)/final.v EQUIV_REMOVE_PORTS=scan_out $(equiv_command)

# sign-off checks run in CI
SIGNOFF_CONFIG := signoff/$(TOP)$(GRADE_SUFFIX).toml
SIGNOFF_OUT := build/signoff$(GRADE_SUFFIX)
# --record renews runs/signoff.csv, and --release judges the release bars as well
SIGNOFF_FLAGS ?=
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
FUNCTION_JOBS ?= 6

.PHONY: function early ci ci-layout ci-layout-1200

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out $(SIGNOFF_OUT)/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.def -j $(THREADS) --out $(SIGNOFF_OUT)/early

# a grade's make in an environment of its own, because the folders above are exported to the stages
grade_make = env -u BUILD_DIR -u POWER_DIR -u LAYOUT_DB -u LAYOUT_SPEF $(MAKE) GRADE=$(1)

# the whole sign-off outside CI, for both grades side by side: every stage to the GDS, the command on the
# result, and the project's own checks, which all run even where one fails; a whole run at 8 jobs takes most
# of the machine's memory, so the two runs take 4 jobs each
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: signoff signoff-run signoff-checks
signoff:
	@mkdir -p build
	@status=0; \
	$(call grade_make,1200) signoff-run SIGNOFF_JOBS=4 > build/signoff_run_1200.log 2>&1 & fast=$$!; \
	$(call grade_make,) signoff-run SIGNOFF_JOBS=4 || status=1; \
	wait $$fast || status=1; cat build/signoff_run_1200.log; \
	$(call grade_make,1200) signoff-checks > build/signoff_checks_1200.log 2>&1 & fast=$$!; \
	$(call grade_make,) signoff-checks || status=1; \
	wait $$fast || status=1; cat build/signoff_checks_1200.log; \
	exit $$status

signoff-run: final views
	@status=0; \
	$(MAKE) -j 3 power-activity > $(BUILD_DIR)/power_activity.log 2>&1 & activity=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	wait $$activity || { tail -n 20 $(BUILD_DIR)/power_activity.log; status=1; }; \
	exit $$status

signoff-checks: final views
	$(MAKE) -k ci-flow equiv-final power-checks power-faults utilization-place clock-report clock-report-fault \
	  check-views check-views-fault cell-report cell-report-fault paths-report

# the function checks run beside the layout, which keeps its own thread count
ci:
	$(MAKE) -j 3 function ci-layout ci-layout-1200

ci-layout: ci-flow early equiv-final

ci-layout-1200:
	$(call grade_make,1200) ci-layout

# layout picture for the README from the routed DEF: macros, cell density, the clock trunks over the faint
# clock leaves, and the M7 to M9 straps drawn faintly
picture: final
	python3 flow/picture.py $(BUILD_DIR)/final.def doc/images/routed$(GRADE_SUFFIX).png

# hand-off views of the routed block, each corner and each mode in a session of its own
# the committed copies in views/ are refreshed from build/monoceros/views by hand, never by this target, so
# that the rebuilt check compares two builds
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_INPUTS := $(BUILD_DIR)/final.def flow/settings.tcl tools/layout.tcl

.PHONY: views check-views check-views-fault
views: final
	@mkdir -p $(VIEWS_DIR)
	$(call stage,views/abstract,$(VIEW_INPUTS) $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.v flow/views.tcl,$(call pnr_command,flow/views.tcl))
	@sed '/^set_driving_cell/d' constraints/func.sdc > $(VIEWS_DIR)/func_model.sdc
	$(call stage,views/timing_ss,$(VIEW_INPUTS) $(BUILD_DIR)/final.spef $(VIEWS_DIR)/func_model.sdc flow/views_timing.tcl,VIEW_CORNER=SS $(call pnr_command,flow/views_timing.tcl))
	$(call stage,views/timing_ff,$(VIEW_INPUTS) $(BUILD_DIR)/final.spef $(VIEWS_DIR)/func_model.sdc flow/views_timing.tcl,VIEW_CORNER=FF $(call pnr_command,flow/views_timing.tcl))
	$(call stage,views/sdc_func,$(VIEW_INPUTS) $(BUILD_DIR)/final.spef constraints/func.sdc flow/views_sdc.tcl,VIEW_MODE=func $(call pnr_command,flow/views_sdc.tcl))
	$(call stage,views/sdc_shift,$(VIEW_INPUTS) $(BUILD_DIR)/final.spef constraints/shift.sdc flow/views_sdc.tcl,VIEW_MODE=shift $(call pnr_command,flow/views_sdc.tcl))

VIEWS_CHECK = python3 tests/check_views.py --def $(BUILD_DIR)/final.def --config $(SIGNOFF_CONFIG)

check-views: views
	$(VIEWS_CHECK) --lef $(VIEWS_DIR)/monoceros.lef --slow $(VIEWS_DIR)/monoceros_ss.lib --fast $(VIEWS_DIR)/monoceros_ff.lib

# the check must fail on an abstract whose interrupt pin has moved to the north edge, on a slow model whose
# setup on one detection bit leaves less than the input budget, and on a fast model without the interrupt
VIEWS_FAULT_DIR := $(BUILD_DIR)/views_fault
check-views-fault: views
	@mkdir -p $(VIEWS_FAULT_DIR)
	python3 tests/cases/views_broken.py pin_north $(VIEWS_DIR)/monoceros.lef $(VIEWS_FAULT_DIR)/pin_north.lef irq
	@$(call expect_failure,$(VIEWS_CHECK) --lef $(VIEWS_FAULT_DIR)/pin_north.lef --slow $(VIEWS_DIR)/monoceros_ss.lib --fast $(VIEWS_DIR)/monoceros_ff.lib,$(VIEWS_FAULT_DIR)/pin_north.log,check-views-fault pin_north,^FAIL lef pin irq: edge north)
	python3 tests/cases/views_broken.py setup_late $(VIEWS_DIR)/monoceros_ss.lib $(VIEWS_FAULT_DIR)/setup_late.lib 's_axis_tdata[0]'
	@$(call expect_failure,$(VIEWS_CHECK) --lef $(VIEWS_DIR)/monoceros.lef --slow $(VIEWS_FAULT_DIR)/setup_late.lib --fast $(VIEWS_DIR)/monoceros_ff.lib,$(VIEWS_FAULT_DIR)/setup_late.log,check-views-fault setup_late,^FAIL budget detections input: .* on s_axis_tdata\[0\])
	python3 tests/cases/views_broken.py port_dropped $(VIEWS_DIR)/monoceros_ff.lib $(VIEWS_FAULT_DIR)/port_dropped.lib irq
	@$(call expect_failure,$(VIEWS_CHECK) --lef $(VIEWS_DIR)/monoceros.lef --slow $(VIEWS_DIR)/monoceros_ss.lib --fast $(VIEWS_FAULT_DIR)/port_dropped.lib,$(VIEWS_FAULT_DIR)/port_dropped.log,check-views-fault port_dropped,^FAIL liberty FF port irq: missing)

include power/power.mk

# project checks by simulation: four-state reset and scan shift
SCAN_NETLIST ?= $(BUILD_DIR)/final.v
include tests/checks.mk
$(BUILD_DIR)/synth.v: synth
$(BUILD_DIR)/final.v: final

# clock tree at both corners, on the routed database by default
$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef: final

# five worst setup paths at SS and hold paths at FF in the functional mode, for the run records
.PHONY: paths-report
paths-report: $(LAYOUT_DB)
	@status=0; for run in SS:max FF:min; do \
	  corner=$${run%:*}; check=$${run#*:}; \
	  PATHS_CORNER=$$corner PATHS_CHECK=$$check $(call pnr_command,flow/paths_report.tcl) > $(BUILD_DIR)/paths_$${corner}_$$check.rpt 2>&1 & \
	done; wait; \
	for run in SS:max FF:min; do \
	  corner=$${run%:*}; check=$${run#*:}; \
	  echo "$$check at $$corner:"; python3 flow/paths_summary.py $(BUILD_DIR)/paths_$${corner}_$$check.rpt > $(BUILD_DIR)/paths_$${corner}_$$check.txt || status=1; \
	  sort -n $(BUILD_DIR)/paths_$${corner}_$$check.txt | head -n 5; \
	done; exit $$status

.PHONY: clock-report clock-report-fault
clock-report: $(LAYOUT_DB)
	@status=0; for corner in SS FF; do \
	  log=$(BUILD_DIR)/clock_report_$$corner.log; \
	  CLOCK_CORNER=$$corner $(call pnr_command,flow/clock_report.tcl) > $$log 2>&1 || status=1; \
	  sed -n '/^clock report:/p;/^clock  edge/,$$p' $$log; \
	  grep -q '^clock  edge' $$log || tail -n 20 $$log; \
	done; exit $$status

# the report must fail when one port register is clocked late; parasitics are estimated, because the
# bad copy has nets that the extracted file lacks
clock-report-fault: $(LAYOUT_DB)
	@mkdir -p $(FAULT_DIR)
	FAULT_DB=$(FAULT_DIR)/port_register_late.odb $(call pnr_command,tests/cases/port_register_late.tcl) > $(FAULT_DIR)/port_register_late.log 2>&1 || { tail -n 20 $(FAULT_DIR)/port_register_late.log; exit 1; }
	@grep '^port_register_late:' $(FAULT_DIR)/port_register_late.log
	@if LAYOUT_DB=$(FAULT_DIR)/port_register_late.odb LAYOUT_SPEF=estimate CLOCK_CORNER=SS $(call pnr_command,flow/clock_report.tcl) > $(FAULT_DIR)/clock_report.log 2>&1; then \
	  echo "clock report passed a port register clocked through four extra buffers"; exit 1; \
	fi
	@clock=$$(sed -n 's/^port_register_late: .* clocked from \([a-z]*\) through.*/\1/p' $(FAULT_DIR)/port_register_late.log); \
	grep "^FAIL $$clock: a port register is" $(FAULT_DIR)/clock_report.log
	@echo "clock report failed on the late port register, as it must"

# worst setup and hold slack of each interface's port paths, at SS and FF, for the run records
.PHONY: port-report
port-report:
	@status=0; for corner in SS FF; do \
	  PORT_CORNER=$$corner $(call pnr_command,flow/port_report.tcl) > $(BUILD_DIR)/port_report_$$corner.log 2>&1 || { tail -n 20 $(BUILD_DIR)/port_report_$$corner.log; status=1; }; \
	  sed -n '/^port report:/,$$p' $(BUILD_DIR)/port_report_$$corner.log; \
	done; exit $$status

# hold buffers by the clock branches of their paths, the slack they leave, and the clock arrivals by branch,
# at FF and SS, for the run records; it runs no stage
.PHONY: hold-report
hold-report:
	@status=0; for corner in FF SS; do \
	  HOLD_CORNER=$$corner HOLD_PATHS=1 $(call pnr_command,flow/hold_report.tcl) > $(BUILD_DIR)/hold_report_$$corner.log 2>&1 || { tail -n 20 $(BUILD_DIR)/hold_report_$$corner.log; status=1; }; \
	  sed -n '/^hold report:/,$$p' $(BUILD_DIR)/hold_report_$$corner.log; \
	done; exit $$status

# cells of each stage by cause and the hold buffers by endpoint, from the stage DEFs of a run that has been
# built; it runs no stage, and fails on a missing DEF
CELL_REPORT_DIR ?= $(BUILD_DIR)/cell_report

.PHONY: cell-report cell-report-fault
cell-report:
	@mkdir -p $(CELL_REPORT_DIR)
	@status=0; python3 flow/cell_report.py $(BUILD_DIR) > $(CELL_REPORT_DIR)/cell_report.log 2>&1 || status=1; \
	cat $(CELL_REPORT_DIR)/cell_report.log; exit $$status

# the report must fail when the route stage's DEF is the ECO stage's, and when the tree stage's DEF is missing
cell-report-fault:
	python3 tests/cases/stage_swapped.py $(BUILD_DIR) $(CELL_REPORT_DIR)/fault
	@if python3 flow/cell_report.py $(CELL_REPORT_DIR)/fault/swapped > $(CELL_REPORT_DIR)/fault/swapped.log 2>&1; then \
	  echo "cell report passed a route DEF taken from the ECO stage"; exit 1; \
	fi
	@grep '^FAIL route: ' $(CELL_REPORT_DIR)/fault/swapped.log
	@if python3 flow/cell_report.py $(CELL_REPORT_DIR)/fault/missing > $(CELL_REPORT_DIR)/fault/missing.log 2>&1; then \
	  echo "cell report passed a run without the tree stage's DEF"; exit 1; \
	fi
	@grep '^FAIL missing .*/cts.def' $(CELL_REPORT_DIR)/fault/missing.log
	@echo "cell report failed on the swapped and the missing DEF, as it must"

# worst setup path of each class of paths at SS, with its stages, wire share and threshold voltages, and the
# slack that LVT or SLVT cells on it would give; it runs no stage
PATH_CLASSES_LOG ?= $(BUILD_DIR)/path_classes.log

.PHONY: path-classes
path-classes:
	@status=0; $(call pnr_command,flow/path_classes.tcl) > $(PATH_CLASSES_LOG) 2>&1 || status=1; \
	if grep -q '^path classes:' $(PATH_CLASSES_LOG); then sed -n '/^path classes:/,$$p' $(PATH_CLASSES_LOG); else tail -n 20 $(PATH_CLASSES_LOG); fi; \
	if grep -q '^FAIL' $(PATH_CLASSES_LOG); then status=1; fi; exit $$status
