#!/usr/bin/env python3
# ==============================================================================
# netlist_unit.py               Modules and instances of a gate netlist
# ==============================================================================
"""Usage:
  netlist_unit.py modules NETLIST
  netlist_unit.py module NETLIST PARENT/INSTANCE
  netlist_unit.py hold NETLIST MODULE PORT..
"""

import re
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DECLARATION = re.compile(r"^\s+(input|output|inout)\s+(\[[^\]]+\]\s+)?(\S+);")


def modules(path):
    """Each module's body lines, by name, in the order of the file."""
    bodies = {}
    name = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                name = match.group(1)
                bodies[name] = []
            elif line.startswith("endmodule"):
                name = None
            elif name is not None:
                bodies[name].append(line)
    return bodies


def instance_module(bodies, path):
    parent, instance = path.split("/", 1)
    if parent not in bodies:
        sys.exit(f"netlist_unit: no module {parent}")
    for line in bodies[parent]:
        match = INSTANCE.match(line)
        if match and match.group(2).lstrip("\\") == instance:
            return match.group(1)
    sys.exit(f"netlist_unit: no instance {instance} in {parent}")


def hold(bodies, module, held):
    """A wrapper of MODULE, named MODULE_held, with the inputs HELD at 0."""
    if module not in bodies:
        sys.exit(f"netlist_unit: no module {module}")
    ports = []
    for line in bodies[module]:
        match = DECLARATION.match(line)
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
    names = [name for _, _, name in ports]
    for name in held:
        if ("input", "", name) not in ports:
            sys.exit(f"netlist_unit: {name} is no one-bit input of {module}")

    kept = [port for port in ports if port[2] not in held]
    lines = [f"// Written by netlist_unit.py hold from {module}", f"module {module}_held({', '.join(name for _, _, name in kept)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in kept]
    connections = [f"    .{name}({name})" if name not in held else f"    .{name}(1'b0)" for name in names]
    lines.append(f"  {module} u_unit (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    command, path = sys.argv[1], sys.argv[2]
    bodies = modules(path)
    if command == "modules" and len(sys.argv) == 3:
        print("\n".join(bodies))
    elif command == "module" and len(sys.argv) == 4:
        print(instance_module(bodies, sys.argv[3]))
    elif command == "hold" and len(sys.argv) > 4:
        sys.stdout.write(hold(bodies, sys.argv[3], sys.argv[4:]))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
