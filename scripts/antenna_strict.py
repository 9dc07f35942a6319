"""Reads the strict antenna deck's report database and holds it to the limits."""
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# An Ant.b or Ant.d item up to 10% over its limit stands. That is 220 for
# metal against 200, and 22 for vias against 20, not 220 for both.
MARGIN = 1.1

METALS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
          "TopMetal1": "tm1", "TopMetal2": "tm2"}
VIAS = {"Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}

RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{kind}_{metal}" for kind in "be" for metal in METALS]
         + [f"Ant.{kind}_{via}" for kind in "df" for via in VIAS]
         + ["Ant.g", "Ant.h", "Ant.i"])

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
SHAPE = re.compile(r"^(polygon|box): (.+)$")
LIMIT = re.compile(r"[=:] *(\d+(?:\.\d+)?)\.?$")


class Unreadable(Exception):
    pass


def ratio_tag(rule):
    kind, layer = rule.split("_", 1)
    if kind == "Ant.b" and layer in METALS:
        return "m1_ratio" if layer == "Metal1" else "sum_m1_" + METALS[layer]
    if kind == "Ant.d" and layer in VIAS:
        return "sum_v1" if layer == "Via1" else "sum_v1_" + VIAS[layer]
    raise Unreadable(f"{rule} is on no known layer")


def references(root):
    parents = {}
    for cell in root.iterfind("cells/cell"):
        name = cell.findtext("name") or ""
        variant = cell.findtext("variant") or ""
        key = f"{name}:{variant}" if variant else name
        refs = cell.findall("references/ref")
        if refs:
            parents[key] = (refs[0].findtext("parent") or "", refs[0].findtext("trans") or "")
    return parents


def to_top(cell, parents, top):
    # KLayout gives one reference a cell, so a cell placed several times is
    # located through its first placement only.
    trans = db.DCplxTrans()
    seen = set()
    while cell != top:
        if cell in seen or cell not in parents:
            raise Unreadable(f"cell {cell} has no reference path to {top}")
        seen.add(cell)
        parent, text = parents[cell]
        try:
            trans = db.DCplxTrans.from_s(text) * trans
        except RuntimeError as error:
            raise Unreadable(f"cell {cell}: reference {text!r}: {error}")
        cell = parent
    return trans


def read_item(item, categories, parents, top):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in categories:
        raise Unreadable(f"item of unknown category {rule!r}")
    cell = item.findtext("cell") or ""
    shape = None
    values = {}
    for value in item.iterfind("values/value"):
        text = value.text or ""
        found = SHAPE.match(text)
        if found and shape is None:
            try:
                if found.group(1) == "polygon":
                    shape = db.DPolygon.from_s(found.group(2)).bbox()
                else:
                    shape = db.DBox.from_s(found.group(2))
            except RuntimeError as error:
                raise Unreadable(f"{rule} in {cell}: {error}")
            continue
        found = VALUE.match(text)
        if found is None:
            raise Unreadable(f"{rule} in {cell}: value {text!r}")
        try:
            values[found.group(1)] = float(found.group(2))
        except ValueError:
            raise Unreadable(f"{rule} in {cell}: value {text!r}")
    if shape is None:
        raise Unreadable(f"{rule} in {cell}: no shape")
    local = shape.center()
    location = to_top(cell, parents, top) * local
    multiplicity = item.findtext("multiplicity") or "1"
    if not multiplicity.isdigit():
        raise Unreadable(f"{rule} in {cell}: multiplicity {multiplicity!r}")

    # Cumulative metal and via ratios
    if rule.startswith(("Ant.b_", "Ant.d_")):
        tag = ratio_tag(rule)
        found = LIMIT.search(categories[rule])
        if tag not in values or found is None:
            raise Unreadable(f"{rule} in {cell}: no {tag} value or no limit in the rule text")
        ratio = values[tag]
        limit = float(found.group(1))
        if ratio < limit:
            raise Unreadable(f"{rule} in {cell}: {tag} {ratio} is under the limit {limit}")
        verdict = "stands" if ratio <= MARGIN * limit else "FAIL"
        figure = f"ratio {ratio:.2f}"

    # Every other rule
    else:
        verdict = "FAIL"
        figure = ""
        if "agate" in values and "ametal" in values:
            if rule == "Ant.g":
                figure = f"diode {values['ametal']:.3f} um2"
            elif values["agate"] > 0:
                figure = f"ratio {values['ametal'] / values['agate']:.2f}"

    place = f"at ({location.x:.3f}, {location.y:.3f}) um"
    if cell != top:
        place += f", ({local.x:.3f}, {local.y:.3f}) in {cell}"
    if int(multiplicity) > 1:
        place += f" x{multiplicity}"
    return verdict, rule, figure, place


def main():
    if len(sys.argv) != 3:
        raise Unreadable("usage: antenna_strict.py REPORT TOPCELL")
    path, top = sys.argv[1], sys.argv[2]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{path}: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        raise Unreadable(f"{path} is not a report database")
    if root.findtext("top-cell") != top:
        raise Unreadable(f"{path} is on top cell {root.findtext('top-cell')!r}, not {top!r}")

    categories = {}
    for category in root.iterfind("categories/category"):
        categories[category.findtext("name") or ""] = category.findtext("description") or ""
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise Unreadable(f"{path} lacks the rules {' '.join(missing)}")

    parents = references(root)
    items = [read_item(item, categories, parents, top) for item in root.iterfind("items/item")]
    order = {rule: index for index, rule in enumerate(RULES)}
    items.sort(key=lambda entry: (entry[0] != "FAIL", order.get(entry[1], -1)))
    for verdict, rule, figure, place in items:
        print(f"{verdict:7} {rule:18} {figure:20} {place}")

    failing = sum(1 for entry in items if entry[0] == "FAIL")
    standing = len(items) - failing
    result = "FAIL" if failing else "PASS"
    print(f"antenna_strict: {result} {failing} failing, {standing} standing within {MARGIN} times the limit, "
          f"{len(categories)} rules, top cell {top}")
    return 1 if failing else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"antenna_strict: FAIL report not read: {error}")
        sys.exit(1)
