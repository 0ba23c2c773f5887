#!/usr/bin/env python3
"""Runs the kit's antenna deck in a stricter form on a GDS and fails on any marker."""
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

SHOWN = 5

# The stock deck takes a net as protected once a diode joins it on any layer,
# so a driver that only a higher metal reaches hides the lower metals. These
# edits hold every net to the unprotected limit and count a layer only while
# no diode has joined the net by that layer.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]


def fail(message):
    print("FAIL  strict antenna: %s" % message)
    sys.exit(1)


def derive_deck(kit_deck, strict_deck):
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail("the edit '%s' matched %d times in %s, not once" % (pattern, count, kit_deck))

    # the deck finds its rule values beside itself
    folder = os.path.dirname(kit_deck)
    text, count = re.subn(r"^ *script_dir = .*$", lambda match: "  script_dir = '%s'" % folder, text, flags=re.M)
    if count != 1:
        fail("the rule values' folder matched %d times in %s, not once" % (count, kit_deck))

    with open(strict_deck, "w") as handle:
        handle.write(text)


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("the report %s cannot be read (%s)" % (path, error))
    rules = {}
    for category in root.iterfind("categories/category"):
        rules[category.findtext("name").strip("'")] = []
    if not rules:
        fail("the report %s lists no rule" % path)
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in rules:
            fail("a marker in %s names the unknown rule '%s'" % (path, rule))
        values = [value.text or "" for value in item.iterfind("values/value")]
        rules[rule].append((item.findtext("cell", ""), values))
    return rules


# the cumulative ratio that each rule judges, as the deck names it
RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
          "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
          "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def describe(rule, values):
    """Returns the marker's ratio (None where the rule has none) and its box."""
    box = None
    properties = {}
    for value in values:
        shape = re.match(r"(polygon|box|edge|edge-pair|path): *\((.*)\)", value)
        named = re.match(r"\[#(\w+)\] float: *(\S+)", value)
        if shape:
            points = [tuple(float(number) for number in point.split(","))
                      for point in shape.group(2).replace(";", "/").split("/") if "," in point]
            if not points:
                fail("a marker of %s has no coordinates: %s" % (rule, value))
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            box = "(%.3f %.3f) to (%.3f %.3f)" % (min(xs), min(ys), max(xs), max(ys))
        elif named:
            properties[named.group(1)] = float(named.group(2))
    if box is None:
        fail("a marker of %s has no shape: %s" % (rule, values))
    layer = rule.split("_", 1)[-1]
    if rule.startswith(("Ant.b_", "Ant.d_", "Ant.e_", "Ant.f_")):
        if RATIOS.get(layer) not in properties:
            fail("a marker of %s carries no ratio %s" % (rule, RATIOS.get(layer)))
        return properties[RATIOS[layer]], box
    return None, box


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--work", required=True, help="folder for the deck, report and log")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=10800, help="seconds")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        fail("no GDS %s" % arguments.gds)
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        fail("no antenna deck %s" % kit_deck)

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    strict_deck = os.path.join(work, "antenna_strict.drc")
    report = os.path.join(work, "antenna_strict.lyrdb")
    log = os.path.join(work, "antenna_strict.log")
    derive_deck(kit_deck, strict_deck)
    if os.path.exists(report):
        os.remove(report)

    # run_mode deep keeps the hierarchy; the deck's threads default to every core
    command = ["klayout", "-b", "-r", strict_deck,
               "-rd", "input=%s" % os.path.abspath(arguments.gds), "-rd", "topcell=%s" % arguments.top,
               "-rd", "report=%s" % report, "-rd", "threads=%d" % arguments.threads, "-rd", "run_mode=deep"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except FileNotFoundError:
            fail("klayout is not on the path")
        except subprocess.TimeoutExpired:
            fail("klayout ran past %d s, see %s" % (arguments.timeout, log))
    minutes = (time.time() - start) / 60

    # klayout exits 0 when it cannot write the report
    with open(log) as handle:
        text = handle.read()
    error = re.search(r"^ERROR.*$", text, re.M)
    if status != 0 or error:
        fail("klayout stopped with status %d after %.1f min (%s), see %s"
             % (status, minutes, error.group(0) if error else "no error line", log))
    if "Executing rule Ant.i" not in text:
        fail("the deck did not reach its last rule, see %s" % log)
    for layer in ("activ_drw", "gatpoly_drw", "metal1_drw"):
        count = re.search(r"%s has (\d+) polygons" % layer, text)
        if not count or int(count.group(1)) == 0:
            fail("the deck read no %s shapes from %s, see %s" % (layer, arguments.gds, log))

    # every rule that the deck logs as run must have its category in the report
    rules = read_report(report)
    executed = set(re.findall(r"Executing (?:rule )?(Ant\.\w+) *$", text, re.M))
    missing = sorted(executed - set(rules))
    unknown = sorted(set(rules) - executed)
    if missing or unknown:
        fail("the report %s and the log disagree on the rules run (not reported: %s, not run: %s)"
             % (report, ", ".join(missing) or "none", ", ".join(unknown) or "none"))

    total = 0
    for rule, markers in rules.items():
        total += len(markers)
        print("%-20s %6d" % (rule, len(markers)))
        described = sorted(((describe(rule, values), cell) for cell, values in markers),
                           key=lambda entry: -(entry[0][0] or 0))
        for (ratio, box), cell in described[:SHOWN]:
            shown = "ratio %8.1f  " % ratio if ratio is not None else ""
            print("    %s%s %s" % (shown, cell, box))
    flagged = sum(1 for markers in rules.values() if markers)
    summary = "%s, %s: %d markers, %d rules run, %d with markers (%.1f min, report %s)" % (
        arguments.gds, arguments.top, total, len(rules), flagged, minutes, report)
    if total:
        fail(summary)
    print("PASS  strict antenna: %s" % summary)


if __name__ == "__main__":
    main()
