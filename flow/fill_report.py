#!/usr/bin/env python3
"""Slack and electrical limits of the layout with metal fill, from the sessions of flow/fill_timing.tcl."""

import argparse
import sys
from pathlib import Path

FIELDS = {
    "slack": ["variant", "mode", "corner", "core_period", "setup", "hold", "slews", "loads",
              "failing_setup", "failing_hold"],
    "path": ["side", "slack", "start", "end"],
    "limit": ["kind", "pin", "net", "limit", "value", "slack"],
    "net": ["net", "driver", "fanout", "length", "span", "targets"],
}
NUMBERS = {"core_period", "setup", "hold", "slack", "limit", "value", "length"}
COUNTS = {"slews", "loads", "failing_setup", "failing_hold", "fanout"}
LISTED_PATHS = 10


class ReportError(Exception):
    pass


def read_session(path, variant, mode, corner):
    if not path.is_file():
        raise ReportError(f"{path}: missing, see {path.with_suffix('.log')}")
    session = {"slack": [], "path": [], "limit": [], "net": []}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        kind, *values = line.split("\t")
        if kind not in FIELDS:
            raise ReportError(f"{path}:{number}: unknown record {kind!r}")
        if len(values) != len(FIELDS[kind]):
            raise ReportError(f"{path}:{number}: {len(values)} fields for {kind}, expected {len(FIELDS[kind])}")
        record = dict(zip(FIELDS[kind], values))
        for key in record:
            try:
                if key in NUMBERS:
                    record[key] = float(record[key])
                elif key in COUNTS:
                    record[key] = int(record[key])
            except ValueError:
                raise ReportError(f"{path}:{number}: {key} {record[key]!r} is not a number")
        session[kind].append(record)
    if len(session["slack"]) != 1:
        raise ReportError(f"{path}: {len(session['slack'])} slack lines, expected one")
    summary = session["slack"][0]
    if (summary["variant"], summary["mode"], summary["corner"]) != (variant, mode, corner):
        raise ReportError(f"{path}: holds {summary['variant']} {summary['mode']} {summary['corner']}")
    return session


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder of VARIANT/MODE_CORNER.tsv")
    parser.add_argument("--period", type=float, required=True, help="core clock period in func, ns")
    parser.add_argument("--variants", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--estimate", required=True, help="fill variant held to every limit")
    parser.add_argument("--bound", required=True, help="fill variant held to the electrical limits alone")
    parser.add_argument("--design", required=True, help="layout named in the report")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    sessions = {}
    try:
        for name in (args.estimate, args.bound):
            if name not in args.variants:
                raise ReportError(f"fill variant {name} is not among {' '.join(args.variants)}")
        for variant in args.variants:
            for mode in args.modes:
                for corner in args.corners:
                    path = args.dir / variant / f"{mode}_{corner}.tsv"
                    session = read_session(path, variant, mode, corner)
                    period = session["slack"][0]["core_period"]
                    if mode == "func" and abs(period - args.period) > 5e-4:
                        raise ReportError(f"{path}: core_clk period {period} ns, expected {args.period} ns")
                    sessions[variant, mode, corner] = session
    except ReportError as error:
        print(f"fill timing: {error}", file=sys.stderr)
        print("fill timing: FAIL", file=sys.stderr)
        return 1

    roles = {args.estimate: "estimate", args.bound: "bound"}
    lines = [f"Timing with metal fill of {args.design}", "",
             f"Core clock period {args.period:.3f} ns in func. Slack in ns, limits as violation counts.",
             f"The {args.estimate} fill is the estimate and the {args.bound} fill the upper bound.", ""]
    header = f"{'variant':<11}{'mode':<7}{'corner':<8}{'setup':>9}{'hold':>9}{'slew':>6}{'cap':>6}"
    lines += [header, "-" * len(header)]
    for mode in args.modes:
        for corner in args.corners:
            for variant in args.variants:
                summary = sessions[variant, mode, corner]["slack"][0]
                lines.append(f"{variant:<11}{mode:<7}{corner:<8}{summary['setup']:>9.4f}{summary['hold']:>9.4f}"
                             f"{summary['slews']:>6}{summary['loads']:>6}")

    # Negative slack of the fill variants
    failures = []
    notes = []
    for variant in (args.estimate, args.bound):
        for mode in args.modes:
            for corner in args.corners:
                session = sessions[variant, mode, corner]
                summary = session["slack"][0]
                for side, check in (("max", "setup"), ("min", "hold")):
                    if summary[check] >= 0:
                        continue
                    failing = summary[f"failing_{check}"]
                    title = (f"{variant} {mode} {corner}: {check} {summary[check]:.4f} ns, "
                             f"{failing} failing endpoint{'' if failing == 1 else 's'}")
                    if variant == args.estimate:
                        failures.append(title)
                    else:
                        notes.append(title)
                    paths = sorted((path for path in session["path"] if path["side"] == side and path["slack"] < 0),
                                   key=lambda path: path["slack"])
                    lines += ["", f"{roles[variant].capitalize()} {title}", ""]
                    lines.append(f"{'slack':>9}  {'startpoint':<48}endpoint")
                    for path in paths[:LISTED_PATHS]:
                        lines.append(f"{path['slack']:>9.4f}  {path['start']:<48}{path['end']}")

    # Nets over a limit with either fill
    nets = {}
    worst = {}
    for (variant, mode, corner), session in sessions.items():
        for net in session["net"]:
            nets.setdefault(net["net"], net)
        for limit in session["limit"]:
            key = (limit["net"], limit["kind"], variant, corner)
            if key not in worst or limit["slack"] < worst[key]["slack"]:
                worst[key] = limit
        summary = session["slack"][0]
        if variant in roles:
            for kind, count in (("slew", summary["slews"]), ("capacitance", summary["loads"])):
                if count:
                    failures.append(f"{variant} {mode} {corner}: {count} {kind} violations")
    over = sorted({(net, kind) for net, kind, variant, _ in worst if variant in roles})
    if over:
        lines += ["", "Nets over a limit with fill (worst pin, limit and value in ns or pF)", ""]
    for net_name, kind in over:
        net = nets.get(net_name)
        if net is None:
            lines.append(f"{net_name}: no net record")
            failures.append(f"{net_name} has no net record")
            continue
        lines.append(f"{net_name}: {kind}, driven by {net['driver']}, fanout {net['fanout']}, "
                     f"routed {net['length']:.1f} um, cells within {net['span']} um")
        lines.append(f"    drives {net['targets']}")
        for variant in args.variants:
            for corner in args.corners:
                limit = worst.get((net_name, kind, variant, corner))
                if limit:
                    lines.append(f"    {variant:<10}{corner:<6}{limit['pin']}  {limit['value']:.4f} "
                                 f"against {limit['limit']:.4f}")

    lines.append("")
    lines += [f"NOTE {note}, an upper bound, not judged" for note in notes]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"fill timing: {'FAIL' if failures else 'PASS'}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
