#!/usr/bin/env python3
# ============================================================================
# compare_views.py  Outline and pins of two revisions' hand-off views
# ============================================================================

import argparse
import pathlib
import re
import sys
from decimal import Decimal, InvalidOperation

# Layers of the kit's GDS: the die outline, and pin shapes and labels of the
# metals
DIE_LAYER     = (235, 4)
METAL_LAYERS  = (68, 69, 70, 71, 72)
PIN_DATATYPE  = 16
SUPPLY_PINS   = {"vccd1": "POWER", "vssd1": "GROUND"}
OUTLINE_ITEMS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def tokens_of(path):
    tokens = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            tokens.append((token, number))
    return tokens


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.index = 0

    def fail(self, message):
        number = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        raise Unparsed(f"{self.path}:{number}: {message}")

    def next(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def statement(self, keyword):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def end(self, name):
        token = self.next()
        if token != name:
            self.fail(f"END {token} closes {name}")

    def numbers(self, words, count=None):
        try:
            values = [Decimal(word) for word in words]
        except InvalidOperation:
            self.fail(f"not a number in {' '.join(words)}")
        if count is not None and len(values) != count:
            self.fail(f"{count} numbers expected, found {' '.join(words)}")
        return values

    def read(self):
        library = {"units": None, "macros": {}}
        while self.index < len(self.tokens):
            keyword = self.next()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement(keyword)
            elif keyword == "UNITS":
                while (token := self.next()) != "END":
                    words = self.statement(token)
                    if token == "DATABASE" and words[:1] == ["MICRONS"]:
                        library["units"] = self.numbers(words[1:], 1)[0]
                self.end("UNITS")
            elif keyword == "MACRO":
                name = self.next()
                library["macros"][name] = self.macro(name)
            elif keyword == "END":
                self.end("LIBRARY")
                if self.index != len(self.tokens):
                    self.fail("text after END LIBRARY")
                return library
            else:
                self.fail(f"unparsed statement {keyword}")
        self.fail("no END LIBRARY")

    def macro(self, name):
        macro = {"outline": {}, "pins": {}, "obstructions": {}}
        while True:
            keyword = self.next()
            if keyword in OUTLINE_ITEMS:
                macro["outline"][keyword] = tuple(self.statement(keyword))
            elif keyword == "PIN":
                pin_name = self.next()
                if pin_name in macro["pins"]:
                    self.fail(f"pin {pin_name} given twice")
                macro["pins"][pin_name] = self.pin(pin_name)
            elif keyword == "OBS":
                macro["obstructions"] = self.shapes_until_end(allow_class=False)
            elif keyword == "END":
                self.end(name)
                return macro
            else:
                self.fail(f"unparsed statement {keyword} in MACRO {name}")

    def pin(self, name):
        pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": [], "antenna": []}
        while True:
            keyword = self.next()
            if keyword in ("DIRECTION", "USE", "SHAPE"):
                pin[keyword] = " ".join(self.statement(keyword))
            elif keyword.startswith("ANTENNA"):
                pin["antenna"].append((keyword, tuple(self.statement(keyword))))
            elif keyword == "PORT":
                pin["ports"].append(self.shapes_until_end(allow_class=True))
            elif keyword == "END":
                self.end(name)
                return pin
            else:
                self.fail(f"unparsed statement {keyword} in PIN {name}")

    # Shapes by layer, each a rectangle or polygon in microns; END closes
    def shapes_until_end(self, allow_class):
        shapes = {}
        layer = None
        while True:
            keyword = self.next()
            if keyword == "END":
                return {layer: tuple(sorted(items)) for layer, items in shapes.items()}
            words = self.statement(keyword)
            if keyword == "LAYER":
                if len(words) != 1:
                    self.fail(f"unparsed LAYER statement: LAYER {' '.join(words)}")
                layer = words[0]
                shapes.setdefault(layer, [])
            elif keyword == "RECT" and layer is not None:
                x1, y1, x2, y2 = self.numbers(words, 4)
                shapes[layer].append(("RECT", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword == "POLYGON" and layer is not None:
                points = self.numbers(words)
                if len(points) < 6 or len(points) % 2:
                    self.fail(f"unparsed POLYGON statement: {' '.join(words)}")
                shapes[layer].append(("POLYGON",) + tuple(points))
            elif keyword == "CLASS" and allow_class:
                shapes.setdefault("CLASS", []).append(tuple(words))
            else:
                self.fail(f"unparsed statement {keyword} {' '.join(words)}")


def describe_shapes(port, size):
    texts = []
    for layer, items in sorted(port.items()):
        for item in items:
            if item[0] == "RECT" and size is not None:
                x1, y1, x2, y2 = item[1:]
                sides = [side for side, touches in (("west", x1 == 0), ("east", x2 == size[0]),
                                                    ("south", y1 == 0), ("north", y2 == size[1])) if touches]
                texts.append(f"{layer} ({x1} {y1} {x2} {y2}) {'/'.join(sides) or 'inside'}")
            else:
                texts.append(f"{layer} {' '.join(str(value) for value in item)}")
    return "; ".join(texts) if texts else "no shapes"


def compare_lef(paths, results):
    libraries = []
    for path in paths:
        if not path.is_file():
            results.append(("FAIL", "lef", f"{path} is missing"))
            return
        try:
            libraries.append(LefReader(path).read())
        except Unparsed as error:
            results.append(("FAIL", "lef", f"cannot be read: {error}"))
            return
    first, second = libraries

    if first["units"] != second["units"]:
        results.append(("FAIL", "lef units", f"DATABASE MICRONS {first['units']} against {second['units']}"))
    if set(first["macros"]) != set(second["macros"]) or len(first["macros"]) != 1:
        results.append(("FAIL", "lef macros", f"{sorted(first['macros'])} against {sorted(second['macros'])}, one macro expected"))
        return
    name = next(iter(first["macros"]))
    macro_a = first["macros"][name]
    macro_b = second["macros"][name]

    # Outline
    differences = []
    summary = []
    for item in OUTLINE_ITEMS:
        value_a = macro_a["outline"].get(item)
        value_b = macro_b["outline"].get(item)
        if value_a != value_b:
            differences.append(f"{item} {' '.join(value_a) if value_a else 'absent'} against {' '.join(value_b) if value_b else 'absent'}")
        else:
            summary.append(f"{item} {' '.join(value_a)}" if value_a else f"{item} absent in both")
    if "SIZE" not in macro_a["outline"]:
        differences.append("no SIZE")
    if differences:
        results.append(("FAIL", "outline", f"{name}: " + ", ".join(differences)))
    else:
        results.append(("PASS", "outline", f"{name}: " + ", ".join(summary)))
    size = None
    if "SIZE" in macro_a["outline"]:
        words = macro_a["outline"]["SIZE"]
        size = (Decimal(words[0]), Decimal(words[2]))

    # Pins
    pins_a = macro_a["pins"]
    pins_b = macro_b["pins"]
    for pin in sorted(set(pins_a) - set(pins_b)):
        results.append(("FAIL", "pins", f"{pin} only in {paths[0]}"))
    for pin in sorted(set(pins_b) - set(pins_a)):
        results.append(("FAIL", "pins", f"{pin} only in {paths[1]}"))
    compared = 0
    antenna_changes = 0
    for pin in sorted(set(pins_a) & set(pins_b)):
        a = pins_a[pin]
        b = pins_b[pin]
        for item in ("DIRECTION", "USE", "SHAPE"):
            if a[item] != b[item]:
                results.append(("FAIL", "pins", f"{pin}: {item} {a[item]} against {b[item]}"))
        ports_a = sorted(a["ports"], key=repr)
        ports_b = sorted(b["ports"], key=repr)
        if len(ports_a) != len(ports_b):
            results.append(("FAIL", "pins", f"{pin}: {len(ports_a)} ports against {len(ports_b)}"))
        elif ports_a != ports_b:
            moved = [(port_a, port_b) for port_a, port_b in zip(ports_a, ports_b) if port_a != port_b]
            port_a, port_b = moved[0]
            results.append(("FAIL", "pins", f"{pin}: {describe_shapes(port_a, size)} against {describe_shapes(port_b, size)}"))
        if not a["ports"]:
            results.append(("FAIL", "pins", f"{pin} has no port"))
        if a["antenna"] != b["antenna"]:
            antenna_changes += 1
        compared += 1
    signal_pins = [pin for pin in pins_a if pin not in SUPPLY_PINS]
    if not signal_pins:
        results.append(("FAIL", "pins", "no signal pins"))
    if not any(result[0] == "FAIL" and result[1] == "pins" for result in results):
        results.append(("PASS", "pins", f"{compared} pins with the same direction, use, layers and shapes "
                                        f"({len(signal_pins)} signal pins)"))
    # Antenna figures follow each revision's routing, so they are shown only.
    results.append(("INFO", "antenna", f"antenna figures differ on {antenna_changes} pins, not compared"))

    # Supply pins and their ports
    supply_faults = []
    for pin, use in SUPPLY_PINS.items():
        for path, pins in zip(paths, (pins_a, pins_b)):
            if pin not in pins:
                supply_faults.append(f"{pin} missing in {path}")
            elif pins[pin]["USE"] != use or not pins[pin]["ports"]:
                supply_faults.append(f"{pin} in {path} has USE {pins[pin]['USE']} and {len(pins[pin]['ports'])} ports")
        if pin in pins_a and pin in pins_b and pins_a[pin]["ports"] != pins_b[pin]["ports"]:
            supply_faults.append(f"{pin} ports differ")
    if supply_faults:
        results.append(("FAIL", "supply pins", ", ".join(supply_faults)))
    else:
        counts = []
        for pin in SUPPLY_PINS:
            shapes = sum(len(items) for port in pins_a[pin]["ports"] for items in port.values())
            layers = sorted({layer for port in pins_a[pin]["ports"] for layer in port})
            counts.append(f"{pin} {len(pins_a[pin]['ports'])} port, {shapes} shapes on {','.join(layers)}")
        results.append(("PASS", "supply pins", "; ".join(counts)))

    # Obstructions
    if macro_a["obstructions"] != macro_b["obstructions"]:
        layers = sorted(set(macro_a["obstructions"]) ^ set(macro_b["obstructions"])) or \
            sorted(layer for layer in macro_a["obstructions"] if macro_a["obstructions"][layer] != macro_b["obstructions"].get(layer))
        results.append(("FAIL", "obstructions", f"differ on {', '.join(layers)}"))
    else:
        results.append(("PASS", "obstructions", f"the same on {', '.join(sorted(macro_a['obstructions'])) or 'no layer'}"))


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def read_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unparsed(f"{path} has {len(tops)} top cells")
    top = tops[0]
    dbu = Decimal(str(layout.dbu))

    def microns(value):
        return Decimal(value) * dbu

    def shapes_on(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return []
        found = []
        for shape in top.shapes(index).each():
            if shape.is_text():
                continue
            polygon = shape.polygon
            points = tuple((microns(point.x), microns(point.y)) for point in polygon.each_point_hull())
            found.append(points)
        return sorted(found)

    box = top.bbox()
    texts = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if shape.is_text():
                position = shape.text.trans.disp
                texts.append((info.layer, info.datatype, shape.text.string, microns(position.x), microns(position.y)))
    return {
        "top": top.name,
        "dbu": dbu,
        "bbox": (microns(box.left), microns(box.bottom), microns(box.right), microns(box.top)),
        "die": shapes_on(*DIE_LAYER),
        "pins": {layer: shapes_on(layer, PIN_DATATYPE) for layer in METAL_LAYERS},
        "labels": sorted(texts),
    }


def text_of(values):
    if isinstance(values, Decimal):
        return f"{values.normalize():f}"
    return "(" + " ".join(text_of(value) for value in values) + ")"


def compare_gds(paths, results):
    views = []
    for path in paths:
        if not path.is_file():
            results.append(("FAIL", "gds", f"{path} is missing"))
            return
        try:
            views.append(read_gds(path))
        except (Unparsed, RuntimeError) as error:
            results.append(("FAIL", "gds", f"cannot be read: {error}"))
            return
    a, b = views

    faults = []
    if a["top"] != b["top"]:
        faults.append(f"top cell {a['top']} against {b['top']}")
    if a["dbu"] != b["dbu"]:
        faults.append(f"database unit {a['dbu']} against {b['dbu']}")
    if a["bbox"] != b["bbox"]:
        faults.append(f"top cell bounding box {text_of(a['bbox'])} against {text_of(b['bbox'])}")
    if a["die"] != b["die"]:
        faults.append(f"die outline on {DIE_LAYER[0]}/{DIE_LAYER[1]} {text_of(a['die'])} against {text_of(b['die'])}")
    if faults:
        results.append(("FAIL", "gds die", ", ".join(faults)))
    else:
        box = text_of(a["bbox"])
        outline = f"{len(a['die'])} outline shape on {DIE_LAYER[0]}/{DIE_LAYER[1]}" if a["die"] else \
            f"no outline shape on {DIE_LAYER[0]}/{DIE_LAYER[1]} in either, bounding box only"
        results.append(("PASS", "gds die", f"top cell {a['top']}, bounding box {box}, {outline}"))

    faults = []
    for layer in METAL_LAYERS:
        if a["pins"][layer] != b["pins"][layer]:
            extra = [shape for shape in b["pins"][layer] if shape not in a["pins"][layer]]
            faults.append(f"pin shapes on {layer}/{PIN_DATATYPE} differ, first new one {text_of(extra[:1])}")
    if a["labels"] != b["labels"]:
        changed = [label for label in b["labels"] if label not in a["labels"]]
        faults.append(f"labels differ, first new one {changed[:1] and changed[0][2]} at {text_of(changed[0][3:]) if changed else ''}")
    if faults:
        results.append(("FAIL", "gds pins", ", ".join(faults)))
    else:
        count = sum(len(shapes) for shapes in a["pins"].values())
        results.append(("PASS", "gds pins", f"{count} pin shapes and {len(a['labels'])} labels the same"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=pathlib.Path, help="folder of one revision's views")
    parser.add_argument("second", type=pathlib.Path, help="folder of the other revision's views")
    parser.add_argument("--design", default="xpic")
    args = parser.parse_args()

    results = []
    compare_lef([folder / f"{args.design}.lef" for folder in (args.first, args.second)], results)
    compare_gds([folder / f"{args.design}.gds" for folder in (args.first, args.second)], results)

    for verdict, check, text in results:
        print(f"{verdict} {check}: {text}")
    passed = sum(1 for result in results if result[0] == "PASS")
    failed = sum(1 for result in results if result[0] == "FAIL")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
