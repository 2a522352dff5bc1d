#!/usr/bin/env python3
"""Antenna ratios on the GDS, with the SRAMs' metal and gates, by a stricter copy of the kit's deck."""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck counts a net as protected once any diffusion lies on it, whichever metal joins
# that diffusion. The copy counts a driver or diode only from the layer whose metal joins it to
# the gate, and always applies the limit without a diode.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
]

# cumulative metal limit of the technology LEF, and the ratio up to which a gate may stand
LIMIT = 200.0
STANDS = 220.0

CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
LAYER_ORDER = list(CUMULATIVE)


def fail(message):
    print(f"ERROR: {message}")
    print("ANTENNA-GDS FAIL")
    sys.exit(1)


def strict_deck(kit_deck_dir, path):
    with open(os.path.join(kit_deck_dir, "antenna.drc")) as source:
        text = source.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if not count:
            fail(f"the kit's antenna deck has no match for {pattern}")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{kit_deck_dir}'", text)
    if count != 1:
        fail("the kit's antenna deck has no single script_dir line")
    with open(path, "w") as deck:
        deck.write(text)


def read_items(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    results = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        shape = ""
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                shape = text.split(": ", 1)[1]
            else:
                fail(f"unparsed value in {report}: {text}")
        if not category or not shape:
            fail(f"an item of {report} has no category or shape")
        results.append((category, cell, shape, values))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="8")
    args = parser.parse_args()

    # klayout takes relative paths from the deck's folder
    args.gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    if not os.path.isfile(args.gds) or not os.path.getsize(args.gds):
        fail(f"no GDS at {args.gds}")
    kit_deck_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    deck = os.path.join(args.work, "strict.drc")
    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "klayout.log")
    strict_deck(kit_deck_dir, deck)
    if os.path.exists(report):
        os.remove(report)

    with open(log, "w") as output:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
                                  "-rd", f"report={report}", "-rd", f"threads={args.threads}"],
                                 stdout=output, stderr=subprocess.STDOUT)
    if status:
        fail(f"klayout exited with {status}, see {log}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report, see {log}")

    # one row a gate: the first metal layer over the limit, and the worst cumulative ratio
    gates = {}
    others = []
    for category, cell, shape, values in read_items(report):
        match = re.match(r"Ant\.b_(\w+)$", category)
        if not match or match.group(1) not in CUMULATIVE:
            others.append((category, cell, shape))
            continue
        layer = match.group(1)
        ratio = values.get(CUMULATIVE[layer])
        if ratio is None:
            fail(f"{category} item at {shape} has no {CUMULATIVE[layer]} value")
        key = (cell, shape)
        first, worst = gates.get(key, (layer, ratio))
        if LAYER_ORDER.index(layer) < LAYER_ORDER.index(first):
            first = layer
        gates[key] = (first, max(worst, ratio))

    print(f"{'cell':<24} {'gate':<44} {'first layer':<12} {'ratio':>8}  result")
    over = 0
    for (cell, shape), (layer, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        result = "FAIL" if ratio > STANDS else "stands"
        over += ratio > STANDS
        print(f"{cell:<24} {shape:<44} {layer:<12} {ratio:8.1f}  {result}")
    for category, cell, shape in others:
        print(f"{cell:<24} {shape:<44} {category:<12} {'':>8}  FAIL")

    print(f"gates over the cumulative limit of {LIMIT:.0f}: {len(gates)}, of which {over} over {STANDS:.0f}; "
          f"other antenna rules: {len(others)} items")
    print("ANTENNA-GDS FAIL" if over or others else "ANTENNA-GDS PASS")
    sys.exit(1 if over or others else 0)


if __name__ == "__main__":
    main()
