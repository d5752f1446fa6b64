#!/usr/bin/env python3
"""Judges the whole-die DRC reports that scripts/drc_full.sh writes.

    drc_judge.py KIT_DECK BLOCK_DECK BLOCK_OWN_RULES

KIT_DECK is the flow's deck on the kit's standard cells alone, BLOCK_DECK
the same deck on the block's GDS (both on the same layers), and BLOCK_OWN_RULES the rules of
scripts/own_rules.drc on the block's GDS; all three are KLayout report
databases. A rule of the deck that the kit's cells break on their own is
counted and not judged. Any other marker of the deck, and every marker of
the own rules, fails. Prints one line a rule, with its count and the
first places, then DRC FULL PASS or DRC FULL FAIL; exits 1 on a marker
that fails or on a report that cannot be read.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

PLACES = 5


def rule_name(name, description):
    """The rule's name: the first word of the category's name, or of its
    description where the name is blank. The deck names some rules twice,
    run together with their text (V1.AUX.1V1.AUX.1 : ...)."""
    words = (name.strip() or description.strip()).replace(":", " ").split()
    if not words:
        return "(unnamed)"
    word = words[0]
    half = len(word) // 2
    if len(word) % 2 == 0 and word[:half] == word[half:]:
        word = word[:half]
    return word


def read(path, problems):
    """Markers of one report: rule -> list of (cell, value text). In the
    deck's hierarchical mode a marker inside a cell is given in that cell's
    coordinates."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        problems.append(f"cannot read {path}: {error}")
        return None
    categories = root.find("categories")
    items = root.find("items")
    if root.tag != "report-database" or categories is None or items is None:
        problems.append(f"{path} is not a KLayout report database with categories and items")
        return None
    names = {}
    for category in categories.iter("category"):
        name = category.findtext("name") or ""
        names[name] = rule_name(name, category.findtext("description") or "")
    markers = {}
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip()
        if category.startswith("'") and category.endswith("'") and len(category) >= 2:
            category = category[1:-1]
        if category not in names:
            problems.append(f"{path}: an item's category {category!r} is not among the report's categories")
            continue
        values = [value.text or "" for value in item.iter("value")]
        cell = (item.findtext("cell") or "").strip()
        markers.setdefault(names[category], []).append((cell, values[0] if values else ""))
    return markers


def distance_nm(value):
    """Distance of an edge pair 'edge-pair: (x1,y1;x2,y2)/(x3,y3;x4,y4)' in nm."""
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value)]
    if len(numbers) != 8:
        return None
    first = [(numbers[0], numbers[1]), (numbers[2], numbers[3])]
    second = [(numbers[4], numbers[5]), (numbers[6], numbers[7])]
    # Facing edges are parallel: the distance between their lines
    if first[0][0] == first[1][0] and second[0][0] == second[1][0]:
        return abs(first[0][0] - second[0][0]) * 1000
    if first[0][1] == first[1][1] and second[0][1] == second[1][1]:
        return abs(first[0][1] - second[0][1]) * 1000
    return None


def place(marker):
    cell, value = marker
    numbers = re.findall(r"-?\d+(?:\.\d+)?", value)
    where = f"({numbers[0]}, {numbers[1]})" if len(numbers) >= 2 else value[:60]
    return f"{where} in {cell}" if cell else where


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[2].strip())
        print("DRC FULL FAIL")
        return 1
    problems = []
    kit, deck, own = (read(path, problems) for path in sys.argv[1:])
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print("DRC FULL FAIL")
        return 1
    failed = 0
    print(f"kit's cells alone break {len(kit)} rules of the deck: {', '.join(sorted(kit))}")
    for source, markers in (("deck", deck), ("own rules", own)):
        if not markers:
            print(f"{source}: no marker")
        for rule in sorted(markers):
            found = markers[rule]
            places = ", ".join(place(marker) for marker in found[:PLACES])
            if source == "deck" and rule in kit:
                print(f"counted  {source} {rule}: {len(found)} markers, a rule that the kit's cells break, at {places}")
                continue
            failed += 1
            # The own rules' markers are edge pairs whose distance is the
            # gap (S rules) or the width (W rules).
            distances = [gap for gap in (distance_nm(value) for _, value in found) if gap is not None]
            measured = ""
            if source == "own rules" and distances:
                measured = f", {min(distances):.1f} to {max(distances):.1f} nm"
            print(f"FAIL     {source} {rule}: {len(found)} markers{measured}, at {places}")
    print("DRC FULL PASS" if failed == 0 else "DRC FULL FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
