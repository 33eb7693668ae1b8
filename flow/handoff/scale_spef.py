# Corner SPEF from the nominal extraction

import sys


def fail(message):
    print(f"SPEF FAIL {message}")
    sys.exit(1)


def number(word, line_number):
    try:
        return float(word)
    except ValueError:
        fail(f"line {line_number}: {word!r} is not a number")


if len(sys.argv) != 4:
    fail("usage: scale_spef.py NOMINAL.spef CORNER.spef CAP_FACTOR")
nominal_path, corner_path, factor_text = sys.argv[1:]
try:
    factor = float(factor_text)
except ValueError:
    factor = 0.0
if not factor > 0:
    fail(f"capacitance factor {factor_text} is not a positive number")


def scaled(value):
    return f"{value * factor:.9g}"


# Scale every ground capacitance, coupling capacitance and net total, and copy the rest.
# The values are written in full instead of folding the factor into *C_UNIT, because a reader
# that takes the unit as plain pF would then see nominal capacitance.
order = {"*CONN": ("net", "conn"), "*CAP": ("conn", "cap"), "*RES": ("cap", "res"), "*END": ("res", "end")}
section = "header"
unit_seen = False
nets = ground = coupling = resistors = 0
total_before = total_after = 0.0
with open(nominal_path) as source, open(corner_path, "w") as target:
    for line_number, line in enumerate(source, 1):
        words = line.split()
        keyword = words[0] if words else ""

        if keyword == "*C_UNIT":
            if words[1:] != ["1", "PF"]:
                fail(f"line {line_number}: capacitance unit {' '.join(words[1:])}, expected 1 PF")
            unit_seen = True
        elif keyword == "*NAME_MAP":
            section = "names"
        elif keyword == "*PORTS":
            section = "ports"
        elif keyword == "*D_NET":
            if section not in ("names", "ports", "end") or len(words) != 3:
                fail(f"line {line_number}: unexpected {line.strip()}")
            section = "net"
            nets += 1
            total = number(words[2], line_number)
            total_before += total
            total_after += float(scaled(total))
            line = f"*D_NET {words[1]} {scaled(total)}\n"
        elif keyword in order:
            if section != order[keyword][0]:
                fail(f"line {line_number}: {keyword} out of order")
            section = order[keyword][1]
        elif not words:
            pass
        elif section == "cap":
            if len(words) == 3:
                ground += 1
            elif len(words) == 4:
                coupling += 1
            else:
                fail(f"line {line_number}: unparsed capacitor {line.strip()}")
            line = " ".join(words[:-1] + [scaled(number(words[-1], line_number))]) + "\n"
        elif section == "res":
            if len(words) != 4:
                fail(f"line {line_number}: unparsed resistor {line.strip()}")
            number(words[3], line_number)
            resistors += 1
        elif section == "conn":
            if keyword not in ("*I", "*P") or any(word in ("*C", "*L", "*S") for word in words):
                fail(f"line {line_number}: unparsed connection {line.strip()}")
        elif section == "header" and keyword.startswith("*"):
            pass
        elif section == "names" and len(words) == 2 and keyword[:1] == "*" and keyword[1:].isdigit():
            pass
        elif section == "ports" and len(words) == 2 and words[1] in ("I", "O", "B"):
            pass
        else:
            fail(f"line {line_number}: unparsed line {line.strip()}")
        target.write(line)

if not unit_seen:
    fail(f"{nominal_path} has no *C_UNIT")
if section != "end" or nets == 0 or ground == 0 or resistors == 0:
    fail(f"{nominal_path} ends in section {section} after {nets} nets, {ground} capacitors and {resistors} resistors")
print(f"SPEF PASS {nets} nets, {ground} ground and {coupling} coupling capacitors scaled by {factor_text}, "
      f"{resistors} resistors unchanged, total {total_before:.6g} pF to {total_after:.6g} pF")
