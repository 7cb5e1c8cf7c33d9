# Clock sinks with the top's SRAM clock pins missing

import csv
import sys

source, target = sys.argv[1:3]
with open(source, newline="") as table:
    reader = csv.DictReader(table, delimiter="\t")
    fields = reader.fieldnames
    rows = list(reader)

# Drop a sink class
# The top's SRAM clock pins are left out, so that one corner lacks a class.
kept = [row for row in rows if not (row["level"] == "top" and row["kind"] == "macro")]
with open(target, "w", newline="") as table:
    writer = csv.DictWriter(table, fieldnames=fields, delimiter="\t")
    writer.writeheader()
    writer.writerows(kept)
print(f"Wrote {target} without the top's {len(rows) - len(kept)} SRAM clock pins")
