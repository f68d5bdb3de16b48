#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# wires_compare.py    Net wiring of two DEFs outside the changed nets
# ------------------------------------------------------------------------------

import argparse
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_def import DefError, parse_net, read_def, read_names  # noqa: E402


class Wiring:
    """Digest and counts of every net's wiring in one DEF"""

    def __init__(self):
        self.nets = {"NETS": {}, "SPECIALNETS": {}}
        self.fills = []
        self.counts = {"paths": 0, "segments": 0, "vias": 0, "patches": 0, "shapes": 0}

    def add(self, section, number, tokens):
        if section == "FILLS":
            self.fills.append(" ".join(tokens))
            return
        special = section == "SPECIALNETS"
        try:
            net = parse_net(tokens, special)
        except (DefError, ValueError, IndexError) as error:
            raise DefError(f"line {number}: {error}") from None
        if net["name"] in self.nets[section]:
            raise DefError(f"line {number}: net {net['name']} appears twice in {section}")
        paths = []
        for status, element in net["wires"]:
            self.counts["paths"] += 1
            if "shape" in element:
                self.counts["shapes"] += 1
            else:
                points = [item for item in element["items"] if item[0] == "point"]
                self.counts["segments"] += max(0, len(points) - 1)
                self.counts["vias"] += sum(item[0] == "via" for item in element["items"])
                self.counts["patches"] += sum(item[0] == "rect" for item in element["items"])
            paths.append(repr((status, sorted(element.items()))))
        rule = [option for option in net["options"] if option[0] == "NONDEFAULTRULE"]
        text = repr(rule) + "\n" + "\n".join(sorted(paths))
        digest = hashlib.sha1(text.encode()).hexdigest()
        use = dict(option for option in net["options"] if len(option) == 2).get("USE", "SIGNAL")
        pins = hashlib.sha1(repr(sorted(net["pins"])).encode()).hexdigest()
        self.nets[section][net["name"]] = (digest, len(paths), use, pins)


def load(path):
    wiring = Wiring()
    read_def(path, keep=("NETS", "SPECIALNETS", "FILLS"), handler=wiring.add)
    return wiring


def main():
    parser = argparse.ArgumentParser(description="Wiring of two DEFs compared outside the changed nets")
    parser.add_argument("old_def")
    parser.add_argument("new_def")
    parser.add_argument("changed_nets")
    parser.add_argument("--routed", help="every net the router was given: the changed nets and the held "
                                         "nets released to free a pin's access, which may keep their wiring")
    parser.add_argument("--show", type=int, default=20, help="differences listed by name")
    args = parser.parse_args()

    try:
        changed = set(read_names(args.changed_nets))
        released = set(read_names(args.routed)) - changed if args.routed else set()
        old = load(args.old_def)
        new = load(args.new_def)
    except (DefError, OSError) as error:
        print(f"FAIL wires_compare: {error}")
        sys.exit(1)

    print(f"{'Section':<12} {'Old nets':>10} {'New nets':>10}")
    for section in ("NETS", "SPECIALNETS"):
        print(f"{section:<12} {len(old.nets[section]):>10} {len(new.nets[section]):>10}")
    print(f"{'Wiring':<12} {'Old':>10} {'New':>10}")
    for key in old.counts:
        print(f"{key:<12} {old.counts[key]:>10} {new.counts[key]:>10}")

    failures = []
    rerouted = set()
    rewired = set()
    compared = 0
    clocks = 0
    for section in ("NETS", "SPECIALNETS"):
        before = old.nets[section]
        after = new.nets[section]
        for name in sorted(set(before) | set(after)):
            if name in released:
                if name not in after or name not in before:
                    failures.append(f"{section} released net {name} is missing from one DEF")
                elif before[name][3] != after[name][3]:
                    failures.append(f"{section} released net {name} connects other pins")
                elif before[name][0] != after[name][0]:
                    rewired.add(name)
                continue
            if name in changed:
                if before.get(name, (None,))[0] != after.get(name, (None,))[0]:
                    rerouted.add(name)
                continue
            if name not in after:
                failures.append(f"{section} {name} is missing from the new DEF")
            elif name not in before:
                failures.append(f"{section} {name} is new but not listed as changed")
            elif before[name][0] != after[name][0]:
                failures.append(f"{section} {name} has other wiring ({before[name][1]} paths before, "
                                f"{after[name][1]} after)")
            elif before[name][3] != after[name][3]:
                failures.append(f"{section} {name} connects other pins but is not listed as changed")
            else:
                compared += 1
                clocks += before[name][2] == "CLOCK"

    known = set().union(*(wiring.nets[section] for wiring in (old, new) for section in wiring.nets))
    for name in sorted(changed - known):
        failures.append(f"changed net {name} is in neither DEF")

    if sorted(old.fills) != sorted(new.fills):
        failures.append("FILLS differ")

    for line in failures[:args.show]:
        print(f"FAIL {line}")
    if len(failures) > args.show:
        print(f"FAIL ... and {len(failures) - args.show} more")

    print(f"nets_compared {compared}")
    print(f"clock_nets_compared {clocks}")
    print(f"differences {len(failures)}")
    print(f"nets_rerouted {len(rerouted)} of {len(changed)} changed nets")
    print(f"released nets {len(released)}, {len(rewired)} of them with new wiring")
    if len(rerouted) != len(changed):
        print(f"FAIL {len(changed) - len(rerouted)} changed nets kept their old wiring: "
              + " ".join(sorted(changed - rerouted)[:args.show]))
        failures.append("unrouted changed nets")

    if failures:
        print("FAIL wires_compare")
        sys.exit(1)
    print("PASS wires_compare")


if __name__ == "__main__":
    main()
