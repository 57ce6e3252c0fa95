import bisect
import collections
import json
import os
import re
import sys
from pathlib import Path

work = Path(sys.argv[1])
period = 7.0
uncertainty = 0.21
late_derate = 1.05
port_budget = period - 4.0 - uncertainty
sram_liberty = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
cell_liberty = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
macros = {"512x32": "RM_IHPSG13_2P_512x32_c2_bm_bist", "256x32": "RM_IHPSG13_2P_256x32_c2_bm_bist"}


# LIBERTY
# Groups and attributes only, enough for the delay and constraint tables. Some attributes in the SRAM files end
# at the line without a semicolon.
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\}|;)|(\w+)\s*\(([^)]*)\)\s*(\{|;?)|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*(?:;|\n))')
    root = Group("root", "")
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unparsed Liberty at: {text[position:position + 80]!r}")
            break
        position = match.end()
        close, kind, arguments, opening, attribute, value = match.groups()
        if close == "}":
            stack.pop()
        elif kind and opening == "{":
            group = Group(kind, arguments.strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif kind:
            stack[-1].attributes[kind] = arguments
        elif attribute:
            stack[-1].attributes[attribute] = value.strip('"')
    return root


def cell_group(path, cell):
    text = path.read_text()
    start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not start:
        raise ValueError(f"no cell {cell} in {path}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return parse_liberty(text[start.start():index + 1]).children[0]
    raise ValueError(f"unclosed cell {cell} in {path}")


def numbers(text):
    return [float(item) for item in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


class Table:
    def __init__(self, group):
        self.index_1 = numbers(group.attributes["index_1"])
        self.index_2 = numbers(group.attributes.get("index_2", ""))
        values = numbers(group.attributes["values"])
        width = max(len(self.index_2), 1)
        self.values = [values[row * width:(row + 1) * width] for row in range(len(self.index_1))]

    # Bilinear, extrapolated from the outer two points as a timer does.
    @staticmethod
    def bracket(axis, x):
        upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
        low, high = axis[upper - 1], axis[upper]
        return upper - 1, upper, (x - low) / (high - low)

    def __call__(self, x, y=None):
        i0, i1, fx = self.bracket(self.index_1, x)
        if not self.index_2:
            return self.values[i0][0] + fx * (self.values[i1][0] - self.values[i0][0])
        j0, j1, fy = self.bracket(self.index_2, y)
        low = self.values[i0][j0] + fy * (self.values[i0][j1] - self.values[i0][j0])
        high = self.values[i1][j0] + fy * (self.values[i1][j1] - self.values[i1][j0])
        return low + fx * (high - low)


def timing_tables(cell):
    # {(pin base, related pin, timing type): {table kind: Table}} over pins and buses.
    found = {}

    def visit(group, pin):
        if group.kind in ("pin", "bus"):
            pin = re.sub(r"\[.*", "", group.name)
        if group.kind == "timing":
            key = (pin, group.attributes.get("related_pin", "").strip('"'),
                   group.attributes.get("timing_type", "combinational").strip('"'))
            tables = found.setdefault(key, {})
            for child in group.children:
                if "values" in child.attributes and "index_1" in child.attributes:
                    tables.setdefault(child.kind, Table(child))
        for child in group.children:
            visit(child, pin)

    visit(cell, None)
    return found


sram = {size: timing_tables(cell_group(sram_liberty / f"{name}_slow_1p08V_125C.lib", name))
        for size, name in macros.items()}
mux = timing_tables(cell_group(cell_liberty, "sg13g2_mux2_1"))


def clock_to_output(size, edge, clock_slew, load):
    return sram[size][("A_DOUT", "A_CLK", "rising_edge")][f"cell_{edge}"](clock_slew, load)


def output_slew(size, edge, load):
    return sram[size][("A_DOUT", "A_CLK", "rising_edge")][f"{edge}_transition"](load)


def pin_setup(size, pin, edge, clock_slew, data_slew):
    clock = "A_CLK" if pin.startswith("A_") else "B_CLK"
    return sram[size][(pin, clock, "setup_rising")][f"{edge}_constraint"](clock_slew, data_slew)


def mux_delay(slew, load):
    return max(mux[(pin, pin_from, "combinational")][f"cell_{edge}"](slew, load)
               for pin, pin_from in (("X", "A0"), ("X", "A1")) for edge in ("rise", "fall"))


# PATHS
def nano(value):
    return value * 1e9


class Check:
    def __init__(self, record):
        self.record = record
        self.slack = nano(record["slack"])
        self.endpoint = record["endpoint"]
        self.startpoint = record["startpoint"]
        self.group = record["path_group"]
        self.launch_clock = record.get("source_clock", "-")
        self.capture_clock = record.get("target_clock", "-")
        source_clock = record.get("source_clock_path", [])
        target_clock = record.get("target_clock_path", [])
        data = record["source_path"]
        self.launch_arrival = nano(source_clock[-1]["arrival"]) if source_clock else 0.0
        self.clock_slew = nano(source_clock[-1]["slew"]) if source_clock else 0.0
        self.capture_arrival = nano(target_clock[-1]["arrival"]) if target_clock else 0.0
        self.capture_slew = nano(target_clock[-1]["slew"]) if target_clock else 0.0
        self.crpr = nano(record.get("crpr", 0.0))
        self.margin = nano(record.get("margin", 0.0))
        self.start_arrival = nano(data[0]["arrival"])
        self.end_arrival = nano(data[-1]["arrival"])
        self.end_slew = nano(data[-1]["slew"])
        self.start_load = data[0].get("capacitance", 0.0) * 1e12
        self.start_cell = data[0]["cell"]
        self.end_cell = data[-1]["cell"]
        self.cells = [point["cell"] for point in data[1:] if "capacitance" in point]
        self.launch_gates = gates(source_clock)
        self.capture_gates = gates(target_clock)
        self.distance = (abs(data[-1]["x"] - data[0]["x"]) + abs(data[-1]["y"] - data[0]["y"])) * 1e6
        self.route = sum(abs(b["x"] - a["x"]) + abs(b["y"] - a["y"]) for a, b in zip(data, data[1:])) * 1e6
        self.nets = [point["net"] for point in data if "net" in point and not re.fullmatch(r"_\d+_|net\d+",
                                                                                            point["net"])]

    @property
    def clock_to_output(self):
        return self.start_arrival - self.launch_arrival

    @property
    def data_delay(self):
        return self.end_arrival - self.start_arrival


def gates(clock_path):
    return [normal(point["instance"]) for point in clock_path
            if point["cell"].startswith("sg13g2_slgcp") and point["pin"].endswith("/GCLK")]


def normal(name):
    name = re.sub(r"\$.*", "", name.split("/")[0])
    name = re.sub(r"\.u_cell(_region[\d_]*)?$", "", name)
    name = re.sub(r"u_bank_s\d_b\d", "u_bank_s*_b*", name)
    return re.sub(r"\[\d+\]", "[]", name)


def load(view, name):
    checks = [Check(record) for record in json.loads((work / view / f"{name}.json").read_text())["checks"]]
    for check in checks:
        check.view = view
    return checks


def unit(name):
    # Module instances down to the second level; generate scopes count only between two of them.
    if "/" not in name and "." not in name:
        return "port"
    parts = normal(name).split(".")[:-1] or [normal(name)]
    kept = []
    for part in parts:
        kept.append(part)
        if sum(item.startswith("u_") for item in kept) == 2:
            break
    while kept and not kept[-1].startswith("u_"):
        kept.pop()
    return ".".join(kept) or parts[0]


# What a path is made of, from the registers at its ends (the only named instances in the flat netlist) and the
# cells between them; first match wins.
kinds = [
    (r"/[AB]_ADDR", "SRAM input, address"),
    (r"/[AB]_(MEN|REN|WEN)", "SRAM input, enable"),
    (r"/[AB]_DIN", "SRAM input, data"),
    (r"<- bin_ready$", "port input (bin_ready)"),
    (r"<- (smp_\w+|h\w+)$", "port input"),
    (r"^(bin_\w+|hrdata|hreadyout|hresp)", "port output"),
    (r"u_pool\.g_first\.g_multiplier", "multiplier, partial products (first stage)"),
    (r"u_pool\.g_second|u_pool\.product <- u_pool", "multiplier, sum (second stage)"),
    (r"^u_processor\.g_bank\.u_gate_write", "bank write-enable decode into clock-gate enables"),
    (r"^u_processor\.write_(data|address)", "bank write crossbar"),
    (r"<- u_processor\.bank_word", "bank read crossbar"),
    (r"kernel_table\.entry", "kernel table (logic ROM) from the fraction"),
    (r"u_twiddle\..*entry", "twiddle table (logic ROM) from the index"),
    (r"u_lane\.(cosine|sine) <-", "sine table (logic ROM) from the phase"),
    (r"^u_reg_file\.bus_read_data <- u_reg_file\.access_address", "register read mux (address decode)"),
    (r"^u_reg_file\..*gate <- u_reg_file\.access_address", "register write decode into clock-gate enables"),
    (r"^u_gridder\.g_lane\.u_lane\.write_data <-", "accumulate: forwarding mux and 32-bit add"),
    (r"u_calibration\.high <- .*u_calibration", "forward-difference add (61 bits)"),
    (r"place_index <- .*u_calibration", "forward-difference add into the grid index"),
    (r"u_fft\.x_\w+ <- .*u_fft\.middle_rotation", "butterfly add after the rotation"),
    (r"u_lane\.\w+ <- u_sequencer\.processing_set", "bank-set select fan-out into the dispersion lane"),
    (r"u_log\.u_table\.entry", "log2 table (logic ROM)"),
    (r"u_kernel_weights\.partial", "weight multiplier, partial products"),
    (r"u_calibration\.\w+ <- .*sweep_dir", "sweep direction select into the forward differences"),
    (r"read_pending <- u_sequencer", "set state decode into the read enable"),
    (r"u_reg_file\.sweeps_\w+ <-", "event counter"),
    (r"u_gate_first <- u_processor\.step", "step decode into clock-gate enables"),
    (r"u_gate_flags <- .*lane_valid", "lane valid into clock-gate enables"),
]


def kind(check):
    key = f"{normal(check.endpoint)} <- {normal(check.startpoint)}".replace("[]", "")
    if check.end_cell.startswith("RM_"):
        key += " /" + check.endpoint.split("/")[-1]
    if check.group == "asynchronous":
        return "reset recovery"
    if check.start_cell.startswith("RM_"):
        return "SRAM read"
    for pattern, name in kinds:
        if re.search(pattern, key):
            return name
    if check.end_cell.startswith("sg13g2_slgcp"):
        return "clock-gate enable"
    share = sum(re.match(r"sg13g2_x(n)?or", cell) is not None for cell in check.cells) / max(len(check.cells), 1)
    return "arithmetic" if share > 0.15 else "control logic"


def class_key(check):
    launch = " > ".join([check.launch_clock] + check.launch_gates)
    capture = " > ".join([check.capture_clock] + check.capture_gates)
    return unit(check.endpoint), unit(check.startpoint), launch, capture, kind(check)


def by_class(checks):
    classes = collections.defaultdict(list)
    for check in checks:
        classes[class_key(check)].append(check)
    return classes


def worst(checks):
    return min(check.slack for check in checks) if checks else None


def show(value, empty):
    return f"{value:+.3f}" if value is not None else empty


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    print()


rst = open(work / "tables.rst", "w")


def list_table(title, header, rows):
    rst.write(f".. list-table:: {title}\n   :header-rows: 1\n\n")
    for row in [header] + rows:
        rst.write("\n".join(("   * - " if index == 0 else "     - ") + str(item) for index, item in enumerate(row)))
        rst.write("\n")
    rst.write("\n")


def short_clock(clock, gates):
    names = [{"u_west_gate": "west", "u_band_gate": "band", "u_east_gate": "east"}.get(gate, gate) for gate in gates]
    return " > ".join([clock] + names)


# SUMMARY
for view in ("signoff", "fill", "placed", "hold", "at8"):
    print(f"{view}: " + " | ".join((work / view / "summary.txt").read_text().split("\n")).strip(" |"))
print()

# CLOCK TAP OF THE SRAMS
# Mid-point of late and early arrival at each clock pin, against the register leaves and the read-data capture
# registers of the same bank.
leaves = collections.defaultdict(dict)
for line in (work / "signoff" / "clock_pins.tsv").read_text().splitlines():
    kind_of_pin, pin, late, early, slew = line.split("\t")
    leaves[kind_of_pin][pin] = ((float(late) + float(early)) / 2, float(slew))
registers = [value for value, _ in leaves["register"].values()]
register_mean = sum(registers) / len(registers)
print(f"register leaves of clk: {len(registers)}, mid arrival {min(registers):.3f} to {max(registers):.3f} ns, "
      f"mean {register_mean:.3f} ns, spread {max(registers) - min(registers):.3f} ns")
rows = []
taps = []
for pin, (arrival, slew) in sorted(leaves["sram"].items()):
    bank = pin.split(".")[0]
    captures = [value for name, (value, _) in leaves["register"].items() if name.startswith(f"{bank}.read_data")]
    capture = sum(captures) / len(captures)
    if pin.endswith("A_CLK"):
        taps.append(capture - arrival)
    rows.append([pin, f"{arrival:.3f}", f"{slew:.3f}", f"{capture:.3f}", f"{capture - arrival:+.3f}",
                 f"{register_mean - arrival:+.3f}"])
table(["SRAM clock pin", "mid arrival", "slew", "capture registers", "tap to capture", "tap to mean"], rows)
print(f"A_CLK tap to the bank's capture registers: {min(taps):.3f} to {max(taps):.3f} ns")
print()

# SRAM READ PATH
reads = [check for check in load("signoff", "sram_read") if check.endpoint.split(".")[1].startswith("read_data")]
if len(reads) != 256:
    sys.exit(f"expected 256 SRAM read paths, found {len(reads)}")
slews = [check.clock_slew for check in reads]
loads = [check.start_load for check in reads]

# The half-select mux of the 256x32 bank sits beside the capture register and drives the shortest A_DOUT net
# that r27 has; the macro keeps r27's net.
mismatch = 0.0
retimed = []
for check in reads:
    measured = check.clock_to_output
    edge = min(("rise", "fall"), key=lambda edge: abs(
        late_derate * clock_to_output("512x32", edge, check.clock_slew, check.start_load) - measured))
    mismatch = max(mismatch, abs(late_derate * clock_to_output("512x32", edge, check.clock_slew,
                                                                 check.start_load) - measured))
    halves = late_derate * clock_to_output("256x32", edge, check.clock_slew, check.start_load)
    select = late_derate * mux_delay(output_slew("256x32", edge, check.start_load), min(loads))
    retimed.append((check.slack + measured - halves - select, check, halves, select))
worst_512 = min(reads, key=lambda check: check.slack)
worst_256 = min(retimed, key=lambda item: item[0])
print(f"Liberty against the timer's clock to output on the 256 read paths: worst difference {mismatch * 1000:.1f} ps")
print(f"clock slew at A_CLK {min(slews):.3f} to {max(slews):.3f} ns, A_DOUT load {min(loads) * 1000:.1f} to "
      f"{max(loads) * 1000:.1f} fF")
ranges = {}
for size in macros:
    values = [clock_to_output(size, edge, slew, load) for edge in ("rise", "fall")
              for slew in (min(slews), max(slews)) for load in (min(loads), max(loads))]
    ranges[size] = (min(values), max(values))
    print(f"{size} clock to output at slow: {min(values):.3f} to {max(values):.3f} ns, late "
          f"{late_derate * max(values):.3f} ns")

print("\nSRAM read path at 7.0 ns (each column on its own worst path)")
rows = []
columns = {"512x32": (worst_512, worst_512.clock_to_output, None, worst_512.slack),
           "256x32": (worst_256[1], worst_256[2], worst_256[3], worst_256[0])}
items = collections.OrderedDict()
for size, (check, delay, select, slack) in columns.items():
    tap = check.capture_arrival + check.crpr - check.launch_arrival
    nominal = (leaves["register"][check.endpoint.replace("/D", "/CLK")][0]
               - leaves["sram"][check.startpoint.split("/")[0] + "/A_CLK"][0])
    items.setdefault("Period", []).append(period)
    items.setdefault("Setup uncertainty, 3%", []).append(-uncertainty)
    items.setdefault("Clock to output, late, range max", []).append(-late_derate * ranges[size][1])
    items.setdefault("Left for wire, flop setup and skew", []).append(period - uncertainty
                                                                       - late_derate * ranges[size][1])
    items.setdefault("SRAM clock tap, mid arrivals", []).append(nominal)
    items.setdefault("Derates on the unshared clock path, net of CRPR", []).append(tap - nominal)
    items.setdefault("Capture flop setup", []).append(-check.margin)
    items.setdefault("Wire, A_DOUT to D", []).append(-check.data_delay)
    items.setdefault("Half select, mux2", []).append("-" if select is None else -select)
    items.setdefault("Slack, budget with range max", []).append(period - uncertainty - late_derate * ranges[size][1]
                                                                + tap - check.margin - check.data_delay
                                                                - (select or 0.0))
    items.setdefault("Clock to output on the worst path", []).append(-delay)
    items.setdefault("Slack, worst path", []).append(slack)
    items.setdefault("Worst path endpoint", []).append(check.endpoint)
for name, values in items.items():
    rows.append([name] + [value if isinstance(value, str) else f"{value:+.3f}" for value in values])
table(["Item", "512x32", "256x32"], rows)
list_table("SRAM read path at 7.0 ns, slow corner", ["Item", "512x32, ns", "256x32, ns"], rows)
failing_256 = sum(slack < 0 for slack, *_ in retimed)
print(f"read paths failing: {sum(check.slack < 0 for check in reads)} of 256 with 512x32, {failing_256} with 256x32")
rows = []
for bank in sorted({check.endpoint.split(".")[0] for check in reads}):
    mine = [item for item in retimed if item[1].endpoint.startswith(bank + ".")]
    rows.append([bank, f"{min(item[1].slack for item in mine):+.3f}", f"{min(item[0] for item in mine):+.3f}"])
table(["bank", "worst read slack 512x32", "256x32"], rows)
list_table("Worst SRAM read slack of each bank at 7.0 ns", ["Bank", "512x32, ns", "256x32, ns"], rows)

# SRAM INPUT PATHS
inputs = load("signoff", "sram_input")
groups = collections.defaultdict(list)
for check in inputs:
    pin = re.sub(r"\[.*", "", check.endpoint.split("/")[-1])
    name = {"ADDR": "address", "MEN": "enable", "REN": "enable", "WEN": "enable", "DIN": "data"}[pin[2:]]
    margins = {}
    for size in macros:
        margins[size] = {edge: pin_setup(size, pin, edge, check.capture_slew, check.end_slew)
                         for edge in ("rise", "fall")}
    edge = min(margins["512x32"], key=lambda edge: abs(margins["512x32"][edge] - check.margin))
    groups[name].append((check, pin, edge, margins["512x32"][edge], margins["256x32"][edge]))
print("SRAM input paths at 7.0 ns (worst path of each pin group)")
rows = []
for name in ("address", "enable", "data"):
    entries = groups[name]
    mismatch = max(abs(entry[3] - entry[0].margin) for entry in entries)
    setups = {size: [pin_setup(size, entry[1], edge, entry[0].capture_slew, entry[0].end_slew)
                     for entry in entries for edge in ("rise", "fall")] for size in macros}
    check, pin, edge, setup_512, setup_256 = min(entries, key=lambda entry: entry[0].slack)
    retimed_worst = min(entry[0].slack + entry[3] - entry[4] for entry in entries)
    tap = check.launch_arrival - (check.capture_arrival + check.crpr)
    rows.append([name, len(entries), f"{min(setups['512x32']):.3f}..{max(setups['512x32']):.3f}",
                 f"{min(setups['256x32']):.3f}..{max(setups['256x32']):.3f}", f"{-tap:+.3f}",
                 f"{period - uncertainty - tap - max(setups['512x32']):+.3f}",
                 f"{period - uncertainty - tap - max(setups['256x32']):+.3f}",
                 f"{check.end_arrival - check.launch_arrival:.3f}", f"{check.slack:+.3f}", f"{retimed_worst:+.3f}",
                 f"{mismatch * 1000:.1f}", check.endpoint])
table(["pins", "paths", "setup 512x32", "setup 256x32", "tap", "left 512x32", "left 256x32",
       "launch to pin", "slack 512x32", "slack 256x32", "Liberty error ps", "worst endpoint"], rows)
list_table("SRAM input paths at 7.0 ns, slow corner",
           ["Pins", "Paths", "Pin setup, 512x32 (256x32)", "Tap, launch late to SRAM early", "Left, 512x32",
            "Launch clock to pin, worst path", "Slack, 512x32", "Slack, 256x32", "Worst endpoint"],
           [[row[0], row[1], f"{row[2]} ({row[3]})", row[4], row[5], row[7], row[8], row[9], f"``{row[11]}``"]
            for row in rows])

# CLASSES OF FAILING SETUP ENDPOINTS
# Classes come from the sign-off SPEF; the other views give the worst slack over the same endpoints. Clock-gate
# clones of the tree (u_cell_region_*) count as their original gate.
def endpoint_key(name):
    return re.sub(r"_region[\d_]*(?=/)", "", name)


def limit(view):
    return float(re.search(r"^LIMIT (\S+)", (work / view / "summary.txt").read_text(), re.M).group(1))


views = {view: load(view, "setup") for view in ("signoff", "fill", "placed", "at8")}
slack_at = {view: {} for view in views}
for view, checks in views.items():
    for check in checks:
        key = endpoint_key(check.endpoint)
        slack_at[view][key] = min(check.slack, slack_at[view].get(key, check.slack))


def worst_at(view, endpoints):
    values = [slack_at[view][key] for key in endpoints if key in slack_at[view]]
    return f"{min(values):+.3f}" if values else f"> +{limit(view):.1f}"


# An endpoint that fails with fill only joins the sign-off class of its path, or else a class of its own.
failing = by_class(check for check in views["signoff"] if check.slack < 0)
fill_only = collections.defaultdict(list)
for check in views["fill"]:
    if check.slack < 0 and slack_at["signoff"].get(endpoint_key(check.endpoint), 1e9) >= 0:
        key = class_key(check)
        (failing if key in failing else fill_only)[key].append(check)
print("Failing setup endpoints at 7.0 ns, func, slow, by class")
rows = []
rst_rows = {"signoff": [], "fill": []}
for source, classes in (("signoff", failing), ("fill", fill_only)):
    for key, checks in sorted(classes.items(),
                              key=lambda item: worst([check for check in item[1] if check.view == source])):
        endpoints = {endpoint_key(check.endpoint) for check in checks}
        worst_signoff = min(slack_at["signoff"].get(endpoint, 1e9) for endpoint in endpoints)
        worst_fill = min(slack_at["fill"].get(endpoint, 1e9) for endpoint in endpoints)
        count = sum(slack_at["signoff"].get(endpoint, 1e9) < 0 for endpoint in endpoints)
        count_fill = sum(slack_at["fill"].get(endpoint, 1e9) < 0 for endpoint in endpoints)
        sample = min((check for check in checks if check.view == source), key=lambda check: check.slack)
        xor = sum(re.match(r"sg13g2_x(n)?or", cell) is not None for cell in sample.cells)
        buffers = sum(re.match(r"sg13g2_(buf|inv)", cell) is not None for cell in sample.cells)
        rows.append([source, key[0], key[1], key[2], key[3], key[4], count, count_fill,
                     show(worst_signoff if worst_signoff < 1e9 else None, f"> +{limit('signoff'):.1f}"),
                     show(worst_signoff - worst_fill if max(worst_signoff, worst_fill) < 1e9 else None, "-"),
                     worst_at("placed", endpoints), worst_at("at8", endpoints),
                     f"{len(sample.cells)}/{xor}/{buffers}", f"{sample.distance:.0f}", f"{sample.route:.0f}",
                     f"{sample.clock_to_output:.2f}", f"{sample.data_delay:.2f}", f"{sample.margin:.2f}",
                     f"{sample.capture_arrival + sample.crpr - sample.launch_arrival:+.2f}",
                     normal(sample.endpoint), normal(sample.startpoint)])
        units = key[0] if key[0] == key[1] else f"{key[0]} <- {key[1]}"
        clocks = (short_clock(sample.launch_clock, sample.launch_gates) + " to "
                  + short_clock(sample.capture_clock, sample.capture_gates))
        rst_rows[source].append([f"``{units}``", f"``{clocks}``", key[4], f"{count} ({count_fill})", rows[-1][8],
                         rows[-1][9], rows[-1][10], rows[-1][11],
                         f"{len(sample.cells)} {'cell' if len(sample.cells) == 1 else 'cells'} ({buffers} "
                         f"{'buffer' if buffers == 1 else 'buffers'} or inverters, {xor} XOR), "
                         f"{sample.distance:,.0f} um"])
table(["classed by", "capture unit", "launch unit", "launch clock", "capture clock", "made of", "n", "n fill",
       "signoff", "fill cost", "placed", "at 8.0", "cells/xor/buf", "dist um", "route um", "clk-q", "data",
       "setup", "skew", "endpoint", "startpoint"], rows)
for source, title in (("signoff", "Failing setup endpoints at 7.0 ns by class, func, slow corner"),
                      ("fill", "Classes that fail with fill as ground only")):
    list_table(title, ["Unit, capture <- launch", "Clock and gates, launch to capture", "Made of",
                       "Endpoints (with fill)", "Worst, sign-off SPEF", "Fill cost", "Placed", "At 8.0 ns",
                       "Worst path"], rst_rows[source])
print(f"classes: {len(failing)} failing with the sign-off SPEF, {len(fill_only)} more with fill as ground")
print(f"endpoints, clock-gate clones counted once: {sum(value < 0 for value in slack_at['signoff'].values())} "
      f"failing with the sign-off SPEF, {sum(value < 0 for value in slack_at['fill'].values())} with fill as ground")
print()

# HOLD AND BIN_READY
hold = min(load("hold", "hold"), key=lambda check: check.slack)
print(f"worst hold, fast, 7.0 ns: {hold.slack:+.4f} ns at {hold.endpoint} from {hold.startpoint} "
      f"({kind(hold)})")
for view in ("signoff", "fill", "placed"):
    for name in ("bin_ready", "bin_ready_gate"):
        checks = load(view, name)
        if not checks:
            sys.exit(f"no bin_ready path in {view}/{name}.json")
        check = checks[0]
        pin = check.start_arrival
        available = nano(check.record["required_time"]) - pin
        line = (f"{view} {name}: slack {check.slack:+.3f} ns, pin to {check.endpoint} {check.end_arrival - pin:.3f} "
                f"ns, available {available:.3f} ns against a budget of {port_budget:.2f} ns")
        if view != "placed":
            line += (f" (reference clock {pin - 4.0:.3f}, capture clock {check.capture_arrival:.3f}, setup "
                     f"{check.margin:.3f}, crpr {check.crpr:.3f}, cells {' '.join(check.cells)})")
        print(line)
rst.close()
