#!/usr/bin/env python3
# usage: break_chain.py NETLIST OUTPUT --models MODEL... [--chains A B] [--positions I J]
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from scan_bench import Design, model_outputs, next_stage, parse_netlist  # noqa: E402


def chain_flops(design, chain):
    flops = []
    net = design.find(f"scan_in[{chain}]")
    while True:
        sinks = next_stage(design, net)
        if len(sinks) != 1 or sinks[0][0] != "flop":
            return flops
        flops.append(design.leaves[sinks[0][1]][1])
        net = design.leaves[sinks[0][1]][2]["QN"][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", nargs=2, type=int, default=[0, 1])
    parser.add_argument("--positions", nargs=2, type=int, default=[1000, 2000])
    arguments = parser.parse_args()

    modules = {}
    parse_netlist(arguments.netlist, modules)
    if len(modules) != 1:
        sys.exit("break_chain.py: the netlist must hold one flat module")
    top = next(iter(modules))
    design = Design(modules, top, model_outputs(arguments.models))

    # The scan input connections of one flop in each chain trade places
    names = [chain_flops(design, chain)[position]
             for chain, position in zip(arguments.chains, arguments.positions)]
    text = Path(arguments.netlist).read_text()
    spans = []
    for name in names:
        statement = re.search(r"^ \w+ " + re.escape(name) + r"\s*\((.*?)\);", text, re.S | re.M)
        connection = re.search(r"\.SI\((.*?)\)", statement.group(1), re.S)
        spans.append((statement.start(1) + connection.start(1), statement.start(1) + connection.end(1)))
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first, second = text[first_start:first_end], text[second_start:second_end]
    text = text[:first_start] + second + text[first_end:second_start] + first + text[second_end:]
    Path(arguments.output).write_text(text)
    for chain, position, name in zip(arguments.chains, arguments.positions, names):
        print(f"chain {chain}, flop {position}: {name}")
    print(f"scan inputs swapped in {arguments.output}")


if __name__ == "__main__":
    main()
