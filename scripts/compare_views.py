#!/usr/bin/env python3
"""Pins and outline of a rebuilt block against a released one.

    compare_views.py RELEASED_DIR BUILT_DIR [CHANGES]

Each folder holds trs.lef and trs_pins.txt. The pin order tables must be
equal line for line, the generator's comment lines aside. The LEFs must
give the same SIZE, the same pins in the same order, and for each pin the
same direction, use and port shapes (layer and rectangle). Obstructions and
anything else may differ.

CHANGES lists pin shapes that a later release changed, a line each (lines
that start with # aside):

    PIN LAYER X1 Y1 X2 Y2 LAYER X1 Y1 X2 Y2

the pin's one shape in the released LEF, then its one shape in the built
LEF. Each listed change must be made exactly: the released shape must be
the first, and the built shape the second. Every other pin must be equal.

Prints one line a finding and COMPARE PASS or COMPARE FAIL, and exits 1 on
a difference or on a file that cannot be read or parsed.
"""
import re
import sys


def fail(problems):
    for problem in problems:
        print(f"  {problem}")
    print("COMPARE FAIL")
    sys.exit(1)


def read(path, problems):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        problems.append(f"cannot read {path}: {error}")
        return None


def pin_table(text, path, problems):
    rows = [line.rstrip() for line in text.splitlines() if line.strip() and not line.startswith("#")]
    if not rows or not rows[0].split()[:3] == ["edge", "order", "pin"]:
        problems.append(f"{path} has no pin table header")
        return []
    for row in rows[1:]:
        if len(row.split()) != 7:
            problems.append(f"{path}: unparsed line: {row}")
    return rows


def lef_view(text, path, problems):
    size = re.findall(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if len(size) != 1:
        problems.append(f"{path} has {len(size)} SIZE statements, not 1")
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+(\S+)\s*$", text, re.M | re.S):
        name, body, end = match.groups()
        if end != name:
            problems.append(f"{path}: pin {name} ends as {end}")
            continue
        direction = re.findall(r"DIRECTION\s+(\w+)", body)
        use = re.findall(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0] in {"DIRECTION", "USE", "PORT", "END", "SHAPE", "CLASS"}:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 5:
                shapes.append((layer, tuple(float(value) for value in words[1:])))
            else:
                problems.append(f"{path}: pin {name}: unparsed line: {line.strip()}")
        if len(direction) != 1 or not shapes:
            problems.append(f"{path}: pin {name} has {len(direction)} directions and {len(shapes)} shapes")
        pins.append((name, tuple(direction), tuple(use), tuple(sorted(shapes))))
    if not pins:
        problems.append(f"{path} has no pins")
    return (size[0] if size else None), pins


def change_list(text, path, problems):
    """Listed pin changes: pin -> (released shape, built shape)."""
    changes = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if len(words) != 11:
                raise ValueError
            shapes = tuple((words[at], tuple(float(value) for value in words[at + 1:at + 5])) for at in (1, 6))
        except ValueError:
            problems.append(f"{path}: unparsed line: {line.strip()}")
            continue
        if words[0] in changes:
            problems.append(f"{path}: pin {words[0]} is listed twice")
        changes[words[0]] = shapes
    if not changes:
        problems.append(f"{path} lists no change")
    return changes


def apply_changes(pins_released, pins_built, changes, problems):
    """The released pins with each listed change made, where both views
    show it exactly."""
    built = {pin[0]: pin for pin in pins_built}
    changed = []
    for pin in pins_released:
        name, direction, use, shapes = pin
        if name not in changes:
            changed.append(pin)
            continue
        was, now = changes[name]
        if shapes != (was,):
            problems.append(f"listed change of {name}: the released LEF has {shapes}, not {was}")
        elif name not in built or built[name][3] != (now,):
            problems.append(f"listed change of {name}: the built LEF has "
                            f"{built[name][3] if name in built else 'no such pin'}, not {now}")
        else:
            print(f"LEF pin {name}: changed as listed, {was[0]} {was[1]} to {now[0]} {now[1]}")
        changed.append((name, direction, use, (now,)))
    for name in sorted(set(changes) - {pin[0] for pin in pins_released}):
        problems.append(f"listed change of {name}: the released LEF has no such pin")
    return changed


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: compare_views.py RELEASED_DIR BUILT_DIR [CHANGES]")
        print("COMPARE FAIL")
        sys.exit(1)
    released, built = sys.argv[1:3]
    problems = []
    texts = {}
    for side in (released, built):
        for name in ("trs.lef", "trs_pins.txt"):
            texts[side, name] = read(f"{side}/{name}", problems)
    changes = {}
    if len(sys.argv) == 4:
        text = read(sys.argv[3], problems)
        if text is not None:
            changes = change_list(text, sys.argv[3], problems)
    if problems:
        fail(problems)

    tables = [pin_table(texts[side, "trs_pins.txt"], f"{side}/trs_pins.txt", problems) for side in (released, built)]
    views = [lef_view(texts[side, "trs.lef"], f"{side}/trs.lef", problems) for side in (released, built)]
    if problems:
        fail(problems)

    if tables[0] != tables[1]:
        differing = [(a, b) for a, b in zip(*tables) if a != b]
        problems.append(f"pin order tables differ: {len(tables[0])} and {len(tables[1])} rows, "
                        f"{len(differing)} rows unequal")
        for a, b in differing[:5]:
            problems.append(f"released: {a}")
            problems.append(f"built:    {b}")
    else:
        print(f"pin order: {len(tables[0]) - 1} pins, equal")

    (size_a, pins_a), (size_b, pins_b) = views
    if changes:
        pins_a = apply_changes(pins_a, pins_b, changes, problems)
    if size_a != size_b:
        problems.append(f"LEF SIZE {' BY '.join(size_a)} released, {' BY '.join(size_b)} built")
    else:
        print(f"LEF size: {size_a[0]} by {size_a[1]} um, equal")
    names_a = [pin[0] for pin in pins_a]
    names_b = [pin[0] for pin in pins_b]
    if names_a != names_b:
        missing = sorted(set(names_a) - set(names_b))
        extra = sorted(set(names_b) - set(names_a))
        problems.append(f"LEF pins differ: {len(missing)} missing ({' '.join(missing[:5])}), "
                        f"{len(extra)} new ({' '.join(extra[:5])}), order equal: {sorted(names_a) == sorted(names_b)}")
    else:
        unequal = [a[0] for a, b in zip(pins_a, pins_b) if a != b]
        if unequal:
            problems.append(f"LEF pins with other direction, use or shapes: {len(unequal)} ({' '.join(unequal[:5])})")
        else:
            print(f"LEF pins: {len(pins_a)} pins, names, order, directions, uses and shapes equal")
    if problems:
        fail(problems)
    print("COMPARE PASS")


if __name__ == "__main__":
    main()
