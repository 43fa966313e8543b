#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from decimal import Decimal
from pathlib import Path

ARRIVALS = {"clock_arrival_SS": "clock_arrival_clk_func_SS_ns", "clock_arrival_FF": "clock_arrival_clk_func_FF_ns"}
RAILS = ("VDD", "VSS")


def read_reference(path):
    with open(path, newline="") as handle:
        rows = {row["figure"]: row for row in csv.DictReader(handle)}
    wanted = list(ARRIVALS) + [f"drop_{rail}" for rail in RAILS]
    missing = [name for name in wanted if name not in rows]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    reference = {}
    for name in wanted:
        row = rows[name]
        rise = float(row["rise"]) if row["rise"] else None
        fall = float(row["fall"]) if row["fall"] else None
        reference[name] = (float(row["release_1_2"]), row["unit"], rise, fall)
    return reference


def log_value(text, label, path):
    match = re.search(rf"^{label}\s*:\s*(\S+) V", text, re.MULTILINE)
    if not match:
        raise ValueError(f"no '{label}' line in {path}")
    return Decimal(match.group(1))


def rail_drop(folder, rail):
    log_path = folder / f"{rail}.log"
    text = log_path.read_text()
    if not re.search(rf"^Net\s*:\s*{rail}$", text, re.MULTILINE):
        raise ValueError(f"{log_path} is not the report of net {rail}")
    supply = float(log_value(text, "Supply voltage", log_path))
    logged = log_value(text, "Worstcase IR drop", log_path)

    csv_path = folder / f"{rail}.voltage.csv"
    worst = None
    with open(csv_path) as handle:
        header = handle.readline().strip().split(",")
        if header[-1] != "Voltage":
            raise ValueError(f"{csv_path} has no Voltage column at its end")
        for number, line in enumerate(handle, 2):
            try:
                drop = abs(float(line.rsplit(",", 1)[1]) - supply)
            except (IndexError, ValueError):
                raise ValueError(f"{csv_path} line {number} unread: {line.strip()}")
            if worst is None or drop > worst:
                worst = drop
    if worst is None:
        raise ValueError(f"{csv_path} has no voltages")

    # The log prints three digits, so it must agree within half of its last one.
    if abs(Decimal(worst) - logged) > Decimal(10) ** logged.as_tuple().exponent / 2:
        raise ValueError(f"{rail}: worst drop {worst * 1000:.3f} mV in {csv_path.name}, {logged} V in {log_path.name}")
    return worst * 1000


def measure(signoff):
    report = json.loads((signoff / "report.json").read_text())
    figures = report["figures"]
    values = {name: figures[key] * 1000 for name, key in ARRIVALS.items()}
    for rail in RAILS:
        values[f"drop_{rail}"] = rail_drop(signoff / "ir", rail)

    # The rail files must belong to the run whose report names the worst drop.
    worst = max(values[f"drop_{rail}"] for rail in RAILS)
    if abs(worst - figures["ir_drop_mv"]) > 0.001:
        raise ValueError(f"the rails' worst drop is {worst:.3f} mV, report.json has ir_drop_mv {figures['ir_drop_mv']:.3f}")
    return values


def limit_text(rise, fall, unit):
    if rise is not None and rise == fall:
        return f"+/-{rise:g} {unit}"
    parts = [f"+{rise:g}" if rise is not None else "", f"-{fall:g}" if fall is not None else ""]
    return "/".join(part for part in parts if part) + f" {unit}"


def main():
    parser = argparse.ArgumentParser(description="Hold a sign-off run's clock arrival and static drop to release 1.2's.")
    parser.add_argument("signoff", nargs="?", default="build/signoff/acq_engine",
                        help="the sign-off's output folder, with report.json and ir/")
    parser.add_argument("--reference", default=str(Path(__file__).with_name("release_1_2_figures.csv")),
                        help="release 1.2's figures, limits and sources")
    args = parser.parse_args()

    try:
        reference = read_reference(args.reference)
        values = measure(Path(args.signoff))
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL drop-in figures not read: {type(error).__name__}: {error}")
        return 1

    failed = 0
    print(f"{'figure':18s} {'release 1.2':>12s} {'this run':>11s} {'difference':>11s}  {'limit':12s} verdict")
    for name, (base, unit, rise, fall) in reference.items():
        difference = values[name] - base
        miss = (rise is not None and difference > rise) or (fall is not None and -difference > fall)
        failed += miss
        print(f"{name:18s} {base:9g} {unit:2s} {values[name]:8.3f} {unit:2s} {difference:+8.3f} {unit:2s}  "
              f"{limit_text(rise, fall, unit):12s} {'FAIL' if miss else 'pass'}")
    print(f"{'FAIL' if failed else 'PASS'} drop-in figures: {failed} of {len(reference)} outside their limits"
          f" (reference {args.reference})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
