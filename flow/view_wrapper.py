"""A wrapper module LEVEL_probe that instantiates a level's view cell with every port of its final
netlist, for timing the view as a parent does. Usage: view_wrapper.py LEVEL NETLIST WRAPPER"""
import re
import sys

level, netlist, wrapper = sys.argv[1:]
text = open(netlist).read()
header = re.search(r"^module " + level + r" \((.*?)\);(.*?)\n\s*wire", text, re.S | re.M)
if not header:
    sys.exit(f"VIEW WRAPPER FAIL: no module {level} header in {netlist}")
names = [name.strip() for name in header.group(1).split(",")]
declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);", header.group(2), re.M)
if len(declarations) != len(names):
    sys.exit(f"VIEW WRAPPER FAIL: {len(names)} ports but {len(declarations)} declarations in {netlist}")
lines = [f"module {level}_probe ({', '.join(names)});"]
lines += [f" {direction} {width} {name};" for direction, width, name in declarations]
lines.append(f" {level} u_view ({', '.join(f'.{name}({name})' for name in names)});")
lines.append("endmodule")
open(wrapper, "w").write("\n".join(lines) + "\n")
