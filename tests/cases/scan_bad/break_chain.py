"""Copy of a netlist with chain 2 tied off halfway and one flip-flop of chain 4 clocked by reg_clk."""

import re
import sys


def instance_span(text, name):
    body = name[1:] if name.startswith("\\") else name
    match = re.search(r"(?<=\s)\\?" + re.escape(body) + r"\s+\(", text)
    if match is None:
        sys.exit(f"break_chain: no instance {name}")
    return match.start(), text.index(");", match.end()) + 2


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    cell, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"break_chain: {name} has no single {pin} pin")
    return text[:start] + cell + text[end:]


def main():
    netlist, listing, output = sys.argv[1:4]
    chains = {}
    with open(listing) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            index, position, element = line.split(maxsplit=2)
            chains.setdefault(int(index), []).append(element.strip())
    with open(netlist) as handle:
        text = handle.read()

    # chain 2: scan input of its middle flip-flop on a tie cell
    tie = re.search(r"sg13g2_tiehi\s+\S+\s*\(\.L_HI\(([^()]*)\)\)", text) or re.search(
        r"sg13g2_tielo\s+\S+\s*\(\.L_LO\(([^()]*)\)\)", text)
    if tie is None:
        sys.exit("break_chain: no tie cell in the netlist")
    flops = [element for element in chains[2] if "lockup" not in element]
    tied = flops[len(flops) // 2]
    text = reconnect(text, tied, "SCD", tie.group(1))

    # chain 4: one flip-flop on reg_clk, which stays low in the shift
    flops = [element for element in chains[4] if "lockup" not in element]
    stuck = flops[len(flops) // 3]
    text = reconnect(text, stuck, "CLK", "reg_clk")

    with open(output, "w") as handle:
        handle.write(text)
    print(f"break_chain: SCD of {tied} on tie net {tie.group(1).strip()}, CLK of {stuck} on reg_clk")


if __name__ == "__main__":
    main()
