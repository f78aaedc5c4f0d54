#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lef_compare.py : compare two abstracts of one block
# -----------------------------------------------------------------------------

import argparse
import sys


class LefError(Exception):
    pass


# =============================================================================
# Reading
# =============================================================================

# Block headers and ends stand alone on their line without a semicolon.
HEADERS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS", "SITE", "VIARULE",
           "NONDEFAULTRULE", "SPACING", "LAYER", "VIA"}


def statements(path):
    """Yield each LEF statement as a list of tokens, with its line number."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    tokens = []
    start = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if not tokens and words[0] in HEADERS and ";" not in words:
            yield words, number
            continue
        for word in words:
            if start is None:
                start = number
            if word == ";":
                yield tokens, start
                tokens, start = [], None
            else:
                tokens.append(word)
    if tokens:
        raise LefError(f"{path}: statement from line {start} not closed")


def database_units(value, path, line):
    try:
        return round(float(value) * 1000)
    except ValueError:
        raise LefError(f"{path}:{line}: '{value}' is not a number")


def shape(tokens, path, line):
    kind, values = tokens[0], tokens[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if kind == "VIA":
        return ("VIA",) + tuple(values)
    values = [database_units(value, path, line) for value in values]
    if kind == "RECT":
        if len(values) != 4:
            raise LefError(f"{path}:{line}: RECT needs four coordinates")
        x1, y1, x2, y2 = values
        return ("RECT", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    return ("POLYGON",) + tuple(values)


def read_macros(path):
    """Macros of a LEF file: size, pins in file order, and obstructions."""
    macros = {}
    macro = None
    pin = None
    shapes = None
    layer = None
    for tokens, line in statements(path):
        keyword = tokens[0]

        # macro and pin headers
        if keyword == "MACRO":
            macro = {"name": tokens[1], "size": None, "origin": None, "class": None,
                     "pins": {}, "order": [], "obs": {}}
            macros[tokens[1]] = macro
            continue
        if macro is None:
            continue
        if keyword == "END" and len(tokens) == 2 and tokens[1] == macro["name"] and pin is None:
            macro = None
            continue
        if keyword == "SIZE" and pin is None:
            if len(tokens) != 4 or tokens[2] != "BY":
                raise LefError(f"{path}:{line}: SIZE must read 'SIZE W BY H'")
            macro["size"] = (database_units(tokens[1], path, line), database_units(tokens[3], path, line))
            continue
        if keyword == "ORIGIN" and pin is None:
            macro["origin"] = tuple(database_units(value, path, line) for value in tokens[1:])
            continue
        if keyword == "CLASS" and pin is None and shapes is None:
            macro["class"] = " ".join(tokens[1:])
            continue
        if keyword == "PIN":
            pin = {"direction": None, "use": None, "shape": None, "ports": []}
            macro["pins"][tokens[1]] = pin
            macro["order"].append(tokens[1])
            continue
        if keyword == "OBS":
            shapes = macro["obs"]
            layer = None
            continue

        # pin properties
        if pin is not None and shapes is None:
            if keyword == "DIRECTION":
                pin["direction"] = " ".join(tokens[1:])
            elif keyword == "USE":
                pin["use"] = " ".join(tokens[1:])
            elif keyword == "SHAPE":
                pin["shape"] = " ".join(tokens[1:])
            elif keyword == "PORT":
                shapes = {}
                pin["ports"].append(shapes)
                layer = None
            elif keyword == "END" and len(tokens) == 2:
                pin = None
            continue

        # port and obstruction geometry
        if shapes is not None:
            if keyword == "END" and len(tokens) == 1:
                shapes = None
                layer = None
            elif keyword == "LAYER":
                layer = tokens[1]
                shapes.setdefault(layer, [])
            elif keyword in ("RECT", "POLYGON", "VIA"):
                if keyword != "VIA" and layer is None:
                    raise LefError(f"{path}:{line}: {keyword} before any LAYER")
                shapes.setdefault(layer if keyword != "VIA" else "(via)", []).append(shape(tokens, path, line))
    if macro is not None:
        raise LefError(f"{path}: MACRO {macro['name']} has no END")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return macros


# =============================================================================
# Comparison
# =============================================================================

def microns(value):
    return f"{value / 1000:g}"


def describe(item):
    kind, *values = item
    if kind == "VIA":
        return "VIA " + " ".join(values)
    return kind + " " + " ".join(microns(value) for value in values)


def pin_layers(pin):
    merged = {}
    for port in pin["ports"]:
        for layer, items in port.items():
            merged.setdefault(layer, []).extend(items)
    return merged


def compare_shapes(label, reference, candidate):
    """List the shapes of each layer that only one side has."""
    found = []
    for layer in sorted(set(reference) | set(candidate)):
        old = sorted(reference.get(layer, []))
        new = sorted(candidate.get(layer, []))
        if layer not in candidate:
            found.append(f"{label}: layer {layer} only in the reference ({len(old)} shapes)")
            continue
        if layer not in reference:
            found.append(f"{label}: layer {layer} only in the candidate ({len(new)} shapes)")
            continue
        for item in old:
            if item in new:
                new.remove(item)
            else:
                found.append(f"{label}: {layer} {describe(item)} only in the reference")
        for item in new:
            found.append(f"{label}: {layer} {describe(item)} only in the candidate")
    return found


def compare_macro(reference, candidate):
    found = []
    name = reference["name"]

    # outline
    if reference["size"] != candidate["size"]:
        old = " BY ".join(microns(value) for value in reference["size"] or (0, 0))
        new = " BY ".join(microns(value) for value in candidate["size"] or (0, 0))
        found.append(f"{name}: SIZE {old} in the reference, {new} in the candidate")
    if reference["origin"] != candidate["origin"]:
        found.append(f"{name}: ORIGIN differs")
    if reference["class"] != candidate["class"]:
        found.append(f"{name}: CLASS {reference['class']} in the reference, {candidate['class']} in the candidate")

    # pin set and order
    old_pins = set(reference["order"])
    new_pins = set(candidate["order"])
    for pin in reference["order"]:
        if pin not in new_pins:
            found.append(f"pin {pin}: only in the reference")
    for pin in candidate["order"]:
        if pin not in old_pins:
            found.append(f"pin {pin}: only in the candidate")
    common_old = [pin for pin in reference["order"] if pin in new_pins]
    common_new = [pin for pin in candidate["order"] if pin in old_pins]
    for position, (old, new) in enumerate(zip(common_old, common_new)):
        if old != new:
            found.append(f"pin order: position {position} holds {old} in the reference, {new} in the candidate")

    # each pin
    for pin in common_old:
        old = reference["pins"][pin]
        new = candidate["pins"][pin]
        for field in ("direction", "use", "shape"):
            if old[field] != new[field]:
                found.append(f"pin {pin}: {field.upper()} {old[field]} in the reference, {new[field]} in the candidate")
        if len(old["ports"]) != len(new["ports"]):
            found.append(f"pin {pin}: {len(old['ports'])} PORT groups in the reference, {len(new['ports'])} in the candidate")
        found.extend(compare_shapes(f"pin {pin}", pin_layers(old), pin_layers(new)))

    # obstructions
    found.extend(compare_shapes("OBS", reference["obs"], candidate["obs"]))
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the macros of two LEF abstracts.")
    parser.add_argument("reference", help="frozen abstract")
    parser.add_argument("candidate", help="abstract to check against it")
    parser.add_argument("--macro", help="compare this macro only (default: every macro of the reference)")
    arguments = parser.parse_args()

    try:
        reference = read_macros(arguments.reference)
        candidate = read_macros(arguments.candidate)
    except LefError as error:
        print(f"FAIL {error}")
        return 2

    names = [arguments.macro] if arguments.macro else sorted(reference)
    found = []
    checked_pins = 0
    for name in names:
        if name not in reference:
            found.append(f"{name}: no such macro in the reference")
            continue
        if name not in candidate:
            found.append(f"{name}: no such macro in the candidate")
            continue
        found.extend(compare_macro(reference[name], candidate[name]))
        checked_pins += len(reference[name]["order"])
    if not arguments.macro:
        for name in sorted(set(candidate) - set(reference)):
            found.append(f"{name}: macro only in the candidate")

    for line in found:
        print(line)
    if found:
        print(f"FAIL {len(found)} differences between {arguments.reference} and {arguments.candidate}")
        return 1
    print(f"PASS {', '.join(names)}: size, {checked_pins} pins, pin order and obstructions equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
