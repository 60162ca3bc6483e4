#!/usr/bin/env python3
"""Copy of a SPEF file with the parasitics of one net written again under a new name"""

import argparse
import sys


def rename(word, reference, new_reference):
    if word == reference:
        return new_reference
    if word.startswith(reference + ":"):
        return new_reference + word[len(reference):]
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="SPEF file to read")
    parser.add_argument("out", help="SPEF file to write")
    parser.add_argument("--net", required=True, help="net to copy, by its name in the netlist")
    parser.add_argument("--new", required=True, help="name of the copy, which the netlist must lack")
    args = parser.parse_args()

    # Names in the file escape the bus brackets only where the bus delimiter is not [ ]
    wanted = {args.net, args.net.replace("[", "\\[").replace("]", "\\]")}

    # Find the net's reference, the highest map index and the last line of the name map
    reference = None
    top_index = 0
    last_entry = None
    in_map = False
    with open(args.spef) as source:
        for number, line in enumerate(source):
            words = line.split()
            if words[:1] == ["*NAME_MAP"]:
                in_map = True
            elif in_map and len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                top_index = max(top_index, int(words[0][1:]))
                last_entry = number
                if words[1] in wanted:
                    reference = words[0]
            elif words and words[0] in ("*PORTS", "*D_NET"):
                in_map = False
                if words[0] == "*D_NET" and reference is None and words[1] in wanted:
                    reference = words[1]
    if reference is None:
        print(f"spef_copy_net: not in {args.spef}: {args.net}")
        return 1

    # Give the copy a map index of its own, or its name escaped as the file escapes the net's
    if reference.startswith("*"):
        new_reference = f"*{top_index + 1}"
    elif reference != args.net:
        new_reference = args.new.replace("[", "\\[").replace("]", "\\]")
    else:
        new_reference = args.new

    # Write the block again after its own, with its nodes renamed
    copied = False
    block = None
    with open(args.spef) as source, open(args.out, "w") as target:
        for number, line in enumerate(source):
            target.write(line)
            words = line.split()
            if number == last_entry and new_reference.startswith("*"):
                target.write(f"{new_reference} {args.new}\n")
            if words[:2] == ["*D_NET", reference]:
                block = []
            if block is None:
                continue
            block.append(" ".join(rename(word, reference, new_reference) for word in words))
            if words[:1] == ["*END"]:
                target.write("\n" + "\n".join(block) + "\n")
                block = None
                copied = True

    if not copied:
        print(f"spef_copy_net: no *END after the block of {args.net} in {args.spef}")
        return 1
    print(f"spef_copy_net: wrote {args.out} with {args.net} copied as {args.new} ({new_reference})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
