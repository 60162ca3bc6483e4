#!/usr/bin/env python3
"""Mutated source copies"""

import argparse
import pathlib
import sys

# Each mutant of the sign-off check as an edit of one RTL file. The edit
# changes exactly the operator, constant or register of the check's change
# line, and every other instance of the module stays as it is where the
# check's mutant is in one generate branch only.
MUTANTS = {
    "top14": (
        "rtl/pku_transpose_lane.sv",
        "assign format = unpack_source(beat_format);",
        "assign format = (beat_format > FORMAT_MXFP8) ? FORMAT_MXFP8 : beat_format;",
        "bit 2 of the reserved-format clamp constant inverted (FORMAT_BF16 becomes 4)",
    ),
    "top21": (
        "rtl/pku_me_port.sv",
        ".enable     (arrive_valid[operand] | fifo_valid[operand] | !rst_n),",
        ".enable     ((operand == 0) ? 1'b1 : (arrive_valid[operand] | fifo_valid[operand] | !rst_n)),",
        "operand A skid FIFO clock gate enable stuck at 1",
    ),
    "top27": (
        "rtl/pku_transpose_lane.sv",
        ".read_enable  (stage_read_valid),",
        ".read_enable  ((macro == 1) ? 1'b1 : stage_read_valid),",
        "read enable of staging macro 1 stuck at 1",
    ),
    "top91": (
        "rtl/pku_sequencer.sv",
        "      rotate_valid <= rotate_now;\n    end\n  end\n",
        "      rotate_valid <= rotate_now;\n    end\n    rotate_valid <= 1'b1;\n  end\n",
        "rotate_valid loads 1 in every cycle, in the reset and out of it",
    ),
    "top96": (
        "rtl/pku_rotation_control.sv",
        "    if (!rst_n) begin\n      filling[0] <= '0;\n      filling[1] <= '0;\n"
        "      complete[0] <= '0;\n      complete[1] <= '0;\n    end else begin\n",
        "    if (rst_n) begin\n      filling[0] <= '0;\n    end\n"
        "    if (!rst_n) begin\n      filling[1] <= '0;\n"
        "      complete[0] <= '0;\n      complete[1] <= '0;\n    end else begin\n",
        "operand A filling flags cleared in every cycle outside reset and kept in reset",
    ),
    "top106": (
        "rtl/pku_rotation_control.sv",
        "      for (int stage = 0; stage < 3; stage++) begin\n        read_valid[stage] <= 1'b0;\n      end\n",
        "      read_valid[0] <= 1'b0;\n      read_valid[2] <= 1'b0;\n",
        "read_valid[1] without its reset, so it holds its value while the reset is low",
    ),
    "slice91": (
        "rtl/pku_unpack_lane.sv",
        "assign take_first = load_valid & load_data & (load_buffer == 2'(index));",
        "assign take_first = load_valid & ((index == 1) ? 1'b1 : load_data) & (load_buffer == 2'(index));",
        "load_data stuck at 1 in buffer 1's take_first, so buffer 1 also takes a lone scale-word load",
    ),
    "slice98": (
        "rtl/pku_noc_lane.sv",
        "assign part_hit = write_valid & (write_half == 1'(part / 2)) & write_mask[part % 2];",
        "assign part_hit = write_valid & ((part == 3) ? 1'b1 : (write_half == 1'(part / 2))) & write_mask[part % 2];",
        "write_half stuck at 1 in part 3's hit, so the upper quarter of the second half also takes first-half pieces",
    ),
    "slice100": (
        "rtl/pku_slice.sv",
        ".stage_read_valid   (stage_read_valid),",
        ".stage_read_valid   (1'b1),",
        "staging read enable stuck at 1",
    ),
    "slice100_lane": (
        "rtl/pku_transpose_lane.sv",
        ".read_enable  (stage_read_valid),",
        ".read_enable  (1'b1),",
        "staging read enable stuck at 1 in both macros, the only load of the slice's stage_read_valid",
    ),
}


def main():
    parser = argparse.ArgumentParser(description="write the mutated copy of one RTL file")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out_dir")
    arguments = parser.parse_args()

    path, old, new, change = MUTANTS[arguments.mutant]
    text = pathlib.Path(path).read_text()
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutant_sources: {arguments.mutant}: the original text occurs {count} times in {path}")

    out_dir = pathlib.Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    target = out_dir / pathlib.Path(path).name
    target.write_text(text.replace(old, new))
    print(f"mutant_sources: {arguments.mutant}: {change}, written to {target}")
    print(path)


if __name__ == "__main__":
    main()
