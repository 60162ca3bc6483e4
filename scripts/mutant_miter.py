#!/usr/bin/env python3
"""Miter proof of a surviving mutant"""

import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def ports_of(path, module):
    text = pathlib.Path(path).read_text()
    match = re.search(r"module\s+%s\b.*?\((.*?)\);" % module, text, re.S)
    if not match:
        sys.exit(f"mutant_miter: no module {module} in {path}")
    ports = []
    for line in match.group(1).split("\n"):
        line = line.strip().rstrip(",")
        if not line or line.startswith("//"):
            continue
        words = line.replace("logic", "").split()
        direction, name = words[0], words[-1]
        width = "".join(words[1:-1])
        ports.append((direction, width, name))
    return ports


def harness(top, ports, clock, reset, cycles, constants, lemma, lemma_side, part):
    inputs = [p for p in ports if p[0] == "input"]
    outputs = [p for p in ports if p[0] == "output"]
    # An output named lemma_* is a property of the scope, proved on the
    # design alone and then assumed by the miter
    lemmas = [p for p in outputs if p[2].startswith("lemma_")]
    compared = [p for p in outputs if p not in lemmas]
    # An output named given_* is compared alone in part 'given', and assumed
    # equal in part 'rest', which compares the others
    given = [p for p in compared if p[2].startswith("given_")]
    if part and not given:
        sys.exit(f"mutant_miter: {top} has no given_ output")
    if part == "given":
        compared = given
    elif part == "rest":
        compared = [p for p in compared if p not in given]
    lines = ["module miter_harness ("]
    lines.append(",\n".join(f"  input {w} {n}" for _, w, n in inputs))
    lines.append(");")
    for _, width, name in outputs:
        lines.append(f"  wire {width} {name}_gold, {name}_mutant;")
    for side in ("gold", "mutant"):
        connections = [f".{n}({n})" for _, _, n in inputs]
        connections += [f".{n}({n}_{side})" for _, _, n in outputs]
        lines.append(f"  {side}_{top} u_{side} ({', '.join(connections)});")
    lines.append("  reg [7:0] cycle = 8'd0;")
    lines.append(f"  always @(posedge {clock}) if (cycle != 8'd255) cycle <= cycle + 8'd1;")
    lines.append("  always @* begin")
    for name, value in constants:
        lines.append(f"    assume ({name} == 1'b{value});")
    if reset != "-":
        lines.append(f"    if (cycle < 8'd{cycles}) assume (!{reset});")
    held = " && ".join(f"{n}_gold" for _, _, n in lemmas)
    if lemma:
        if not lemmas:
            sys.exit(f"mutant_miter: {top} has no lemma_ output")
        asserted = " && ".join(f"{n}_{lemma_side}" for _, _, n in lemmas)
        lines.append(f"    if (cycle >= 8'd{cycles}) assert ({asserted});")
    else:
        if lemmas:
            lines.append(f"    if (cycle >= 8'd{cycles}) assume ({held});")
        if part == "rest":
            assumed = " && ".join(f"({n}_gold == {n}_mutant)" for _, _, n in given)
            lines.append(f"    if (cycle >= 8'd{cycles}) assume ({assumed});")
        compare = " && ".join(f"({n}_gold == {n}_mutant)" for _, _, n in compared)
        lines.append(f"    if (cycle >= 8'd{cycles}) assert ({compare});")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_list(arguments):
    failed = 0
    for line in (ROOT / "tests/cases/mutant_proofs/miters.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        mutant, top, scope, reset, cycles, models, constants, method, expect = line.split()
        command = [sys.executable, str(ROOT / "scripts/mutant_miter.py"), mutant, top, scope,
                   "--reset", reset, "--cycles", cycles, "--seconds", str(arguments.seconds), "--out", arguments.out]
        command += [f"--model={model}" for model in models.split(",") if model != "-"]
        command += [f"--constant={constant}" for constant in constants.split(",") if constant != "-"]
        if expect in ("holds", "fails"):
            command.append("--lemma")
        # A lemma that tells the mutant apart is seen to fail on it
        if expect == "fails":
            command.append("--mutant-lemma")
        method, _, part = method.partition(":")
        if part:
            command.append(f"--part={part}")
        if method == "sweep":
            command.append("--sweep")
        status = subprocess.run(command, cwd=ROOT).returncode
        wanted = 1 if expect in ("differs", "fails") else 0
        verdict = "PASS" if status == wanted else "FAIL"
        print(f"mutant_miter: {mutant} in {top}: {verdict} (expected {expect})")
        failed += verdict == "FAIL"
    print(f"mutant_miter: {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="prove a mutant against the design with a miter")
    parser.add_argument("mutant", help="a mutant of scripts/mutant_sources.py, or 'all' for every line of the list")
    parser.add_argument("top", nargs="?")
    parser.add_argument("scope", nargs="?")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--cycles", type=int, default=4)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--lemma", action="store_true", help="prove the scope's lemma_ outputs on the design alone")
    parser.add_argument("--mutant-lemma", action="store_true", help="with --lemma, prove the lemma_ outputs on the mutated design")
    parser.add_argument("--part", choices=["given", "rest"], help="compare only the given_ outputs, or assume them equal and compare the rest")
    parser.add_argument("--sweep", action="store_true", help="merge equal signals by induction (scorr) before pdr")
    parser.add_argument("--out", default="build/mutant_miters")
    arguments = parser.parse_args()
    if arguments.mutant == "all":
        return run_list(arguments)

    name = f"{arguments.mutant}_{arguments.top}" + ("_mutant" if arguments.mutant_lemma else "") + ("_lemma" if arguments.lemma else "")
    name += f"_{arguments.part}" if arguments.part else ""
    out = pathlib.Path(arguments.out).resolve() / name
    out.mkdir(parents=True, exist_ok=True)

    # Write the mutated copy
    result = subprocess.run([sys.executable, str(ROOT / "scripts/mutant_sources.py"), arguments.mutant, str(out / "mutated")],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(result.stderr.strip())
    print(result.stdout.splitlines()[0])
    original = str(ROOT / result.stdout.splitlines()[-1])

    # List both designs' sources
    rtl = [ROOT / "rtl/pku_pkg.sv"] + sorted(p for p in (ROOT / "rtl").glob("*.sv") if p.name != "pku_pkg.sv")
    # A scope in rtl/ is a module of the design with free inputs. A scope
    # that wraps other scopes names their files after its own, joined by '+'.
    scopes = [ROOT / name if name.startswith("rtl/") else ROOT / "tests/cases/mutant_proofs" / name
              for name in arguments.scope.split("+")]
    scope = scopes[0]
    models = [ROOT / "models" / f"{model}.v" for model in ["ICGx1_ASAP7_75t_R"] + arguments.model]
    gold = [str(p) for p in rtl + [s for s in scopes if s not in rtl] + models]
    mutant = [str(out / "mutated" / pathlib.Path(original).name) if p == original else p for p in gold]

    constants = [item.split("=") for item in arguments.constant]
    ports = ports_of(scope, arguments.top)
    (out / "harness.sv").write_text(harness(arguments.top, ports, arguments.clock, arguments.reset, arguments.cycles, constants,
                                                   arguments.lemma, "mutant" if arguments.mutant_lemma else "gold", arguments.part))

    # Build the miter: both designs flat, every clock and latch as logic of one global step
    script = []
    for side, files in (("gold", gold), ("mutant", mutant)):
        script += [f"read_slang --ignore-assertions --top {arguments.top} {' '.join(files)}",
                   f"hierarchy -top {arguments.top}", "proc", "flatten", "chformal -remove", "opt_clean",
                   f"rename {arguments.top} {side}_{arguments.top}"]
        script += ["design -stash gold"] if side == "gold" else [f"design -copy-from gold -as gold_{arguments.top} gold_{arguments.top}"]
    script += ["read_verilog -formal -sv harness.sv",
               "hierarchy -top miter_harness", "proc", "flatten", "opt_clean",
               "memory -nomap", "memory_map", "opt -fast",
               "setundef -undriven -anyseq", "clk2fflogic", "setundef -init -zero", "techmap", "opt -fast", "aigmap", "opt_clean", "setundef -zero", "stat",
               "write_aiger -zinit miter.aig"]
    (out / "miter.ys").write_text("\n".join(script) + "\n")
    print(f"mutant_miter: {name}: building the miter in {out}")
    result = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=out, capture_output=True, text=True)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-2000:])
        sys.exit(f"mutant_miter: {name}: FAIL (no miter)")

    # Prove by property-directed reachability, with --sweep after merging the
    # signals that stay equal under the assumptions by induction (scorr). The
    # sweep is slow on a scope that holds a staging macro. A run out of time
    # is no answer.
    engine = "scorr and pdr" if arguments.sweep else "pdr"
    print(f"mutant_miter: {name}: proving with {engine}, at most {arguments.seconds} s")
    start = time.time()
    sweep = "scorr -c; fold; strash; print_stats; write_aiger -s swept.aig" if arguments.sweep else "fold; strash"
    command = f"read_aiger miter.aig; {sweep}; pdr -T {arguments.seconds}; print_status"
    (out / "swept.aig").unlink(missing_ok=True)
    try:
        result = subprocess.run(["yosys-abc", "-c", command], cwd=out, capture_output=True, text=True,
                                timeout=2 * arguments.seconds)
    except subprocess.TimeoutExpired:
        print(f"mutant_miter: {name}: FAIL (no answer, the sweep ran out of time)")
        return 2
    (out / "pdr.log").write_text(result.stdout + result.stderr)
    seconds = time.time() - start

    # A swept miter whose output is the constant 0 is proved by the sweep
    swept = out / "swept.aig"
    if swept.exists():
        lines = swept.read_bytes().split(b"\n")
        header = lines[0].decode()
        latches, outputs = int(header.split()[3]), int(header.split()[4])
        if outputs == 1 and lines[1 + latches].strip() == b"0":
            print(f"  the sweep leaves the miter's output constant 0 ({header})")
            print(f"mutant_miter: {name}: PASS (proved, {seconds:.0f} s)")
            return 0
    status = [line for line in result.stdout.splitlines() if "Property proved" in line or "Output 0 of miter" in line
              or "was asserted" in line or "UNDECIDED" in line.upper() or "status" in line.lower()]
    for line in status[-3:]:
        print("  " + line.strip())
    if "Property proved" in result.stdout:
        print(f"mutant_miter: {name}: PASS (proved, {seconds:.0f} s)")
        return 0
    if "was asserted" in result.stdout:
        found = "the lemma fails" if arguments.lemma else "the designs differ"
        print(f"mutant_miter: {name}: FAIL ({found}, {seconds:.0f} s)")
        return 1
    print(f"mutant_miter: {name}: FAIL (no answer, {seconds:.0f} s)")
    return 2


if __name__ == "__main__":
    sys.exit(main())
