#!/usr/bin/env python3

import argparse
import re
import sys

from scan_chains import NetlistError, cell_model, read_liberty, read_netlist


def main():
    parser = argparse.ArgumentParser(description="Liberty models of the kit cells that netlists use")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--models", action="append", default=[], help="own models that stand before Liberty's")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    modules = {}
    try:
        for path in arguments.netlist:
            read_netlist(path, modules)
    except NetlistError as error:
        print(f"CELLS ERROR {error}")
        return 1

    modelled = set()
    for path in arguments.models:
        with open(path) as stream:
            modelled.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))
    masters = {master for module in modules.values() for master, _, _ in module.instances} - set(modules)

    cells = read_liberty(arguments.liberty)
    missing = []
    written = 0
    with open(arguments.output, "w") as stream:
        for master in sorted(masters - modelled):
            model = cell_model(cells[master]) if master in cells else None
            if model is None:
                missing.append(master)
            else:
                stream.write(model)
                written += 1
    if missing:
        print(f"CELLS ERROR no simulation model for {', '.join(missing)}")
        return 1
    print(f"CELLS {written} Liberty models, {len(masters & modelled)} own models, modules {' '.join(sorted(modules))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
