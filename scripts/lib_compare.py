#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lib_compare.py : boundary arcs of two slice timing views
# -----------------------------------------------------------------------------

import argparse
import re
import sys


class LibertyError(Exception):
    pass


# =============================================================================
# Slice budgets
# =============================================================================

# The slice's share of each boundary path, in ps, from the Port Budgets
# section of the specification. Scan shares are 30% of the chain clock's
# period in mode func. The clock pins carry the insertion delay, which the
# clock margin plans at 300 ps or less for each unshared branch.
BUDGETS = [
    ("tap_*",                   250,  "9.3"),
    ("ts_*",                    250,  "9.3"),
    ("outlier_ready",           250,  "9.3"),
    ("summary_ready",           250,  "9.3"),
    ("outlier_valid",           250,  "9.3"),
    ("outlier_data*",           250,  "9.3"),
    ("summary_valid",           250,  "9.3"),
    ("summary_data*",           250,  "9.3"),
    ("ring_in_*",               750,  "9.3"),
    ("ring_out_*",              250,  "9.3"),
    ("bus_in*",                 390,  "9.4"),
    ("bus_out*",                455,  "9.4"),
    ("scan_in[7]",              1500, "9.5"),
    ("scan_out[7]",             1500, "9.5"),
    ("scan_*",                  375,  "9.5"),
    ("rst_n",                   500,  "9.6"),
    ("ring_rst_n",              500,  "9.6"),
    ("slice_id*",               1250, "9.6"),
    ("clk",                     300,  "9.1"),
    ("ring_clk",                300,  "9.1"),
]

# Tables that hold a delay, a setup or hold time, or an insertion delay.
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def port_group(port):
    for pattern, _, _ in BUDGETS:
        if port == pattern or (pattern.endswith("*") and port.startswith(pattern[:-1])):
            return pattern
    return port


def budget(port):
    for pattern, share, section in BUDGETS:
        if pattern == port_group(port):
            return share, section
    return None, ""


# =============================================================================
# Reading
# =============================================================================

TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|//[^\n]*|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("/*") or word.startswith("//") or word == "\\\n":
            continue
        yield word


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_group(stream, path):
    """Read the body of a group up to its closing brace."""
    group = {"attributes": {}, "groups": []}
    while True:
        word = next(stream, None)
        if word is None:
            raise LibertyError(f"{path}: file ends inside a group")
        if word == "}":
            return group
        following = next(stream, None)
        if following == ":":
            value = []
            for part in stream:
                if part == ";":
                    break
                value.append(unquote(part))
            group["attributes"][word] = " ".join(value)
        elif following == "(":
            arguments = []
            for part in stream:
                if part == ")":
                    break
                if part != ",":
                    arguments.append(unquote(part))
            after = next(stream, None)
            if after == "{":
                child = parse_group(stream, path)
                child["type"] = word
                child["arguments"] = arguments
                group["groups"].append(child)
            elif after == ";" or after == "}":
                group["attributes"][word] = arguments
                if after == "}":
                    return group
            else:
                raise LibertyError(f"{path}: '{word}(...)' followed by '{after}'")
        else:
            raise LibertyError(f"{path}: unexpected '{word} {following}'")


def read_library(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")
    stream = tokens(text)
    head = [next(stream, None) for _ in range(5)]
    if head[0] != "library" or head[1] != "(" or head[3] != ")" or head[4] != "{":
        raise LibertyError(f"{path}: no library group at the start")
    library = parse_group(stream, path)
    library["arguments"] = [unquote(head[2])]
    return library


def pins(group):
    for child in group["groups"]:
        if child["type"] == "pin":
            yield child
        elif child["type"] in ("bus", "bundle"):
            yield from pins(child)


def numbers(values, path):
    found = []
    for row in values:
        for item in row.split(","):
            item = item.strip()
            if item:
                try:
                    found.append(float(item))
                except ValueError:
                    raise LibertyError(f"{path}: '{item}' in a values table is not a number")
    return found


def arcs(path, cell_name):
    """Every timing table of the cell, keyed by pin, related pin, type and table."""
    library = read_library(path)
    unit = library["attributes"].get("time_unit", "")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        raise LibertyError(f"{path}: time_unit '{unit}' is neither 1ps nor 1ns")
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if cell_name:
        cells = [cell for cell in cells if cell["arguments"] == [cell_name]]
    if len(cells) != 1:
        raise LibertyError(f"{path}: expected one cell{' ' + cell_name if cell_name else ''}, found {len(cells)}")
    found = {}
    for pin in pins(cells[0]):
        name = pin["arguments"][0]
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            attributes = timing["attributes"]
            base = (name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                    attributes.get("when", ""))
            for table in timing["groups"]:
                if table["type"] not in TABLES or "values" not in table["attributes"]:
                    continue
                key = base + (table["type"],)
                while key in found:
                    key = key + ("again",)
                found[key] = [value * scale for value in numbers(table["attributes"]["values"], path)]
    if not found:
        raise LibertyError(f"{path}: the cell has no timing arcs")
    return found


# =============================================================================
# Comparison
# =============================================================================

def check(timing_type, table):
    edge = "rise" if table.startswith(("cell_rise", "rise")) else "fall"
    if timing_type.startswith("setup"):
        return f"setup {edge}"
    if timing_type.startswith("hold"):
        return f"hold {edge}"
    if "clock_tree_path" in timing_type:
        return f"insertion {timing_type.split('_')[0]} {edge}"
    return f"delay {edge}"


def main():
    parser = argparse.ArgumentParser(description="List the boundary arcs that moved between two timing views.")
    parser.add_argument("reference", help="frozen view")
    parser.add_argument("candidate", help="view to check against it")
    parser.add_argument("--threshold", type=float, default=0.5, help="largest move passed, in ps (default 0.5)")
    parser.add_argument("--cell", help="cell to compare (default: the only cell of each view)")
    arguments = parser.parse_args()

    try:
        reference = arcs(arguments.reference, arguments.cell)
        candidate = arcs(arguments.candidate, arguments.cell)
    except LibertyError as error:
        print(f"FAIL {error}")
        return 2

    moved = []
    missing = []
    for key in sorted(set(reference) | set(candidate)):
        if key not in candidate or key not in reference:
            side = "reference" if key in reference else "candidate"
            missing.append(f"{key[0]:<22} {key[1]:<9} {key[2]:<20} {key[4]:<16} only in the {side}")
            continue
        old, new = reference[key], candidate[key]
        if len(old) != len(new):
            missing.append(f"{key[0]:<22} {key[1]:<9} {key[2]:<20} {key[4]:<16} table size {len(old)} against {len(new)}")
            continue
        index = max(range(len(old)), key=lambda position: abs(new[position] - old[position]))
        change = new[index] - old[index]
        if abs(change) > arguments.threshold:
            moved.append((key, old[index], new[index], change))

    print(f"reference {arguments.reference}")
    print(f"candidate {arguments.candidate}")
    print(f"{len(reference)} tables compared, threshold {arguments.threshold:g} ps")
    if moved:
        print()
        print(f"{'port':<22} {'related':<9} {'arc':<18} {'reference':>10} {'candidate':>10} {'moved':>8} "
              f"{'budget':>7}  section")
        groups = {}
        for key, old, new, change in moved:
            share, section = budget(key[0])
            print(f"{key[0]:<22} {key[1] or '-':<9} {check(key[2], key[4]):<18} {old:10.2f} {new:10.2f} "
                  f"{change:+8.2f} {share if share else '-':>7}  {section}")
            group = port_group(key[0])
            count, largest = groups.get(group, (0, 0.0))
            groups[group] = (count + 1, max(largest, abs(change)))

        # by port group
        print()
        print(f"{'ports':<22} {'arcs moved':>10} {'largest':>8} {'budget':>7}  section")
        for group, (count, largest) in groups.items():
            share, section = budget(group)
            print(f"{group:<22} {count:>10} {largest:8.2f} {share if share else '-':>7}  {section}")
    for line in missing:
        print(line)
    if moved or missing:
        print(f"FAIL {len(moved)} arcs moved by more than {arguments.threshold:g} ps, {len(missing)} not in both views")
        return 1
    print(f"PASS no boundary arc moved by more than {arguments.threshold:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
