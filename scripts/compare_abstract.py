#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_abstract.py : outline and pins of two block abstracts
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
import tempfile
from decimal import Decimal, InvalidOperation

SHOWN_DIFFERENCES = 10
BLOCK_KEYWORDS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS")


class AbstractError(Exception):
    pass


# ======================================================================
# LEF reading
# ======================================================================
def statements(text, path):
    """Yield (line, words) for each LEF statement, ';' ending a statement
    and the block keywords (MACRO, PIN, PORT, OBS, END) ending one on
    their own line."""
    words = []
    first_line = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        if words and line.split()[:1] and line.split()[0] in BLOCK_KEYWORDS:
            raise AbstractError(f"{path} line {first_line}: statement without ';' before line {number}")
        for word in line.replace(";", " ; ").split():
            if first_line is None:
                first_line = number
            if word == ";":
                yield first_line, words
                words = []
                first_line = None
            else:
                words.append(word)
        if words and words[0] in BLOCK_KEYWORDS:
            yield first_line, words
            words = []
            first_line = None
    if words:
        raise AbstractError(f"{path} line {first_line}: statement without ';' at the end of the file")


def number(word, where):
    try:
        value = Decimal(word)
    except InvalidOperation:
        value = None
    if value is None or not value.is_finite():
        raise AbstractError(f"{where}: '{word}' is not a number")
    return value


class Macro:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.pins = {}
        self.pin_order = []


def read_pin(name, items, path):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    port = None
    layer = None
    for line, words in items:
        where = f"{path} line {line}, pin {name}"
        keyword = words[0]
        if port is None:
            if keyword in ("DIRECTION", "USE", "SHAPE") and len(words) >= 2:
                pin[keyword] = " ".join(words[1:])
            elif keyword == "PORT" and len(words) == 1:
                port = []
                layer = None
            else:
                raise AbstractError(f"{where}: cannot parse '{' '.join(words)}'")
            continue
        if keyword == "END" and len(words) == 1:
            pin["ports"].append(port)
            port = None
        elif keyword == "LAYER" and len(words) == 2:
            layer = words[1]
        elif keyword == "RECT" and layer is not None:
            values = words[1:]
            if len(values) == 6 and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                raise AbstractError(f"{where}: cannot parse '{' '.join(words)}'")
            x0, y0, x1, y1 = (number(value, where) for value in values)
            port.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        else:
            raise AbstractError(f"{where}: cannot parse '{' '.join(words)}'")
    if port is not None:
        raise AbstractError(f"{path}: pin {name} has a PORT without END")
    if not pin["ports"]:
        raise AbstractError(f"{path}: pin {name} has no PORT")
    # Rectangles are kept sorted, so their order in the file is no difference
    pin["ports"] = [sorted(shapes) for shapes in pin["ports"]]
    return pin


def read_abstract(path, macro_name=None):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error.strerror}") from None

    macros = []
    items = list(statements(text, path))
    index = 0
    while index < len(items):
        line, words = items[index]
        index += 1
        if words[0] != "MACRO":
            continue
        if len(words) != 2:
            raise AbstractError(f"{path} line {line}: cannot parse '{' '.join(words)}'")
        macro = Macro(words[1])
        macros.append(macro)
        while True:
            if index >= len(items):
                raise AbstractError(f"{path}: macro {macro.name} has no END")
            line, words = items[index]
            index += 1
            keyword = words[0]
            if words == ["END", macro.name]:
                break
            if keyword == "PIN" and len(words) == 2:
                name = words[1]
                body = []
                while index < len(items) and items[index][1] != ["END", name]:
                    body.append(items[index])
                    index += 1
                if index >= len(items):
                    raise AbstractError(f"{path}: pin {name} has no END {name}")
                index += 1
                if name in macro.pins:
                    raise AbstractError(f"{path} line {line}: pin {name} appears twice")
                macro.pins[name] = read_pin(name, body, path)
                macro.pin_order.append(name)
            elif keyword == "OBS":
                while index < len(items) and items[index][1] != ["END"]:
                    index += 1
                index += 1
            elif keyword in ("CLASS", "ORIGIN", "SIZE"):
                macro.fields[keyword] = words[1:]
            elif keyword in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"):
                continue
            else:
                raise AbstractError(f"{path} line {line}: cannot parse '{' '.join(words)}' in macro {macro.name}")

    if macro_name is not None:
        macros = [macro for macro in macros if macro.name == macro_name]
    if len(macros) != 1:
        raise AbstractError(f"{path}: {len(macros)} macros found where one is expected")
    macro = macros[0]
    for keyword in ("CLASS", "ORIGIN", "SIZE"):
        if keyword not in macro.fields:
            raise AbstractError(f"{path}: macro {macro.name} has no {keyword}")
    size = macro.fields["SIZE"]
    origin = macro.fields["ORIGIN"]
    if len(size) != 3 or size[1] != "BY" or len(origin) != 2:
        raise AbstractError(f"{path}: cannot parse SIZE or ORIGIN of macro {macro.name}")
    where = f"{path}, macro {macro.name}"
    macro.size = (number(size[0], where), number(size[2], where))
    macro.origin = (number(origin[0], where), number(origin[1], where))
    macro.cell_class = " ".join(macro.fields["CLASS"])
    return macro


# ======================================================================
# Comparison
# ======================================================================
def show_rect(shape):
    layer, (x0, y0, x1, y1) = shape
    return f"{layer} {x0} {y0} {x1} {y1}"


def compare_pin(name, reference, candidate):
    for keyword in ("DIRECTION", "USE", "SHAPE"):
        if reference[keyword] != candidate[keyword]:
            return f"pin {name}: {keyword} {reference[keyword]} against {candidate[keyword]}"
    if len(reference["ports"]) != len(candidate["ports"]):
        return f"pin {name}: {len(reference['ports'])} ports against {len(candidate['ports'])}"
    for port, (wanted, found) in enumerate(zip(reference["ports"], candidate["ports"]), 1):
        if wanted == found:
            continue
        if len(wanted) != len(found):
            return f"pin {name} port {port}: {len(wanted)} rectangles against {len(found)}"
        for wanted_shape, found_shape in zip(wanted, found):
            if wanted_shape != found_shape:
                return f"pin {name} port {port}: RECT {show_rect(wanted_shape)} against {show_rect(found_shape)}"
    return None


def compare(reference, candidate):
    differences = []
    if reference.name != candidate.name:
        differences.append(f"macro name {reference.name} against {candidate.name}")
    if reference.cell_class != candidate.cell_class:
        differences.append(f"CLASS {reference.cell_class} against {candidate.cell_class}")
    if reference.origin != candidate.origin:
        differences.append("ORIGIN {} {} against {} {}".format(*reference.origin, *candidate.origin))
    if reference.size != candidate.size:
        differences.append("SIZE {} BY {} against {} BY {}".format(*reference.size, *candidate.size))

    missing = [name for name in reference.pin_order if name not in candidate.pins]
    extra = [name for name in candidate.pin_order if name not in reference.pins]
    for name in missing:
        differences.append(f"pin {name} missing")
    for name in extra:
        differences.append(f"pin {name} not in the reference")

    common = [name for name in reference.pin_order if name in candidate.pins]
    candidate_common = [name for name in candidate.pin_order if name in reference.pins]
    for position, (wanted, found) in enumerate(zip(common, candidate_common), 1):
        if wanted != found:
            differences.append(f"pin order: place {position} holds {found}, the reference has {wanted}")
            break

    for name in common:
        difference = compare_pin(name, reference.pins[name], candidate.pins[name])
        if difference:
            differences.append(difference)
    return differences, len(common)


def run(reference_path, candidate_path, macro_name=None, quiet=False):
    """Return the number of differences, or None when a file cannot be read."""
    try:
        reference = read_abstract(reference_path, macro_name)
        candidate = read_abstract(candidate_path, macro_name)
    except AbstractError as error:
        if not quiet:
            print(f"compare_abstract: ERROR {error}")
        return None
    differences, compared = compare(reference, candidate)
    if quiet:
        return len(differences)

    print(f"compare_abstract: reference {reference_path}")
    print(f"compare_abstract: candidate {candidate_path}")
    print("compare_abstract: macro {}, CLASS {}, ORIGIN {} {}, SIZE {} BY {}".format(
        reference.name, reference.cell_class, *reference.origin, *reference.size))
    print(f"compare_abstract: {compared} pins compared of {len(reference.pins)} in the reference "
          f"and {len(candidate.pins)} in the candidate (OBS is not compared)")
    if not differences:
        print("compare_abstract: EQUAL outline, pins and pin order")
    else:
        print(f"compare_abstract: DIFFERENT, {len(differences)} differences, the first {min(len(differences), SHOWN_DIFFERENCES)}:")
        for difference in differences[:SHOWN_DIFFERENCES]:
            print(f"  {difference}")
    return len(differences)


# ======================================================================
# Self-test
# ======================================================================
# Each copy of the reference carries one fault that must be reported
def self_test(reference_path):
    with open(reference_path) as handle:
        text = handle.read()
    pins = list(re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S))
    if len(pins) < 2:
        print("compare_abstract: self-test found fewer than two pins to alter")
        return False
    rect = re.search(r"^(\s+RECT )(\S+)( .*)$", pins[0].group(0), re.M)
    if rect is None:
        print("compare_abstract: self-test found no rectangle to move")
        return False

    start = pins[0].start() + rect.start(2)
    moved = text[:start] + str(Decimal(rect.group(2)) + Decimal("0.001")) + text[pins[0].start() + rect.end(2):]
    swapped = text[:pins[0].start()] + pins[1].group(0) + pins[0].group(0) + text[pins[1].end():]
    pin_end = pins[0].end() - len(f"  END {pins[0].group(1)}\n")
    unreadable = text[:pin_end] + "    SHAPE ;\n" + text[pin_end:]
    resized = re.sub(r"^(  SIZE )(\S+)", lambda m: m.group(1) + str(Decimal(m.group(2)) + 1), text, count=1, flags=re.M)
    cases = [
        ("a rectangle of pin {} moved by 0.001".format(pins[0].group(1)), moved, False),
        ("pins {} and {} swapped".format(pins[0].group(1), pins[1].group(1)), swapped, False),
        ("a SIZE 1 um wider", resized, False),
        ("a statement in pin {} that cannot be parsed".format(pins[0].group(1)), unreadable, None),
        ("no file", None, None),
    ]

    passed = True
    folder = tempfile.mkdtemp()
    for label, altered, expected in cases:
        copy_path = os.path.join(folder, "altered.lef")
        if altered is not None:
            with open(copy_path, "w") as handle:
                handle.write(altered)
        elif os.path.exists(copy_path):
            os.remove(copy_path)
        outcome = run(reference_path, copy_path, quiet=True)
        failed = outcome is None or outcome > 0
        if not failed:
            print(f"compare_abstract: self-test FAILED, the copy with {label} passed")
            passed = False
        elif (outcome is None) != (expected is None):
            print(f"compare_abstract: self-test FAILED, the copy with {label} gave the wrong kind of failure")
            passed = False
        else:
            print(f"compare_abstract: self-test, the copy with {label} fails as it must")
    if os.path.exists(os.path.join(folder, "altered.lef")):
        os.remove(os.path.join(folder, "altered.lef"))
    os.rmdir(folder)
    if run(reference_path, reference_path, quiet=True) != 0:
        print("compare_abstract: self-test FAILED, the reference differs from itself")
        passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description="outline and pins of two block abstracts")
    parser.add_argument("reference", help="abstract that sets the slot")
    parser.add_argument("candidate", help="abstract to check")
    parser.add_argument("--macro", help="macro to compare when a file holds several")
    parser.add_argument("--self-test", action="store_true", help="first check that altered copies of the reference fail")
    args = parser.parse_args()

    status = 0
    if args.self_test and not self_test(args.reference):
        status = 1
    outcome = run(args.reference, args.candidate, args.macro)
    if outcome is None:
        status = 2
    elif outcome > 0:
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
