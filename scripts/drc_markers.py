# appends the boxes of a detailed router's violation report to a layout dump
# as marker lines, for layout_picture.py
# usage: python3 drc_markers.py REPORT DUMP DBU_PER_MICRON
import re
import sys

report_path, dump_path, dbu = sys.argv[1], sys.argv[2], float(sys.argv[3])
pattern = re.compile(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\) - \(\s*([\d.]+),\s*([\d.]+)\)")
boxes = pattern.findall(open(report_path).read())
if not boxes:
    sys.exit(f"drc_markers: no violation box in {report_path}")
with open(dump_path, "a") as dump:
    for box in boxes:
        dump.write("marker " + " ".join(str(int(float(value) * dbu)) for value in box) + "\n")
print(f"drc_markers: {len(boxes)} markers")
