# Lucca-PKU

SIGNOFF ?= signoff
BUILD_DIR ?= build
SIGNOFF_JOBS ?= 4

include tools/tools.mk
include tools/netlist_checks.mk
include flow/flow.mk
include scripts/checks.mk
include tests/units/units.mk
include tests/units/format.mk

.PHONY: all ci check-floorplan-slice units-all bench ci-function-slice ci-function-top ci-early-slice ci-early-top \
  signoff lock

all: place-slice place-top

# Run every unit testbench
units-all: units units-format pack-round-proof

# Compare the locked files with the project's copies
lock:
	$(SIGNOFF) lock

# Run the top-level testbench as sign-off runs it
bench:
	$(SIGNOFF) run signoff/pku_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD_DIR)/signoff_bench/pku_top

# Function checks of each level for continuous integration
ci-function-slice:
	$(SIGNOFF) run signoff/pku_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(BUILD_DIR)/ci/function_slice

ci-function-top:
	$(SIGNOFF) run signoff/pku_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/ci/function_top

# Early sign-off of the placed slice and of the synthesized top
ci-early-slice: $(BUILD_DIR)/pku_slice/place.def
	$(SIGNOFF) run signoff/pku_slice.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/pku_slice/place.def --out $(BUILD_DIR)/ci/early_slice

ci-early-top: $(BUILD_DIR)/pku_top/synth.v
	$(SIGNOFF) run signoff/pku_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/pku_top/synth.v --out $(BUILD_DIR)/ci/early_top

# Continuous integration, as the README names it
ci:
	bash scripts/ci.sh

# Rebuild every level to GDS, sign each off and run the project's own checks
signoff:
	bash scripts/signoff.sh

# Floorplan and scan targets of the placed slice alone, for continuous integration
check-floorplan-slice: $(BUILD_DIR)/pku_slice/place.def scripts/check_floorplan.tcl
	$(CHECK_ENV) CHECK_LEVEL=pku_slice CHECK_DEF=$(BUILD_DIR)/pku_slice/place.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/pku_slice/check_floorplan.log 2>&1; \
	  status=$$?; grep '^check_floorplan' $(BUILD_DIR)/pku_slice/check_floorplan.log; exit $$status

# Seed regression of the testbench: the listed cases, and every run at seeds 1 to SEED_LAST
SEED_JOBS ?= 12
SEED_LAST ?= 500
.PHONY: seed-cases seed-regression scale-check-cases

SCALE_CHECK = tests/bind/pku_scale_edge_check.sv

seed-cases:
	@RTL_DIR=rtl EXTRA_SOURCES=$(SCALE_CHECK) JOBS=$(SEED_JOBS) bash scripts/seed_regression.sh $(BUILD_DIR)/seed_cases \
	  --cases tests/cases/seed_cases.txt

seed-regression:
	RTL_DIR=rtl EXTRA_SOURCES=$(SCALE_CHECK) JOBS=$(SEED_JOBS) bash scripts/seed_regression.sh $(BUILD_DIR)/seed_regression 1 $(SEED_LAST)

# The MXFP4 scale register check, failing on an RTL copy without word 4's wait and passing on the RTL
scale-check-cases:
	bash scripts/scale_check_cases.sh $(BUILD_DIR)/scale_check_cases

# Directed run of a waiting push against 0, 3, 4, 5 and 8 writes of its buffer's CBn_CONF, of a
# pop queued behind it against 4 writes of its own buffer's CBn_CONF, and of a push that leaves the
# update queue around the cycle of the clear. The probe only places that push in the report.
UPDATE_PROBE = tb/pku_update_probe.sv
.PHONY: conf-count

conf-count:
	RTL_DIR=rtl EXTRA_SOURCES=$(UPDATE_PROBE) JOBS=1 bash scripts/seed_regression.sh $(BUILD_DIR)/conf_count \
	  --cases tests/cases/conf_count_cases.txt

# Directed runs of the buffer, NoC and operation port rules, listed in tests/cases/directed_cases.txt
DIRECTED_JOBS ?= 4
.PHONY: directed

directed:
	RTL_DIR=rtl JOBS=$(DIRECTED_JOBS) bash scripts/seed_regression.sh $(BUILD_DIR)/directed --cases tests/cases/directed_cases.txt

# The same directed runs on an RTL copy built at 2 pack lanes
LANES_RTL = $(BUILD_DIR)/rtl_2lanes
.PHONY: directed-2lanes

directed-2lanes:
	rm -rf $(LANES_RTL) && cp -r rtl $(LANES_RTL)
	sed -i 's/localparam int PACK_LANES = 4;/localparam int PACK_LANES = 2;/' $(LANES_RTL)/pku_pkg.sv
	grep -q 'localparam int PACK_LANES = 2;' $(LANES_RTL)/pku_pkg.sv
	RTL_DIR=$(LANES_RTL) JOBS=$(DIRECTED_JOBS) bash scripts/seed_regression.sh $(BUILD_DIR)/directed_2lanes \
	  --cases tests/cases/directed_cases.txt

# The clear case of conf_count and cases d and e of op_streams, each failing on an RTL copy with its
# patch from tests/cases and passing on the RTL
.PHONY: directed-cases

directed-cases:
	bash scripts/directed_cases.sh $(BUILD_DIR)/directed_cases

# The listed seeds on the final netlists of both levels; GATE_BUILD_DIR names the build that made them
GATE_BUILD_DIR ?= $(BUILD_DIR)
GATE_RUN_TIMEOUT ?= 1800
.PHONY: seed-gates

seed-gates:
	NETLISTS="$(GATE_BUILD_DIR)/pku_slice/final.v $(GATE_BUILD_DIR)/pku_top/final.v" JOBS=$(SEED_JOBS) \
	  RUN_TIMEOUT=$(GATE_RUN_TIMEOUT) bash scripts/seed_regression.sh $(BUILD_DIR)/seed_gates \
	  --cases tests/cases/seed_gate_cases.txt
