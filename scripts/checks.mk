.PHONY: stage-paths shift-links hold-cells power-classes checks check-stages check-fanout check-vt check-clocks check-utilization check-latency \
        check-sram-hold check-sram-hold-cells

# The layout checks read the legalized placement unless told otherwise, such
# as CHECK_DB=build/GRADE/final/final.odb after routing.
CHECK_DB       ?= $(BUILD_DIR)/dpl/dpl.odb
# SRAM input hold is judged after the clock tree and before hold repair.
SRAM_HOLD_DB   ?= $(BUILD_DIR)/cts/cts.odb
OWN_CHECKS     := $(CHECKS)/own
LATENCY_REPORT ?= $(BUILD_DIR)/signoff/full/report.json
LATENCY_SPEC   ?= doc/specification.rst

# LIMITS
# Logic stages of the pixel path. s00 and s01 hold the input port registers
# and the raw SRAM rows, and the output port registers after s23 carry no
# stage number. Every stage keeps 60% of the grade's pixel period.
export STAGE_FIRST    := 2
export STAGE_LAST     := 23
export STAGE_FLOOR_PS := $(shell echo $$(( $(PIXEL_PERIOD_PS) * 60 / 100 )))

export FANOUT_LIMIT   := 24
export SLVT_LIMIT_PCT := 28

export CLOCK_INSERTION_LIMIT_PS := 300
export PORT_SKEW_LIMIT_PS       := 30

# Utilization is held to one point either side of the planned
# FLOORPLAN_UTILIZATION.
export UTILIZATION_ABOVE_PCT := 1
export UTILIZATION_BELOW_PCT := 1

LATENCY_LIMIT := 29

# One check, with its log beside its report, on CHECK_DB or the database given
# second. It shows the report and fails when the check failed, stopped, or
# gave no verdict.
run_check = mkdir -p $(OWN_CHECKS); rm -f $(OWN_CHECKS)/$(1).rpt; status=0; \
  CHECK_DB=$(or $(2),$(CHECK_DB)) CHECK_REPORT=$(OWN_CHECKS)/$(1).rpt $(PNR) scripts/$(1).tcl \
    > $(OWN_CHECKS)/$(1).log 2>&1 || status=$$?; \
  touch $(OWN_CHECKS)/$(1).rpt; cat $(OWN_CHECKS)/$(1).rpt; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(OWN_CHECKS)/$(1).rpt; then \
    grep -h '^Error' $(OWN_CHECKS)/$(1).log || true; \
    echo "$(1): stopped on $(or $(2),$(CHECK_DB)), log in $(OWN_CHECKS)/$(1).log"; \
  fi; \
  [ $$status -eq 0 ] || exit 1; \
  grep -q '^PASS' $(OWN_CHECKS)/$(1).rpt || { echo "$(1): no verdict in the report"; exit 1; }

LATENCY_CHECK = python3 scripts/check_latency.py --report $(LATENCY_REPORT) --spec $(LATENCY_SPEC) \
  --limit $(LATENCY_LIMIT)

check-stages:
	@$(call run_check,stage_balance)

check-fanout:
	@$(call run_check,register_fanout)

check-vt:
	@$(call run_check,vt_mix)

check-clocks:
	@$(call run_check,clock_report)

check-utilization:
	@$(call run_check,utilization)

check-sram-hold:
	@$(call run_check,sram_hold,$(SRAM_HOLD_DB))

check-sram-hold-cells:
	@$(call run_check,sram_hold_cells)

check-latency:
	@$(LATENCY_CHECK)

# REPORTS
# The worst path of every pixel stage with its clocks, cell and wire delay,
# fanout and SLVT cells. A report, not a check.
stage-paths:
	@mkdir -p $(OWN_CHECKS)
	CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(OWN_CHECKS)/stage_paths.rpt $(PNR) scripts/stage_paths.tcl \
	  > $(OWN_CHECKS)/stage_paths.log 2>&1 || { tail -5 $(OWN_CHECKS)/stage_paths.log; exit 1; }
	@cat $(OWN_CHECKS)/stage_paths.rpt

# Hold slack at FF of every shift link on the clock tree's database, as it
# stands and with equal launch and capture clocks, one line a link, and its
# summary by launch Vt, load and clock leaf. A report, not a check.
SHIFT_LINK_DB          ?= $(BUILD_DIR)/cts/cts.odb
SHIFT_LINK_TABLE       ?= $(OWN_CHECKS)/shift_links.txt

shift-links:
	@mkdir -p $(OWN_CHECKS)
	CHECK_DB=$(SHIFT_LINK_DB) CHECK_REPORT=$(OWN_CHECKS)/shift_links.rpt SHIFT_LINK_TABLE=$(SHIFT_LINK_TABLE) \
	  $(PNR) scripts/shift_links.tcl > $(OWN_CHECKS)/shift_links.log 2>&1 || { tail -5 $(OWN_CHECKS)/shift_links.log; exit 1; }
	python3 scripts/shift_links.py --table $(SHIFT_LINK_TABLE)

# Hold cells of the final netlist, by whether they pad scan inputs only. Every
# delay cell (HB*) must be one of them.
HOLD_SCAN_LIMIT := 1000

hold-cells: $(BUILD_DIR)/final/final.done
	python3 scripts/hold_cells.py --netlist $(BUILD_DIR)/final/final.v --scan-limit $(HOLD_SCAN_LIMIT)

# Sign-off's power by instance in classes of cells, held to the power figures
# of the same run.
POWER_TABLE ?= $(BUILD_DIR)/signoff/full/power/instances.tsv
POWER_REPORT ?= $(BUILD_DIR)/signoff/full/report.json

power-classes:
	@python3 scripts/power_classes.py --table $(POWER_TABLE) --toml signoff/$(GRADE).toml --report $(POWER_REPORT)

# Every check runs, and the target fails after the last one if any failed.
checks:
	@mkdir -p $(OWN_CHECKS); rm -f $(OWN_CHECKS)/failed
	@( $(call run_check,stage_balance) ) || echo check-stages >> $(OWN_CHECKS)/failed
	@( $(call run_check,register_fanout) ) || echo check-fanout >> $(OWN_CHECKS)/failed
	@( $(call run_check,vt_mix) ) || echo check-vt >> $(OWN_CHECKS)/failed
	@( $(call run_check,clock_report) ) || echo check-clocks >> $(OWN_CHECKS)/failed
	@( $(call run_check,utilization) ) || echo check-utilization >> $(OWN_CHECKS)/failed
	@( $(call run_check,sram_hold,$(SRAM_HOLD_DB)) ) || echo check-sram-hold >> $(OWN_CHECKS)/failed
	@( $(call run_check,sram_hold_cells) ) || echo check-sram-hold-cells >> $(OWN_CHECKS)/failed
	@( $(LATENCY_CHECK) ) || echo check-latency >> $(OWN_CHECKS)/failed
	@( python3 scripts/hold_cells.py --netlist $(BUILD_DIR)/final/final.v --scan-limit $(HOLD_SCAN_LIMIT) ) || echo hold-cells >> $(OWN_CHECKS)/failed
	@if [ -s $(OWN_CHECKS)/failed ]; then echo "checks failed: $$(tr '\n' ' ' < $(OWN_CHECKS)/failed)"; exit 1; fi
