import re
import sys

text = open(sys.argv[1]).read()
units = sys.argv[2:]

# PER MODULE INSTANCE
own = {}
flops = {}
area = {}
for match in re.finditer(r"=== (\S+) ===(.*?)Chip area for module '\\?(\S+)': ([0-9.]+)", text, re.S):
    name, body = match.group(1), match.group(2)
    path = name.split("$", 1)[1] if "$" in name else "redwing_nufft"
    path = "" if path == "redwing_nufft" else path.replace("redwing_nufft.", "", 1)
    count = re.search(r"^\s+(\d+)\s+\S+\s+cells$", body, re.M)
    if not count:
        sys.exit(f"no cell count for module {name}")
    macros = sum(int(value) for value in re.findall(r"^\s+(\d+)\s+\S*\s*RM_IHP", body, re.M))
    own[path] = int(count.group(1)) - macros
    flops[path] = sum(int(value) for value in re.findall(r"^\s+(\d+)\s+\S+\s+sg13g2_s?dfrbpq?_\d$", body, re.M))
    area[path] = float(match.group(4))

if "" not in own:
    sys.exit("the top module is missing from the statistics")

# TABLE
def total(table, prefix):
    return sum(value for key, value in table.items() if key.startswith(prefix))

print(f"{'unit':40s} {'cells':>7s} {'flops':>6s} {'area um2':>9s}")
for unit in units:
    print(f"{unit:40s} {total(own, unit):7d} {total(flops, unit):6d} {total(area, unit):9.0f}")
print(f"{'top level':40s} {own['']:7d} {flops['']:6d} {area['']:9.0f}")
print(f"{'all':40s} {sum(own.values()):7d} {sum(flops.values()):6d} {sum(area.values()):9.0f}")
