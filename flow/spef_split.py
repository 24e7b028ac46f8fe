#!/usr/bin/env python3
# Nets that an extraction splits
#
# Reads a SPEF and lists each net whose connection pins do not all lie in
# one piece of its resistor network. With --nets, only those nets are
# judged, named as the database writes them. Prints one line a split net,
# and exits 1 if any is found, if the file gives no net at all, or if a
# named net is not in it.

import argparse
import re
import sys


def database_name(name):
    """A SPEF name as the database writes it: only brackets stay escaped"""
    return re.sub(r"\\([^\[\]])", r"\1", name)


class Parts:
    """Union-find over node names"""

    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def read_nets(path):
    """Yields (name, pins, edges) for each *D_NET"""
    names = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
                continue
            if key == "*D_NET":
                net = [database_name(names.get(words[1], words[1])), [], []]
                section = None
                continue
            if net is None:
                if key.startswith("*") and not key[1:].isdigit():
                    section = None
                continue
            if key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                yield tuple(net)
                net = None
                section = None
            elif section == "conn" and key in ("*I", "*P"):
                net[1].append(words[1])
            elif section == "res" and len(words) >= 4:
                net[2].append((words[1], words[2]))


def main():
    parser = argparse.ArgumentParser(description="Nets that an extraction splits")
    parser.add_argument("spef")
    parser.add_argument("--nets", help="file of net names to judge, one a line")
    args = parser.parse_args()
    wanted = None
    if args.nets:
        with open(args.nets) as listing:
            wanted = {line.strip() for line in listing if line.strip()}

    count = 0
    split = []
    seen = set()
    for name, pins, edges in read_nets(args.spef):
        count += 1
        if wanted is not None and name not in wanted:
            continue
        seen.add(name)
        if len(pins) < 2:
            continue
        parts = Parts()
        for first, second in edges:
            parts.join(first, second)
        pieces = {parts.find(pin) for pin in pins}
        if len(pieces) > 1:
            split.append(name)
            print("split %s: %d pins in %d pieces%s" % (name, len(pins), len(pieces),
                                                        "" if edges else ", no resistor"), flush=True)
    if count == 0:
        print("spef split: no net read from %s" % args.spef, flush=True)
        sys.exit(1)
    missing = sorted(wanted - seen) if wanted is not None else []
    for name in missing:
        print("spef split: %s is not in %s" % (name, args.spef), flush=True)
    print("spef split: %d nets read, %d judged, %d split" % (count, len(seen), len(split)), flush=True)
    sys.exit(1 if split or missing else 0)


if __name__ == "__main__":
    main()
