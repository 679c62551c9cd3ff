#!/usr/bin/env python3
# ============================================================================
# spef_merge.py
# Adds the estimated parasitics of unwired nets to an extracted SPEF file
# ============================================================================
# A repair round that leaves its changed nets to a later full route
# (ECO_ROUTE=guides) saves them without wires. The next round times the
# wired nets on their extraction and these on their global routes: this
# script copies the named nets' D_NET blocks from the global-route estimate
# (estimate_parasitics -spef_file) into the extraction, in its units, since
# reading a second SPEF file would drop the first.
#
# usage: spef_merge.py EXTRACTED.spef ESTIMATED.spef NAMES OUT.spef
# NAMES holds one net name a line, as the database gives it.

import re
import sys

SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def units(text, source):
    """Capacitance and resistance units of a SPEF header, in F and ohm."""
    found = {}
    for key in ("C_UNIT", "R_UNIT"):
        match = re.search(rf"^\*{key}\s+(\S+)\s+(\S+)", text, re.M)
        if not match or match.group(2).upper() not in SCALE:
            sys.exit(f"spef_merge: no usable *{key} in {source}")
        found[key] = float(match.group(1)) * SCALE[match.group(2).upper()]
    return found["C_UNIT"], found["R_UNIT"]


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: spef_merge.py EXTRACTED.spef ESTIMATED.spef NAMES OUT.spef")
    extracted_file, estimated_file, names_file, target = sys.argv[1:]
    with open(names_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    with open(extracted_file) as handle:
        extracted = handle.read()
    with open(estimated_file) as handle:
        estimated = handle.read()
    if re.search(r"^\*NAME_MAP", estimated, re.M):
        sys.exit(f"spef_merge: {estimated_file} has a name map, which is not read")
    c_to, r_to = units(extracted, extracted_file)
    c_from, r_from = units(estimated, estimated_file)
    c_scale, r_scale = c_from / c_to, r_from / r_to

    blocks = []
    for block in re.findall(r"(?ms)^\*D_NET .*?^\*END\s*$", estimated):
        lines = block.splitlines()
        head = lines[0].split()
        if plain(head[1]) not in wanted:
            continue
        out = [f"*D_NET {head[1]} {float(head[2]) * c_scale:.6g}"]
        section = None
        for line in lines[1:]:
            fields = line.split()
            if fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
                out.append(line)
            elif section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * c_scale:.6g}"
                out.append(" ".join(fields))
            elif section == "*RES" and len(fields) == 4:
                fields[-1] = f"{float(fields[-1]) * r_scale:.6g}"
                out.append(" ".join(fields))
            elif section == "*CONN" or not fields:
                out.append(line)
            else:
                sys.exit(f"spef_merge: unparsed line in {head[1]}: {line}")
        blocks.append("\n".join(out))
    names_found = {plain(block.split()[1]) for block in blocks}
    missing = wanted - names_found
    print(f"spef_merge: {len(blocks)} of {len(wanted)} unwired nets estimated")
    # A named net without an estimate would be timed with no wire at all.
    if missing:
        sys.exit(f"spef_merge: {len(missing)} unwired nets have no estimate in"
                 f" {estimated_file}, for example {sorted(missing)[:5]}")
    with open(target, "w") as handle:
        handle.write(extracted.rstrip("\n") + "\n\n" + "\n\n".join(blocks) + "\n")


if __name__ == "__main__":
    main()
