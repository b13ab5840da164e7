#!/usr/bin/env python3
"""Cells and wires of the ECO's database against the base block's, from the two DEFs."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL eco1_compare: {message}")
    sys.exit(1)


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+)(.*);", stripped)
                if not match:
                    fail(f"component line not read: {stripped}")
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
                components[match.group(1)] = (match.group(2),) + (place.groups()[1:] if place else ())
            elif section == "nets":
                if stripped.startswith("- ") and current is None:
                    current = stripped.split()[1]
                    text = [stripped]
                elif current is not None:
                    text.append(stripped)
                if current is not None and stripped.endswith(";"):
                    body = " ".join(text)
                    wiring = body[body.find("+ ROUTED"):] if "+ ROUTED" in body else ""
                    nets[current] = wiring
                    current = None
    if not components or not nets:
        fail(f"{path} holds no components or no nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--changes", required=True, help="eco1_changes.txt of the ECO run")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    eco_cells, eco_nets = read_def(args.eco)
    planned = set()
    with open(args.changes) as handle:
        for line in handle:
            if line.startswith("net "):
                planned.add(line.split(None, 1)[1].strip())
    if not planned:
        fail(f"no changed nets in {args.changes}")

    def is_filler(master):
        return master.startswith("sky130_fd_sc_hd__fill_")

    added = sorted(set(eco_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(eco_cells))
    common = set(start_cells) & set(eco_cells)
    resized = sorted(name for name in common if start_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1:] != eco_cells[name][1:])
    rerouted = sorted(name for name in set(start_nets) & set(eco_nets) if start_nets[name] != eco_nets[name])
    new_nets = sorted(set(eco_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(eco_nets))
    neighbours = [name for name in rerouted if name not in planned]

    figures = {
        "cells_added": len([n for n in added if not is_filler(eco_cells[n][0])]),
        "fillers_added": len([n for n in added if is_filler(eco_cells[n][0])]),
        "cells_removed": len([n for n in removed if not is_filler(start_cells[n][0])]),
        "fillers_removed": len([n for n in removed if is_filler(start_cells[n][0])]),
        "cells_resized": len(resized),
        "cells_moved": len(moved),
        "nets_added": len(new_nets),
        "nets_removed": len(gone_nets),
        "nets_rerouted_planned": len([n for n in rerouted if n in planned]),
        "nets_rerouted_neighbours": len(neighbours),
        "nets_rerouted": len(rerouted),
    }
    with open(args.report, "w") as report:
        for key, value in figures.items():
            report.write(f"{key} {value}\n")
        for name in removed:
            report.write(f"removed {name} {start_cells[name][0]}\n")
        for name in moved:
            report.write(f"moved {name}\n")
        for name in resized:
            report.write(f"resized {name}\n")
        for name in neighbours:
            report.write(f"neighbour {name}\n")
    for key, value in figures.items():
        print(f"eco1_compare: {key} {value}")


if __name__ == "__main__":
    main()
