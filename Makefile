TOP := monoceros
BUILD_DIR ?= build/$(TOP)
SDC := constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

include tools/tools.mk

export BUILD_DIR SDC
export NETLIST := $(BUILD_DIR)/synth.v

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/scan_cells.tcl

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

.PHONY: synth floorplan scan pdn place check-floorplan check-floorplan-fault ci-flow equiv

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

check-floorplan: place
	CHECK_DEF=$(BUILD_DIR)/place.def $(call pnr_command,flow/check_floorplan.tcl) > $(BUILD_DIR)/check_floorplan.log 2>&1 || { cat $(BUILD_DIR)/check_floorplan.log; exit 1; }
	@grep -v '^read\|^\[INFO\|^generated-by' $(BUILD_DIR)/check_floorplan.log

# the check must fail on a placed design whose interrupt pin has been moved to the north edge
check-floorplan-fault: place
	CHECK_DEF=$(BUILD_DIR)/place.def FAULT_DEF=$(BUILD_DIR)/fault_pin_north.def $(call pnr_command,tests/cases/pin_north.tcl) > $(BUILD_DIR)/fault_pin_north.log 2>&1
	@if CHECK_DEF=$(BUILD_DIR)/fault_pin_north.def $(call pnr_command,flow/check_floorplan.tcl) > $(BUILD_DIR)/check_fault.log 2>&1; then \
	  echo "floorplan check passed a pin on the north edge"; exit 1; \
	fi
	@grep '^FAIL pin irq is not on the west or east edge' $(BUILD_DIR)/check_fault.log
	@echo "floorplan check failed on the moved pin, as it must"

ci-flow: check-floorplan check-floorplan-fault

equiv: synth
	$(equiv_command)

# sign-off checks run in CI
SIGNOFF_CONFIG := signoff/monoceros.toml
SIGNOFF_OUT := build/signoff
FUNCTION_CHECKS ?= lock,design,bench

.PHONY: function early ci

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.def -j $(THREADS) --out $(SIGNOFF_OUT)/early

ci: function ci-flow early equiv

# layout picture for the README, drawn by OpenROAD's viewer from the placed DEF
picture: place
	PICTURE_DEF=$(BUILD_DIR)/place.def PICTURE_PNG=doc/images/placed.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

include power/power.mk
