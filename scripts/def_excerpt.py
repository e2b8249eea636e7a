#!/usr/bin/env python3
import sys

# Sections left out of the excerpt; PINS and everything outside a section stay.
# Of the components only the macros stay, one line each.
DROPPED = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "SPECIALNETS",
           "NETS", "BLOCKAGES", "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS"}
MACRO_PREFIX = "fakeram"

source, target, note = sys.argv[1:4]
kept = 0
with open(source) as lines, open(target, "w") as out:
    out.write(f"# {note}\n")
    section = None
    components = None
    for line in lines:
        word = line.split(None, 1)[0] if line.strip() else ""
        if word == "COMPONENTS":
            components = []
            continue
        if components is not None:
            if word == "END":
                out.write(f"COMPONENTS {len(components)} ;\n")
                out.writelines(components)
                out.write(line)
                kept += len(components) + 2
                components = None
            elif word == "-" and line.split()[2].startswith(MACRO_PREFIX):
                if not line.rstrip().endswith(";"):
                    sys.exit(f"def_excerpt: macro component over several lines: {line.strip()}")
                components.append(line)
            continue
        if section is None and word in DROPPED:
            section = word
            continue
        if section is not None:
            if word == "END" and line.split()[1:2] == [section]:
                section = None
            continue
        out.write(line)
        kept += 1
if section is not None:
    sys.exit(f"def_excerpt: {source} ends inside {section}")
print(f"def_excerpt: {kept} lines of {source} kept in {target}")
