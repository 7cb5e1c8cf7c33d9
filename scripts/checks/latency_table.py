# core_clk latency by sink class

import argparse
import csv
import statistics
import sys


# Sink classes of the flat design
def sink_class(row):
    if row["level"].startswith("u_lane"):
        if row["kind"] == "macro":
            return "lane SRAM clock pins"
        if row["kind"] == "gate":
            return "lane clock gates"
        return "lane registers"
    if row["kind"] == "macro":
        return "top SRAM clock pins"
    if row["kind"] == "gate":
        return "top slot gates"
    if ".g_slot[" in row["pin"]:
        return "top slot registers"
    return "top other registers"


def main(arguments):
    classes = {}
    for corner, path in zip(arguments.corners, arguments.sinks):
        print(f"Reading {corner} clock sinks from {path}")
        with open(path, newline="") as table:
            rows = [row for row in csv.DictReader(table, delimiter="\t") if row["clock"] == arguments.clock]
        if not rows:
            return f"no sink of {arguments.clock} in {path}"
        for row in rows:
            classes.setdefault(sink_class(row), {}).setdefault(corner, []).append(float(row["late_ps"]))

    # One row for each class, min, median and max at each corner
    header = ["sink class", "sinks"] + [f"{corner} min / median / max (ps)" for corner in arguments.corners]
    lines = []
    for name in sorted(classes):
        by_corner = classes[name]
        missing = [corner for corner in arguments.corners if corner not in by_corner]
        if missing:
            return f"class {name} has no sink at {', '.join(missing)}"
        cells = [name, str(len(by_corner[arguments.corners[0]]))]
        for corner in arguments.corners:
            values = by_corner[corner]
            cells.append(f"{min(values):.1f} / {statistics.median(values):.1f} / {max(values):.1f}")
        lines.append(cells)

    # Write a reStructuredText table
    widths = [max(len(cells[index]) for cells in [header] + lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in lines]
    text.append(rule)
    with open(arguments.out, "w") as output:
        output.write("\n".join(text) + "\n")
    print("\n".join(text))
    print(f"Wrote {arguments.out}")
    return None


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--sinks", nargs="+", required=True, help="clock_sinks.tsv of each corner, in the order of --corners")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if len(arguments.sinks) != len(arguments.corners):
        sys.exit("give one sinks table for each corner")
    error = main(arguments)
    if error:
        print(f"FAIL: {error}")
        sys.exit(1)
