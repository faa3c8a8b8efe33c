#!/usr/bin/env python3
# Top netlist with one scan flop bypassed

import re
import sys

CHAIN = 5


# Return a name as the netlist writes it
def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Return the span of an instance's statement and its scan input net
def scan_input(text, name):
    match = re.search(r"\n \w+ " + re.escape(verilog_name(name)) + r" *\(.*?\);", text, re.S)
    if match is None:
        raise SystemExit(f"case: {name} is not in the netlist")
    net = re.search(r"\.SI\((.*?)\)", match.group(0), re.S)
    return match.span(), net.group(1)


def main():
    netlist, chains, output = sys.argv[1:4]

    # Take three flops in a row from the middle of the chain's own segment
    elements = []
    with open(chains) as handle:
        inside = False
        for line in handle:
            fields = line.split()
            if fields[:2] == ["chain", f"scan_in[{CHAIN}]"]:
                inside = True
            elif inside and fields[0] == "end":
                break
            elif inside:
                elements.append(fields)
    middle = len(elements) // 2
    while not all(element[0] == "flop" for element in elements[middle - 1:middle + 2]):
        middle += 1
    bypassed = elements[middle][1]
    following = elements[middle + 1][1]

    # Feed the following flop from the bypassed flop's scan input
    text = open(netlist).read()
    _, source = scan_input(text, bypassed)
    (start, end), _ = scan_input(text, following)
    statement = re.sub(r"\.SI\(.*?\)", lambda _: f".SI({source})", text[start:end], flags=re.S)
    open(output, "w").write(text[:start] + statement + text[end:])
    print(f"case: chain {CHAIN} bypasses {bypassed}, {following} now shifts from {source.strip()}")


if __name__ == "__main__":
    main()
