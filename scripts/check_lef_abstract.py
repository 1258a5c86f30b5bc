#!/usr/bin/env python3
"""Compares a block's LEF abstract with a reference abstract, so the chip can take one in place of the other.

Usage: check_lef_abstract.py REFERENCE.lef CANDIDATE.lef

Exits 0 when the abstracts agree, 1 on differences and 2 when a file cannot be read.
"""

import collections
import decimal
import re
import sys

MACRO_KEYS = ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE")
PIN_KEYS = ("DIRECTION", "USE", "SHAPE")
SUPPLY_USES = ("POWER", "GROUND")
LIBRARY_KEYS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
BLOCK_KEYS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS")
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


class LefError(Exception):
    pass


def statements(path):
    """Yields the line number and words of every statement, without its semicolon."""
    words, start = [], 0
    with open(path, encoding="utf-8") as lef:
        try:
            lines = list(lef)
        except UnicodeDecodeError:
            raise LefError(f"{path}: not a UTF-8 text file") from None
    for number, line in enumerate(lines, 1):
        tokens = line.split("#", 1)[0].replace(";", " ; ").split()
        if not tokens:
            continue
        if not words and tokens[0] in BLOCK_KEYS and ";" not in tokens:
            yield number, tokens
            continue
        for token in tokens:
            if not words:
                start = number
            if token == ";" and not words:
                raise LefError(f"{path}:{number}: ';' without a statement")
            if token == ";":
                yield start, words
                words = []
            else:
                words.append(token)
    if words:
        raise LefError(f"{path}:{start}: statement without a closing ';'")


def canonical(text, where):
    """Writes a coordinate as its exact decimal value, so 155.520 and 155.52 are the same and nothing is rounded."""
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise LefError(f"{where}: '{text}' is not a number") from None
    if not value.is_finite():
        raise LefError(f"{where}: '{text}' is not a number")
    return format((value + 0).normalize(), "f")


def values(words, where):
    return " ".join(canonical(word, where) if NUMBER.fullmatch(word) else word for word in words)


def geometry(words, layer, where):
    """Returns one port shape as text: layer, kind, optional mask and coordinates."""
    kind, rest = words[0], words[1:]
    mask = ""
    if rest[:1] == ["MASK"] and len(rest) > 1:
        mask, rest = f" MASK {rest[1]}", rest[2:]
    if kind == "VIA":
        if len(rest) != 3:
            raise LefError(f"{where}: VIA needs x, y and a via name")
        return f"VIA{mask} {canonical(rest[0], where)} {canonical(rest[1], where)} {rest[2]}"
    if layer is None:
        raise LefError(f"{where}: {kind} before any LAYER in the PORT")
    if kind == "RECT":
        if len(rest) != 4:
            raise LefError(f"{where}: RECT needs four numbers")
        corners = [decimal.Decimal(canonical(word, where)) for word in rest]
        xs = sorted(corners[0::2])
        ys = sorted(corners[1::2])
        rest = [str(xs[0]), str(ys[0]), str(xs[1]), str(ys[1])]
    elif len(rest) < 6 or len(rest) % 2:
        raise LefError(f"{where}: POLYGON needs at least three x, y points")
    return f"{layer} {kind}{mask} " + " ".join(canonical(word, where) for word in rest)


def not_understood(words, where, section):
    return LefError(f"{where}: '{' '.join(words)}' is not understood inside {section}")


def read_lef(path):
    """Returns the one macro of a LEF file: name, macro statements, pins and the count of OBS statements."""
    macro = None
    pin = port = layer = None
    section = "library"
    for line, words in statements(path):
        where = f"{path}:{line}"
        key = words[0]
        named = len(words) == 2

        if section == "library":
            if key == "MACRO" and named:
                if macro:
                    raise LefError(f"{where}: second MACRO {words[1]}, the check compares one block a file")
                macro = {"name": words[1], "keys": {}, "pins": {}, "obs": 0}
                section = "MACRO"
            elif key == "UNITS" and len(words) == 1:
                section = "UNITS"
            elif key in LIBRARY_KEYS or words == ["END", "LIBRARY"]:
                pass
            else:
                raise not_understood(words, where, section)
        elif section == "UNITS":
            if words == ["END", "UNITS"]:
                section = "library"
            elif key != "DATABASE":
                raise not_understood(words, where, section)

        elif section == "MACRO":
            if key in MACRO_KEYS and len(words) > 1:
                if key in macro["keys"]:
                    raise LefError(f"{where}: second {key} in MACRO {macro['name']}")
                if key == "SIZE" and not (len(words) == 4 and words[2] == "BY" and NUMBER.fullmatch(words[1])
                                          and NUMBER.fullmatch(words[3])):
                    raise not_understood(words, where, f"MACRO {macro['name']}")
                macro["keys"][key] = values(words[1:], where)
            elif key == "PIN" and named:
                if words[1] in macro["pins"]:
                    raise LefError(f"{where}: second PIN {words[1]}")
                pin = {"name": words[1], "keys": {}, "ports": []}
                macro["pins"][words[1]] = pin
                section = "PIN"
            elif words == ["OBS"]:
                section = "OBS"
            elif words == ["END", macro["name"]]:
                section = "library"
            else:
                raise not_understood(words, where, section)

        elif section == "PIN":
            if key in PIN_KEYS and len(words) > 1 and key not in pin["keys"]:
                pin["keys"][key] = " ".join(words[1:])
            elif words == ["PORT"]:
                port, layer = [], None
                pin["ports"].append(port)
                section = "PORT"
            elif words == ["END", pin["name"]]:
                section = "MACRO"
            else:
                raise not_understood(words, where, f"PIN {pin['name']}")
        elif section == "PORT":
            if key == "LAYER" and named:
                layer = words[1]
            elif key in ("RECT", "POLYGON", "VIA"):
                port.append(geometry(words, layer, where))
            elif words == ["END"]:
                section = "PIN"
            else:
                raise not_understood(words, where, f"a PORT of PIN {pin['name']}")

        # obstructions follow the routing inside the block and are only counted
        elif section == "OBS":
            if key in ("RECT", "POLYGON", "VIA", "PATH"):
                macro["obs"] += 1
            elif words == ["END"]:
                section = "MACRO"
            elif key not in ("LAYER", "WIDTH"):
                raise not_understood(words, where, section)

    if section != "library":
        raise LefError(f"{path}: file ends inside {section}")
    if macro is None or "SIZE" not in macro["keys"]:
        raise LefError(f"{path}: no MACRO with a SIZE")
    return macro


def compare(reference, candidate):
    differences = []
    if reference["name"] != candidate["name"]:
        differences.append(f"MACRO {reference['name']} in the reference, {candidate['name']} in the candidate")
    for key in MACRO_KEYS:
        was, now = reference["keys"].get(key), candidate["keys"].get(key)
        if was != now:
            differences.append(f"{key} {was or '(none)'} in the reference, {now or '(none)'} in the candidate")

    pins = reference["pins"]
    others = candidate["pins"]
    differences += [f"pin {name} missing from the candidate" for name in pins if name not in others]
    differences += [f"pin {name} not in the reference" for name in others if name not in pins]

    counts = collections.Counter()
    for name, pin in pins.items():
        other = others.get(name)
        if other is None:
            continue
        counts["supply" if pin["keys"].get("USE") in SUPPLY_USES else "signal"] += 1
        for key in PIN_KEYS:
            was, now = pin["keys"].get(key), other["keys"].get(key)
            if was != now:
                differences.append(f"pin {name}: {key} {was or '(none)'} in the reference, "
                                   f"{now or '(none)'} in the candidate")

        shapes = collections.Counter(shape for port in pin["ports"] for shape in port)
        other_shapes = collections.Counter(shape for port in other["ports"] for shape in port)
        counts["shapes"] += sum(shapes.values())
        differences += [f"pin {name}: {shape} only in the reference" for shape in sorted(shapes - other_shapes)]
        differences += [f"pin {name}: {shape} only in the candidate" for shape in sorted(other_shapes - shapes)]
        if shapes == other_shapes:
            ports = sorted(sorted(port) for port in pin["ports"])
            other_ports = sorted(sorted(port) for port in other["ports"])
            if ports != other_ports:
                differences.append(f"pin {name}: same shapes, grouped in {len(ports)} PORT in the reference and "
                                   f"{len(other_ports)} PORT in the candidate")
    return differences, counts


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        sys.exit(2)
    reference_path, candidate_path = sys.argv[1:]
    try:
        reference = read_lef(reference_path)
        candidate = read_lef(candidate_path)
    except (OSError, LefError) as error:
        print(f"lef: cannot compare: {error}", file=sys.stderr)
        sys.exit(2)

    differences, counts = compare(reference, candidate)
    for difference in differences:
        print(f"lef: FAIL {difference}")
    print(f"lef: note OBS is not compared, because it follows the routing inside the block "
          f"({reference['obs']} shapes in the reference, {candidate['obs']} in the candidate)")
    compared = (f"{counts['signal']} signal pins, {counts['supply']} supply pins and {counts['shapes']} pin shapes "
                f"of {reference['name']}, coordinates as exact decimals")
    if differences:
        print(f"lef: fail, {len(differences)} differences in {candidate_path} against {reference_path} "
              f"({compared})")
        sys.exit(1)
    print(f"lef: pass, {candidate_path} matches {reference_path}: SIZE {reference['keys']['SIZE']}, {compared}")


if __name__ == "__main__":
    main()
