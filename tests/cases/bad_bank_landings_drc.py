# Bad case for the bank landing markers

import argparse
import shutil

parser = argparse.ArgumentParser(description="Copy the top's DRC markers and add one M4.W.3 marker off every bank landing")
parser.add_argument("--markers", required=True, help="the top's drc/violations.txt")
parser.add_argument("--out", required=True, help="the marker file to write")
arguments = parser.parse_args()

# Plant a 96 nm edge in the top's own logic
# It stands in the south strip near the clock corner, below every lane.
shutil.copyfile(arguments.markers, arguments.out)
with open(arguments.out, "a") as out:
    out.write("M4.W.3 20.0 20.0 20.0 20.096\n")
print(f"Copied {arguments.markers} to {arguments.out} and added M4.W.3 at (20.0 20.0) (20.0 20.096)")
