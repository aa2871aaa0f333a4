# TopMetal2 check of the GDS
import os
import sys
import time

import klayout.db as db

SPACING_UM = 5.0
LIST_LIMIT = 10


def fail(message):
    print(f"check_topmetal2: FAIL {message}")
    sys.exit(1)


def topmetal2_layers(map_file):
    """GDS layer and datatype of each TopMetal2 purpose in the kit's layer map."""
    layers = {}
    with open(map_file) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] != "TopMetal2":
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                fail(f"unparsed line {number} of {map_file}: {line.strip()}")
            purposes = set(fields[1].split(","))
            if "NET" in purposes:
                name = "drawing"
            elif purposes == {"PIN", "LEFPIN"}:
                name = "pin"
            else:
                name = fields[1].lower()
            layers[name] = (int(fields[2]), int(fields[3]))
    for name in ("drawing", "pin"):
        if name not in layers:
            fail(f"no TopMetal2 {name} layer in {map_file}")
    if layers["drawing"][0] != layers["pin"][0]:
        fail(f"TopMetal2 drawing and pin on different GDS layers in {map_file}")
    return layers


def main():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    gds = sys.argv[1] if len(sys.argv) > 1 else "build/cleavers_cs/6_final.gds"
    map_file = sys.argv[2] if len(sys.argv) > 2 else f"{pdk_root}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
    start = time.time()

    # Read the layer map and the GDS
    for path in (gds, map_file):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing input {path}")
    layers = topmetal2_layers(map_file)
    gds_layer = layers["drawing"][0]
    names = {datatype: name for name, (_, datatype) in layers.items()}
    print(f"check_topmetal2: {gds}, TopMetal2 is GDS layer {gds_layer} "
          + ", ".join(f"{name} {layer}/{datatype}" for name, (layer, datatype) in sorted(layers.items())))
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if not tops or all(top.bbox().empty() for top in tops):
        fail(f"{gds} has no top cell with shapes")
    print(f"check_topmetal2: read in {time.time() - start:.1f} s, top cells {', '.join(cell.name for cell in tops)}")

    # Count shapes on every datatype of the TopMetal2 layer, texts included
    found = {}
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != gds_layer:
            continue
        count = 0
        for top in tops:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
            if info.datatype in (layers["drawing"][1], layers["pin"][1]):
                metal.insert(db.Region(top.begin_shapes_rec(index)))
        if count:
            found[info.datatype] = count
    if not found:
        print(f"check_topmetal2: ok no TopMetal2 shape ({time.time() - start:.1f} s)")
        print("check_topmetal2: PASS")
        return
    for datatype, count in sorted(found.items()):
        print(f"check_topmetal2: FAIL {count} shapes on {gds_layer}/{datatype} "
              f"({names.get(datatype, 'no purpose in the map')})")

    # Report pairs of drawn or pin shapes closer than the spacing
    metal.merge()
    pairs = metal.space_check(int(round(SPACING_UM / layout.dbu)))
    print(f"check_topmetal2: {metal.count()} merged TopMetal2 polygons, "
          f"{pairs.count()} places closer than {SPACING_UM} um")
    for index, pair in enumerate(pairs.each()):
        if index == LIST_LIMIT:
            print(f"check_topmetal2: and {pairs.count() - LIST_LIMIT} more")
            break
        box = pair.bbox()
        print(f"check_topmetal2: gap of {pair.distance() * layout.dbu:.3f} um at "
              f"({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})")
    fail(f"{sum(found.values())} TopMetal2 shapes in {gds}")


if __name__ == "__main__":
    main()
