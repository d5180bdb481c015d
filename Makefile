SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
DESIGN := ring_switch
FLOW_BUILD := build/flow
VIEWS_DIR := $(CURDIR)/$(FLOW_BUILD)/views
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

design_list = $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("$(1)") or []))'))
RTL_FILES ?= $(call design_list,files)
RTL_INCLUDE_DIRS ?= $(call design_list,inc)

.PHONY: FORCE synth floorplan place cts route gds views ci-flow check-floorplan check-floorplan-bad
FORCE:

# STAGE KEYS
# A key file is rewritten only when the hash of its inputs changes, so a stage reruns on new
# content and never on a touched file alone.
define write_key
	@mkdir -p $(@D)
	@key=$$(sha256sum $(1) | sha256sum | cut -c1-64); \
	 if [ "$$key" != "$$(cat $@ 2>/dev/null)" ]; then echo $$key > $@; fi
endef

# SRAM VIEWS
VIEWS := $(foreach macro,$(SRAM_MACROS),$(FLOW_BUILD)/views/$(macro).lib $(FLOW_BUILD)/views/$(macro).lef)

$(FLOW_BUILD)/views/key: FORCE
	$(call write_key,flow/macro_views.tcl)

$(VIEWS) &: $(FLOW_BUILD)/views/key
	tclsh flow/macro_views.tcl $(FLOW_BUILD)/views $(SRAM_MACROS)

# THREADS PER STAGE
# A placement, routing or repair step is only known to repeat its result at the thread count
# that it ran with. Each layout stage therefore runs at the count that built the recorded
# layout, whatever THREADS is; THREADS sets the sign-off command, the own checks and the views.
STAGE_THREADS_8 := synth floorplan macros pins taps grid scan global place
STAGE_THREADS_12 := cts shift groute droute eco antenna leaves insertion trim trim2 trim3 size antenna2
STAGE_THREADS_14 := final
stage_threads = $(strip $(if $(filter $(1),$(STAGE_THREADS_8)),8,$(if $(filter $(1),$(STAGE_THREADS_12)),12,\
  $(if $(filter $(1),$(STAGE_THREADS_14)),14,$(error no thread count for stage $(1))))))

# SYNTHESIS
ORFS_WORK := $(CURDIR)/$(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/$(DESIGN)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) VIEWS_DIR=$(VIEWS_DIR) NUM_CORES=$(call stage_threads,synth) \
  RTL_FILES="$(abspath $(RTL_FILES))" RTL_INCLUDE_DIRS="$(abspath $(RTL_INCLUDE_DIRS))"
SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(DESIGN).v
SYNTH_ODB := $(FLOW_BUILD)/synth/$(DESIGN).odb

# The SDC only names the clock for Yosys here, so it is left out of the key.
$(FLOW_BUILD)/synth/key: FORCE | $(VIEWS)
	$(call write_key,$(RTL_FILES) flow/config.mk flow/synth_read.tcl $(VIEWS))

$(SYNTH_NETLIST) $(SYNTH_ODB) &: $(FLOW_BUILD)/synth/key
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or lists none"; exit 1; }
	$(ORFS) clean_synth > /dev/null
	$(ORFS) synth > $(FLOW_BUILD)/synth/orfs.log 2>&1 || { tail -30 $(FLOW_BUILD)/synth/orfs.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $(SYNTH_NETLIST)
	cp $(ORFS_RESULTS)/1_synth.odb $(SYNTH_ODB)
	grep -B1 -A1 "Chip area" $(ORFS_WORK)/reports/sky130hd/$(DESIGN)/base/synth_stat.txt

synth: $(SYNTH_NETLIST)

# OUR STAGES
# Each stage reads the database of the one before and saves its own. The log is refused when
# a constraint matched nothing.
STAGE_COMMON := flow/settings.tcl flow/checks.tcl constraints/func.sdc constraints/electrical.tcl
stage_odb = $(FLOW_BUILD)/$(1)/$(DESIGN).odb

define stage
$(FLOW_BUILD)/$(1)/key: FORCE | $(2)
	$$(call write_key,$(2) flow/$(1).tcl $(STAGE_COMMON) $(3))

$(call stage_odb,$(1)): $(FLOW_BUILD)/$(1)/key | $(2)
	FLOW_THREADS=$(call stage_threads,$(1)) VIEWS_DIR=$(VIEWS_DIR) STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ STAGE_DIR=$(FLOW_BUILD)/$(1) \
	  openroad -exit -no_init -threads $(call stage_threads,$(1)) -log $(FLOW_BUILD)/$(1)/$(DESIGN).log flow/$(1).tcl \
	  > $(FLOW_BUILD)/$(1)/output.log 2>&1 \
	  || { mv -f $$@ $$@.failed 2>/dev/null; tail -n 20 $(FLOW_BUILD)/$(1)/output.log; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\] .* not found" $(FLOW_BUILD)/$(1)/$(DESIGN).log || { rm -f $$@; exit 1; }
endef

$(eval $(call stage,floorplan,$(SYNTH_ODB)))
$(eval $(call stage,macros,$(call stage_odb,floorplan)))
$(eval $(call stage,pins,$(call stage_odb,macros)))
$(eval $(call stage,taps,$(call stage_odb,pins)))
$(eval $(call stage,grid,$(call stage_odb,taps)))
$(eval $(call stage,scan,$(call stage_odb,grid)))
$(eval $(call stage,global,$(call stage_odb,scan),flow/scan_stitch.tcl))
$(eval $(call stage,place,$(call stage_odb,global),flow/picture.py))

$(eval $(call stage,cts,$(call stage_odb,place),flow/tree.tcl flow/leaf_cut.tcl))
$(eval $(call stage,shift,$(call stage_odb,cts),flow/tree.tcl constraints/shift.sdc))
$(eval $(call stage,groute,$(call stage_odb,shift),flow/tree.tcl))
$(eval $(call stage,droute,$(call stage_odb,groute),flow/tree.tcl))
# After the detailed route: one ECO round with the tie cells, its diodes, the clock-pin slew,
# a round that takes delay out of the tree above the latest pins, three skew rounds on the
# route, and a last round in the sign-off view that sizes and repairs hold, with its diodes.
ROUTE_TCL := flow/tree.tcl flow/route.tcl flow/route_session.tcl flow/route_check.tcl flow/route_check.py
$(eval $(call stage,eco,$(call stage_odb,droute),$(ROUTE_TCL) flow/extract.tcl))
$(eval $(call stage,antenna,$(call stage_odb,eco),$(ROUTE_TCL)))
$(eval $(call stage,leaves,$(call stage_odb,antenna),flow/leaf_slew.tcl flow/leaf_cut.tcl flow/extract.tcl $(ROUTE_TCL)))
$(eval $(call stage,insertion,$(call stage_odb,leaves),flow/insertion_list.tcl flow/extract.tcl $(ROUTE_TCL)))
$(eval $(call stage,trim,$(call stage_odb,insertion),flow/trim_list.tcl flow/extract.tcl $(ROUTE_TCL)))
$(eval $(call stage,trim2,$(call stage_odb,trim),flow/trim.tcl flow/trim_list.tcl flow/extract.tcl $(ROUTE_TCL)))
$(eval $(call stage,trim3,$(call stage_odb,trim2),flow/trim_list.tcl flow/extract.tcl $(ROUTE_TCL)))
$(eval $(call stage,size,$(call stage_odb,trim3),flow/extract.tcl $(ROUTE_TCL)))
$(eval $(call stage,antenna2,$(call stage_odb,size),flow/antenna.tcl flow/after_diodes.tcl flow/extract.tcl $(ROUTE_TCL)))
$(eval $(call stage,final,$(call stage_odb,antenna2),flow/tree.tcl))

floorplan: $(call stage_odb,scan)
place: $(call stage_odb,place)
cts: $(call stage_odb,cts)
route: $(call stage_odb,antenna2)

# GDS
# KLayout streams the final DEF with the cells' and SRAMs' layouts. Its technology file names
# the LEFs relative to the DEF's folder, or the vias are lost.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

$(FINAL_GDS): $(call stage_odb,final)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	  --output $(FINAL_DIR)/klayout.lyt --reference-dir $(FINAL_DIR) \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DIR)/$(DESIGN).def \
	  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(FINAL_DIR)/gds.log; exit 1; }
	klayout -zz -r scripts/layout_picture.py -rd layout=$(FINAL_DIR)/$(DESIGN).def -rd png=$(FINAL_DIR)/$(DESIGN).png \
	  -rd lefs="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)" \
	  > $(FINAL_DIR)/picture.log 2>&1

gds: $(FINAL_GDS)

# HAND-OFF VIEWS
# Timing views and parasitics one corner a session, constraints one mode a session.
VIEW_DIR := $(FLOW_BUILD)/views_out
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
FINAL_ODB := $(call stage_odb,final)
view_env = VIEWS_DIR=$(VIEWS_DIR) FLOW_THREADS=$(THREADS) STAGE_INPUT=$(FINAL_ODB) VIEW_DIR=$(VIEW_DIR)

$(VIEW_DIR)/ring_switch_%.lib: $(FINAL_ODB) flow/views.tcl
	@mkdir -p $(@D)
	$(view_env) VIEW_CORNER=$* openroad -exit -no_init -threads $(THREADS) -log $(VIEW_DIR)/$*.log flow/views.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(VIEW_DIR)/$*.log; exit 1; }

$(VIEW_DIR)/ring_switch_%.sdc: $(FINAL_ODB) flow/mode_sdc.tcl $(wildcard constraints/*)
	@mkdir -p $(@D)
	$(view_env) VIEW_MODE=$* openroad -exit -no_init -log $(VIEW_DIR)/$*.log flow/mode_sdc.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(VIEW_DIR)/$*.log; exit 1; }

$(VIEW_DIR)/ring_switch.lef: $(FINAL_ODB) flow/abstract.tcl flow/tree.tcl
	@mkdir -p $(@D)
	$(view_env) openroad -exit -no_init -log $(VIEW_DIR)/abstract.log flow/abstract.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(VIEW_DIR)/abstract.log; exit 1; }

views: $(FINAL_GDS) $(VIEW_DIR)/ring_switch.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/ring_switch_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/ring_switch_$(mode).sdc)

# FLOORPLAN CHECK
# ci-flow stops after global placement, where the chains are stitched; the check also runs on
# a copy with known faults, which it must reject.
CHECK_ODB ?= $(call stage_odb,place)
BAD_ODB := $(FLOW_BUILD)/check_bad/$(DESIGN).odb

check-floorplan:
	CHECK_ODB=$(CHECK_ODB) openroad -exit -no_init scripts/check_floorplan.tcl

$(BAD_ODB): tests/cases/floorplan_faults.tcl $(call stage_odb,global)
	@mkdir -p $(@D)
	GOOD_ODB=$(call stage_odb,global) BAD_ODB=$@ openroad -exit -no_init tests/cases/floorplan_faults.tcl > $(@D)/faults.log

check-floorplan-bad: $(BAD_ODB)
	@if CHECK_ODB=$(BAD_ODB) openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_bad/check.log 2>&1; then \
	   echo "check_floorplan passed a database with known faults"; exit 1; fi
	@for fault in "u_data_a_low.u_macro is R0, not MX" "clk_core at" "scan flops are in no chain"; do \
	   grep -q "$$fault" $(FLOW_BUILD)/check_bad/check.log || { echo "check_floorplan missed: $$fault"; exit 1; }; done
	@echo "check_floorplan rejected the faulty copy: $$(grep -c '^FAIL' $(FLOW_BUILD)/check_bad/check.log) checks failed"

ci-flow: $(call stage_odb,global)
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(call stage_odb,global)
	$(MAKE) --no-print-directory check-floorplan-bad

# OWN SIGN-OFF CHECKS
include mk/own_checks.mk

.PHONY: signoff
signoff:
	THREADS=$(THREADS) scripts/signoff_steps.sh

# TESTS
# The README's test command. Each step's log is in build/ci/.
.PHONY: ci test model model-test reset-xcheck
ci:
	scripts/ci_steps.sh

test:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/test

model:
	$(MAKE) -C formal BUILD=$(CURDIR)/build/model THREADS=4

model-test:
	/usr/bin/python3 -m pytest -q model

reset-xcheck:
	scripts/reset_xcheck.sh build/reset_xcheck
	! scripts/reset_xcheck.sh build/reset_xcheck_fault tests/cases/reset_xcheck_fault.patch
