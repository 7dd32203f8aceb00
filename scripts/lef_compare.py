#!/usr/bin/env python3
# ==========================================================================
# lef_compare.py  Outline, pins and obstructions of two abstracts
# ==========================================================================
import sys


def read_macro(path):
    words = open(path).read().replace(";", " ; ").split()
    macro = {"outline": [], "pins": {}, "obstructions": []}
    index = words.index("MACRO") + 2
    pin = None
    shapes = None
    layer = None
    while index < len(words):
        word = words[index]
        if word in ("ORIGIN", "SIZE"):
            end = words.index(";", index)
            macro["outline"].append(" ".join([word] + [f"{float(value):.4f}" if value != "BY" else value
                                                       for value in words[index + 1:end]]))
            index = end
        elif word == "PIN" and pin is None:
            pin = words[index + 1]
            macro["pins"][pin] = {"direction": "", "use": "", "shapes": []}
            shapes = macro["pins"][pin]["shapes"]
            index += 1
        elif word in ("DIRECTION", "USE") and pin is not None:
            macro["pins"][pin][word.lower()] = words[index + 1]
            index += 1
        elif word == "OBS":
            shapes = macro["obstructions"]
        elif word == "LAYER":
            layer = words[index + 1]
            index += 1
        elif word in ("RECT", "POLYGON"):
            end = words.index(";", index)
            values = [value for value in words[index + 1:end] if value != "MASK"]
            shapes.append(f"{layer} {word} " + " ".join(f"{float(value):.4f}" for value in values))
            index = end
        elif word == "END" and pin is not None and index + 1 < len(words) and words[index + 1] == pin:
            pin = None
            shapes = None
            index += 1
        elif word == "END" and shapes is not None and pin is None:
            shapes = None
        index += 1
    for entry in macro["pins"].values():
        entry["shapes"].sort()
    macro["obstructions"].sort()
    return macro


def first_difference(base, other):
    if base["outline"] != other["outline"]:
        return f"outline {' '.join(base['outline'])} against {' '.join(other['outline'])}"
    for name in sorted(set(base["pins"]) | set(other["pins"])):
        if name not in other["pins"]:
            return f"pin {name} only in the first abstract"
        if name not in base["pins"]:
            return f"pin {name} only in the second abstract"
        first, second = base["pins"][name], other["pins"][name]
        for key in ("direction", "use"):
            if first[key] != second[key]:
                return f"pin {name} {key} {first[key]} against {second[key]}"
        for one, two in zip(first["shapes"], second["shapes"]):
            if one != two:
                return f"pin {name} shape {one} against {two}"
        if len(first["shapes"]) != len(second["shapes"]):
            return f"pin {name} has {len(first['shapes'])} shapes against {len(second['shapes'])}"
    for one, two in zip(base["obstructions"], other["obstructions"]):
        if one != two:
            return f"obstruction {one} against {two}"
    if len(base["obstructions"]) != len(other["obstructions"]):
        return f"{len(base['obstructions'])} obstruction shapes against {len(other['obstructions'])}"
    return None


if len(sys.argv) != 3:
    sys.exit("usage: lef_compare.py BASE.lef OTHER.lef")
base, other = read_macro(sys.argv[1]), read_macro(sys.argv[2])
difference = first_difference(base, other)
if difference:
    print(f"lef_compare: FAIL {sys.argv[2]} against {sys.argv[1]}: {difference}")
    sys.exit(1)
shapes = sum(len(entry["shapes"]) for entry in base["pins"].values())
print(f"lef_compare: {sys.argv[2]} matches {sys.argv[1]}: {' '.join(base['outline'])}, "
      f"{len(base['pins'])} pins with {shapes} shapes, {len(base['obstructions'])} obstruction shapes")
