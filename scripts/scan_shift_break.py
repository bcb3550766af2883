#!/usr/bin/env python3
"""Makes a broken copy of a chain file or netlist from a case file of tests/cases/scan_*.txt, for
tests/scan_shift_fails.sh.

usage: scan_shift_break.py CASE --chains FILE --netlist FILE --out DIR

Writes DIR/scan_chains.txt and DIR/netlist.v (each a copy of its input with the case's edits), DIR/expect.txt
(the starts of lines that the check must print), DIR/contain.txt (text that lines of its output must hold),
DIR/outcome.txt (fail or pass: the exit status that the check must give) and DIR/environment.txt (NAME=VALUE
settings of the check's run, one a line). Case file lines:

  drop chain K flop P            take the P-th flop (from 0) out of chain K of the chain file, and lower its length
  remove chain K                 take chain K out of the chain file
  rewire chain K flop P to Q     connect the SI pin of chain K's P-th flop to the QN net of its Q-th flop
  float chain K flop P           leave the SI pin of chain K's P-th flop unconnected
  stop chain K flop P            tie the CLK pin of chain K's P-th flop low, so that it keeps its initial state
  deepen chain K flop P by N     put N BUFx2 cells in series in front of the CLK pin of chain K's P-th flop, so that
                                 in the zero-delay models its clock edge comes N cells later than its neighbours'
  clock-to-q PS                  run the check with SCAN_SHIFT_CLOCK_TO_Q_PS=PS
  outcome pass|fail              the exit status that the check must give (fail when the case does not say)
  expect TEXT                    a line that starts with TEXT must be in the check's output
  contain TEXT                   a line that holds TEXT must be in the check's output
"""

import argparse
import os
import re
import sys


def read_chains(path):
    chains = {}
    order = []
    current = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"chain scan_in\[(\d+)\] scan_out\[\d+\] (\w+) (\d+)", line.strip())
            if match:
                current = int(match.group(1))
                chains[current] = [line, []]
                order.append(current)
            elif current is not None and line[:1].isspace() and line.strip():
                chains[current][1].append(line.strip())
    return chains, order


def write_chains(path, chains, order):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("# Broken copy made by scripts/scan_shift_break.py\n")
        for index in order:
            header, flops = chains[index]
            header = re.sub(r"\d+\s*$", str(len(flops)), header.rstrip()) + "\n"
            handle.write(header)
            for flop in flops:
                handle.write(f"  {flop}\n")


def instance_span(text, name):
    """Start and end of the statement of the cell instance named NAME in the netlist text."""
    pattern = r"^[ \t]*\S+[ \t]+(\\" + re.escape(name) + r"|" + re.escape(name) + r")[ \t]+\("
    match = re.search(pattern, text, re.M)
    if not match:
        raise SystemExit(f"no instance {name} in the netlist")
    return match.start(), text.index(";", match.start())


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"{name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def deepen_clock(text, name, count):
    """N buffers in series between the net on NAME's CLK pin and that pin; their nets are declared before the
    netlist's first wire, and their names carry a number of their own for each deepened flop."""
    if count < 1:
        raise SystemExit(f"deepen by {count}: at least one buffer")
    source = pin_net(text, name, "CLK").strip()
    tag = text.count("scan_case_clkbuf_")
    nets = [f"scan_case_clk_{tag}_{index}" for index in range(count)]
    instances = []
    for index, net in enumerate(nets):
        driver = source if index == 0 else nets[index - 1]
        instances.append(f" BUFx2_ASAP7_75t_R scan_case_clkbuf_{tag}_{index} (.A({driver} ),\n    .Y({net}));\n")
    text = set_pin(text, name, "CLK", nets[-1])
    first_wire = re.search(r"^[ \t]*wire\b", text, re.M)
    end = text.rfind("endmodule")
    if not first_wire or end < 0:
        raise SystemExit("no wire declaration or no endmodule in the netlist")
    text = text[:end] + "".join(instances) + text[end:]
    declarations = "".join(f" wire {net};\n" for net in nets)
    return text[:first_wire.start()] + declarations + text[first_wire.start():]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    chains, order = read_chains(arguments.chains)
    # Netlist names of the flops: the chain file escapes the brackets of bus bits, the netlist does not
    original = {}
    for index in chains:
        original[index] = [flop.replace("\\[", "[").replace("\\]", "]") for flop in chains[index][1]]
    with open(arguments.netlist, encoding="utf-8") as handle:
        text = handle.read()
    expect = []
    contain = []
    outcome = "fail"
    environment = []
    with open(arguments.case, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "expect":
                expect.append(line.strip()[len("expect "):])
            elif words[0] == "contain":
                contain.append(line.strip()[len("contain "):])
            elif words[:2] == ["drop", "chain"] and words[3] == "flop":
                del chains[int(words[2])][1][int(words[4])]
            elif words[:2] == ["remove", "chain"]:
                order.remove(int(words[2]))
            elif words[:2] == ["rewire", "chain"] and words[3] == "flop" and words[5] == "to":
                flops = original[int(words[2])]
                text = set_pin(text, flops[int(words[4])], "SI", pin_net(text, flops[int(words[6])], "QN"))
            elif words[:2] == ["stop", "chain"] and words[3] == "flop":
                text = set_pin(text, original[int(words[2])][int(words[4])], "CLK", "1'b0")
            elif words[:2] == ["float", "chain"] and words[3] == "flop":
                text = set_pin(text, original[int(words[2])][int(words[4])], "SI", "")
            elif words[:2] == ["deepen", "chain"] and words[3] == "flop" and words[5] == "by":
                text = deepen_clock(text, original[int(words[2])][int(words[4])], int(words[6]))
            elif words[0] == "clock-to-q" and len(words) == 2 and words[1].isdigit():
                environment.append(f"SCAN_SHIFT_CLOCK_TO_Q_PS={words[1]}")
            elif words[0] == "outcome" and len(words) == 2 and words[1] in ("pass", "fail"):
                outcome = words[1]
            else:
                raise SystemExit(f"{arguments.case} line {number}: unparsed line")
    os.makedirs(arguments.out, exist_ok=True)
    write_chains(os.path.join(arguments.out, "scan_chains.txt"), chains, order)
    with open(os.path.join(arguments.out, "netlist.v"), "w", encoding="utf-8") as handle:
        handle.write(text)
    with open(os.path.join(arguments.out, "expect.txt"), "w", encoding="utf-8") as handle:
        handle.write("".join(line + "\n" for line in expect))
    with open(os.path.join(arguments.out, "contain.txt"), "w", encoding="utf-8") as handle:
        handle.write("".join(line + "\n" for line in contain))
    with open(os.path.join(arguments.out, "outcome.txt"), "w", encoding="utf-8") as handle:
        handle.write(outcome + "\n")
    with open(os.path.join(arguments.out, "environment.txt"), "w", encoding="utf-8") as handle:
        handle.write("".join(line + "\n" for line in environment))
    return 0


if __name__ == "__main__":
    sys.exit(main())
