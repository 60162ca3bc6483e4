# Timing and floorplan checks beyond sign-off

# Read the tool commands when this file is run on its own
ifndef PNR_SHELL
include tools/tools.mk tools/pnr.mk
.DEFAULT_GOAL := checks
endif

BUILD_DIR ?= build
TECH_DIR ?= $(BUILD_DIR)/tech
TCLSH ?= tclsh
CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 3
CHECK_PNR ?= $(PNR_SHELL) -threads $(CHECK_THREADS)

# Inputs of the slice
CHECK_SLICE_DIR ?= $(BUILD_DIR)/pku_slice
CHECK_SLICE_VIEWS ?= $(CHECK_SLICE_DIR)/views
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE_DIR)/final.v
CHECK_SLICE_LAYOUT ?= $(CHECK_SLICE_DIR)/final.odb
CHECK_SLICE_FLOORPLAN ?= $(CHECK_SLICE_DIR)/floorplan.odb
CHECK_SLICE_SPEF ?= $(CHECK_SLICE_DIR)/final.spef
# CORNER stands for ss or ff
CHECK_SLICE_CORNER_SPEF ?= $(CHECK_SLICE_DIR)/views_CORNER.spef

# Inputs of the top: the final layout once there is one. Until then the placement is timed with
# estimated wires and ideal clocks, and the checks that need routing leave the top out.
CHECK_TOP_DIR ?= $(BUILD_DIR)/pku_top
CHECK_TOP_STAGE ?= $(if $(wildcard $(CHECK_TOP_DIR)/final.odb),final,place)
CHECK_TOP_LAYOUT ?= $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).odb
ifeq ($(CHECK_TOP_STAGE),place)
CHECK_TOP_NETLIST ?= $(CHECKS_DIR)/top/place.v
CHECK_TOP_SPEF ?= $(CHECKS_DIR)/top/place_estimate.spef
CHECK_CLOCKS ?= ideal
CHECK_LEVELS_ROUTED ?= pku_slice
else
CHECK_TOP_NETLIST ?= $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).v
CHECK_TOP_SPEF ?= $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).spef
CHECK_CLOCKS ?= propagated
CHECK_LEVELS_ROUTED ?= pku_slice pku_top
endif

# Modes and corners of the flat timing and the clock slew
CHECK_MODES ?= func shift
CHECK_CORNERS ?= ss ff

# Corners of the slice model's comparison with flat timing and of the clock report, and the
# slice's Liberty model (CORNER stands for SS, TT or FF)
MODEL_CORNERS ?= ss tt ff
CLOCK_CORNERS ?= ss tt ff
CHECK_SLICE_MODEL ?= $(CHECK_SLICE_VIEWS)/pku_slice_CORNER.lib

# Limits, in ps, percent and um
CHECK_MIN_SLACK ?= 0
SLVT_LIMIT ?= 35
UTILIZATION_TARGET ?= 54
UTILIZATION_SETTINGS ?= flow/pku_slice/settings.tcl
CHANNEL_LIMIT ?= 12
CORRELATION_MIN_LENGTH ?= 20
CORRELATION_MEDIAN_PCT ?= 5
CORRELATION_P95_PCT ?= 15
CORRELATION_SLACK_PS ?= 30
CHECK_EXTRA_SDC ?=

# Folder of the margin table that the slack correlation's prediction reads
CHECK_MARGINS_DIR ?= $(TECH_DIR)

CHECK_SESSION_ENV = TECH_DIR=$(TECH_DIR) TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF) \
  SLICE_NETLIST=$(CHECK_SLICE_NETLIST) SLICE_SPEF=$(CHECK_SLICE_CORNER_SPEF)
CHECK_TOP_LEFS = EXTRA_LEFS=$(CHECK_SLICE_VIEWS)/pku_slice.lef
CHECK_TOP_LIBS = EXTRA_LIBS=$(CHECK_SLICE_VIEWS)/pku_slice_SS.lib
CHECK_SUMMARY = $(TCLSH) scripts/checks_summary.tcl

.PHONY: checks flat-timing flat-timing-cases liberty-vs-flat clock-report model-clock-cases check-slvt check-utilization check-channels check-clock-slew correlation \
  correlation-wires correlation-slack correlation-wires-report correlation-slack-report checks-bad-inputs

checks: flat-timing check-slvt check-utilization check-channels check-clock-slew correlation

# Write the placed top's netlist and wire estimate, which the flat timing reads in place of the
# routed ones
$(CHECKS_DIR)/top/place.v $(CHECKS_DIR)/top/place_estimate.spef &: FORCE
	@mkdir -p $(CHECKS_DIR)/top
	@echo "checks: exporting the placed top (log in $(CHECKS_DIR)/top/export.log)"
	@env TECH_DIR=$(TECH_DIR) CHECK_LAYOUT=$(CHECK_TOP_DIR)/place.odb CHECK_SDC=constraints/pku_top.sdc \
	  CHECK_NETLIST_OUT=$(CHECKS_DIR)/top/place.v CHECK_SPEF_OUT=$(CHECKS_DIR)/top/place_estimate.spef \
	  $(CHECK_TOP_LEFS) $(CHECK_TOP_LIBS) $(CHECK_PNR) scripts/export_placed.tcl > $(CHECKS_DIR)/top/export.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/top/export.log; exit 1; }

# Time the top flat with its slices, one session a mode and corner
flat-timing: $(if $(filter place,$(CHECK_TOP_STAGE)),$(CHECKS_DIR)/top/place.v)
	@rm -rf $(CHECKS_DIR)/flat && mkdir -p $(CHECKS_DIR)/flat
	@for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  echo "flat_timing: $$mode $$corner (log in $(CHECKS_DIR)/flat/$${mode}_$$corner.log)"; \
	  env $(CHECK_SESSION_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_CLOCKS=$(CHECK_CLOCKS) \
	    CHECK_MIN_SLACK=$(CHECK_MIN_SLACK) CHECK_REPORT=$(CHECKS_DIR)/flat/$${mode}_$$corner.rpt \
	    CHECK_RESULTS=$(CHECKS_DIR)/flat/$${mode}_$$corner.txt \
	    $(CHECK_PNR) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/$${mode}_$$corner.log 2>&1; \
	done; done; true
	@CHECK_NOTE="top stage $(CHECK_TOP_STAGE), clocks $(CHECK_CLOCKS); paths in $(CHECKS_DIR)/flat/MODE_CORNER.rpt" \
	  $(CHECK_SUMMARY) flat_timing "Flat timing of pku_top with eight pku_slice netlists" $(CHECKS_DIR)/flat_timing.rpt \
	  $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/flat/$(mode)_$(corner).txt))

# The flat timing must fail on parasitics that leave out a loaded net or hold one the netlist lacks
flat-timing-cases: tests/cases/flat_timing_cases.txt scripts/flat_timing_cases.sh scripts/spef_remove_net.py \
  scripts/spef_copy_net.py
	@CASES_DIR=$(CHECKS_DIR)/flat_cases CASES_SLICE_SPEF=$(subst CORNER,ss,$(CHECK_SLICE_CORNER_SPEF)) \
	  CASES_TOP_SPEF=$(subst CORNER,ss,$(CHECK_TOP_SPEF)) bash scripts/flat_timing_cases.sh $<

# Time the top with the slice's Liberty model in every slice and again flat, one session a view,
# mode and corner; the flat session compares the two
liberty-vs-flat: $(if $(filter place,$(CHECK_TOP_STAGE)),$(CHECKS_DIR)/top/place.v)
	@rm -rf $(CHECKS_DIR)/liberty_vs_flat && mkdir -p $(CHECKS_DIR)/liberty_vs_flat
	@for mode in $(CHECK_MODES); do for corner in $(MODEL_CORNERS); do for view in model flat; do \
	  echo "liberty_vs_flat: $$mode $$corner $$view (log in $(CHECKS_DIR)/liberty_vs_flat/$${view}_$${mode}_$$corner.log)"; \
	  env $(CHECK_SESSION_ENV) SLICE_MODEL=$(CHECK_SLICE_MODEL) CHECK_VIEW=$$view CHECK_MODE=$$mode \
	    CHECK_CORNER=$$corner CHECK_CLOCKS=$(CHECK_CLOCKS) CHECK_MIN_SLACK=$(CHECK_MIN_SLACK) \
	    CHECK_TABLES=$(CHECKS_DIR)/liberty_vs_flat/tables CHECK_REPORT=$(CHECKS_DIR)/liberty_vs_flat/$${mode}_$$corner.rpt \
	    CHECK_RESULTS=$(CHECKS_DIR)/liberty_vs_flat/$${mode}_$$corner.txt \
	    $(CHECK_PNR) scripts/liberty_vs_flat.tcl > $(CHECKS_DIR)/liberty_vs_flat/$${view}_$${mode}_$$corner.log 2>&1; \
	done; done; done; true
	@CHECK_NOTE="top stage $(CHECK_TOP_STAGE), clocks $(CHECK_CLOCKS); difference = model slack less flat slack (ps); pins in $(CHECKS_DIR)/liberty_vs_flat/MODE_CORNER.rpt" \
	  $(CHECK_SUMMARY) liberty_vs_flat "Boundary slack of pku_top with the pku_slice Liberty model against flat timing" \
	  $(CHECKS_DIR)/liberty_vs_flat.rpt \
	  $(foreach mode,$(CHECK_MODES),$(foreach corner,$(MODEL_CORNERS),$(CHECKS_DIR)/liberty_vs_flat/$(mode)_$(corner).txt))

# Clock insertion delay and skew of the top flat with its slices, one session a mode and corner
clock-report: $(if $(filter place,$(CHECK_TOP_STAGE)),$(CHECKS_DIR)/top/place.v)
	@rm -rf $(CHECKS_DIR)/clock_report && mkdir -p $(CHECKS_DIR)/clock_report
	@for mode in $(CHECK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  echo "clock_report: $$mode $$corner (log in $(CHECKS_DIR)/clock_report/$${mode}_$$corner.log)"; \
	  env $(CHECK_SESSION_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_CLOCKS=$(CHECK_CLOCKS) \
	    CHECK_REPORT=$(CHECKS_DIR)/clock_report/$${mode}_$$corner.rpt \
	    CHECK_RESULTS=$(CHECKS_DIR)/clock_report/$${mode}_$$corner.txt \
	    $(CHECK_PNR) scripts/clock_report.tcl > $(CHECKS_DIR)/clock_report/$${mode}_$$corner.log 2>&1; \
	done; done; true
	@CHECK_NOTE="top stage $(CHECK_TOP_STAGE), clocks $(CHECK_CLOCKS); ps from the clock's edge at its port; skew = spread of the sinks' mean arrival; sinks in $(CHECKS_DIR)/clock_report/MODE_CORNER.rpt" \
	  $(CHECK_SUMMARY) clock_report "Clock insertion delay and skew of pku_top flat with eight pku_slice netlists" \
	  $(CHECKS_DIR)/clock_report.rpt \
	  $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CHECKS_DIR)/clock_report/$(mode)_$(corner).txt))

# Both must fail on the bad inputs that tests/cases/model_clock_cases.txt describes
model-clock-cases: tests/cases/model_clock_cases.txt scripts/model_clock_cases.sh
	@CASES_DIR=$(CHECKS_DIR)/model_clock_cases CASES_SLICE_MODEL=$(subst CORNER,SS,$(CHECK_SLICE_MODEL)) \
	  CASES_TOP_NETLIST=$(CHECK_TOP_NETLIST) bash scripts/model_clock_cases.sh $<

# Share of SLVT cells in the final layout of each level
check-slvt:
	@rm -rf $(CHECKS_DIR)/slvt && mkdir -p $(CHECKS_DIR)/slvt
	@env TECH_DIR=$(TECH_DIR) CHECK_RULE=slvt CHECK_LEVEL=pku_slice CHECK_LAYOUT=$(CHECK_SLICE_LAYOUT) \
	  SLVT_LIMIT=$(SLVT_LIMIT) CHECK_RESULTS=$(CHECKS_DIR)/slvt/pku_slice.txt \
	  $(CHECK_PNR) scripts/check_layout.tcl > $(CHECKS_DIR)/slvt/pku_slice.log 2>&1 || true
	@env TECH_DIR=$(TECH_DIR) CHECK_RULE=slvt CHECK_LEVEL=pku_top CHECK_LAYOUT=$(CHECK_TOP_LAYOUT) $(CHECK_TOP_LEFS) \
	  SLVT_LIMIT=$(SLVT_LIMIT) CHECK_RESULTS=$(CHECKS_DIR)/slvt/pku_top.txt \
	  $(CHECK_PNR) scripts/check_layout.tcl > $(CHECKS_DIR)/slvt/pku_top.log 2>&1 || true
	@CHECK_NOTE="top stage $(CHECK_TOP_STAGE)" $(CHECK_SUMMARY) check_slvt "SLVT share of the standard cells, taps, fillers and decaps left out" \
	  $(CHECKS_DIR)/check_slvt.rpt $(CHECKS_DIR)/slvt/pku_slice.txt $(CHECKS_DIR)/slvt/pku_top.txt

# Utilization of the slice at the floorplan, which is judged, and in the final layout
check-utilization:
	@rm -rf $(CHECKS_DIR)/utilization && mkdir -p $(CHECKS_DIR)/utilization
	@for stage in floorplan final; do \
	  layout=$(CHECK_SLICE_FLOORPLAN); [ $$stage = final ] && layout=$(CHECK_SLICE_LAYOUT); \
	  env TECH_DIR=$(TECH_DIR) CHECK_RULE=utilization CHECK_LEVEL=pku_slice CHECK_STAGE=$$stage \
	    CHECK_LAYOUT=$$layout UTILIZATION_TARGET=$(UTILIZATION_TARGET) CHECK_SETTINGS=$(UTILIZATION_SETTINGS) CHECK_RESULTS=$(CHECKS_DIR)/utilization/$$stage.txt \
	    $(CHECK_PNR) scripts/check_layout.tcl > $(CHECKS_DIR)/utilization/$$stage.log 2>&1; \
	done; true
	@$(CHECK_SUMMARY) check_utilization "Utilization of pku_slice: cells, taps and macros over the core" \
	  $(CHECKS_DIR)/check_utilization.rpt $(CHECKS_DIR)/utilization/floorplan.txt $(CHECKS_DIR)/utilization/final.txt

# Plain channels between the slices of each row of the top
check-channels:
	@rm -rf $(CHECKS_DIR)/channels && mkdir -p $(CHECKS_DIR)/channels
	@env TECH_DIR=$(TECH_DIR) CHECK_RULE=channels CHECK_LEVEL=pku_top CHECK_LAYOUT=$(CHECK_TOP_LAYOUT) $(CHECK_TOP_LEFS) \
	  CHANNEL_LIMIT=$(CHANNEL_LIMIT) CHECK_RESULTS=$(CHECKS_DIR)/channels/pku_top.txt \
	  $(CHECK_PNR) scripts/check_layout.tcl > $(CHECKS_DIR)/channels/pku_top.log 2>&1 || true
	@CHECK_NOTE="top stage $(CHECK_TOP_STAGE)" $(CHECK_SUMMARY) check_channels "Channels between the slices of pku_top" \
	  $(CHECKS_DIR)/check_channels.rpt $(CHECKS_DIR)/channels/pku_top.txt

# Slew on the clock trees of each routed level, the top flat with its slices
check-clock-slew:
	@rm -rf $(CHECKS_DIR)/clock_slew && mkdir -p $(CHECKS_DIR)/clock_slew
	@for level in $(CHECK_LEVELS_ROUTED); do for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  echo "clock_slew: $$level $$mode $$corner"; \
	  env $(CHECK_SESSION_ENV) CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_EXTRA_SDC=$(CHECK_EXTRA_SDC) CHECK_REPORT=$(CHECKS_DIR)/clock_slew/$${level}_$${mode}_$$corner.rpt \
	    CHECK_RESULTS=$(CHECKS_DIR)/clock_slew/$${level}_$${mode}_$$corner.txt \
	    $(CHECK_PNR) scripts/clock_slew.tcl > $(CHECKS_DIR)/clock_slew/$${level}_$${mode}_$$corner.log 2>&1; \
	done; done; done; true
	@CHECK_NOTE="levels with a clock tree: $(CHECK_LEVELS_ROUTED); worst pins in $(CHECKS_DIR)/clock_slew/LEVEL_MODE_CORNER.rpt" \
	  $(CHECK_SUMMARY) check_clock_slew "Slew at the clock tree pins (buffers, gates, clock pins)" $(CHECKS_DIR)/check_clock_slew.rpt \
	  $(foreach level,$(CHECK_LEVELS_ROUTED),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	    $(CHECKS_DIR)/clock_slew/$(level)_$(mode)_$(corner).txt)))

# Both correlations run before either is judged
correlation: correlation-wires-report correlation-slack-report
	@cat $(CHECKS_DIR)/correlation_wires.rpt $(CHECKS_DIR)/correlation_slack.rpt > $(CHECKS_DIR)/correlation.rpt
	@if grep -q ': PASS$$' $(CHECKS_DIR)/correlation_wires.rpt && grep -q ': PASS$$' $(CHECKS_DIR)/correlation_slack.rpt; \
	  then echo "correlation: PASS" | tee -a $(CHECKS_DIR)/correlation.rpt; \
	  else echo "correlation: FAIL" | tee -a $(CHECKS_DIR)/correlation.rpt; exit 1; fi

correlation-wires: correlation-wires-report
	@grep -q ': PASS$$' $(CHECKS_DIR)/correlation_wires.rpt

correlation-slack: correlation-slack-report
	@grep -q ': PASS$$' $(CHECKS_DIR)/correlation_slack.rpt

# Estimated wire delay against extraction, on each routed level
correlation-wires-report:
	@rm -rf $(CHECKS_DIR)/correlation_wires && mkdir -p $(CHECKS_DIR)/correlation_wires
	@for level in $(CHECK_LEVELS_ROUTED); do \
	  if [ $$level = pku_slice ]; then layout=$(CHECK_SLICE_LAYOUT) spef=$(CHECK_SLICE_SPEF) extra=""; \
	  else layout=$(CHECK_TOP_LAYOUT) spef=$(CHECK_TOP_SPEF) extra="$(CHECK_TOP_LEFS) $(CHECK_TOP_LIBS)"; fi; \
	  echo "correlation_wires: $$level"; \
	  env TECH_DIR=$(TECH_DIR) CHECK_LEVEL=$$level CHECK_LAYOUT=$$layout CHECK_SPEF=$$spef $$extra \
	    CORRELATION_MIN_LENGTH=$(CORRELATION_MIN_LENGTH) CORRELATION_MEDIAN_PCT=$(CORRELATION_MEDIAN_PCT) \
	    CORRELATION_P95_PCT=$(CORRELATION_P95_PCT) CHECK_REPORT=$(CHECKS_DIR)/correlation_wires/$$level.rpt \
	    CHECK_RESULTS=$(CHECKS_DIR)/correlation_wires/$$level.txt \
	    $(CHECK_PNR) scripts/correlation_wires.tcl > $(CHECKS_DIR)/correlation_wires/$$level.log 2>&1; \
	done; true
	@CHECK_NOTE="nets in $(CHECKS_DIR)/correlation_wires/LEVEL.rpt" $(CHECK_SUMMARY) correlation_wires \
	  "Wire delay of nets over $(CORRELATION_MIN_LENGTH) um: global-route estimate against extraction" \
	  $(CHECKS_DIR)/correlation_wires.rpt $(foreach level,$(CHECK_LEVELS_ROUTED),$(CHECKS_DIR)/correlation_wires/$(level).txt) || true

# Post-route setup slack against the clock tree stage's prediction, on each routed level
correlation-slack-report:
	@rm -rf $(CHECKS_DIR)/correlation_slack && mkdir -p $(CHECKS_DIR)/correlation_slack
	@for level in $(CHECK_LEVELS_ROUTED); do \
	  if [ $$level = pku_slice ]; then dir=$(CHECK_SLICE_DIR) final=$(CHECK_SLICE_LAYOUT) final_spef=$(CHECK_SLICE_SPEF) extra=""; \
	  else dir=$(CHECK_TOP_DIR) final=$(CHECK_TOP_LAYOUT) final_spef=$(CHECK_TOP_SPEF) extra="$(CHECK_TOP_LEFS) $(CHECK_TOP_LIBS)"; fi; \
	  for stage in cts route final; do for mode in flow func; do \
	    case $$stage in cts) layout=$$dir/cts.odb spef="" ;; route) layout=$$dir/route.odb spef=$$dir/route.spef ;; \
	      final) layout=$$final spef=$$final_spef ;; esac; \
	    env TECH_DIR=$(TECH_DIR) CHECK_LEVEL=$$level CHECK_STAGE=$$stage CHECK_MODE=$$mode CHECK_LAYOUT=$$layout \
	      CHECK_SPEF=$$spef $$extra CHECK_RESULTS=$(CHECKS_DIR)/correlation_slack/$${level}_$${stage}_$$mode.txt \
	      $(CHECK_PNR) scripts/correlation_slack.tcl > $(CHECKS_DIR)/correlation_slack/$${level}_$${stage}_$$mode.log 2>&1; \
	  done; done; \
	  TECH_DIR=$(CHECK_MARGINS_DIR) SLICE_VIEWS=$(CHECK_SLICE_VIEWS) CORRELATION_SLACK_PS=$(CORRELATION_SLACK_PS) \
	    $(TCLSH) scripts/correlation_slack_judge.tcl \
	    $$level $(CHECKS_DIR)/correlation_slack $$dir $(CHECKS_DIR)/correlation_slack/$$level.txt; \
	done; true
	@CHECK_NOTE="setup wns at SS; prediction = clock tree stage wns less its setup margin; judged: routed, before the ECO" \
	  $(CHECK_SUMMARY) correlation_slack \
	  "Post-route setup slack against the clock tree stage's prediction" $(CHECKS_DIR)/correlation_slack.rpt \
	  $(foreach level,$(CHECK_LEVELS_ROUTED),$(CHECKS_DIR)/correlation_slack/$(level).txt) || true

# Each check must fail on a bad input
checks-bad-inputs:
	@CHECKS_DIR=$(CHECKS_DIR) bash scripts/checks_bad_inputs.sh

FORCE:
