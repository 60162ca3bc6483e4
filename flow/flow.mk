# Layout stages of the slice and the top

include tools/pnr.mk

export FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
TECH_DIR ?= $(BUILD_DIR)/tech
OPENROAD ?= openroad -no_init -no_splash -exit -threads 4

# Name the design's macros for the technology setup
DESIGN_MACROS := fakeram_256x128 fakeregfile_64x64

SLICE_DIR := $(BUILD_DIR)/pku_slice
TOP_DIR := $(BUILD_DIR)/pku_top
SLICE_VIEWS := $(SLICE_DIR)/views
SLICE_NETLIST ?= $(SLICE_DIR)/synth.v
TOP_NETLIST ?= $(TOP_DIR)/synth.v

FLOW_TECH := $(addprefix $(TECH_DIR)/,libs_ss.txt libs_ff.txt libs_tt.txt lefs.txt dont_use.txt layer_rc.tcl)
FLOW_COMMON := flow/common/setup.tcl flow/common/margins.tcl flow/common/pins.tcl flow/common/scan.tcl \
  flow/common/spares.tcl \
  flow/common/clock.tcl flow/common/eco.tcl $(PNR_HOOKS) $(FLOW_TECH)

# Copy the margin table into the technology setup, where the repair stages and the hand-off read it
MARGINS := $(TECH_DIR)/margins.txt

tech: $(MARGINS)

$(MARGINS): flow/margins.txt
	@mkdir -p $(@D)
	cp $< $@

ENV_pku_slice := TECH_DIR=$(TECH_DIR) LEVEL_DIR=$(SLICE_DIR) NETLIST=$(SLICE_NETLIST) \
  SDC=constraints/pku_slice.sdc
ENV_pku_top := TECH_DIR=$(TECH_DIR) LEVEL_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) \
  SDC=constraints/pku_top.sdc SLICE_VIEWS=$(SLICE_VIEWS)

INPUTS_pku_slice := flow/pku_slice/settings.tcl constraints/pku_slice.sdc $(FLOW_COMMON)
INPUTS_pku_top := flow/pku_top/settings.tcl constraints/pku_top.sdc $(FLOW_COMMON) \
  $(SLICE_VIEWS)/pku_slice.lef $(SLICE_VIEWS)/pku_slice_SS.lib

.PRECIOUS: $(SLICE_DIR)/views_%.sum

.PHONY: floorplan-slice place-slice cts-slice route-slice eco-slice gds-slice views-slice \
  floorplan-top place-top cts-top route-top eco-top gds-top check-floorplan check-floorplan-cases \
  pictures FORCE

floorplan-slice: $(SLICE_DIR)/pdn.odb
place-slice: $(SLICE_DIR)/place.odb
cts-slice: $(SLICE_DIR)/cts.odb
route-slice: $(SLICE_DIR)/route.odb
eco-slice: $(SLICE_DIR)/final.odb
gds-slice: $(SLICE_DIR)/final.gds
floorplan-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/route.odb
eco-top: $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/final.gds

# Rewrite a checksum of the prerequisites only when it changes, so that a
# stage behind it runs again when the content of an input changes, not its date
define checksum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One stage of one level: $(1) level, $(2) stage, $(3) inputs beyond the common ones,
# $(4) name of the saved database if it is not the stage's own
define stage
$(BUILD_DIR)/$(1)/$(2).sum: flow/$(1)/$(2).tcl $$(INPUTS_$(1)) $(3) FORCE
	$$(checksum)

$(BUILD_DIR)/$(1)/$(or $(4),$(2)).odb: $(BUILD_DIR)/$(1)/$(2).sum
	@echo "$(1) $(2): log in $(BUILD_DIR)/$(1)/$(2).log"
	@$$(ENV_$(1)) $$(PNR) flow/$(1)/$(2).tcl > $(BUILD_DIR)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/$(1)/$(2).log; exit 1; }
	@grep -h -e '^$(2)[_:]' -e '^global_route[_:]' -e '^detached ' -e '^clocked ' -e '^buffered ' \
	  -e '^cells ' -e '^slice ' -e '^chain ' -e '^swapped ' -e '^kept ' -e '^scan enable' -e '^placed ' \
	  -e '^saved ' -e '^cut ' -e '^lanes ' $(BUILD_DIR)/$(1)/$(2).log || true

$(BUILD_DIR)/$(1)/$(or $(4),$(2)).def $(BUILD_DIR)/$(1)/$(or $(4),$(2)).v: $(BUILD_DIR)/$(1)/$(or $(4),$(2)).odb ;
endef

$(eval $(call stage,pku_slice,floorplan,$(SLICE_NETLIST)))
$(eval $(call stage,pku_slice,pdn,$(SLICE_DIR)/floorplan.odb))
$(eval $(call stage,pku_slice,scan,$(SLICE_DIR)/pdn.odb))
$(eval $(call stage,pku_slice,place,$(SLICE_DIR)/scan.odb $(MARGINS)))
$(eval $(call stage,pku_slice,cts,$(SLICE_DIR)/place.odb $(MARGINS) $(TECH_DIR)/clock_cells.txt $(TECH_DIR)/hold_cells.txt))
$(eval $(call stage,pku_slice,route,$(SLICE_DIR)/cts.odb $(MARGINS)))
$(eval $(call stage,pku_slice,eco,$(SLICE_DIR)/route.odb $(MARGINS) $(TECH_DIR)/hold_cells.txt,final))
$(eval $(call stage,pku_top,floorplan,$(TOP_NETLIST)))
$(eval $(call stage,pku_top,pdn,$(TOP_DIR)/floorplan.odb))
$(eval $(call stage,pku_top,scan,$(TOP_DIR)/pdn.odb))
$(eval $(call stage,pku_top,place,$(TOP_DIR)/scan.odb $(MARGINS)))
$(eval $(call stage,pku_top,cts,$(TOP_DIR)/place.odb $(MARGINS) $(SLICE_VIEWS)/pku_slice_FF.lib \
  $(TECH_DIR)/clock_cells.txt $(TECH_DIR)/hold_cells.txt))
$(eval $(call stage,pku_top,route,$(TOP_DIR)/cts.odb $(MARGINS) $(SLICE_VIEWS)/pku_slice_FF.lib))
$(eval $(call stage,pku_top,eco,$(TOP_DIR)/route.odb $(MARGINS) $(SLICE_VIEWS)/pku_slice_FF.lib $(TECH_DIR)/hold_cells.txt,final))

# Views of both levels, one session a corner and one a mode
TOP_VIEWS := $(TOP_DIR)/views
VIEW_THREADS ?= 3
VIEW_MODES := func shift
SLICE_VIEW_FILES := $(SLICE_VIEWS)/pku_slice.lef $(SLICE_VIEWS)/pku_slice.v \
  $(foreach corner,SS FF TT,$(SLICE_VIEWS)/pku_slice_$(corner).lib) \
  $(foreach corner,ss ff tt,$(SLICE_DIR)/views_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(SLICE_VIEWS)/pku_slice_$(mode).sdc)
TOP_VIEW_FILES := $(TOP_VIEWS)/pku_top.lef $(TOP_VIEWS)/pku_top.v \
  $(foreach corner,ss ff tt,$(TOP_DIR)/views_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/pku_top_$(mode).sdc)

.PRECIOUS: $(TOP_DIR)/views_%.sum
.PHONY: views-top

# Name the view targets after their file lists, since make expands a rule's prerequisites where it
# reads the rule
views-slice: $(SLICE_VIEW_FILES)
views-top: $(TOP_VIEW_FILES)

# One corner of one level: $(1) level, $(2) corner in lower case, $(3) in upper case, $(4) the
# session's main output, $(5) further inputs
define view_corner
$(BUILD_DIR)/$(1)/views_$(3).sum: flow/$(1)/views.tcl $$(INPUTS_$(1)) $(BUILD_DIR)/$(1)/final.odb $(5) FORCE
	$$(checksum)

$(4): $(BUILD_DIR)/$(1)/views_$(3).sum
	@echo "$(1) views at $(3): log in $(BUILD_DIR)/$(1)/views_$(3).log"
	@$$(ENV_$(1)) CORNER=$(2) VIEW_THREADS=$$(VIEW_THREADS) $$(PNR) flow/$(1)/views.tcl \
	  > $(BUILD_DIR)/$(1)/views_$(3).log 2>&1 || { tail -30 $(BUILD_DIR)/$(1)/views_$(3).log; exit 1; }
	@grep -h -e '^wrote .*views' -e '^views: ' $(BUILD_DIR)/$(1)/views_$(3).log

endef

# One mode of one level, timed at SS
define view_mode
$(BUILD_DIR)/$(1)/views_$(2).sum: flow/$(1)/views.tcl $$(INPUTS_$(1)) $(BUILD_DIR)/$(1)/final.odb \
  $(BUILD_DIR)/$(1)/views_ss.spef FORCE
	$$(checksum)

$(BUILD_DIR)/$(1)/views/$(1)_$(2).sdc: $(BUILD_DIR)/$(1)/views_$(2).sum
	@echo "$(1) constraints of mode $(2): log in $(BUILD_DIR)/$(1)/views_$(2).log"
	@$$(ENV_$(1)) CORNER=ss VIEW_MODE=$(2) VIEW_THREADS=$$(VIEW_THREADS) $$(PNR) flow/$(1)/views.tcl \
	  > $(BUILD_DIR)/$(1)/views_$(2).log 2>&1 || { tail -30 $(BUILD_DIR)/$(1)/views_$(2).log; exit 1; }
	@grep -h '^wrote .*views' $(BUILD_DIR)/$(1)/views_$(2).log

endef

$(foreach pair,ss:SS ff:FF tt:TT,$(eval $(call view_corner,pku_slice,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(SLICE_VIEWS)/pku_slice_$(word 2,$(subst :, ,$(pair))).lib)))
$(foreach pair,ss:SS ff:FF tt:TT,$(eval $(call view_corner,pku_top,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(TOP_DIR)/views_$(word 1,$(subst :, ,$(pair))).spef,$(SLICE_VIEWS)/pku_slice_$(word 2,$(subst :, ,$(pair))).lib)))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,pku_slice,$(mode))))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,pku_top,$(mode))))

$(SLICE_VIEWS)/pku_slice.lef $(SLICE_VIEWS)/pku_slice.v: $(SLICE_VIEWS)/pku_slice_SS.lib ;
$(foreach corner,ss ff tt,$(eval $(SLICE_DIR)/views_$(corner).spef: $(SLICE_VIEWS)/pku_slice_$(shell echo $(corner) | tr a-z A-Z).lib ;))
$(TOP_VIEWS)/pku_top.lef $(TOP_VIEWS)/pku_top.v: $(TOP_DIR)/views_ss.spef ;

# Merge the slice GDS. The memories have no layout in the kit and stay empty cells.
PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS = $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
EMPTY_MACROS := fakeram_* fakeregfile_*

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def scripts/merge_gds.py $(TECH_DIR)/lefs.txt
	@echo "pku_slice gds: log in $(SLICE_DIR)/gds.log"
	@$(PYTHON) scripts/merge_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(shell grep -v '^#' $(TECH_DIR)/lefs.txt)) $(addprefix --gds ,$(CELL_GDS)) \
	  $(addprefix --allow-empty ,$(EMPTY_MACROS)) --out $@ > $(SLICE_DIR)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(SLICE_DIR)/gds.log; exit 1; }
	@grep -h '^merge_gds: [0-9w]' $(SLICE_DIR)/gds.log

# Merge the top GDS with the slices' own
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds $(SLICE_VIEWS)/pku_slice.lef \
  scripts/merge_gds.py $(TECH_DIR)/lefs.txt
	@echo "pku_top gds: log in $(TOP_DIR)/gds.log"
	@$(PYTHON) scripts/merge_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(shell grep -v '^#' $(TECH_DIR)/lefs.txt)) --lef $(SLICE_VIEWS)/pku_slice.lef \
	  $(addprefix --gds ,$(CELL_GDS)) --gds $(SLICE_DIR)/final.gds \
	  $(addprefix --allow-empty ,$(EMPTY_MACROS)) --out $@ > $(TOP_DIR)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_DIR)/gds.log; exit 1; }
	@grep -h '^merge_gds: [0-9w]' $(TOP_DIR)/gds.log

# Layout pictures of the final levels
pictures: $(SLICE_DIR)/pku_slice.png $(TOP_DIR)/pku_top.png

$(SLICE_DIR)/pku_slice.png: $(SLICE_DIR)/final.def scripts/layout_picture.tcl
	@DEF_FILE=$< PNG_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_picture.tcl > $(@:.png=.png.log) 2>&1 \
	  || { tail -20 $(@:.png=.png.log); exit 1; }
	@echo "wrote $@"

$(TOP_DIR)/pku_top.png: $(TOP_DIR)/final.def $(SLICE_VIEWS)/pku_slice.lef scripts/layout_picture.tcl
	@DEF_FILE=$< PNG_FILE=$@ EXTRA_LEFS=$(SLICE_VIEWS)/pku_slice.lef QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_picture.tcl > $(@:.png=.png.log) 2>&1 \
	  || { tail -20 $(@:.png=.png.log); exit 1; }
	@echo "wrote $@"

# Floorplan and scan targets on the placed levels
CHECK_ENV := TECH_DIR=$(TECH_DIR) SLICE_VIEWS=$(SLICE_VIEWS)

check-floorplan: $(SLICE_DIR)/place.def $(TOP_DIR)/place.def $(SLICE_VIEWS)/pku_slice.lef scripts/check_floorplan.tcl
	@status=0; \
	$(CHECK_ENV) CHECK_LEVEL=pku_slice CHECK_DEF=$(SLICE_DIR)/place.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE_DIR)/check_floorplan.log 2>&1 || status=1; \
	grep '^check_floorplan' $(SLICE_DIR)/check_floorplan.log; \
	$(CHECK_ENV) CHECK_LEVEL=pku_top CHECK_DEF=$(TOP_DIR)/place.def EXTRA_LEFS=$(SLICE_VIEWS)/pku_slice.lef \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(TOP_DIR)/check_floorplan.log 2>&1 || status=1; \
	grep '^check_floorplan' $(TOP_DIR)/check_floorplan.log; \
	exit $$status

# Each bad case must fail its rule
check-floorplan-cases: tests/cases/floorplan_cases.txt scripts/check_floorplan.tcl scripts/check_floorplan_cases.sh
	@$(CHECK_ENV) OPENROAD="$(OPENROAD)" CASES_LOG_DIR=$(BUILD_DIR)/floorplan_cases \
	  bash scripts/check_floorplan_cases.sh $<

# Hand-off views of both levels, collected in one folder and checked there
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_SLICE := $(SLICE_DIR)/final.gds:pku_slice.gds $(SLICE_VIEWS)/pku_slice.lef:pku_slice.lef \
  $(SLICE_VIEWS)/pku_slice.v:pku_slice.v \
  $(foreach corner,SS FF TT,$(SLICE_VIEWS)/pku_slice_$(corner).lib:pku_slice_$(corner).lib) \
  $(foreach corner,ss ff tt,$(SLICE_DIR)/views_$(corner).spef:pku_slice_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(SLICE_VIEWS)/pku_slice_$(mode).sdc:pku_slice_$(mode).sdc)
HANDOFF_TOP_DIR := $(TOP_DIR)
HANDOFF_TOP := $(HANDOFF_TOP_DIR)/final.gds:pku_top.gds $(HANDOFF_TOP_DIR)/views/pku_top.lef:pku_top.lef \
  $(HANDOFF_TOP_DIR)/views/pku_top.v:pku_top.v \
  $(foreach corner,ss ff tt,$(HANDOFF_TOP_DIR)/views_$(corner).spef:pku_top_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(HANDOFF_TOP_DIR)/views/pku_top_$(mode).sdc:pku_top_$(mode).sdc)
HANDOFF_FILES := $(addprefix pku_slice/,$(foreach item,$(HANDOFF_SLICE),$(lastword $(subst :, ,$(item))))) \
  $(addprefix pku_top/,$(foreach item,$(HANDOFF_TOP),$(lastword $(subst :, ,$(item)))))
.PHONY: handoff check-handoff

handoff: $(foreach item,$(HANDOFF_SLICE) $(HANDOFF_TOP),$(firstword $(subst :, ,$(item))))
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/pku_slice $(HANDOFF_DIR)/pku_top
	@$(foreach item,$(HANDOFF_SLICE),cp $(subst :, $(HANDOFF_DIR)/pku_slice/,$(item)) &&) true
	@$(foreach item,$(HANDOFF_TOP),cp $(subst :, $(HANDOFF_DIR)/pku_top/,$(item)) &&) true
	@cp -r $(TECH_DIR) $(HANDOFF_DIR)/tech
	@$(MAKE) --no-print-directory check-handoff

# Every view must be there and hold something, and the top's abstract must show its pins, the
# monitor corner and the supply straps as the integration notes give them
check-handoff:
	@SLICE_VIEWS=$(SLICE_VIEWS) $(TCLSH) scripts/check_handoff.tcl $(HANDOFF_DIR) $(HANDOFF_FILES)

# Metal-only change of a routed level, from a change file of eco/ (METAL_CHANGE=eco/NAME.tcl). The
# base is the level's final database as it stands: these targets never rebuild it, because a
# metal-only change must start from the layout whose base layers are frozen.
METAL_ECO_DIR ?= $(BUILD_DIR)/metal_eco
METAL_CHANGE ?=
METAL_BASE_DIR ?= $(BUILD_DIR)
.PHONY: metal-eco-slice metal-eco-top

# Options of the GDS merge of a slice
MERGE_OPTIONS = --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(shell grep -v '^#' $(TECH_DIR)/lefs.txt)) \
  $(addprefix --gds ,$(CELL_GDS)) $(addprefix --allow-empty ,$(EMPTY_MACROS))

# $(1) target, $(2) level, $(3) further options of the GDS merge
define metal_eco
metal-eco-$(1):
	@test -n "$$(METAL_CHANGE)" -a -f "$$(METAL_CHANGE)" \
	  || { echo "metal-eco-$(1) FAIL: name an existing change file as METAL_CHANGE=eco/NAME.tcl"; exit 1; }
	@test -f $$(METAL_BASE_DIR)/$(2)/final.odb \
	  || { echo "metal-eco-$(1) FAIL: no base $$(METAL_BASE_DIR)/$(2)/final.odb"; exit 1; }
	@rm -rf $$(METAL_ECO_DIR)/$(2)
	@mkdir -p $$(METAL_ECO_DIR)/$(2)
	@echo "$(2) metal-only change $$(METAL_CHANGE) on $$(METAL_BASE_DIR)/$(2)/final.odb: log in $$(METAL_ECO_DIR)/$(2)/metal_eco.log"
	@start=$$$$(date +%s); \
	$$(ENV_$(2)) LEVEL=$(2) LEVEL_DIR=$$(METAL_ECO_DIR)/$(2) METAL_BASE=$$(METAL_BASE_DIR)/$(2)/final.odb \
	  METAL_CHANGE=$$(METAL_CHANGE) $$(PNR) flow/metal_eco.tcl > $$(METAL_ECO_DIR)/$(2)/metal_eco.log 2>&1 \
	  || { grep -h -e '^metal_eco' -e '^Error' $$(METAL_ECO_DIR)/$(2)/metal_eco.log; exit 1; }; \
	grep -h -e '^metal_eco' -e '^metal_base' -e '^saved ' $$(METAL_ECO_DIR)/$(2)/metal_eco.log; \
	echo "$(2) gds: log in $$(METAL_ECO_DIR)/$(2)/gds.log"; \
	$$(PYTHON) scripts/merge_gds.py --def $$(METAL_ECO_DIR)/$(2)/final.def $$(MERGE_OPTIONS) $(3) \
	  --out $$(METAL_ECO_DIR)/$(2)/final.gds > $$(METAL_ECO_DIR)/$(2)/gds.log 2>&1 \
	  || { rm -f $$(METAL_ECO_DIR)/$(2)/final.gds; tail -20 $$(METAL_ECO_DIR)/$(2)/gds.log; exit 1; }; \
	grep -h '^merge_gds: [0-9w]' $$(METAL_ECO_DIR)/$(2)/gds.log; \
	echo "metal-eco-$(1): done in $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call metal_eco,slice,pku_slice))
$(eval $(call metal_eco,top,pku_top,--lef $(SLICE_VIEWS)/pku_slice.lef --gds $(SLICE_DIR)/final.gds))

# Compare the layers below M1 of a level's metal-only change with its base, and show on bad inputs
# made from the slice's base that the check fails
BASE_LAYER_LEVEL ?= pku_slice
BASE_LAYER_OPTIONS = --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --threads 4
.PHONY: check-base-layers check-base-layers-cases

check-base-layers:
	@mkdir -p $(METAL_ECO_DIR)/$(BASE_LAYER_LEVEL)
	@log=$(METAL_ECO_DIR)/$(BASE_LAYER_LEVEL)/check_base_layers.log; \
	$(PYTHON) scripts/check_base_layers.py --base $(METAL_BASE_DIR)/$(BASE_LAYER_LEVEL)/final.gds \
	  --changed $(METAL_ECO_DIR)/$(BASE_LAYER_LEVEL)/final.gds $(BASE_LAYER_OPTIONS) > $$log 2>&1; \
	status=$$?; cat $$log; exit $$status

check-base-layers-cases: tests/cases/base_layer_cases.txt scripts/check_base_layers.py scripts/check_base_layers_cases.sh
	@PYTHON="$(PYTHON)" MERGE_OPTIONS="$(MERGE_OPTIONS)" CHECK_OPTIONS="$(BASE_LAYER_OPTIONS)" \
	  CASES_DIR=$(BUILD_DIR)/base_layer_cases bash scripts/check_base_layers_cases.sh $< \
	  $(METAL_BASE_DIR)/pku_slice/final.def $(METAL_BASE_DIR)/pku_slice/final.gds

# Each bad change and each bad base must stop the metal-only stage, and a change that swaps like pins
# must pass it
.PHONY: metal-eco-cases
metal-eco-cases: tests/cases/metal_eco_cases.txt scripts/metal_eco_cases.sh
	@MAKE="$(MAKE)" PNR="$(PNR)" TECH_DIR=$(TECH_DIR) CASES_DIR=$(BUILD_DIR)/metal_eco_cases \
	  bash scripts/metal_eco_cases.sh $< $(METAL_BASE_DIR)
