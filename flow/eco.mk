# Functional ECO of release 1.2 on the routed top of release 1.1

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
TOP_ECO_DIR := $(BUILD_DIR)/pku_top_eco

.PHONY: eco-rtl eco-function-top gds-top-eco

eco-rtl: $(ECO_RTL_FILES)
eco-function-top: $(TOP_ECO_DIR)/final.odb
gds-top-eco: $(TOP_ECO_DIR)/final.gds

# Copy the RTL and apply the patches to the copy
$(ECO_DIR)/rtl.sum: $(RTL_FILES) $(ECO_PATCHES) FORCE
	$(checksum)

$(ECO_RTL_FILES) &: $(ECO_DIR)/rtl.sum
	@rm -rf $(ECO_RTL_DIR)
	@mkdir -p $(ECO_DIR)
	@cp -r rtl $(ECO_RTL_DIR)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch to $(ECO_RTL_DIR)"; \
	  patch -s -d $(ECO_DIR) -p1 < $$patch || exit 1; \
	done

# List the cones of the new and changed registers
$(TOP_ECO_DIR)/edits.txt: $(TOP_ECO_DIR)/synth.v $(TOP_DIR)/synth.v eco/pku_top.registers scripts/eco_cones.py \
  scripts/netlist.py $(CELL_MODELS)
	@python3 scripts/eco_cones.py --new $(TOP_ECO_DIR)/synth.v --old $(TOP_DIR)/synth.v \
	  --registers eco/pku_top.registers --models $(CELL_MODELS) --models models/ICGx1_ASAP7_75t_R.v --out $@

# Apply them to the routed top of the release
$(TOP_ECO_DIR)/eco_function.sum: flow/pku_top/eco_function.tcl $(INPUTS_pku_top) $(TOP_DIR)/final.odb \
  $(TOP_ECO_DIR)/edits.txt $(MARGINS) $(TECH_DIR)/hold_cells.txt FORCE
	$(checksum)

$(TOP_ECO_DIR)/final.odb: $(TOP_ECO_DIR)/eco_function.sum
	@echo "pku_top functional ECO: log in $(TOP_ECO_DIR)/eco_function.log"
	@TECH_DIR=$(TECH_DIR) LEVEL_DIR=$(TOP_ECO_DIR) RELEASE_DIR=$(TOP_DIR) ECO_EDITS=$(TOP_ECO_DIR)/edits.txt \
	  SDC=constraints/pku_top.sdc SLICE_VIEWS=$(SLICE_VIEWS) $(PNR) flow/pku_top/eco_function.tcl \
	  > $(TOP_ECO_DIR)/eco_function.log 2>&1 || { tail -30 $(TOP_ECO_DIR)/eco_function.log; exit 1; }
	@grep -h -e '^eco_function' -e '^chain ' -e '^saved ' $(TOP_ECO_DIR)/eco_function.log || true

$(TOP_ECO_DIR)/final.def $(TOP_ECO_DIR)/final.v: $(TOP_ECO_DIR)/final.odb ;

# Merge the ECO'd top's GDS with the slices' own
$(TOP_ECO_DIR)/final.gds: $(TOP_ECO_DIR)/final.def $(SLICE_DIR)/final.gds $(SLICE_VIEWS)/pku_slice.lef \
  scripts/merge_gds.py $(TECH_DIR)/lefs.txt
	@echo "pku_top ECO gds: log in $(TOP_ECO_DIR)/gds.log"
	@$(PYTHON) scripts/merge_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(shell grep -v '^#' $(TECH_DIR)/lefs.txt)) --lef $(SLICE_VIEWS)/pku_slice.lef \
	  $(addprefix --gds ,$(CELL_GDS)) --gds $(SLICE_DIR)/final.gds \
	  $(addprefix --allow-empty ,$(EMPTY_MACROS)) --out $@ > $(TOP_ECO_DIR)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_ECO_DIR)/gds.log; exit 1; }
	@grep -h '^merge_gds: [0-9w]' $(TOP_ECO_DIR)/gds.log

# Views of the ECO'd top, one session a corner and one a mode, as for the release
TOP_ECO_VIEWS := $(TOP_ECO_DIR)/views
TOP_ECO_VIEW_FILES := $(TOP_ECO_VIEWS)/pku_top.lef $(TOP_ECO_VIEWS)/pku_top.v \
  $(foreach corner,ss ff tt,$(TOP_ECO_DIR)/views_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(TOP_ECO_VIEWS)/pku_top_$(mode).sdc)
ENV_TOP_ECO_VIEWS := TECH_DIR=$(TECH_DIR) LEVEL_DIR=$(TOP_ECO_DIR) SDC=constraints/pku_top.sdc SLICE_VIEWS=$(SLICE_VIEWS)

.PRECIOUS: $(TOP_ECO_DIR)/views_%.sum
.PHONY: views-top-eco

views-top-eco: $(TOP_ECO_VIEW_FILES)

# $(1) corner in lower case, $(2) in upper case
define eco_view_corner
$(TOP_ECO_DIR)/views_$(2).sum: flow/pku_top/views.tcl $$(INPUTS_pku_top) $(TOP_ECO_DIR)/final.odb \
  $(SLICE_VIEWS)/pku_slice_$(2).lib FORCE
	$$(checksum)

$(TOP_ECO_DIR)/views_$(1).spef: $(TOP_ECO_DIR)/views_$(2).sum
	@echo "pku_top ECO views at $(2): log in $(TOP_ECO_DIR)/views_$(2).log"
	@$$(ENV_TOP_ECO_VIEWS) CORNER=$(1) VIEW_THREADS=$$(VIEW_THREADS) $$(PNR) flow/pku_top/views.tcl \
	  > $(TOP_ECO_DIR)/views_$(2).log 2>&1 || { tail -30 $(TOP_ECO_DIR)/views_$(2).log; exit 1; }
	@grep -h -e '^wrote .*views' -e '^views: ' $(TOP_ECO_DIR)/views_$(2).log

endef

define eco_view_mode
$(TOP_ECO_DIR)/views_$(1).sum: flow/pku_top/views.tcl $$(INPUTS_pku_top) $(TOP_ECO_DIR)/final.odb \
  $(TOP_ECO_DIR)/views_ss.spef FORCE
	$$(checksum)

$(TOP_ECO_VIEWS)/pku_top_$(1).sdc: $(TOP_ECO_DIR)/views_$(1).sum
	@echo "pku_top ECO constraints of mode $(1): log in $(TOP_ECO_DIR)/views_$(1).log"
	@$$(ENV_TOP_ECO_VIEWS) CORNER=ss VIEW_MODE=$(1) VIEW_THREADS=$$(VIEW_THREADS) $$(PNR) flow/pku_top/views.tcl \
	  > $(TOP_ECO_DIR)/views_$(1).log 2>&1 || { tail -30 $(TOP_ECO_DIR)/views_$(1).log; exit 1; }
	@grep -h '^wrote .*views' $(TOP_ECO_DIR)/views_$(1).log

endef

$(foreach pair,ss:SS ff:FF tt:TT,$(eval $(call eco_view_corner,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))
$(foreach mode,$(VIEW_MODES),$(eval $(call eco_view_mode,$(mode))))

$(TOP_ECO_VIEWS)/pku_top.lef $(TOP_ECO_VIEWS)/pku_top.v: $(TOP_ECO_DIR)/views_ss.spef ;

# Layout picture of the ECO'd top
.PHONY: pictures-eco
pictures-eco: $(TOP_ECO_DIR)/pku_top.png

$(TOP_ECO_DIR)/pku_top.png: $(TOP_ECO_DIR)/final.def $(SLICE_VIEWS)/pku_slice.lef scripts/layout_picture.tcl
	@DEF_FILE=$< PNG_FILE=$@ EXTRA_LEFS=$(SLICE_VIEWS)/pku_slice.lef QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_picture.tcl > $(@:.png=.png.log) 2>&1 \
	  || { tail -20 $(@:.png=.png.log); exit 1; }
	@echo "wrote $@"
