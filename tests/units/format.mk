# Number format unit tests

UNITS_FORMAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNITS_FORMAT_BUILD := $(UNITS_FORMAT_ROOT)/build/units/format
UNITS_FORMAT_SOURCES := $(addprefix $(UNITS_FORMAT_ROOT)/,\
  rtl/pku_unpack_convert.sv \
  rtl/pku_row_exponent.sv \
  rtl/pku_mx_scale.sv \
  rtl/pku_pack_round.sv \
  tests/units/pku_format_tb.sv)
VERILATOR ?= verilator

.PHONY: units-format pack-round-proof

units-format: $(UNITS_FORMAT_BUILD)/Vpku_format_tb
	$(UNITS_FORMAT_BUILD)/Vpku_format_tb

$(UNITS_FORMAT_BUILD)/Vpku_format_tb: $(UNITS_FORMAT_SOURCES)
	mkdir -p $(UNITS_FORMAT_BUILD)
	$(VERILATOR) --binary --timing --threads 1 -j 2 --top-module pku_format_tb -Mdir $(UNITS_FORMAT_BUILD) $(UNITS_FORMAT_SOURCES)

# Prove that the pack lane may keep low mantissa bits as one sticky bit, and
# that the proof fails when one bit too many is folded
pack-round-proof: $(UNITS_FORMAT_ROOT)/rtl/pku_pack_round.sv $(UNITS_FORMAT_ROOT)/tests/cases/pack_round_sticky.sv
	bash $(UNITS_FORMAT_ROOT)/scripts/prove_pack_round.sh $(UNITS_FORMAT_ROOT)/build/units/pack_round_proof
