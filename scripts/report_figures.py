#!/usr/bin/env python3
# ============================================================================
# report_figures.py          Sign-off figures of several builds side by side
# ============================================================================
"""Print chosen figures of sign-off reports as one reStructuredText table.

Usage: report_figures.py LABEL=build/signoff/NAME/report.json [LABEL=...]

Each argument names a column and the report.json that a sign-off run wrote.
The verdict line and the figures below are read from each report; a report
that is missing, unreadable or lacks a listed figure ends the script with
an error, since a blank cell would read as a figure that was not there.
"""

import json
import sys

# (figure, row title, scale, digits); slack in ns is printed in ps.
FIGURES = [
    ("setup_slack_func_SS_ns", "Setup, func SS (ps)", 1000.0, 1),
    ("setup_slack_shift_SS_ns", "Setup, shift SS (ps)", 1000.0, 1),
    ("hold_slack_func_FF_ns", "Hold, func FF (ps)", 1000.0, 1),
    ("hold_slack_shift_FF_ns", "Hold, shift FF (ps)", 1000.0, 1),
    ("synth_cells", "Cells at synthesis", 1.0, 0),
    ("placed_cells", "Cells in the layout", 1.0, 0),
    ("utilisation_pct", "Utilization (%)", 1.0, 1),
    ("wire_length_um", "Wire length (um)", 1.0, 0),
    ("router_violations", "Router markers", 1.0, 0),
    ("drc_violations", "DRC markers", 1.0, 0),
    ("clock_latency_ns", "Clock latency, SS (ps)", 1000.0, 1),
    ("clock_skew_ns", "Clock skew (ps)", 1000.0, 1),
    ("clock_slew_ps", "Clock slew (ps)", 1.0, 1),
    ("power_mw", "Power, workload (mW)", 1.0, 2),
    ("ir_drop_pct", "Static IR drop (%)", 1.0, 3),
]


def fail(message):
    print(f"report_figures: {message}", file=sys.stderr)
    sys.exit(1)


def main(argv):
    if not argv:
        fail("no report given")
    columns = []
    for arg in argv:
        if "=" not in arg:
            fail(f"'{arg}' is not LABEL=PATH")
        label, path = arg.split("=", 1)
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"{path}: {error}")
        if "figures" not in report or "verdict" not in report:
            fail(f"{path}: no verdict or figures")
        columns.append((label, report))

    rows = [["Figure"] + [label for label, _ in columns]]
    rows.append(["Verdict"] + [str(report["verdict"]) for _, report in columns])
    for figure, title, scale, digits in FIGURES:
        row = [title]
        for label, report in columns:
            if figure not in report["figures"]:
                fail(f"{label}: no figure {figure}")
            value = float(report["figures"][figure]) * scale
            row.append(f"{value:,.{digits}f}")
        rows.append(row)

    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main(sys.argv[1:])
