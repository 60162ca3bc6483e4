# Functional ECO of release 1.2 on the routed top of release 1.1

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
TOP_ECO_DIR := $(BUILD_DIR)/pku_top_eco

.PHONY: eco-rtl eco-top gds-top-eco

eco-rtl: $(ECO_RTL_FILES)
eco-top: $(TOP_ECO_DIR)/final.odb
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
