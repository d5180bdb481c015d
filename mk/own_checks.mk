# OWN CHECKS ON THE LAYOUT
# Each check has a -bad target that runs it on an input with a known fault and succeeds only
# when the check rejects that input for the expected reason.
OWN_BUILD ?= build/own
FINAL_ODB = $(FLOW_BUILD)/final/$(DESIGN).odb
SCAN_ODB ?= $(FINAL_ODB)
HOLD_ODB ?= $(FINAL_ODB)
CLOCK_ODB ?= $(FINAL_ODB)
PRE_CTS_ODB ?= $(FLOW_BUILD)/place/$(DESIGN).odb
IR_ODB ?= $(FINAL_ODB)

.PHONY: check-scan-shift check-scan-shift-bad check-hold-buffers check-hold-buffers-bad \
        check-clock-tree check-clock-tree-bad hold-report ir-sources ir-sources-bad ir-sources-check

# Runs a check that must fail, then looks for the expected fault in its output.
# Arguments: log, expected text, command.
define expect_failure
	@mkdir -p $(dir $(1))
	@if $(3) > $(1) 2>&1; then tail -20 $(1); echo "a faulty input passed: $(3)"; exit 1; fi
	@grep -q -- "$(2)" $(1) || { tail -20 $(1); echo "the check failed without reporting: $(2)"; exit 1; }
	@grep -- "$(2)" $(1)
endef

# SCAN SHIFT
check-scan-shift:
	scripts/scan_shift.sh $(SCAN_ODB) $(OWN_BUILD)/scan_shift

check-scan-shift-bad:
	$(call expect_failure,$(OWN_BUILD)/scan_shift_bad.log,FAIL chain,\
	  scripts/scan_shift.sh $(SCAN_ODB) $(OWN_BUILD)/scan_shift_bad tests/cases/scan_shift_fault.py)

# HOLD BUFFERS
HOLD_BAD_ODB := $(OWN_BUILD)/hold_excess/$(DESIGN).odb

HOLD_BUFFERS := openroad -exit -no_init -threads 1 scripts/hold_buffers.tcl

check-hold-buffers:
	CHECK_ODB=$(HOLD_ODB) $(HOLD_BUFFERS)

$(HOLD_BAD_ODB): tests/cases/hold_buffers_excess.tcl $(HOLD_ODB)
	@mkdir -p $(@D)
	GOOD_ODB=$(HOLD_ODB) BAD_ODB=$@ openroad -exit -no_init tests/cases/hold_buffers_excess.tcl > $(@D)/fault.log

check-hold-buffers-bad: $(HOLD_BAD_ODB)
	$(call expect_failure,$(OWN_BUILD)/hold_excess/check.log,hold buffers take more than,\
	  CHECK_ODB=$(HOLD_BAD_ODB) $(HOLD_BUFFERS))

# HOLD REPORT
# Slack by mode and corner and the hold buffers by stage, as text and CSV. HOLD_SPEF_DIR (one
# CORNER.spef each) replaces the wire estimates.
HOLD_REPORT_DIR ?= $(OWN_BUILD)/hold_report
HOLD_SPEF_DIR ?=

hold-report:
	CHECK_ODB=$(HOLD_ODB) REPORT_DIR=$(HOLD_REPORT_DIR) SPEF_DIR=$(HOLD_SPEF_DIR) \
	  openroad -exit -no_init -threads 1 scripts/hold_report.tcl

# CLOCK TREE
# Three faulty inputs: the placed database, whose clocks have no tree yet, a copy of the
# checked one with a single register clocked late, and a copy with a register on the pclk
# port net beside an antenna diode. A copy with the diode alone must give pclk the sinks of
# the checked database at every corner.
# CLOCK_SPEF_DIR (one CORNER.spef each) replaces the wire estimates on the checked database.
CLOCK_TREE := openroad -exit -no_init -threads 1 scripts/clock_tree.tcl
CLOCK_SPEF_DIR ?=
CLOCK_BAD_ODB := $(OWN_BUILD)/clock_late/$(DESIGN).odb
CLOCK_DIODE_ODB := $(OWN_BUILD)/clock_port/diode.odb
CLOCK_PORT_ODB := $(OWN_BUILD)/clock_port/$(DESIGN).odb
PORT_SINK_FAULT := pclk: no clock tree, 1 sinks

check-clock-tree:
	CHECK_ODB=$(CLOCK_ODB) SPEF_DIR=$(CLOCK_SPEF_DIR) $(CLOCK_TREE)

$(CLOCK_BAD_ODB): tests/cases/clock_tree_late_sink.tcl $(CLOCK_ODB)
	@mkdir -p $(@D)
	GOOD_ODB=$(CLOCK_ODB) BAD_ODB=$@ openroad -exit -no_init tests/cases/clock_tree_late_sink.tcl > $(@D)/fault.log

$(CLOCK_DIODE_ODB) $(CLOCK_PORT_ODB) &: tests/cases/clock_tree_port_sinks.tcl $(CLOCK_ODB)
	@mkdir -p $(@D)
	GOOD_ODB=$(CLOCK_ODB) DIODE_ODB=$(CLOCK_DIODE_ODB) BAD_ODB=$(CLOCK_PORT_ODB) \
	  openroad -exit -no_init tests/cases/clock_tree_port_sinks.tcl > $(@D)/fault.log

check-clock-tree-bad: $(CLOCK_BAD_ODB) $(CLOCK_DIODE_ODB) $(CLOCK_PORT_ODB)
	$(call expect_failure,$(OWN_BUILD)/clock_pre_cts.log,no clock tree,\
	  CHECK_ODB=$(PRE_CTS_ODB) SPEF_DIR= $(CLOCK_TREE))
	$(call expect_failure,$(OWN_BUILD)/clock_late/check.log,clk_rxa: skew,\
	  CHECK_ODB=$(CLOCK_BAD_ODB) SPEF_DIR= $(CLOCK_TREE))
	$(call expect_failure,$(OWN_BUILD)/clock_port/check.log,$(PORT_SINK_FAULT),\
	  CHECK_ODB=$(CLOCK_PORT_ODB) SPEF_DIR= $(CLOCK_TREE))
	@CHECK_ODB=$(CLOCK_ODB) SPEF_DIR= $(CLOCK_TREE) > $(OWN_BUILD)/clock_port/good.log 2>&1 || true
	@CHECK_ODB=$(CLOCK_DIODE_ODB) SPEF_DIR= $(CLOCK_TREE) > $(OWN_BUILD)/clock_port/diode.log 2>&1 || true
	@if grep -- "pclk: no clock tree" $(OWN_BUILD)/clock_port/diode.log; then echo "an antenna diode was taken for a sink"; exit 1; fi
	@grep -oE '^(PASS|FAIL) \S+ pclk: [0-9]+ sinks' $(OWN_BUILD)/clock_port/good.log | cut -d' ' -f2- > $(OWN_BUILD)/clock_port/good.sinks
	@grep -oE '^(PASS|FAIL) \S+ pclk: [0-9]+ sinks' $(OWN_BUILD)/clock_port/diode.log | cut -d' ' -f2- > $(OWN_BUILD)/clock_port/diode.sinks
	@test $$(wc -l < $(OWN_BUILD)/clock_port/good.sinks) -eq 3 && cmp -s $(OWN_BUILD)/clock_port/good.sinks $(OWN_BUILD)/clock_port/diode.sinks \
	  || { tail -20 $(OWN_BUILD)/clock_port/diode.log; echo "pclk's sinks changed with a diode on its port net"; exit 1; }
	@cat $(OWN_BUILD)/clock_port/diode.sinks

# IR FEED POINTS
# The generated fragment is committed for the sign-off configuration to include.
IR_BAD_ODB := $(OWN_BUILD)/ir_no_straps/$(DESIGN).odb

ir-sources:
	openroad -python -no_init scripts/ir_sources.py $(IR_ODB) signoff/power_sources.toml

$(IR_BAD_ODB): tests/cases/ir_sources_no_straps.tcl $(IR_ODB)
	@mkdir -p $(@D)
	GOOD_ODB=$(IR_ODB) BAD_ODB=$@ openroad -exit -no_init tests/cases/ir_sources_no_straps.tcl > $(@D)/fault.log

ir-sources-bad: $(IR_BAD_ODB)
	$(call expect_failure,$(OWN_BUILD)/ir_no_straps/check.log,has no met4 straps,\
	  openroad -python -no_init scripts/ir_sources.py $(IR_BAD_ODB) $(OWN_BUILD)/ir_no_straps/power_sources.toml)

# The committed fragment must be the one that the final database gives.
ir-sources-check:
	@mkdir -p $(OWN_BUILD)
	openroad -python -no_init scripts/ir_sources.py $(IR_ODB) $(OWN_BUILD)/power_sources.toml
	diff -q <(grep -v '^#' signoff/power_sources.toml) <(grep -v '^#' $(OWN_BUILD)/power_sources.toml) \
	  || { echo "signoff/power_sources.toml is stale: run make ir-sources"; exit 1; }

# RTL AGAINST THE SYNTHESIZED NETLIST
RTL_NETLIST ?= $(SYNTH_NETLIST)
RTL_MATCH_BAD_NETLIST := $(OWN_BUILD)/rtl_match_fault/$(DESIGN).v

.PHONY: check-rtl-match check-rtl-match-bad

check-rtl-match:
	scripts/rtl_match.sh $(RTL_NETLIST) $(OWN_BUILD)/rtl_match

$(RTL_MATCH_BAD_NETLIST): tests/cases/rtl_match_fault.py $(RTL_NETLIST)
	@mkdir -p $(@D)
	python3 tests/cases/rtl_match_fault.py $(RTL_NETLIST) $@ > $(@D)/fault.log

check-rtl-match-bad: $(RTL_MATCH_BAD_NETLIST)
	scripts/rtl_match.sh $(RTL_NETLIST) $(OWN_BUILD)/rtl_match_fault/good > $(OWN_BUILD)/rtl_match_fault/good.log 2>&1 \
	  || { tail -20 $(OWN_BUILD)/rtl_match_fault/good.log; echo "the good netlist fails, so the fault shows nothing"; exit 1; }
	$(call expect_failure,$(OWN_BUILD)/rtl_match_fault/check.log,rtl_match: FAIL,\
	  scripts/rtl_match.sh $(RTL_MATCH_BAD_NETLIST) $(OWN_BUILD)/rtl_match_fault/check)
	@register=$$(sed -n 's/^rtl_match_fault: register //p' $(OWN_BUILD)/rtl_match_fault/fault.log); \
	  grep -F "rtl_match: unproved $$register " $(OWN_BUILD)/rtl_match_fault/check.log \
	  || { echo "the faulty register $$register is not named"; exit 1; }
