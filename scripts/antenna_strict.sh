#!/usr/bin/env bash
# Strict antenna check of a GDS
set -euo pipefail
cd "$(dirname "$0")/.."

pdk_root=${PDK_ROOT:-/opt/pdk}
python=${PYTHON_EXE:-python3}
deck_dir=$pdk_root/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$deck_dir/antenna.drc
threads=${FLOW_THREADS:-8}
time_limit=${ANTENNA_TIME_LIMIT:-90m}
start=$SECONDS

fail() {
  echo "antenna_strict: FAIL $*"
  exit 1
}

count() {
  grep -cF -- "$1" "$2" || true
}

expect() {
  local found
  found=$(count "$1" "$2")
  [[ $found == "$3" ]] || fail "deck edit: '$1' occurs $found times in $2, expected $3"
}

# Read the arguments, the --parse form reads a report made elsewhere
if [[ ${1:-} == --parse ]]; then
  (( $# == 4 || $# == 5 )) || fail "usage: $0 --parse REPORT LOG TOPCELL [DEF]"
  report=$2
  log=$3
  top=$4
  def=${5:-}
  deck=$kit_deck
else
  (( $# == 3 || $# == 4 )) || fail "usage: $0 GDS TOPCELL WORK [DEF]"
  gds=$1
  top=$2
  work=$3
  def=${4:-}
fi

# Check tools and inputs
for tool in klayout timeout "$python"; do
  command -v "$tool" > /dev/null || fail "no $tool on the path"
done
for file in "$kit_deck" "$deck_dir/sg13g2_tech_default.json"; do
  [[ -s $file ]] || fail "missing kit file $file"
done

if [[ ${1:-} != --parse ]]; then
  [[ -s $gds ]] || fail "missing GDS $gds"
  [[ $threads =~ ^[1-9][0-9]*$ ]] || fail "thread count '$threads' is not a number"

  # Use absolute paths, because KLayout writes a relative report next to the GDS
  mkdir -p "$work"
  work=$(cd "$work" && pwd)
  deck=$work/strict.drc
  report=$work/antenna.lyrdb
  log=$work/antenna.log
  gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
  rm -f "$report" "$log" "$work/klayout.out"
  echo "antenna_strict: GDS $gds, top cell $top, $threads threads, limit $time_limit"

  # Make the strict deck
  echo "antenna_strict: strict deck from $kit_deck"
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$kit_deck" > "$deck"

  # Check that each edit took exactly once
  expect "area(d) > 0.16 ? 1 : 0" "$kit_deck" 1
  expect "area(d) > 0.16 ? 1 : 0" "$deck" 0
  expect "put('has_diode', 0)" "$deck" 1
  expect "{ var =>" "$kit_deck" 1
  expect "{ var =>" "$deck" 0
  expect "{ \"d\" => diode, var => eval(layer.to_s) }" "$deck" 1
  expect "area(#{var})" "$kit_deck" 1
  expect "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)" "$deck" 1
  expect "script_dir = File.expand_path(File.dirname(__FILE__))" "$kit_deck" 1
  expect "script_dir = '$deck_dir'" "$deck" 1
  changed=$(diff "$kit_deck" "$deck" | grep -c '^>' || true)
  [[ $changed == 4 ]] || fail "deck edit changed $changed lines, expected 4"
  echo "antenna_strict: deck edit checked, 4 lines changed"

  # Run the deck
  echo "antenna_strict: KLayout started, progress follows"
  set +e
  timeout -k 60 "$time_limit" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
    -rd report="$report" -rd threads="$threads" -rd log="$log" 2>&1 \
    | tee "$work/klayout.out" \
    | grep --line-buffered -E ' : (Starting|Executing|Evaluating|Loading|Total no)' \
    | sed -u -E 's/^.* : /antenna_strict: deck /'
  status=${PIPESTATUS[0]}
  set -e

  # Check the exit and the output
  (( status == 124 || status == 137 )) && fail "KLayout timed out after $time_limit"
  (( status == 0 )) || { tail -5 "$work/klayout.out"; fail "KLayout exited with $status"; }
  if grep -E '^ERROR|ERROR:|^Error|Error reading' "$work/klayout.out"; then
    fail "KLayout reported an error"
  fi
  echo "antenna_strict: KLayout done in $((SECONDS - start)) s"
fi

# Check that the log reaches the deck's last rule
last_rule=$(grep -oE "logger\.info\('Executing rule [^']*'\)" "$deck" | tail -1 | sed -E "s/.*\('(.*)'\)/\1/")
[[ -n $last_rule ]] || fail "no 'Executing rule' message in $deck"
[[ -s $log ]] || fail "missing log $log"
tail -1 "$log" | grep -qF -- ": $last_rule" || fail "log $log does not end with '$last_rule', the deck did not finish"
echo "antenna_strict: log ends with '$last_rule'"
[[ -s $report ]] || fail "missing report $report"

# Read the report
lef_files=("$pdk_root"/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
           "$pdk_root"/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef)
status=0
"$python" - "$report" "$top" "$def" "${lef_files[@]}" <<'EOF' || status=$?
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

report, top, def_file = sys.argv[1:4]
lef_files = sys.argv[4:]
WORST = 20
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_TAGS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIA_TAGS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
MEMORY = "RM_IHPSG13_1P_512x64_c2_bm_bist"
# A marker is placed by its cell, not by the pin whose gates it marks
PRIORITY = ["cell with a memory A_DOUT input", "cell with a memory input", "memory input", "elsewhere"]


def fail(message):
    print(f"antenna_strict: FAIL {message}")
    sys.exit(1)


# Rules in deck order, with the ratio tag of each cumulative rule
ratio_tag = {}
for index, metal in enumerate(METALS):
    tag = "m1_ratio" if index == 0 else f"sum_m1_{METAL_TAGS[index]}"
    ratio_tag[f"Ant.b_{metal}"] = ratio_tag[f"Ant.e_{metal}"] = tag
for index, via in enumerate(VIAS):
    tag = "sum_v1" if index == 0 else f"sum_v1_{VIA_TAGS[index]}"
    ratio_tag[f"Ant.d_{via}"] = ratio_tag[f"Ant.f_{via}"] = tag
expected = ["Ant.a", "Ant.c"] + list(ratio_tag) + ["Ant.g", "Ant.h", "Ant.i"]

# Parse the report
try:
    root = ElementTree.parse(report).getroot()
except (ElementTree.ParseError, OSError) as error:
    fail(f"cannot parse {report}: {error}")
if root.tag != "report-database":
    fail(f"{report} is not a KLayout report database")
report_top = (root.findtext("top-cell") or "").strip()
if report_top != top:
    fail(f"{report} is for top cell '{report_top}', not {top}")
categories = {}
for category in root.iter("category"):
    name = category.findtext("name")
    if name:
        categories[name.strip()] = (category.findtext("description") or "").strip()
missing = [name for name in expected if name not in categories]
if missing:
    fail(f"{report} lacks the rules {', '.join(missing)}")
items = root.find("items")
if items is None:
    fail(f"{report} has no items section")

shape_pattern = re.compile(r"^(?:polygon|box): \((.*)\)$")
tag_pattern = re.compile(r"^\[#(\w+)\] float: (\S+)$")
markers = []
for number, item in enumerate(items.findall("item"), 1):
    rule = (item.findtext("category") or "").strip().strip("'")
    if rule not in categories:
        fail(f"item {number} has unknown rule '{rule}'")
    points = None
    tags = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        match = shape_pattern.match(text)
        if match:
            try:
                points = [tuple(float(c) for c in pair.split(",")) for pair in match.group(1).split(";")]
            except ValueError:
                fail(f"item {number} ({rule}) has an unparsed shape: {text}")
            continue
        match = tag_pattern.match(text)
        if match:
            tags[match.group(1)] = float(match.group(2))
            continue
        fail(f"item {number} ({rule}) has an unparsed value: {text}")
    if points is None:
        fail(f"item {number} ({rule}) has no shape")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    ratio = tags.get(ratio_tag.get(rule, ""), math.nan)
    markers.append({"rule": rule, "centre": centre, "tags": tags, "ratio": ratio})

# Count markers per rule
counts = {name: 0 for name in categories}
for marker in markers:
    counts[marker["rule"]] += 1
print(f"antenna_strict: {'rule':<16} {'markers':>8}  worst ratio  limit")
for name in expected:
    ratios = [m["ratio"] for m in markers if m["rule"] == name and not math.isnan(m["ratio"])]
    worst = f"{max(ratios):11.1f}" if ratios else f"{'-':>11}"
    limit = categories[name].rsplit(" ", 1)[-1].rstrip(".")
    limit = limit if re.fullmatch(r"[0-9.]+", limit) else "-"
    print(f"antenna_strict: {name:<16} {counts[name]:>8}  {worst}  {limit}")
for name in sorted(set(categories) - set(expected)):
    print(f"antenna_strict: {name:<16} {counts[name]:>8}  (rule not known to this script)")
print(f"antenna_strict: total            {len(markers):>8}")
if not markers:
    print("antenna_strict: PASS no antenna markers")
    sys.exit(0)

# Group gates into nets by their per-layer ratios
nets = {}
for marker in markers:
    layer_ratios = tuple(round(marker["tags"].get(f"{tag}_ratio", 0.0), 6) for tag in METAL_TAGS + VIA_TAGS)
    key = layer_ratios if any(layer_ratios) else ("gate", marker["centre"])
    net = nets.setdefault(key, {"rules": {}, "gates": set()})
    net["gates"].add((round(marker["centre"][0], 3), round(marker["centre"][1], 3)))
    ratio = marker["ratio"]
    if math.isnan(ratio):
        ratio = math.inf
    net["rules"][marker["rule"]] = max(net["rules"].get(marker["rule"], 0.0), ratio)


def net_ratio(net):
    return max(net["rules"].values())


def worst_rule(net):
    return max(net["rules"], key=lambda name: net["rules"][name])


# Read cell sizes and pins from the LEF files
sizes = {}
directions = {}
pin_boxes = {}
for lef in lef_files:
    macro = pin = None
    with open(lef) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = fields[1]
            elif fields[0] == "RECT" and macro == MEMORY and pin:
                x1, y1, x2, y2 = (float(value) for value in fields[1:5])
                pin_boxes.setdefault(pin, []).append(((x1 + x2) / 2, (y1 + y2) / 2))
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == macro:
                    macro = None


# Read placement and connections from the DEF
def read_def(path):
    instances = {}
    connections = {}
    scale = None
    section = None
    component = []
    net = None
    connecting = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "DESIGN" and fields[1] != top:
                fail(f"{path} is for design {fields[1]}, not {top}")
            elif fields[0] == "UNITS":
                scale = float(fields[3])
            elif fields[0] in ("COMPONENTS", "NETS"):
                section = fields[0]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "COMPONENTS":
                component += fields
                if component[-1] == ";":
                    if "PLACED" in component or "FIXED" in component:
                        place = component.index("PLACED") if "PLACED" in component else component.index("FIXED")
                        x, y = float(component[place + 2]), float(component[place + 3])
                        instances[component[1]] = (component[2], x / scale, y / scale, component[place + 5])
                    component = []
            elif section == "NETS":
                for index, token in enumerate(fields):
                    if token == "-" and index + 1 < len(fields):
                        net = fields[index + 1]
                        connecting = True
                    elif token == "+":
                        connecting = False
                    elif token == ";":
                        net = None
                    elif token == "(" and net and connecting and index + 3 < len(fields) and fields[index + 3] == ")":
                        if fields[index + 1] != "PIN":
                            connections.setdefault(fields[index + 1], {})[fields[index + 2]] = net
    if scale is None or not instances:
        fail(f"cannot read placement from {path}")
    return instances, connections


instances = {}
connections = {}
if def_file and os.path.isfile(def_file):
    print(f"antenna_strict: mapping markers to instances of {def_file}")
    instances, connections = read_def(def_file)
elif def_file:
    print(f"antenna_strict: no DEF at {def_file}, markers are not mapped to instances")

# Index instance boxes on a 20 um grid
GRID = 20.0
grid = {}
memories = []
boxes = {}
unknown = set()
for name, (master, x, y, orient) in instances.items():
    if master not in sizes:
        unknown.add(master)
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    boxes[name] = (x, y, x + width, y + height)
    if master == MEMORY:
        memories.append(name)
        continue
    for column in range(int(x // GRID), int((x + width) // GRID) + 1):
        for row in range(int(y // GRID), int((y + height) // GRID) + 1):
            grid.setdefault((column, row), []).append(name)
if unknown:
    print(f"antenna_strict: no LEF size for {len(unknown)} masters ({', '.join(sorted(unknown)[:5])})")

# Memory pins on every net
memory_pins = {}
for name in memories:
    for pin, net in connections.get(name, {}).items():
        memory_pins.setdefault(net, []).append(f"{name}/{pin}")


def memory_pin_point(name, pin):
    """Placed location of a memory pin, for the pin names of the LEF."""
    master, x, y, orient = instances[name]
    if orient not in ("N", "S", "FN", "FS"):
        raise ValueError(orient)
    width, height = sizes[master]
    px, py = pin_boxes[pin][0]
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    return x + px, y + py


def plain(name):
    return name.replace("\\", "")


def locate(point):
    px, py = point
    for name in memories:
        x1, y1, x2, y2 = boxes[name]
        if x1 <= px <= x2 and y1 <= py <= y2:
            return name
    for name in grid.get((int(px // GRID), int(py // GRID)), []):
        x1, y1, x2, y2 = boxes[name]
        if x1 <= px <= x2 and y1 <= py <= y2:
            return name
    return None


def describe(point):
    name = locate(point)
    if name is None:
        return "elsewhere", "no instance"
    master = instances[name][0]
    if master == MEMORY:
        inputs = [pin for pin in pin_boxes if directions.get((MEMORY, pin)) == "INPUT"]
        try:
            nearest = min(inputs, key=lambda pin: math.dist(point, memory_pin_point(name, pin)))
            distance = math.dist(point, memory_pin_point(name, nearest))
            hint = f", nearest input pin {nearest} at {distance:.1f} um"
        except (KeyError, ValueError):
            hint = ""
        return "memory input", f"inside memory {plain(name)}{hint}"
    inputs = {pin: net for pin, net in connections.get(name, {}).items()
              if directions.get((master, pin)) == "INPUT"}
    text = []
    kind = "elsewhere"
    for pin, net in sorted(inputs.items()):
        pins = memory_pins.get(net, [])
        if any("/A_DOUT" in entry for entry in pins):
            kind = "cell with a memory A_DOUT input"
        elif pins and kind == "elsewhere":
            kind = "cell with a memory input"
        text.append(f"{pin}={plain(net)}" + (f" ({plain(', '.join(pins))})" if pins else ""))
    return kind, f"{plain(name)} ({master}) " + " ".join(text)


# List the worst nets
ordered = sorted(nets.values(), key=net_ratio, reverse=True)
nets_text = "1 net" if len(ordered) == 1 else f"{len(ordered)} nets"
print(f"antenna_strict: {len(markers)} markers on {nets_text}, gates grouped into nets by their layer ratios")
kinds = {}
for rank, net in enumerate(ordered, 1):
    gates = sorted(net["gates"])
    place = ""
    if instances:
        found = [describe(gate) for gate in gates[:10]]
        kind, text = min(found, key=lambda entry: PRIORITY.index(entry[0]))
        kinds[kind] = kinds.get(kind, 0) + 1
        place = f", {kind}: {text}"
    if rank <= WORST:
        x, y = gates[0]
        ratio = f"ratio {net_ratio(net):.1f}" if math.isfinite(net_ratio(net)) else "no ratio"
        print(f"antenna_strict: worst {rank:>2} {worst_rule(net)} {ratio}"
              f" at ({x:.3f}, {y:.3f}) um, {len(gates)} gate{'s' if len(gates) != 1 else ''}{place}")
if instances:
    print("antenna_strict: nets by place: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

rules = [name for name in expected if counts[name]] + [name for name in categories if name not in expected and counts[name]]
print(f"antenna_strict: FAIL {len(markers)} markers on {nets_text} in {', '.join(rules)}")
sys.exit(1)
EOF
echo "antenna_strict: done in $((SECONDS - start)) s"
exit $status
