# ============================================================================
# liberty_text.py
# Pin groups and clock tree paths in Liberty text
# ============================================================================

import re

PIN_START = re.compile(r'^(\s*)pin\("?([^")]+)"?\)\s*\{', re.MULTILINE)
TIMING_START = re.compile(r'^\s*timing\(\)\s*\{', re.MULTILINE)
TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced braces from offset {start}")


def pins(text):
    """(name, start, end, indent) of every pin group, in file order."""
    found = []
    for match in PIN_START.finditer(text):
        found.append((match[2], match.start(), group_end(text, match.start()), match[1]))
    return found


def timing_groups(body):
    """(start, end, text) of every timing group in a pin group's text."""
    found = []
    for match in TIMING_START.finditer(body):
        end = group_end(body, match.start())
        found.append((match.start(), end, body[match.start():end]))
    return found


def scalar(group, table):
    match = re.search(rf"{table}\(scalar\)\s*\{{\s*values\(\"\s*(-?[\d.eE+-]+)\s*\"\)", group)
    return float(match[1]) if match else None


def clock_tree_paths(text):
    """{pin: {(min|max, rise|fall): ps}} from the clock tree path groups."""
    paths = {}
    for name, start, end, _ in pins(text):
        for _, _, group in timing_groups(text[start:end]):
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not kind or kind[1] not in TREE_TYPES:
                continue
            side = kind[1].split("_")[0]
            for edge in ("rise", "fall"):
                value = scalar(group, f"cell_{edge}")
                if value is None:
                    raise ValueError(f"pin {name}: {kind[1]} gives no scalar cell_{edge}")
                paths.setdefault(name, {})[(side, edge)] = value
    return paths


def is_clock_pin(body):
    return re.search(r"^\s*clock\s*:\s*true\s*;", body, re.MULTILINE) is not None
