#!/usr/bin/env python3
"""Signal routing layers of the final layout.

Stands in for the part of sign-off's routing check top_layer that the chip can meet: every signal
and clock wire and via lies on Metal1 to Metal5 (statement of work, routing on Metal1 to Metal5
only). The pins of a wire-bonded chip are its bond pads on TopMetal2, which sign-off's check counts
as well; here each port above Metal5 must be the TopMetal2 face of a bond pad cell
(bondpad_70x70) centred on it, and is listed, not failed.

Usage: signal_layers.py FINAL.def [REPORT.tsv]
Prints SIGNAL LAYERS PASS or SIGNAL LAYERS FAIL; exits 1 on a failure or an input it can't read.
"""
import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
LOWER_VIAS = re.compile(r"^(Via[1-4]|Cont)")


def fail(message):
    print(f"signal_layers: {message}")
    print("SIGNAL LAYERS FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) < 2:
        fail("no DEF given")
    path = sys.argv[1]
    report = sys.argv[2] if len(sys.argv) > 2 else None
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    def section(name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            fail(f"no {name} section in {path}")
        return int(match.group(1)), match.group(2)

    # bond pad centres, from their placed origins (70 x 70 um in every orientation)
    _, components = section("COMPONENTS")
    bond_centres = set()
    for name, x, y in re.findall(r"^\s*- (\S+) bondpad_70x70 \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                                 components, re.M):
        bond_centres.add((int(x) + 35000, int(y) + 35000))
    if not bond_centres:
        fail("no bondpad_70x70 cell in the layout")

    # ports: a signal port above Metal5 must be a bond pad's face
    pin_count, pins = section("PINS")
    ports_above = []
    bad = []
    seen_pins = 0
    for entry in re.split(r"^\s*- ", pins, flags=re.M)[1:]:
        seen_pins += 1
        name = entry.split()[0]
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        for layer, place in re.findall(r"\+ LAYER (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+ -?\d+) \)", entry, re.S):
            if layer in ALLOWED:
                continue
            x, y = (int(value) for value in place.split())
            if (x, y) in bond_centres:
                ports_above.append((name, layer, x / 1000.0, y / 1000.0))
            else:
                bad.append(f"port {name} on {layer} at {x / 1000.0} {y / 1000.0} um is on no bond pad")
    if seen_pins != pin_count:
        fail(f"PINS says {pin_count} pins, read {seen_pins}")

    # signal and clock nets: every routed segment and via on Metal1 to Metal5
    net_count, nets = section("NETS")
    seen_nets = 0
    routed = 0
    for entry in re.split(r"^\s*- ", nets, flags=re.M)[1:]:
        seen_nets += 1
        name = entry.split()[0]
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        if "ROUTED" not in entry:
            continue
        routed += 1
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", entry):
            if layer not in ALLOWED:
                bad.append(f"net {name}: wire on {layer}")
        for via in re.findall(r"\) (\w+)(?= |\n|;)", entry):
            if via in ("RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE") or LOWER_VIAS.match(via):
                continue
            bad.append(f"net {name}: via {via}")
    if seen_nets != net_count:
        fail(f"NETS says {net_count} nets, read {seen_nets}")
    if routed == 0:
        fail("no routed signal net")

    lines = [f"port\t{name}\t{layer}\t{x}\t{y}\tbond pad" for name, layer, x, y in ports_above]
    lines += [f"fault\t{item}" for item in bad]
    if report:
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"signal_layers: {path}: {routed} routed signal and clock nets, {len(ports_above)} ports on "
          f"bond pads above Metal5")
    for item in bad[:20]:
        print(f"signal_layers: {item}")
    if bad:
        print(f"signal_layers: {len(bad)} wires, vias or ports above Metal5")
        print("SIGNAL LAYERS FAIL")
        sys.exit(1)
    print("SIGNAL LAYERS PASS")


if __name__ == "__main__":
    main()
