#!/usr/bin/env python3
# Cones of a functional ECO

import argparse
import fnmatch
import re
import sys

from netlist import Library, Netlist, NetlistError, display, is_constant


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Write the edit list of a functional ECO: the fan-in cones of the new and changed "
                    "registers of a resynthesized netlist, with their leaves named as in the routed one.")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--old", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--registers", required=True,
                        help="file of register name patterns whose next state the patch changes")
    parser.add_argument("--models", action="append", default=[], help="cell models, for pin directions")
    parser.add_argument("--prefix", default="eco_", help="prefix of the new cell and net names")
    parser.add_argument("--out", required=True, help="edit list to write")
    return parser.parse_args()


def read_patterns(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)
    return patterns


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "ICG"))


# Drivers of every net bit, taking pins of cells without a model as block pins
def net_drivers(module, library):
    drivers = {}
    blocks = {}
    for port in module.ports:
        if module.directions.get(port) == "input":
            for bit in module.port_bits(port):
                drivers[bit] = ("port", bit)
    for instance in module.instances:
        known = instance.cell in library.pins
        for pin, bits in instance.connections.items():
            if not known:
                for index, bit in enumerate(bits):
                    blocks.setdefault(bit, (instance, pin, index, len(bits)))
                continue
            pin_bits = library.pin_bits(instance.cell, pin)
            if len(pin_bits) != len(bits):
                if bits:
                    raise NetlistError(f"{instance.label}: pin {pin} takes {len(pin_bits)} bits, given {len(bits)}")
                continue
            for pin_bit, bit in zip(pin_bits, bits):
                instance.bits[pin_bit] = bit
                if library.direction(instance.cell, pin) == "output" and not is_constant(bit):
                    drivers[bit] = (instance, pin_bit)
    for bit, (instance, pin, index, width) in blocks.items():
        if bit not in drivers and not is_constant(bit):
            pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
            drivers[bit] = (instance, pin_bit)
    return drivers


def main():
    args = parse_arguments()
    library = Library()
    for path in args.models:
        library.read_models(path)
    new = Netlist(args.new)
    old = Netlist(args.old)
    if len(new.modules) != 1 or len(old.modules) != 1:
        sys.exit("eco_cones: each netlist must hold one module")
    module = next(iter(new.modules.values()))
    old_module = next(iter(old.modules.values()))
    if any(assign for assign in module.assigns):
        sys.exit("eco_cones: the new netlist has assign statements, which the edit list cannot carry")

    # Name the target registers: new ones and those that the patterns name
    old_registers = {instance.label for instance in old_module.instances if is_register(instance.cell)}

    # Cells that the RTL instantiates by name (reset and clock terms) stay where they are, and their
    # outputs are leaves, so that the cones take the nets that the released tree already buffers
    old_cells = {instance.label: instance.cell for instance in old_module.instances}

    def is_named_twin(instance):
        return (re.fullmatch(r"_[0-9]+_", instance.label) is None
                and old_cells.get(instance.label) == instance.cell)
    patterns = read_patterns(args.registers)
    matched = {pattern: 0 for pattern in patterns}
    targets = []
    added = []
    for instance in module.instances:
        if not is_register(instance.cell):
            continue
        if instance.label not in old_registers:
            added.append(instance)
            targets.append(instance)
            continue
        for pattern in patterns:
            if fnmatch.fnmatchcase(instance.label, pattern.replace("[", "[[]")):
                matched[pattern] += 1
                targets.append(instance)
                break
    for pattern, count in matched.items():
        if count == 0:
            sys.exit(f"eco_cones: pattern {pattern} matches no register")
    if any(instance.cell.startswith("ICG") for instance in added):
        sys.exit("eco_cones: the patch adds a clock gate, which this edit list does not place")
    new_names = {instance.label for instance in module.instances if is_register(instance.cell)}
    removed = sorted(old_registers - new_names)
    if removed:
        sys.exit(f"eco_cones: the patch removes registers, which this edit list does not handle: {removed[:5]}")

    drivers = net_drivers(module, library)

    # Walk each target's data inputs back to registers, ports and blocks
    cone = {}
    leaves = {}
    nets = {}
    constants = set()

    def net_reference(bit):
        if is_constant(bit):
            value = bit[1:]
            if value not in "01":
                sys.exit(f"eco_cones: an unknown constant drives a cone pin")
            constants.add(value)
            return f"const {value}"
        driver = drivers.get(bit)
        if driver is None:
            sys.exit(f"eco_cones: net {display(bit)} has no driver")
        source, pin = driver
        if source == "port":
            leaves[bit] = f"port {{{display(pin)}}}"
            return leaves[bit]
        if source.cell not in library.pins:
            leaves[bit] = f"pin {{{source.label}}} {{{pin}}}"
            return leaves[bit]
        if is_register(source.cell) or is_named_twin(source):
            if source in added:
                return f"net {{{source.label}/{pin}}}"
            leaves[bit] = f"pin {{{source.label}}} {{{pin}}}"
            return leaves[bit]
        if source.label not in cone:
            cone[source.label] = source
            stack.append(source)
        return f"net {{{source.label}/{pin}}}"

    edits = []
    stack = []
    for target in targets:
        for pin in library.inputs(target.cell):
            if pin in ("CLK",):
                continue
            bit = target.bits.get(pin)
            if bit is None:
                sys.exit(f"eco_cones: {target.label} has pin {pin} open")
            edits.append((target, pin, net_reference(bit)))
    while stack:
        instance = stack.pop()
        for pin in library.inputs(instance.cell):
            bit = instance.bits.get(pin)
            if bit is None:
                sys.exit(f"eco_cones: {instance.label} has pin {pin} open")
            edits.append((instance, pin, net_reference(bit)))

    # Name the new cells and nets in the routed database's own style
    cell_names = {}
    for index, label in enumerate(sorted(cone)):
        cell_names[label] = f"{args.prefix}{index}"

    def rename(reference):
        if reference.startswith("net {"):
            label, pin = reference[5:-1].rsplit("/", 1)
            if label in cell_names:
                return f"net {{{cell_names[label]}/{pin}}}"
        return reference

    with open(args.out, "w") as handle:
        handle.write(f"# Edit list of a functional ECO, written by scripts/eco_cones.py from {args.new}\n")
        handle.write(f"# {len(targets)} target registers ({len(added)} new), {len(cone)} cone cells, "
                     f"{len(leaves)} leaves\n")
        for instance in added:
            handle.write(f"register {{{instance.label}}} {instance.cell} new\n")
        for instance in targets:
            if instance not in added:
                handle.write(f"register {{{instance.label}}} {instance.cell} changed\n")
        for label in sorted(cone):
            handle.write(f"cell {cell_names[label]} {cone[label].cell}\n")
        for instance, pin, reference in edits:
            name = cell_names.get(instance.label, instance.label)
            handle.write(f"connect {{{name}}} {pin} {rename(reference)}\n")
    print(f"eco_cones: {len(targets)} target registers ({len(added)} new, {len(targets) - len(added)} changed), "
          f"{len(cone)} cone cells, {len(leaves)} leaves, wrote {args.out}")


if __name__ == "__main__":
    main()
