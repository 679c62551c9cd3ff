#!/usr/bin/env python3
# ============================================================================
# handoff.py
# Hand-off views of both levels with their manifest
# ============================================================================

import argparse
import hashlib
import pathlib
import shutil
import sys


def arguments():
    parser = argparse.ArgumentParser(description="Collect the hand-off views")
    parser.add_argument("--build", default="build")
    parser.add_argument("--output", default="build/handoff")
    parser.add_argument("--partition", default="ilb_link")
    parser.add_argument("--top", default="kerikeri_ilb")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    return parser.parse_args()


def views(options):
    """(level, source, name in the hand-off, description) for every file."""
    entries = []
    for level in (options.partition, options.top):
        built = pathlib.Path(options.build) / level
        entries.append((level, built / "6_final.gds", f"{level}.gds", "layout, kit cells merged in"))
        if level == options.partition:
            entries.append((level, built / f"{level}.lef", f"{level}.lef",
                            "abstract, every used layer blocked"))
            for mode in options.modes:
                for corner in options.corners:
                    name = f"{level}_{corner}.lib" if mode == "func" else f"{level}_{mode}_{corner}.lib"
                    entries.append((level, built / name, name, f"timing view, {mode} mode, {corner} corner"))
        entries.append((level, built / "6_final.v", f"{level}.v", "final netlist"))
        entries.append((level, built / "6_final.pwr.v", f"{level}.pwr.v", "final netlist with supply pins"))
        for corner in options.corners:
            entries.append((level, built / f"6_final_{corner}.spef", f"{level}_{corner}.spef",
                            f"extracted parasitics for the {corner} corner"))
        for mode in options.modes:
            entries.append((level, pathlib.Path("constraints") / f"{level}.{mode}.sdc", f"{level}.{mode}.sdc",
                            f"{mode} mode constraints as written"))
            entries.append((level, built / f"6_final.{mode}.sdc", f"{level}.{mode}.resolved.sdc",
                            f"{mode} mode constraints resolved on the final layout"))
    return entries


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    options = arguments()
    entries = views(options)

    # Every view is checked before anything is copied, so a missing one
    # leaves no partial hand-off behind.
    missing = [f"{source}" for _, source, _, _ in entries if not source.is_file() or source.stat().st_size == 0]
    if missing:
        for source in missing:
            print(f"handoff: {source} is missing or empty")
        print(f"handoff: FAIL, {len(missing)} of {len(entries)} views missing")
        return 1

    # ---------------------------------------------------------------- copy
    output = pathlib.Path(options.output)
    manifest = output / "MANIFEST.txt"
    for level in (options.partition, options.top):
        shutil.rmtree(output / level, ignore_errors=True)
        (output / level).mkdir(parents=True)
    manifest.unlink(missing_ok=True)

    rows = []
    for level, source, name, description in entries:
        target = output / level / name
        shutil.copyfile(source, target)
        rows.append((digest(target), f"{level}/{name}", description))

    # ---------------------------------------------------------------- manifest
    width = max(len(path) for _, path, _ in rows)
    lines = ["Kerikeri-ILB hand-off views", "", f"{'sha256':<64}  {'file':<{width}}  contents"]
    lines += [f"{checksum}  {path:<{width}}  {description}" for checksum, path, description in rows]
    manifest.write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} views in {output}, listed in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
