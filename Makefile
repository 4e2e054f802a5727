# ============================================================================
# Makefile  Tringa-SMA flow from RTL to placement
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD_DIR   ?= build/tringa
DESIGN_JSON ?= design.json
SDC_FILE    ?= flow/sdc/tringa_flow.sdc
THREADS     := 8

export BUILD_DIR DESIGN_JSON SDC_FILE

STAMPS   := $(BUILD_DIR)/stamps
LOGS     := $(BUILD_DIR)/logs
OPENROAD := openroad -no_splash -threads $(THREADS) -exit
XVFB     := xvfb-run -a -s "-screen 0 1920x1080x24"

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

synth_INPUTS     := flow/synth.tcl flow/config.tcl $(wildcard $(DESIGN_JSON)) $(RTL_FILES)
floorplan_INPUTS := flow/floorplan.tcl flow/macros.tcl flow/config.tcl $(BUILD_DIR)/1_synth.v \
                    $(wildcard flow/scan_replace.tcl)
pdn_INPUTS       := flow/pdn.tcl flow/config.tcl $(BUILD_DIR)/2_floorplan.odb
place_INPUTS     := flow/place.tcl flow/config.tcl $(BUILD_DIR)/3_pdn.odb \
                    $(wildcard $(SDC_FILE)) flow/sdc/tringa.sdc $(wildcard flow/scan_stitch.tcl)
image_INPUTS     := flow/report.tcl flow/config.tcl $(BUILD_DIR)/4_place.odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: all synth floorplan pdn place image check check-bad cts route finish gds clean FORCE

all: place image

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
place:     $(BUILD_DIR)/4_place.odb
image:     $(BUILD_DIR)/4_place.png

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again only when the content of one of its inputs, its settings
# or a tool changes. Each stamp is rewritten only when its hash changes, so
# file dates from a fresh checkout start nothing.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(DESIGN_JSON) $(SDC_FILE) $(THREADS)"; \
	   yosys -V; openroad -version; \
	   sha256sum $($*_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(STAMPS)/floorplan.sha: $(BUILD_DIR)/1_synth.v
$(STAMPS)/pdn.sha:       $(BUILD_DIR)/2_floorplan.odb
$(STAMPS)/place.sha:     $(BUILD_DIR)/3_pdn.odb
$(STAMPS)/image.sha:     $(BUILD_DIR)/4_place.odb

FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(call run_stage,name,command)
define run_stage
	@mkdir -p $(LOGS)
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$SECONDS; \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then \
	  tail -n 20 $(LOGS)/$(1).log; echo "$(1): failed"; exit 1; \
	fi; \
	echo "$(1): done in $$((SECONDS - start)) s" | tee -a $(LOGS)/$(1).log
endef

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) is missing, it lists the RTL files"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@rm -f $@
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)
	@test -f $@

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@rm -f $@
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)
	@test -f $@

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.sha
	@rm -f $@
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)
	@test -f $@

$(BUILD_DIR)/4_place.odb: $(STAMPS)/place.sha
	@rm -f $@
	$(call run_stage,4_place,$(OPENROAD) flow/place.tcl)
	@test -f $@

$(BUILD_DIR)/4_place.png: $(STAMPS)/image.sha
	@command -v xvfb-run > /dev/null || { echo "image: xvfb-run is missing (apt-get install -y xvfb)"; exit 1; }
	@rm -f $@
	$(call run_stage,4_place_image,STAGE=4_place $(XVFB) openroad -no_splash -gui flow/report.tcl)
	@test -f $@

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
KIT_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

check: $(BUILD_DIR)/4_place.odb
	openroad -python -exit scripts/check_floorplan.py --db $< --settings flow/config.tcl

# The bad floorplan must fail, and for each of the faults planted in it.
BAD_CASE := tests/cases/check_floorplan
check-bad:
	@mkdir -p $(BUILD_DIR)
	@if openroad -python -exit scripts/check_floorplan.py --def $(BAD_CASE)/bad_floorplan.def \
	    $(addprefix --lef ,$(KIT_LEFS)) --settings $(BAD_CASE)/bad_config.tcl \
	    > $(BUILD_DIR)/check_bad.log 2>&1; then \
	  echo "check-bad: the bad floorplan passed"; exit 1; \
	fi
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(BUILD_DIR)/check_bad.log || { echo "check-bad: missing '$$expected'"; exit 1; }; \
	done < $(BAD_CASE)/expected_failures.txt
	@echo "check-bad: failed as expected on every planted fault"

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------
cts route finish gds:
	@echo "$@: this stage has no script yet; the flow ends at placement ($(BUILD_DIR)/4_place.odb)"
	@exit 1

clean:
	rm -rf $(BUILD_DIR)
