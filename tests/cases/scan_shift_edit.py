#!/usr/bin/env python3
"""Writes a copy of a tile netlist with its scan chain broken: two flops swapped, or one SI tied low."""

import argparse
import re
import sys
from pathlib import Path


def chain_flops(path, head):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            current = chains.setdefault(line.split()[2], [])
        elif current is not None and line.strip() and not line.startswith("#"):
            current.append(line.strip().replace("\\", ""))
    if f"scan_in[{head}]" not in chains:
        raise SystemExit(f"{path} has no chain from scan_in[{head}]")
    return chains[f"scan_in[{head}]"]


def statement(text, name):
    """Span of the instance statement of the flop named name (plain form)."""
    escaped = name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\" + name
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s+\(", text, re.M)
    if not match:
        raise SystemExit(f"no instance {name} in the netlist")
    return match.start(), text.index(";", match.start())


def si_net(text, name):
    start, end = statement(text, name)
    match = re.search(r"\.SI\((\\\S+ |[^()\s]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"{name} has no SI connection")
    return match.group(1)


def set_si(text, name, net):
    start, end = statement(text, name)
    body = re.sub(r"\.SI\((\\\S+ |[^()\s]*)\)", lambda _: f".SI({net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--head", type=int, default=0, help="scan_in bit of the chain to break")
    parser.add_argument("--swap", type=int, nargs=2, metavar="POSITION", help="flops to swap, 1 at the head")
    parser.add_argument("--tie", type=int, metavar="POSITION", help="flop whose SI is tied low")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = chain_flops(args.chains, args.head)
    if args.swap:
        first, second = sorted(args.swap)
        if first < 1 or second - first < 2 or second >= len(flops):
            raise SystemExit("the two positions must be apart, inside the chain and not at its tail")
        # Each flop takes the other's place: the SI nets of the two flops and of their successors trade.
        for one, other in ((first, second), (first + 1, second + 1)):
            one_name, other_name = flops[one - 1], flops[other - 1]
            one_net, other_net = si_net(text, one_name), si_net(text, other_name)
            text = set_si(set_si(text, one_name, other_net), other_name, one_net)
        print(f"swapped {flops[first - 1]} (position {first}) and {flops[second - 1]} (position {second})")
    elif args.tie:
        text = set_si(text, flops[args.tie - 1], "1'b0")
        print(f"tied SI of {flops[args.tie - 1]} (position {args.tie}) low")
    else:
        raise SystemExit("give --swap or --tie")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
