import re
import sys
import xml.etree.ElementTree as ET


def fail(reason):
    print(f"CHECK FAIL antenna_strict: {reason}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("give one report")
try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    fail(f"cannot read the report: {error}")
if root.tag != "report-database" or root.find("categories") is None:
    fail("the report has no categories")

# Each item is one gate polygon with the ratios of its net as properties; a gate of two fingers gives two items
# with the same ratios. The cumulative ratios are the sum_* properties.
POLYGON = re.compile(r"^polygon: \(([-\d.]+),([-\d.]+)")
PROPERTY = re.compile(r"^\[#(\w+)\] float: ([-\d.e+]+)$")
items = list(root.iter("item"))
gates = {}
for item in items:
    rule = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    if not rule or not values:
        fail(f"an item without a rule or a value: {rule!r}")
    where = POLYGON.match(values[0])
    if where is None:
        fail(f"an item of {rule} without a polygon: {values[0][:60]!r}")
    ratios = {}
    for text in values[1:]:
        found = PROPERTY.match(text)
        if found is None:
            fail(f"an unparsed property of {rule}: {text[:60]!r}")
        ratios[found.group(1)] = float(found.group(2))
    worst = max((value for name, value in ratios.items() if name.startswith("sum_")), default=None)
    if worst is None:
        worst = max(ratios.values(), default=0.0)
    key = (round(float(where.group(1)), 1), round(float(where.group(2)), 1))
    rules, ratio = gates.get(key, (set(), 0.0))
    gates[key] = (rules | {rule}, max(ratio, worst))

print(f"FIGURE antenna_strict_items {len(items)}")
print(f"FIGURE antenna_strict_gate_polygons {len(gates)}")
print(f"FIGURE antenna_strict_worst_ratio {max((ratio for _, ratio in gates.values()), default=0.0):.1f}")
for (x, y), (rules, ratio) in sorted(gates.items()):
    print(f"MISS gate polygon at {x} {y} um: ratio {ratio:.1f}, rules {', '.join(sorted(rules))}")
if items:
    print(f"CHECK FAIL antenna_strict: {len(gates)} gate polygons over the kit's antenna limits")
    sys.exit(1)
print("CHECK PASS antenna_strict")
