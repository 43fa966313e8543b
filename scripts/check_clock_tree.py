#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import shutil
import statistics
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "clock_arrivals.tcl"


def measure(args, mode, sdc, corner):
    output = args.out / f"{mode}_{corner}.txt"
    log = args.out / f"{mode}_{corner}.log"
    parasitics = args.parasitics
    if parasitics not in ("estimate", "extract"):
        parasitics = str(pathlib.Path(parasitics).resolve())
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DEF=str(args.def_file.resolve()),
                       CLOCK_SDC=str(sdc.resolve()), CLOCK_PARASITICS=parasitics,
                       CLOCK_OUTPUT=str(output), CLOCK_WIRE_LAYER=args.clock_layer, PLATFORM_DIR=args.platform)
    with open(log, "w") as handle:
        result = subprocess.run([args.openroad, "-no_init", "-threads", str(args.threads), "-exit", str(TCL)],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not output.exists():
        raise RuntimeError(f"{mode} at {corner}: the timing run failed, see {log}")
    return read(output)


def spef_copy(source, folder):
    # The router's SPEF names '/' as its divider, and its flat instance names hold '/' as
    # well, so the timer would split those names and leave most nets without wires. The
    # copy names a divider that no name holds.
    target = folder / "parasitics.spef"
    with open(source) as original, open(target, "w") as copy:
        for line in original:
            if line.startswith("*DIVIDER"):
                copy.write("*DIVIDER |\n")
                shutil.copyfileobj(original, copy)
                break
            copy.write(line)
    return target


def read(path):
    pins = {"register": {}, "gate": {}, "sram": {}}
    port_registers, drivers, unclocked = set(), {}, []
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] in pins:
            if words[2] == "none":
                unclocked.append(words[1])
            else:
                pins[words[0]][words[1]] = float(words[2])
        elif words[0] == "port_register":
            port_registers.add(words[1])
        elif words[0] == "sram_driver":
            drivers.setdefault(words[1], set()).add(words[2])
    return pins, port_registers, drivers, unclocked


def figures(pins, port_registers, drivers):
    # The skew window holds the sinks, registers and SRAMs; clock gates belong to the tree
    # and are reported by their range alone.
    every = {pin: time for kind in ("register", "sram") for pin, time in pins[kind].items()}
    registers = pins["register"]
    mean = statistics.mean(registers.values())
    spread = max(((abs(registers[pin] - mean), pin) for pin in port_registers if pin in registers), default=(0.0, ""))
    leads = []
    for sram, time in pins["sram"].items():
        times = [registers[pin] for pin in drivers.get(sram.rpartition("/")[0], ()) if pin in registers]
        if times:
            leads.append((statistics.mean(times) - time, sram))
    first, last = min(every, key=every.get), max(every, key=every.get)
    return {
        "insertion": every[last], "latest": last, "skew": every[last] - every[first], "earliest": first,
        "mean": mean, "port_spread": spread[0], "port_register": spread[1], "leads": sorted(leads),
        "ranges": {kind: (min(times.values()), max(times.values())) for kind, times in pins.items() if times},
    }


def main():
    parser = argparse.ArgumentParser(
        description="Measures the clock tree of a placed or routed DEF at each corner and mode. Insertion and skew "
        "count every clock sink, registers and SRAM clock pins; clock gates are reported by their range. An "
        "arrival is that of the rising edge, midway between its early and "
        "late value, as the port budgets count it. Exits with 1 where a limit is exceeded or a timing run fails.")
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("--mode", action="append", metavar="NAME=SDC",
                        help="mode and its constraints (default func and shift from constraints/)")
    parser.add_argument("--corner", action="append", choices=["SS", "FF", "TT"], help="default SS and FF")
    parser.add_argument("--parasitics", default="estimate",
                        help="estimate (from the placement), extract (a routed DEF), or a SPEF file of the DEF")
    parser.add_argument("--clock-layer", default="M5", help="layer whose values the estimate gives clock wires")
    parser.add_argument("--max-insertion", type=float, default=380.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=60.0, help="ps, over every register and SRAM clock pin")
    parser.add_argument("--max-port-spread", type=float, default=30.0, help="ps from the mean register arrival")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the arrivals and logs")
    parser.add_argument("--threads", type=int, default=4, help="threads of each timing run")
    parser.add_argument("--jobs", type=int, default=2, help="timing runs at once")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    args = parser.parse_args()
    if args.parasitics not in ("estimate", "extract") and not pathlib.Path(args.parasitics).exists():
        parser.error(f"no SPEF file {args.parasitics}")

    modes = [mode.split("=", 1) for mode in args.mode or
             ["func=constraints/func.sdc", "shift=constraints/shift.sdc"]]
    corners = args.corner or ["SS", "FF"]
    args.out.mkdir(parents=True, exist_ok=True)
    if args.parasitics not in ("estimate", "extract"):
        args.parasitics = spef_copy(pathlib.Path(args.parasitics), args.out)
    runs = [(mode, ROOT / sdc, corner) for mode, sdc in modes for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {run: pool.submit(measure, args, *run) for run in runs}
    passed = failed = 0
    rows = []
    for (mode, _, corner), future in futures.items():
        try:
            pins, port_registers, drivers, unclocked = future.result()
        except RuntimeError as error:
            print(f"FAIL {error}")
            failed += 1
            continue
        if unclocked:
            print(f"FAIL {mode} {corner}: {len(unclocked)} clock pins without a clock, such as {unclocked[0]}")
            failed += 1
        if not pins["register"]:
            print(f"FAIL {mode} {corner}: no register is clocked")
            failed += 1
            continue
        result = figures(pins, port_registers, drivers)
        rows.append((mode, corner, result, pins))
        checks = [("insertion", result["insertion"], args.max_insertion, result["latest"]),
                  ("skew", result["skew"], args.max_skew, f"{result['earliest']} to {result['latest']}"),
                  ("port spread", result["port_spread"], args.max_port_spread, result["port_register"])]
        for name, value, limit, where in checks:
            verdict = "PASS" if value <= limit else "FAIL"
            failed += verdict == "FAIL"
            passed += verdict == "PASS"
            print(f"{verdict} {mode} {corner} {name} {value:.1f} ps (at most {limit:.1f}): {where}")

    print()
    print(f"{'mode':6} {'corner':6} {'insertion':>9} {'skew':>6} {'mean':>6} {'registers':>15} "
          f"{'gates':>15} {'SRAMs':>15} {'SRAM lead':>17} {'port':>5}")
    for mode, corner, result, pins in rows:
        ranges = {kind: "%6.1f %6.1f" % result["ranges"][kind] if kind in result["ranges"] else "-"
                  for kind in ("register", "gate", "sram")}
        leads = [lead for lead, _ in result["leads"]]
        lead = "%5.1f %5.1f %5.1f" % (min(leads), statistics.mean(leads), max(leads)) if leads else "-"
        print(f"{mode:6} {corner:6} {result['insertion']:9.1f} {result['skew']:6.1f} {result['mean']:6.1f} "
              f"{ranges['register']:>15} {ranges['gate']:>15} {ranges['sram']:>15} {lead:>17} "
              f"{result['port_spread']:5.1f}")
    print(f"\n{sum(len(kind) for kind in rows[0][3].values()) if rows else 0} clock pins, of which "
          f"{len(rows[0][3]['gate']) if rows else 0} clock gates outside the skew window; "
          "SRAM lead is the mean arrival of the registers that drive an SRAM less the SRAM's (min, mean, max)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
