#!/usr/bin/env python3
"""Write the top's bump feed points into its sign-off configuration.

flow/jtr_top/bumps.tcl writes the two source tables (sources.VDD and sources.VSS) from the top's
grid to build/jtr_top/bump_sources.toml. This script puts them in place of the tables that follow
[power] in signoff/jtr_top.toml, and says whether that changed the file. It fails when either
file lacks a table or the result no longer parses as TOML.
"""

import pathlib
import re
import sys
import tomllib


def main():
    source = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/jtr_top/bump_sources.toml")
    target = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else "signoff/jtr_top.toml")
    tables = source.read_text()
    parsed = tomllib.loads(tables)
    for net in ("VDD", "VSS"):
        if not parsed.get("sources", {}).get(net):
            sys.exit(f"bump table: {source} has no sources.{net} table")
    text = target.read_text()
    pattern = re.compile(r"(^\[power\]\n)sources\.VDD = \[\n.*?^\]\nsources\.VSS = \[\n.*?^\]\n", re.M | re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"bump table: {target} has no [power] section that opens with the two source tables")
    updated = pattern.sub(lambda match: match.group(1) + tables.rstrip("\n") + "\n", text)
    if tomllib.loads(updated)["power"]["sources"] != parsed["sources"]:
        sys.exit("bump table: the written tables do not read back")
    if updated == text:
        print(f"bump table: {target} already holds the tables of {source}")
        return
    target.write_text(updated)
    print(f"bump table: {target} now holds the tables of {source} "
          f"({len(parsed['sources']['VDD'])} VDD and {len(parsed['sources']['VSS'])} VSS points)")


if __name__ == "__main__":
    main()
