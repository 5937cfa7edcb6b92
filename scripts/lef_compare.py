#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

SHOWN = 20
BLOCKS = {"MACRO", "PIN", "UNITS", "PROPERTYDEFINITIONS", "SITE"}
BARE_BLOCKS = {"PORT", "OBS"}


class Unreadable(Exception):
    pass


# numbers compare by value, so that 0.0840 equals 0.084
def normal(words):
    result = []
    for word in words:
        try:
            result.append(str(Decimal(word).normalize()) if word[0] in "-.0123456789" else word)
        except InvalidOperation:
            result.append(word)
    return " ".join(result)


def tokens(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"no LEF ({error})")
    words = []
    for line in text.splitlines():
        words += line.split("#", 1)[0].replace(";", " ; ").split()
    if not words:
        raise Unreadable(f"{path} is empty")
    return words


def read_lef(path):
    words = tokens(path)
    header = {}
    macros = {}
    stack = []
    macro = pin = None
    layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "END":
            if not stack:
                if words[index + 1:index + 2] == ["LIBRARY"]:
                    break
                raise Unreadable(f"END {' '.join(words[index + 1:index + 2])} outside any block in {path}")
            kind, name = stack.pop()
            if kind in BARE_BLOCKS:
                index += 1
            elif words[index + 1:index + 2] == [name]:
                index += 2
            else:
                raise Unreadable(f"{kind} {name} in {path} ends with END {' '.join(words[index + 1:index + 2])}")
            if kind == "MACRO":
                macro = None
            elif kind == "PIN":
                pin = None
            layer = None
            continue
        inside = stack[-1][0] if stack else None
        if word in BLOCKS and inside not in BARE_BLOCKS and not (word == "SITE" and inside == "MACRO"):
            if index + 1 >= len(words):
                raise Unreadable(f"{word} without a name at the end of {path}")
            name = words[index + 1]
            if word in ("UNITS", "PROPERTYDEFINITIONS"):
                stack.append((word, word))
                index += 1
                continue
            stack.append((word, name))
            if word == "MACRO":
                macro = macros.setdefault(name, {"attributes": {}, "pins": {}, "obstructions": Counter()})
            elif word == "PIN":
                if macro is None:
                    raise Unreadable(f"PIN {name} outside a macro in {path}")
                pin = macro["pins"].setdefault(name, {"attributes": {}, "shapes": Counter(), "ports": 0})
            index += 2
            continue
        if word in BARE_BLOCKS:
            stack.append((word, word))
            if word == "PORT":
                if pin is None:
                    raise Unreadable(f"PORT outside a pin in {path}")
                pin["ports"] += 1
            elif macro is None:
                raise Unreadable(f"OBS outside a macro in {path}")
            layer = None
            index += 1
            continue

        # one statement, up to its semicolon
        end = index
        while end < len(words) and words[end] != ";":
            end += 1
        if end == len(words):
            raise Unreadable(f"statement without a semicolon in {path}: {' '.join(words[index:index + 8])}")
        statement = words[index:end]
        index = end + 1
        block = stack[-1][0] if stack else None
        if block in BARE_BLOCKS:
            target = pin["shapes"] if block == "PORT" else macro["obstructions"]
            if statement[0] == "LAYER":
                layer = normal(statement[1:])
            else:
                target[(layer, normal(statement))] += 1
        elif block == "PIN":
            pin["attributes"].setdefault(statement[0], []).append(normal(statement[1:]))
        elif block == "MACRO":
            macro["attributes"].setdefault(statement[0], []).append(normal(statement[1:]))
        else:
            header.setdefault(" ".join(name for _, name in stack + [(None, statement[0])]), []).append(
                normal(statement[1:]))
    if stack:
        raise Unreadable(f"{' '.join(kind + ' ' + name for kind, name in stack)} not ended in {path}")
    if not macros:
        raise Unreadable(f"no MACRO in {path}")
    return header, macros


def shape_text(key):
    layer, shape = key
    return f"{layer} {shape}" if layer else shape


def compare_shapes(label, before, after):
    lines = [f"{label}: {shape_text(key)} is gone" for key in sorted(before - after, key=str)]
    lines += [f"{label}: {shape_text(key)} is new" for key in sorted(after - before, key=str)]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("changed")
    args = parser.parse_args()
    try:
        released_header, released = read_lef(args.released)
        changed_header, changed = read_lef(args.changed)
    except Unreadable as error:
        print(f"FAIL abstract-files: {error}")
        return 1
    results = []

    def judge(item, differences, message):
        results.append(not differences)
        print(f"{'FAIL' if differences else 'PASS'} {item}: "
              + (f"differences: {len(differences)}" if differences else message))
        for line in differences[:SHOWN]:
            print(f"     {line}")
        if len(differences) > SHOWN:
            print(f"     and {len(differences) - SHOWN} more")

    # header and macro statements
    differences = [f"{key}: {released_header.get(key)} is now {changed_header.get(key)}"
                   for key in sorted(set(released_header) | set(changed_header))
                   if released_header.get(key) != changed_header.get(key)]
    differences += [f"macro {name} is gone" for name in sorted(set(released) - set(changed))]
    differences += [f"macro {name} is new" for name in sorted(set(changed) - set(released))]
    common = sorted(set(released) & set(changed))
    for name in common:
        before, after = released[name]["attributes"], changed[name]["attributes"]
        differences += [f"{name} {key}: {' / '.join(before.get(key, ['none']))} is now "
                        f"{' / '.join(after.get(key, ['none']))}"
                        for key in sorted(set(before) | set(after)) if before.get(key) != after.get(key)]
    judge("abstract-macro", differences,
          "; ".join(f"{name} equal in {', '.join(key.lower() for key in released[name]['attributes'])}"
                    for name in common)
          + ", with equal units")

    # pins
    differences = []
    pins = 0
    for name in common:
        before, after = released[name]["pins"], changed[name]["pins"]
        differences += [f"pin {pin} is gone" for pin in sorted(set(before) - set(after))]
        differences += [f"pin {pin} is new" for pin in sorted(set(after) - set(before))]
        for pin in sorted(set(before) & set(after)):
            pins += 1
            old, new = before[pin], after[pin]
            differences += [f"pin {pin} {key}: {' / '.join(old['attributes'].get(key, ['none']))} is now "
                            f"{' / '.join(new['attributes'].get(key, ['none']))}"
                            for key in sorted(set(old["attributes"]) | set(new["attributes"]))
                            if old["attributes"].get(key) != new["attributes"].get(key)]
            if old["ports"] != new["ports"]:
                differences.append(f"pin {pin}: {old['ports']} ports are now {new['ports']}")
            differences += compare_shapes(f"pin {pin}", old["shapes"], new["shapes"])
    shapes = sum(sum(pin["shapes"].values()) for macro in released.values() for pin in macro["pins"].values())
    judge("abstract-pins", differences, f"{pins} pins with {shapes} port shapes equal in direction, use and shape")

    # obstructions
    differences = []
    for name in common:
        differences += compare_shapes(f"{name} obstruction", released[name]["obstructions"],
                                      changed[name]["obstructions"])
    shapes = sum(sum(macro["obstructions"].values()) for macro in released.values())
    judge("abstract-obstructions", differences, f"{shapes} obstruction shapes equal")

    print(f"eco-abstract: {sum(results)} of {len(results)} items pass")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
