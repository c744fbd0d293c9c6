#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py  Antenna ratios of a GDS, counting a diffusion from the
#                    metal that joins it
# ============================================================================
#
# Usage: python3 scripts/antenna_strict.py --gds GDS --top CELL --out DIR
#                [--threads N] [--stand RATIO]
#
# The kit's antenna deck gives a gate the relaxed limit of a protected gate
# as soon as any diffusion larger than 0.16 um2 lies on its net, even where
# only a higher metal than the one being summed joins that diffusion. This
# check writes a copy of the kit's deck, at run time and outside the
# repository, in which a net's metal on a layer counts zero only once that
# layer or a lower one joins a diffusion (a driver or a diode), and every
# gate is held to the limit of an unprotected gate. It sees the metal and
# the gates inside macros, which the router's check_antennas does not.
#
# Each gate that the deck reports is listed once, with the first layer at
# which its cumulative ratio reaches the limit and its ratio there. A ratio
# above the limit but not above --stand (220) is listed as standing; one
# above it, or any item of another antenna rule, fails the check.
#
# Exit status: 0 pass, 1 fail, 2 the check could not run (a missing input,
# kit deck or report, a deck that no longer takes the substitutions, a
# KLayout error or an item that could not be read).

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

METAL_STEPS = [
    ("Metal1", "m1_ratio"),
    ("Metal2", "sum_m1_m2"),
    ("Metal3", "sum_m1_m3"),
    ("Metal4", "sum_m1_m4"),
    ("Metal5", "sum_m1_m5"),
    ("TopMetal1", "sum_m1_tm1"),
    ("TopMetal2", "sum_m1_tm2"),
]
VIA_STEPS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [f"Ant.{rule}_{layer}" for layer, _ in METAL_STEPS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIA_STEPS for rule in "df"])


class CheckError(Exception):
    """The check could not run or its report could not be read."""


def strict_deck(kit_deck, deck_dir):
    """The kit's deck with a diffusion counted from its joining metal on"""
    with open(kit_deck, encoding="utf-8") as handle:
        text = handle.read()
    substitutions = [
        # No gate takes the protected gate's limit
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        # Each layer's ratio sees the diffusion joined so far ...
        (r"\{ var =>", '{ "d" => diode, var =>'),
        # ... and counts that layer's metal only while there is none
        (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
        # The deck's own folder, for its layer and rule files
        (r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'"),
    ]
    for pattern, replacement in substitutions:
        text, count = re.subn(pattern, lambda _match, r=replacement: r, text)
        if count != 1:
            raise CheckError(f"the kit's antenna deck matched '{pattern}' {count} times, not once")
    return text


def read_items(report):
    """Items of the KLayout report: (category, gate polygon, {name: value})"""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read {report}: {error}") from error
    found = {node.findtext("name") for node in root.iter("category")}
    missing = [name for name in CATEGORIES if name not in found]
    if missing:
        raise CheckError(f"{report} lacks the categories {', '.join(missing)}")
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in CATEGORIES:
            raise CheckError(f"{report} has an item of an unknown category '{category}'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon: ", "box: ")):
                polygon = text.split(": ", 1)[1]
            else:
                raise CheckError(f"{report}: an item value not understood: '{text}'")
        if polygon is None:
            raise CheckError(f"{report}: an item of {category} without a shape")
        items.append((category, polygon, values))
    return items


def polygon_centre(polygon):
    points = [tuple(float(c) for c in point.split(",")) for point in polygon.strip("()").split(";")]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def judge(items, limit, stand):
    """Per gate the first metal step over the limit; other rules' items"""
    order = {f"Ant.b_{layer}": index for index, (layer, _) in enumerate(METAL_STEPS)}
    ratio_names = {f"Ant.b_{layer}": name for layer, name in METAL_STEPS}
    gates = {}
    others = []
    for category, polygon, values in items:
        if category not in order:
            others.append((category, polygon))
            continue
        name = ratio_names[category]
        if name not in values:
            raise CheckError(f"an item of {category} lacks the value {name}")
        ratio = values[name]
        if ratio < limit:
            raise CheckError(f"an item of {category} reads {ratio:.1f}, under the limit of {limit:.0f}")
        known = gates.get(polygon)
        if known is None or order[category] < order[known[0]]:
            gates[polygon] = (category, ratio)
    standing = []
    failing = []
    for polygon, (category, ratio) in gates.items():
        entry = (ratio, category.split("_", 1)[1], polygon_centre(polygon), polygon)
        (standing if ratio <= stand else failing).append(entry)
    return sorted(failing, reverse=True), sorted(standing, reverse=True), others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()

    kit_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2",
                           "libs.tech", "klayout", "tech", "drc", "rule_decks")
    os.makedirs(args.out, exist_ok=True)
    result = os.path.join(args.out, "antenna.rpt")
    if os.path.exists(result):
        os.remove(result)
    try:
        if not os.path.isfile(args.gds):
            raise CheckError(f"no GDS at {args.gds}")
        deck = strict_deck(os.path.join(kit_dir, "antenna.drc"), kit_dir)
        limit_text = open(os.path.join(kit_dir, "sg13g2_tech_default.json"), encoding="utf-8").read()
        match = re.search(r'"Ant_b"\s*:\s*([0-9.]+)', limit_text)
        if not match:
            raise CheckError("the kit's rule values give no Ant_b")
        limit = float(match.group(1))
        deck_path = os.path.join(args.out, "strict.drc")
        with open(deck_path, "w", encoding="utf-8") as handle:
            handle.write(deck)
        report = os.path.join(args.out, "antenna.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        with open(os.path.join(args.out, "klayout.log"), "w", encoding="utf-8") as log:
            status = subprocess.run(
                ["klayout", "-b", "-r", deck_path, "-rd", f"input={os.path.abspath(args.gds)}",
                 "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
                 "-rd", f"threads={args.threads}"],
                stdout=log, stderr=subprocess.STDOUT, check=False).returncode
        if status != 0:
            raise CheckError(f"KLayout ended with status {status} (see {args.out}/klayout.log)")
        failing, standing, others = judge(read_items(report), limit, args.stand)
    except CheckError as error:
        print(f"antenna_strict: ERROR: {error}", file=sys.stderr)
        return 2

    lines = [f"Antenna ratios of {args.gds} (cell {args.top}), a diffusion counted from its joining metal on",
             f"limit {limit:.0f}, standing up to {args.stand:.0f}",
             f"gates over {args.stand:.0f}: {len(failing)}",
             f"gates over {limit:.0f} up to {args.stand:.0f}: {len(standing)}",
             f"items of other antenna rules: {len(others)}"]
    for title, entries in (("over", failing), ("standing", standing)):
        for ratio, layer, (x, y), polygon in entries:
            lines.append(f"{title} {ratio:8.1f} {layer:9s} gate at ({x:.3f}, {y:.3f}) um {polygon}")
    for category, polygon in others:
        lines.append(f"other {category} {polygon}")
    verdict = "FAIL" if failing or others else "PASS"
    lines.append(f"antenna_strict: {verdict}")
    with open(result, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5] + lines[-1:]))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
