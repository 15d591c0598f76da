import re
import sys

cases = ("moved_pin", "dropped_obstruction", "changed_arc", "changed_early_arc")
if len(sys.argv) != 4 or sys.argv[1] not in cases:
    sys.exit(f"usage: abstract_case.py {'|'.join(cases)} VIEW CASE")
case, view, target = sys.argv[1:]
with open(view) as source:
    lines = source.read().split("\n")


def find(pattern, start=0):
    for number in range(start, len(lines)):
        if re.match(pattern, lines[number]):
            return number
    sys.exit(f"abstract_case: no line '{pattern}' in {view} after line {start + 1}")


# psum_out_data[5] one M5 track east of psum_in_data[5]
if case == "moved_pin":
    pin = find(r"\s*PIN psum_out_data\[5\]$")
    number = find(r"\s*RECT ", pin)
    x0, y0, x1, y1 = (float(value) for value in lines[number].split()[1:5])
    lines[number] = f"        RECT  {x0 + 0.048:g} {y0:g} {x1 + 0.048:g} {y1:g} ;"

# no obstruction on M6
if case == "dropped_obstruction":
    number = find(r"\s*LAYER M6 ;$", find(r"\s*OBS$"))
    del lines[number:number + 2]

# psum_in_valid setup on a rising input, 10 ps more
if case == "changed_arc":
    pin = find(r'\s*pin\("psum_in_valid"\)')
    arc = find(r"\s*timing_type : setup_rising;", pin)
    number = find(r'\s*values\("', find(r"\s*rise_constraint", arc))
    value = float(re.search(r'values\("([-0-9.]+)"\)', lines[number]).group(1))
    lines[number] = re.sub(r'"[-0-9.]+"', f'"{value + 10.0:.5f}"', lines[number])

# psum_out_valid early clock-to-output on a rising output, 10 ps more at every load
if case == "changed_early_arc":
    pin = find(r'\s*pin\("psum_out_valid"\)')
    arc = find(r"\s*timing_type : rising_edge;", pin)
    number = find(r'\s*values\("', find(r"\s*cell_rise", arc))
    values = re.search(r'values\("([^"]+)"\)', lines[number]).group(1).split(",")
    shifted = ",".join(f"{float(value) + 10.0:.5f}" for value in values)
    lines[number] = re.sub(r'"[^"]+"', f'"{shifted}"', lines[number])

with open(target, "w") as output:
    output.write("\n".join(lines))
print(f"abstract_case: {case} written to {target}")
