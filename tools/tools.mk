# Tool commands and synthesis rules

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
TCLSH ?= tclsh

BUILD_DIR ?= build
TECH_DIR ?= $(BUILD_DIR)/tech
TECH_FILES := $(addprefix $(TECH_DIR)/,libs_ss.txt libs_ff.txt libs_tt.txt macro_libs.txt \
  lefs.txt macro_lefs.txt dont_use.txt dont_use_clock.txt dont_use_ports.txt \
  clock_cells.txt hold_cells.txt layer_rc.tcl)

# Read the package first, then every other source
RTL_FILES ?= rtl/pku_pkg.sv $(filter-out rtl/pku_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SIGNOFF_CONFIG_DIR ?= signoff

.PHONY: tech synth-slice synth-top timing-slice timing-top eqcheck-slice early-slice early-top

# Generate the technology setup
tech: $(TECH_FILES)

$(TECH_FILES) &: flow/tech_setup.tcl
	$(TCLSH) flow/tech_setup.tcl $(TECH_DIR) $(DESIGN_MACROS)

# Synthesize each level
SYNTH_DEPS = tools/synth.tcl $(TECH_FILES) $(RTL_FILES)

synth-slice: $(BUILD_DIR)/pku_slice/synth.v
synth-top: $(BUILD_DIR)/pku_top/synth.v

$(BUILD_DIR)/%/synth.v: constraints/%.sdc $(SYNTH_DEPS)
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages
	@echo "synthesizing $* (log in $(@D)/synth.log)"
	@$(GATESYN) tools/synth.tcl $* $(@D) $(TECH_DIR) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h -e '^synth:' -e 'FLOW-04[0-2]' -e 'Warning' $(@D)/synth.log || true

# Synthesize the slice with every module kept, and give its area by unit
AREA_DIR := $(BUILD_DIR)/pku_slice_by_module

.PHONY: area-slice
area-slice: constraints/pku_slice.sdc $(SYNTH_DEPS) scripts/area_by_unit.py
	@rm -rf $(AREA_DIR) && mkdir -p $(AREA_DIR)
	@echo "synthesizing pku_slice by module (log in $(AREA_DIR)/synth.log)"
	@SYNTH_BY_MODULE=1 $(GATESYN) tools/synth.tcl pku_slice $(AREA_DIR) $(TECH_DIR) $(RTL_FILES) > $(AREA_DIR)/synth.log 2>&1 \
	  || { tail -30 $(AREA_DIR)/synth.log; exit 1; }
	@python3 scripts/area_by_unit.py $(AREA_DIR)/synth_cells.txt pku_slice | tee $(AREA_DIR)/area_by_unit.txt

# Time the synthesized netlists at the slow corner, the top flat with the
# slice netlist
timing-slice: $(BUILD_DIR)/pku_slice/synth.v
	LEVEL=pku_slice TECH_DIR=$(TECH_DIR) NETLISTS="$^" REPORT=$(BUILD_DIR)/pku_slice/synth_sta.txt \
	  $(LAYPNR) -threads 4 -no_splash -exit flow/synth_timing.tcl

timing-top: $(BUILD_DIR)/pku_slice/synth.v $(BUILD_DIR)/pku_top/synth.v
	LEVEL=pku_top TECH_DIR=$(TECH_DIR) NETLISTS="$^" REPORT=$(BUILD_DIR)/pku_top/synth_sta.txt \
	  $(LAYPNR) -threads 4 -no_splash -exit flow/synth_timing.tcl

# Prove the slice netlist equal to its RTL. eqcheck refuses links and
# inputs in its own folder, so it runs in the real folder on copies below it.
EQCHECK_SLICE_DIR := $(BUILD_DIR)/pku_slice/eqcheck

eqcheck-slice: $(BUILD_DIR)/pku_slice/synth.v tools/eqcheck_job.tcl tools/eqcheck_job.yaml.in
	rm -rf $(EQCHECK_SLICE_DIR)
	mkdir -p $(EQCHECK_SLICE_DIR)/in
	cp $(addprefix $(BUILD_DIR)/pku_slice/,synth.v reference.v reference.v.boxes) $(EQCHECK_SLICE_DIR)/in/
	cp -r $(BUILD_DIR)/pku_slice/stages $(EQCHECK_SLICE_DIR)/in/stages
	$(TCLSH) tools/eqcheck_job.tcl pku_slice $(TECH_DIR)/libs_ss.txt ck_core $(BUILD_DIR)/pku_slice/synth.v > $(EQCHECK_SLICE_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_SLICE_DIR)) && $(EQCHECK) --config job.yaml

# Run early sign-off of the constraints on the synthesized netlists
early-slice: $(BUILD_DIR)/pku_slice/synth.v
	$(SIGNOFF) run $(SIGNOFF_CONFIG_DIR)/pku_slice.toml -j 4 --early $(BUILD_DIR)/pku_slice/synth.v --out $(BUILD_DIR)/signoff_early/pku_slice

early-top: $(BUILD_DIR)/pku_top/synth.v
	$(SIGNOFF) run $(SIGNOFF_CONFIG_DIR)/pku_top.toml -j 4 --early $(BUILD_DIR)/pku_top/synth.v --out $(BUILD_DIR)/signoff_early/pku_top

# Prove the surviving mutants of tests/cases/mutant_proofs/proofs.txt, one
# after another, and fail if any line misses its expected result
MUTANT_PROOFS := tests/cases/mutant_proofs/proofs.txt

.PHONY: mutant-proofs
mutant-proofs: $(TECH_FILES) tools/mutant_proof.sh tools/mutant_synth.tcl scripts/mutant_sources.py $(MUTANT_PROOFS)
	@failed=0; \
	for proof in $$(grep -v '^#' $(MUTANT_PROOFS) | awk '{print $$1}'); do \
	  GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) TECH_DIR=$(TECH_DIR) tools/mutant_proof.sh $$proof $(BUILD_DIR) \
	    || failed=$$((failed + 1)); \
	done; \
	echo "mutant-proofs: $$failed failed"; \
	[ $$failed -eq 0 ]

# Tool-neutral name of the equivalence step
.PHONY: equiv-slice
equiv-slice: eqcheck-slice
