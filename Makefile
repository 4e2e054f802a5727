# ============================================================================
# Makefile  Tringa-SMA flow from RTL to GDS and sign-off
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
place_INPUTS     := flow/place.tcl flow/parasitics.tcl flow/config.tcl $(BUILD_DIR)/3_pdn.odb \
                    $(wildcard $(SDC_FILE)) flow/sdc/tringa.sdc $(wildcard flow/scan_stitch.tcl)
cts_INPUTS       := flow/cts.tcl flow/corners.tcl flow/parasitics.tcl flow/config.tcl $(BUILD_DIR)/4_place.odb \
                    $(wildcard $(SDC_FILE)) flow/sdc/tringa.sdc
antenna_INPUTS   := flow/global_route.tcl flow/corners.tcl flow/parasitics.tcl flow/config.tcl $(BUILD_DIR)/5_cts.odb \
                    $(wildcard $(SDC_FILE)) flow/sdc/tringa.sdc
grt_INPUTS       := flow/global_route_final.tcl flow/corners.tcl flow/parasitics.tcl flow/config.tcl \
                    $(BUILD_DIR)/6_1_grt_antenna.odb $(wildcard $(SDC_FILE)) flow/sdc/tringa.sdc
route_INPUTS     := flow/route.tcl flow/corners.tcl flow/parasitics.tcl flow/config.tcl $(BUILD_DIR)/6_1_grt.odb \
                    $(wildcard $(SDC_FILE)) flow/sdc/tringa.sdc
eco_INPUTS       := flow/eco.tcl flow/ring_outputs.tcl flow/corners.tcl flow/parasitics.tcl flow/config.tcl $(BUILD_DIR)/6_route.odb \
                    $(wildcard $(SDC_FILE)) flow/sdc/tringa.sdc
closure_INPUTS   := flow/closure.tcl flow/ring_output_cells.tcl flow/ring_outputs.tcl flow/test_hold.tcl \
                    flow/corners.tcl flow/parasitics.tcl flow/config.tcl flow/sdc/tringa_func.sdc \
                    flow/sdc/tringa_shift.sdc flow/sdc/tringa_capture.sdc $(BUILD_DIR)/7_eco.odb \
                    $(BUILD_DIR)/7_eco_slow.spef $(BUILD_DIR)/7_eco_fast.spef \
                    $(wildcard $(SDC_FILE)) flow/sdc/tringa.sdc
finish_INPUTS    := flow/finish.tcl flow/config.tcl scripts/stream_gds.py scripts/fill.py \
                    $(BUILD_DIR)/7_closure.odb
image_INPUTS     := flow/report.tcl flow/config.tcl $(BUILD_DIR)/4_place.odb
route_image_INPUTS := flow/report.tcl flow/config.tcl $(BUILD_DIR)/6_route.odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: all synth floorplan pdn place image cts grt route route-image eco closure modes finish gds \
        check check-bad ci signoff clean FORCE

all: gds image route-image

synth:       $(BUILD_DIR)/1_synth.v
floorplan:   $(BUILD_DIR)/2_floorplan.odb
pdn:         $(BUILD_DIR)/3_pdn.odb
place:       $(BUILD_DIR)/4_place.odb
image:       $(BUILD_DIR)/4_place.png
cts:         $(BUILD_DIR)/5_cts.odb
grt:         $(BUILD_DIR)/6_1_grt.odb
route:       $(BUILD_DIR)/6_route.odb
route-image: $(BUILD_DIR)/6_route.png
eco:         $(BUILD_DIR)/7_eco.odb
closure:     $(BUILD_DIR)/7_closure.odb
finish gds:  $(BUILD_DIR)/final.gds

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
$(STAMPS)/cts.sha:       $(BUILD_DIR)/4_place.odb
$(STAMPS)/antenna.sha:   $(BUILD_DIR)/5_cts.odb
$(STAMPS)/grt.sha:       $(BUILD_DIR)/6_1_grt_antenna.odb
$(STAMPS)/route.sha:     $(BUILD_DIR)/6_1_grt.odb
$(STAMPS)/eco.sha:       $(BUILD_DIR)/6_route.odb
$(STAMPS)/closure.sha:   $(BUILD_DIR)/7_eco.odb
$(STAMPS)/finish.sha:    $(BUILD_DIR)/7_closure.odb
$(STAMPS)/route_image.sha: $(BUILD_DIR)/6_route.odb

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

$(BUILD_DIR)/5_cts.odb: $(STAMPS)/cts.sha
	@rm -f $@
	$(call run_stage,5_cts,$(OPENROAD) flow/cts.tcl)
	@test -f $@

# Global routing up to the antenna repair, then the last route in a session
# of its own, which stops short of its database unless setup is within
# 0.5 ns.
$(BUILD_DIR)/6_1_grt_antenna.odb: $(STAMPS)/antenna.sha
	@rm -f $@
	$(call run_stage,6_1_grt,$(OPENROAD) flow/global_route.tcl)
	@test -f $@

$(BUILD_DIR)/6_1_grt.odb: $(STAMPS)/grt.sha
	@rm -f $@
	$(call run_stage,6_1_grt_final,$(OPENROAD) flow/global_route_final.tcl)
	@test -f $@

$(BUILD_DIR)/6_route.odb: $(STAMPS)/route.sha
	@rm -f $@
	$(call run_stage,6_route,$(OPENROAD) flow/route.tcl)
	@test -f $@

$(BUILD_DIR)/6_route.png: $(STAMPS)/route_image.sha
	@command -v xvfb-run > /dev/null || { echo "route-image: xvfb-run is missing (apt-get install -y xvfb)"; exit 1; }
	@rm -f $@
	$(call run_stage,6_route_image,STAGE=6_route $(XVFB) openroad -no_splash -gui flow/report.tcl)
	@test -f $@

# One ECO round; flow/eco.tcl can run a second (ECO_ROUNDS=2).
$(BUILD_DIR)/7_eco.odb: $(STAMPS)/eco.sha
	@rm -f $@
	$(call run_stage,7_eco,$(OPENROAD) flow/eco.tcl)
	@test -f $@

# Placement and cell changes on the routed database for the items that the
# ECO's repair leaves: input delay chains, ring output delay cells, long
# clock-tree nets, test-mode hold, weak drivers on near-critical register
# paths and slew or capacitance left on the extraction (flow/closure.tcl).
$(BUILD_DIR)/7_closure.odb: $(STAMPS)/closure.sha
	@rm -f $@
	$(call run_stage,7_closure,$(OPENROAD) flow/closure.tcl)
	@test -f $@

# Every mode at one corner a session, on a stage's own extraction: the ring
# outputs are judged only here.
MODES_STAGE ?= 7_closure
modes: $(BUILD_DIR)/$(MODES_STAGE).odb
	@mkdir -p $(LOGS)
	STAGE=$(MODES_STAGE) CORNER=slow $(OPENROAD) flow/mode_report.tcl > $(LOGS)/$(MODES_STAGE)_modes_slow.log 2>&1 & \
	STAGE=$(MODES_STAGE) CORNER=fast $(OPENROAD) flow/mode_report.tcl > $(LOGS)/$(MODES_STAGE)_modes_fast.log 2>&1; \
	wait $$!
	@cat $(BUILD_DIR)/reports/$(MODES_STAGE)_modes_slow.txt
	@tail -n +2 $(BUILD_DIR)/reports/$(MODES_STAGE)_modes_fast.txt

# finish.tcl writes final.odb, final.def and final.v, then streams the GDS
# with KLayout and adds the seal ring and fill. It runs on 4 threads.
FINISH_OPENROAD := openroad -no_splash -threads 4 -exit

$(BUILD_DIR)/final.gds: $(STAMPS)/finish.sha
	@rm -f $@
	$(call run_stage,8_finish,$(FINISH_OPENROAD) flow/finish.tcl)
	@test -f $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Every view in $(BUILD_DIR)/handoff, each as FILE=WRITER for the manifest.
# Each corner is written in a session of its own. The manifest comes last
# and also lists the files that other targets add.
HANDOFF        := $(BUILD_DIR)/handoff
HANDOFF_VIEWS  := tringa_chip.gds=copy:final.gds \
                  tringa_chip.lef=flow/handoff.tcl \
                  tringa_chip.v=flow/handoff.tcl \
                  tringa_chip_pg.v=flow/handoff.tcl \
                  $(foreach corner,slow typ fast,tringa_chip_$(corner).lib=flow/handoff.tcl) \
                  $(foreach corner,slow typ fast,tringa_chip_$(corner).spef=flow/handoff.tcl) \
                  $(foreach mode,func bist shift capture,tringa_chip_$(mode).sdc=flow/handoff.tcl) \
                  tringa_chip_pads.txt=scripts/pad_table.py \
                  spare_cells.txt=copy:spare_cells_final.txt \
                  scan_chains.txt=copy:scan_chains.txt
HANDOFF_OTHER  := bist_gate.log=make:bist-gate

.PHONY: handoff
handoff: $(BUILD_DIR)/final.gds
	@mkdir -p $(HANDOFF)
	@rm -f $(HANDOFF)/MANIFEST $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/$(firstword $(subst =, ,$(view))))
	$(call run_stage,9_handoff_slow,HANDOFF_CORNER=slow $(FINISH_OPENROAD) flow/handoff.tcl)
	$(call run_stage,9_handoff_typ,HANDOFF_CORNER=typ $(FINISH_OPENROAD) flow/handoff.tcl)
	$(call run_stage,9_handoff_fast,HANDOFF_CORNER=fast $(FINISH_OPENROAD) flow/handoff.tcl)
	@grep -H "worst slack" $(LOGS)/9_handoff_slow.log $(LOGS)/9_handoff_typ.log $(LOGS)/9_handoff_fast.log
	openroad -python -exit scripts/pad_table.py $(BUILD_DIR)/final.odb $(HANDOFF)/tringa_chip_pads.txt
	python3 scripts/check_pads.py --table $(HANDOFF)/tringa_chip_pads.txt
	cp $(BUILD_DIR)/final.gds $(HANDOFF)/tringa_chip.gds
	cp $(BUILD_DIR)/spare_cells_final.txt $(HANDOFF)/spare_cells.txt
	cp $(BUILD_DIR)/scan_chains.txt $(HANDOFF)/scan_chains.txt
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_VIEWS) $(addprefix --other ,$(HANDOFF_OTHER))
	@cat $(HANDOFF)/MANIFEST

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
# Continuous integration
# ----------------------------------------------------------------------------
# Each step must pass, in this order. The bad cases must fail.
X_CHECK_WORK := build/dft/x_check
ci: tools
	signoff run signoff/tringa.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci
	$(MAKE) place check check-pads pads-bad pad-table-bad spares-bad
	signoff run signoff/tringa.toml --only placement,macros,grid -D database=4_place --out build/signoff_ci_layout
	signoff run signoff/tringa.toml --early $(BUILD_DIR)/4_place.odb --out build/signoff_early
	scripts/x_check_sim.sh $(BUILD_DIR)/1_synth.v $(X_CHECK_WORK)
	$(MAKE) bist-rtl-checks x-check-bad check-bad march-check-bad late-responses-12 late-responses-bad first-reads-bad \
	  late-epoch-bad echo-restart-bad

.PHONY: x-check-bad scan-shift-bad
x-check-bad: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(X_CHECK_WORK)_bad
	sed -f tests/cases/x_check_no_reset.sed $< > $(X_CHECK_WORK)_bad/no_reset.v
	@if scripts/x_check_sim.sh $(X_CHECK_WORK)_bad/no_reset.v $(X_CHECK_WORK)_bad > $(X_CHECK_WORK)_bad/run.log 2>&1; then \
	  echo "x-check-bad: the netlist without resets passed"; exit 1; \
	fi
	@echo "x-check-bad: failed as expected"

# ----------------------------------------------------------------------------
# Pads, spares and peak power
# ----------------------------------------------------------------------------
OWN_CHECKS := build/own_checks
CELL_LEFS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# $(call expect_failures,name,log,expected lines)
define expect_failures
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(2) || { echo "$(1): missing '$$expected'"; exit 1; }; \
	done < $(3)
	@echo "$(1): failed as expected on every planted fault"
endef

.PHONY: check-pads pads-bad pad-table-bad spares-bad power-bad model
check-pads: $(BUILD_DIR)/4_place.odb
	openroad -python -exit scripts/check_pads.py $< --work $(OWN_CHECKS)/pads

pads-bad: $(BUILD_DIR)/3_pdn.odb
	@mkdir -p $(OWN_CHECKS)/pads_bad
	cp $< $(OWN_CHECKS)/pads_bad/pads_good.odb
	openroad -python -exit tests/cases/pads_misplaced.py $(OWN_CHECKS)/pads_bad/pads_good.odb \
	  $(OWN_CHECKS)/pads_bad/pads_misplaced.odb > $(OWN_CHECKS)/pads_bad/generate.log 2>&1
	@if openroad -python -exit scripts/check_pads.py $(OWN_CHECKS)/pads_bad/pads_misplaced.odb \
	    --work $(OWN_CHECKS)/pads_bad > $(OWN_CHECKS)/pads_bad/check.log 2>&1; then \
	  echo "pads-bad: the misplaced pad ring passed"; exit 1; \
	fi
	$(call expect_failures,pads-bad,$(OWN_CHECKS)/pads_bad/check.log,tests/cases/pads_expected_failures.txt)

# The pad table of the placed ring must pass, and fail once two pads trade places.
pad-table-bad: $(BUILD_DIR)/3_pdn.odb
	@mkdir -p $(OWN_CHECKS)/pad_table_bad
	openroad -python -exit scripts/pad_table.py $< $(OWN_CHECKS)/pad_table_bad/pads_good.txt \
	  > $(OWN_CHECKS)/pad_table_bad/generate.log 2>&1
	@python3 scripts/check_pads.py --table $(OWN_CHECKS)/pad_table_bad/pads_good.txt \
	  > $(OWN_CHECKS)/pad_table_bad/good.log || { cat $(OWN_CHECKS)/pad_table_bad/good.log; exit 1; }
	python3 tests/cases/pads_swapped.py $(OWN_CHECKS)/pad_table_bad/pads_good.txt $(OWN_CHECKS)/pad_table_bad/pads_swapped.txt
	@if python3 scripts/check_pads.py --table $(OWN_CHECKS)/pad_table_bad/pads_swapped.txt \
	    > $(OWN_CHECKS)/pad_table_bad/check.log 2>&1; then \
	  echo "pad-table-bad: the table with two pads swapped passed"; exit 1; \
	fi
	$(call expect_failures,pad-table-bad,$(OWN_CHECKS)/pad_table_bad/check.log,tests/cases/pads_swapped_expected_failures.txt)

spares-bad:
	@mkdir -p $(OWN_CHECKS)/spares_bad
	python3 tests/cases/spares_bad.py $(OWN_CHECKS)/spares_bad
	@if openroad -python -exit scripts/check_spares.py $(OWN_CHECKS)/spares_bad/spares_bad.def \
	    $(addprefix --lef ,$(CELL_LEFS)) --map $(OWN_CHECKS)/spares_bad/spares_bad_map.txt \
	    --work $(OWN_CHECKS)/spares_bad > $(OWN_CHECKS)/spares_bad/check.log 2>&1; then \
	  echo "spares-bad: the bad spare groups passed"; exit 1; \
	fi
	$(call expect_failures,spares-bad,$(OWN_CHECKS)/spares_bad/check.log,tests/cases/spares_expected_failures.txt)

# Capacitance at every corner on the hand-off extraction: no violator other
# than the 32 lb_ad ports. The failing case adds a load beyond the limit of
# the rst_n pad's core-side pin.
CAP_WORK := $(OWN_CHECKS)/capacitance
.PHONY: capacitance capacitance-bad
capacitance: $(BUILD_DIR)/final.gds
	@mkdir -p $(CAP_WORK)
	for corner in slow typ fast; do \
	  CAP_CORNER=$$corner CAP_REPORT=$(CAP_WORK)/$$corner.rpt \
	    openroad -no_splash -threads 4 -exit scripts/check_capacitance.tcl > $(CAP_WORK)/$$corner.log 2>&1 || \
	    { tail -n 20 $(CAP_WORK)/$$corner.log; exit 1; }; \
	  grep "^capacitance $$corner:" $(CAP_WORK)/$$corner.log; \
	done

capacitance-bad: $(BUILD_DIR)/final.gds
	@mkdir -p $(CAP_WORK)_bad
	@if CAP_CORNER=slow CAP_REPORT=$(CAP_WORK)_bad/slow.rpt CAP_EXTRA_SDC=tests/cases/capacitance_extra_load.sdc \
	    openroad -no_splash -threads 4 -exit scripts/check_capacitance.tcl > $(CAP_WORK)_bad/check.log 2>&1; then \
	  echo "capacitance-bad: the extra load passed"; exit 1; \
	fi
	$(call expect_failures,capacitance-bad,$(CAP_WORK)_bad/check.log,tests/cases/capacitance_expected_failures.txt)

# Same netlist and folder as the real check, so its simulation build is reused
power-bad: $(BUILD_DIR)/final.v
	@if python3 scripts/check_power_workloads.py $< --config tests/cases/power_smaller_workload.toml \
	    --work $(OWN_CHECKS)/power > $(OWN_CHECKS)/power_bad.log 2>&1; then \
	  echo "power-bad: the smaller workload passed as the peak"; exit 1; \
	fi
	@grep -q "draws more on the core supply" $(OWN_CHECKS)/power_bad.log || \
	  { tail -n 5 $(OWN_CHECKS)/power_bad.log; echo "power-bad: failed for another reason"; exit 1; }
	@echo "power-bad: failed as expected"

# The protocol models, outside CI
model:
	$(MAKE) -C model model

# ----------------------------------------------------------------------------
# BIST on the final netlist
# ----------------------------------------------------------------------------
# The bench's BIST and BIST abort runs on the final netlist, with a monitor
# on the BIST pins of every macro. The summary is a hand-off file.
BIST_GATE_WORK := $(BUILD_DIR)/bist_gate
.PHONY: bist-gate bist-gate-bad
bist-gate: $(BUILD_DIR)/final.v
	@mkdir -p $(HANDOFF)
	python3 scripts/bist_gate_sim.py $< --work $(BIST_GATE_WORK) --log $(HANDOFF)/bist_gate.log

# A copy of the bypass FIFO's model with a stuck data bit must fail BIST 7
bist-gate-bad: $(BUILD_DIR)/final.v
	@mkdir -p $(BIST_GATE_WORK)_bad
	@if python3 scripts/bist_gate_sim.py $< --work $(BIST_GATE_WORK)_bad --log $(BIST_GATE_WORK)_bad/bist_gate.log \
	    --tests bist --model-patch tests/cases/bist_stuck_bit.patch > $(BIST_GATE_WORK)_bad/run.log 2>&1; then \
	  echo "bist-gate-bad: the stuck data bit passed"; exit 1; \
	fi
	$(call expect_failures,bist-gate-bad,$(BIST_GATE_WORK)_bad/bist_gate.log,tests/cases/bist_stuck_bit_expected.txt)

# ----------------------------------------------------------------------------
# March sequence check
# ----------------------------------------------------------------------------
# The March check and the stuck SRAM cell are modules bound into the kit's
# SRAM models. The sign-off bench may not reach inside the design, so they
# run in a BIST bench of their own: the project's bench with those two files
# added, the BIST runs alone and the stuck-cell case switched on. The sign-off
# command's bench step serves as the simulator, on a copy of the
# configuration whose design file names the extra files.
BIST_RTL_WORK   ?= build/bist_rtl
BIST_RTL_SOURCE ?= rtl
MARCH_BAD_WORK := build/march_check_bad
MARCH_BAD_LOG  := $(MARCH_BAD_WORK)/signoff/bench/run.test=bist,cell_fault.log

define BIST_BENCH_DESIGN
import json, sys
work, rtl = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
design["files"] = [rtl + "/" + path[4:] if path.startswith("rtl/") else path for path in design["files"]]
files = design["bench"]["files"]
files[-1:-1] = ["tb/tringa_march_check.sv", "tb/tringa_tb_fault.sv"]
design["bench"]["plusargs"] = ["+test=bist +cell_fault", "+test=bist_abort"]
json.dump(design, open(work + "/design.json", "w"), indent=2)
endef
export BIST_BENCH_DESIGN

# $(1) work folder, $(2) RTL folder
define bist_bench
	@mkdir -p $(1)
	python3 -c "$$BIST_BENCH_DESIGN" $(1) $(2)
	sed 's|^design = .*|design = "$(1)/design.json"|' signoff/tringa.toml > $(1)/bist_bench.toml
endef

.PHONY: bist-rtl-checks march-check-bad
bist-rtl-checks:
	@rm -rf $(BIST_RTL_WORK)
	$(call bist_bench,$(BIST_RTL_WORK),$(BIST_RTL_SOURCE))
	signoff run $(BIST_RTL_WORK)/bist_bench.toml --only bench --out $(BIST_RTL_WORK)/signoff -j 2
	@grep -c "^march:" $(BIST_RTL_WORK)/signoff/bench/run.*.log
	@echo "bist-rtl-checks: March check and stuck cell passed"

# The BIST bench on a copy of the RTL with the earlier March variant in its
# controller must stop in the March check.
march-check-bad:
	@rm -rf $(MARCH_BAD_WORK)
	@mkdir -p $(MARCH_BAD_WORK)
	cp -r rtl $(MARCH_BAD_WORK)/rtl
	patch -s -p1 -d $(MARCH_BAD_WORK) < tests/cases/bist_march_variant.patch
	$(call bist_bench,$(MARCH_BAD_WORK),$(MARCH_BAD_WORK)/rtl)
	@if signoff run $(MARCH_BAD_WORK)/bist_bench.toml --only bench --out $(MARCH_BAD_WORK)/signoff -j 2 \
	    > $(MARCH_BAD_WORK)/signoff.log 2>&1; then \
	  echo "march-check-bad: the earlier March variant passed the bench"; exit 1; \
	fi
	@grep -q "pass 1 element 6 address 0: expected r0, saw r at" $(MARCH_BAD_LOG) || \
	  { tail -n 5 $(MARCH_BAD_WORK)/signoff.log; echo "march-check-bad: failed for another reason"; exit 1; }
	@grep -m 1 "%Error" $(MARCH_BAD_LOG)
	@echo "march-check-bad: failed as expected"

# The late-response cases at 12 stream trackers, on a copy of the RTL and the
# bench with that count, and at 4 on a copy whose read engine takes responses
# marked OLD, where they must fail. The first-read cases on a copy whose read
# engine leaves reset with its flush request raised, where they must fail.
LATE12_WORK := build/late_responses_12
LATE_BAD_WORK := build/late_responses_bad
FIRST_BAD_WORK := build/first_reads_bad
EPOCH_BAD_WORK := build/late_epoch_bad
ECHO_BAD_WORK  := build/echo_restart_bad
COMMA := ,

define LATE_BENCH_DESIGN
import json, sys
work, test = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
design["files"] = [work + "/" + path for path in design["files"]]
design["bench"]["files"] = [work + "/" + path for path in design["bench"]["files"]]
design["bench"]["plusargs"] = ["+test=" + name for name in test.split(",")]
json.dump(design, open(work + "/design.json", "w"), indent=2)
endef
export LATE_BENCH_DESIGN

# $(1) work folder, $(2) bench runs, comma-separated (late_responses unless given)
define late_bench
	@rm -rf $(1)
	@mkdir -p $(1)
	cp -r rtl tb $(1)/
	python3 -c "$$LATE_BENCH_DESIGN" $(1) $(or $(2),late_responses)
	sed 's|^design = .*|design = "$(1)/design.json"|' signoff/tringa.toml > $(1)/late_bench.toml
endef

.PHONY: late-responses-12 late-responses-bad
late-responses-12:
	$(call late_bench,$(LATE12_WORK),late_responses$(COMMA)late_epoch$(COMMA)echo_restart)
	sed -i 's/parameter int STREAMS = 4/parameter int STREAMS = 12/' $(LATE12_WORK)/rtl/tringa_chip.sv
	sed -i 's/localparam int STREAMS = 4;/localparam int STREAMS = 12;/' $(LATE12_WORK)/tb/tringa_tb.sv
	@grep -q "parameter int STREAMS = 12" $(LATE12_WORK)/rtl/tringa_chip.sv
	@grep -q "localparam int STREAMS = 12;" $(LATE12_WORK)/tb/tringa_tb.sv
	signoff run $(LATE12_WORK)/late_bench.toml --only bench --out $(LATE12_WORK)/signoff -j 2
	@grep -q "late_responses: 12 stream trackers" $(LATE12_WORK)/signoff/bench/run.test=late_responses.log
	@echo "late-responses-12: the late-response, late-epoch and echo-restart steps passed with 12 stream trackers"

late-responses-bad:
	$(call late_bench,$(LATE_BAD_WORK))
	patch -s -p1 -d $(LATE_BAD_WORK) < tests/cases/read_engine_takes_old.patch
	@if signoff run $(LATE_BAD_WORK)/late_bench.toml --only bench --out $(LATE_BAD_WORK)/signoff -j 2 \
	    > $(LATE_BAD_WORK)/signoff.log 2>&1; then \
	  echo "late-responses-bad: a read engine that takes OLD responses passed"; exit 1; \
	fi
	@grep -q "BENCH FAIL" $(LATE_BAD_WORK)/signoff/bench/run.test=late_responses.log || \
	  { tail -n 5 $(LATE_BAD_WORK)/signoff.log; echo "late-responses-bad: failed for another reason"; exit 1; }
	@grep -m 3 "ERROR" $(LATE_BAD_WORK)/signoff/bench/run.test=late_responses.log
	@echo "late-responses-bad: failed as expected"

.PHONY: first-reads-bad
first-reads-bad:
	$(call late_bench,$(FIRST_BAD_WORK),first_reads)
	patch -s -p1 -d $(FIRST_BAD_WORK) < tests/cases/read_engine_flush_at_reset.patch
	@if signoff run $(FIRST_BAD_WORK)/late_bench.toml --only bench --out $(FIRST_BAD_WORK)/signoff -j 2 \
	    > $(FIRST_BAD_WORK)/signoff.log 2>&1; then \
	  echo "first-reads-bad: a read engine that leaves reset with a flush request passed"; exit 1; \
	fi
	@grep -q "ERROR first_reads: first read after a .* reset, write .* returned" \
	    $(FIRST_BAD_WORK)/signoff/bench/run.test=first_reads.log || \
	  { tail -n 5 $(FIRST_BAD_WORK)/signoff.log; echo "first-reads-bad: failed for another reason"; exit 1; }
	@grep -m 3 "ERROR" $(FIRST_BAD_WORK)/signoff/bench/run.test=first_reads.log
	@echo "first-reads-bad: failed as expected"

# The late-epoch steps on a responder that marks OLD by the 6-bit epoch
# alone, and the echo-restart steps on an echo register that a restart
# clears by the node it held before the cycle. Both must fail.
.PHONY: late-epoch-bad echo-restart-bad
late-epoch-bad:
	$(call late_bench,$(EPOCH_BAD_WORK),late_epoch)
	patch -s -p1 -d $(EPOCH_BAD_WORK) < tests/cases/request_epoch_without_positions.patch
	@if signoff run $(EPOCH_BAD_WORK)/late_bench.toml --only bench --out $(EPOCH_BAD_WORK)/signoff -j 2 \
	    > $(EPOCH_BAD_WORK)/signoff.log 2>&1; then \
	  echo "late-epoch-bad: a responder without answer positions passed"; exit 1; \
	fi
	@grep -q "ERROR late_epoch: 64 notices, entry held by the host: the first of 2 answers" \
	    $(EPOCH_BAD_WORK)/signoff/bench/run.test=late_epoch.log || \
	  { tail -n 5 $(EPOCH_BAD_WORK)/signoff.log; echo "late-epoch-bad: failed for another reason"; exit 1; }
	@grep -m 3 "ERROR" $(EPOCH_BAD_WORK)/signoff/bench/run.test=late_epoch.log
	@echo "late-epoch-bad: failed as expected"

echo-restart-bad:
	$(call late_bench,$(ECHO_BAD_WORK),echo_restart)
	patch -s -p1 -d $(ECHO_BAD_WORK) < tests/cases/sequence_checker_echo_held_node.patch
	@if signoff run $(ECHO_BAD_WORK)/late_bench.toml --only bench --out $(ECHO_BAD_WORK)/signoff -j 2 \
	    > $(ECHO_BAD_WORK)/signoff.log 2>&1; then \
	  echo "echo-restart-bad: an echo register cleared by its earlier node passed"; exit 1; \
	fi
	@grep -q "ERROR echo_restart: .* no ECHO_ACK1 .* to Y within" \
	    $(ECHO_BAD_WORK)/signoff/bench/run.test=echo_restart.log || \
	  { tail -n 5 $(ECHO_BAD_WORK)/signoff.log; echo "echo-restart-bad: failed for another reason"; exit 1; }
	@grep -m 3 "ERROR" $(ECHO_BAD_WORK)/signoff/bench/run.test=echo_restart.log
	@echo "echo-restart-bad: failed as expected"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The flow to GDS and the hand-off views, the sign-off command on the
# finished chip, then the project's own checks and their failing cases. The
# tool check comes first, so that a missing tool stops the run before the
# first stage.
SHIFT_WORK   := build/dft/shift
SIGNOFF_OUT  := build/signoff/tringa
.PHONY: tools signoff own-checks clock-trees
tools:
	scripts/check_tools.sh

signoff: tools
	$(MAKE) gds image route-image bist-gate handoff bist-rtl-checks
	signoff run signoff/tringa.toml --record -j 15 --out $(SIGNOFF_OUT)
	$(MAKE) own-checks
	$(MAKE) check-bad pads-bad pad-table-bad spares-bad power-bad bist-gate-bad march-check-bad \
	  scan-shift-bad x-check-bad capacitance-bad

own-checks: $(BUILD_DIR)/final.gds
	python3 scripts/scan_shift_sim.py $(BUILD_DIR)/final.v --chains $(BUILD_DIR)/scan_chains.txt --work $(SHIFT_WORK)
	scripts/x_check_sim.sh $(BUILD_DIR)/final.v $(X_CHECK_WORK)_final
	openroad -python -exit scripts/check_floorplan.py --db $(BUILD_DIR)/final.odb --settings flow/config.tcl
	openroad -python -exit scripts/check_pads.py $(BUILD_DIR)/final.odb --work $(OWN_CHECKS)/pads
	openroad -python -exit scripts/check_spares.py $(BUILD_DIR)/final.odb --map $(BUILD_DIR)/spare_cells_final.txt \
	  --work $(OWN_CHECKS)/spares
	python3 scripts/check_power_workloads.py $(BUILD_DIR)/final.v --work $(OWN_CHECKS)/power
	$(MAKE) capacitance clock-trees

# Clock-tree figures at the slow and fast corners
CLOCK_REPORTS := build/clock_trees
clock-trees: $(BUILD_DIR)/final.gds
	@mkdir -p $(CLOCK_REPORTS)
	for corner in slow fast; do \
	  BUILD_DIR=$(BUILD_DIR) CORNER=$$corner CLOCK_REPORT=$(CLOCK_REPORTS)/tringa_$$corner.txt \
	    openroad -no_splash -threads 4 -exit scripts/clock_tree_report.tcl > $(CLOCK_REPORTS)/tringa_$$corner.log 2>&1 || exit 1; \
	done
	@cat $(CLOCK_REPORTS)/tringa_slow.txt $(CLOCK_REPORTS)/tringa_fast.txt

scan-shift-bad: $(BUILD_DIR)/final.v
	@mkdir -p $(SHIFT_WORK)_bad
	python3 tests/cases/scan_chain_skip.py $< $(BUILD_DIR)/scan_chains.txt $(SHIFT_WORK)_bad/chain_skip.v
	@if python3 scripts/scan_shift_sim.py $(SHIFT_WORK)_bad/chain_skip.v --chains $(BUILD_DIR)/scan_chains.txt \
	    --work $(SHIFT_WORK)_bad > $(SHIFT_WORK)_bad/run.log 2>&1; then \
	  echo "scan-shift-bad: the shortened chain passed"; exit 1; \
	fi
	@echo "scan-shift-bad: failed as expected"

$(BUILD_DIR)/final.v: $(BUILD_DIR)/final.gds

clean:
	rm -rf $(BUILD_DIR)
