#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


class Missing(Exception):
    pass


def figure(figures, name):
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        raise Missing(f"figure {name} is missing from the report")
    return float(value)


def check_items(report, check):
    entry = report.get("checks", {}).get(check)
    if not entry or entry.get("status") in (None, "not run"):
        raise Missing(f"check {check} did not run")
    return entry


def same_database(report, odb):
    digest = hashlib.sha256()
    with odb.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    judged = [name for name, value in report.get("inputs", {}).items()
              if name.endswith("6_final.odb") and value == digest.hexdigest()]
    if not judged:
        raise Missing(f"the report judged no database equal to {odb}")
    print(f"report database {judged[0]}, equal to {odb.resolve()}")


def ir_drop(report, limit_pct):
    entry = check_items(report, "ir")
    rails = {}
    for item in entry.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        text = item.get("text", "")
        found = re.match(r"([0-9.]+) %.*?, ([0-9.]+) mV at (.+)$", text)
        if not found:
            raise Missing(f"IR drop of {match.group(1)} can't be read from '{text}'")
        rails[match.group(1)] = (float(found.group(1)), float(found.group(2)), found.group(3), item.get("status"))
    for rail in ("VDD", "VSS"):
        if rail not in rails:
            raise Missing(f"no IR drop for {rail} in the report")
    for rail, (pct, mv, where, status) in sorted(rails.items()):
        print(f"ir_drop {rail} {pct:.4f} % ({mv:.3f} mV), {100 * pct / limit_pct:.1f}% of the {limit_pct:g}% "
              f"per rail, worst at {where}, {status}")
    for note in entry.get("notes", []):
        print(f"ir_note {note}")


def power(report, limits):
    figures = report.get("figures", {})
    total = figure(figures, "power_mw")
    macros = figure(figures, "macro_power_mw")
    assumed = limits.get("power", {}).get("macro_mw", {})
    if not assumed:
        raise Missing("the limits give no [power] macro_mw")
    print(f"power total {total:.2f} mW, macros {macros:.2f} mW, standard cells {total - macros:.2f} mW")
    for master, mw in sorted(assumed.items()):
        print(f"power assumed {master} {float(mw):.1f} mW each")
    for note in check_items(report, "power").get("notes", []):
        print(f"power_note {note}")


def routing(report, limits):
    figures = report.get("figures", {})
    total = figure(figures, "wire_length_um")
    for layer in LAYERS:
        length = figure(figures, f"wire_length_{layer}_um")
        print(f"wire {layer} {length:.0f} um, {100 * length / total:.1f}%")
    print(f"wire total {total:.0f} um, {figure(figures, 'vias'):.0f} vias")
    for item in check_items(report, "routing").get("items", []):
        if item.get("name", "").startswith("top_"):
            print(f"routing {item['name']} {item.get('text', '')}, {item.get('status')}")
    layers = limits.get("routing", {})
    for key in ("top_layer", "top_supply_layer"):
        if key not in layers:
            raise Missing(f"the limits give no [routing] {key}")
        print(f"routing limit {key} {layers[key]}")


def clocks(report):
    figures = report.get("figures", {})
    arrivals = {name: value for name, value in figures.items() if name.startswith("clock_arrival_")}
    if not arrivals:
        raise Missing("the report has no clock arrivals")
    for name, value in sorted(arrivals.items()):
        print(f"signoff {name} {float(value):.3f}")
    for item in check_items(report, "clocks").get("items", []):
        if item.get("name", "").startswith(("port_skew/", "slew/")):
            print(f"signoff {item['name']} {item.get('text', '')}, {item.get('status')}")


def chains(path):
    counts = Counter()
    latches = Counter()
    roots = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise Missing(f"{path}: unexpected line '{line}'")
        chain, _, _, cell, root = fields
        if "__dlxtn_" in cell:
            latches[chain] += 1
        else:
            counts[chain] += 1
        roots.setdefault(chain, set()).add(root)
    if not counts:
        raise Missing(f"{path} lists no chain")
    for chain in sorted(counts, key=int):
        print(f"chain {chain} {counts[chain]} flops, {latches[chain]} lockup latches, "
              f"clock {','.join(sorted(roots[chain]))}")


def abstract(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    if not size or not obstruction:
        raise Missing(f"{path} has no SIZE or no OBS")
    width, height = float(size.group(1)), float(size.group(2))
    covered = []
    for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", obstruction.group(1)):
        for rect in re.findall(r"RECT\s+([-0-9.\s]+);", rects):
            x0, y0, x1, y1 = map(float, rect.split())
            if x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height:
                covered.append(layer)
                break
    print(f"abstract {path.resolve()}, {width:g} x {height:g} um")
    print(f"abstract obstructed over the whole outline: {' '.join(covered) if covered else 'none'}")
    pin_layers = Counter()
    for pin in re.findall(r"^\s*PIN\s+\S+(.*?)^\s*END\s+\S+", text, re.M | re.S):
        use = re.search(r"USE\s+(\S+)\s*;", pin)
        for layer in set(re.findall(r"LAYER\s+(\S+)\s*;", pin)):
            pin_layers[(use.group(1) if use else "SIGNAL", layer)] += 1
    for (use, layer), count in sorted(pin_layers.items()):
        print(f"abstract pins {use.lower()} {layer} {count}")


def main():
    parser = argparse.ArgumentParser(description="Integration figures from a sign-off report, its limits and the scan chains.")
    parser.add_argument("--report", type=Path, required=True, help="sign-off report.json")
    parser.add_argument("--odb", type=Path, required=True, help="final database that the report judged")
    parser.add_argument("--limits", type=Path, required=True, help="sign-off limits (TOML)")
    parser.add_argument("--chains", type=Path, required=True, help="scan chain list of the flow")
    parser.add_argument("--lef", type=Path, required=True, help="abstract LEF of the hand-off views")
    args = parser.parse_args()

    try:
        for path in (args.report, args.odb, args.limits, args.chains, args.lef):
            if not path.is_file():
                raise Missing(f"{path} is missing")
        try:
            report = json.loads(args.report.read_text())
        except json.JSONDecodeError as error:
            raise Missing(f"{args.report} is no JSON: {error}")
        limits = tomllib.loads(args.limits.read_text())
        limit_pct = limits.get("limits", {}).get("ir_drop_pct")
        if not isinstance(limit_pct, (int, float)) or limit_pct <= 0:
            raise Missing("the limits give no [limits] ir_drop_pct")

        print(f"report {args.report.resolve()}, verdict {report.get('verdict')}")
        same_database(report, args.odb)
        ir_drop(report, float(limit_pct))
        power(report, limits)
        routing(report, limits)
        clocks(report)
        chains(args.chains)
        abstract(args.lef)
    except Missing as error:
        print(f"integration_figures: FAIL {error}")
        return 1
    print("integration_figures: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
