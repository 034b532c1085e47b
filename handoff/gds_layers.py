"""GDS layers of a metal-only ECO's top against the release it was made on, compared layer by layer."""

import argparse
import collections
import csv
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def kit_layers(properties_path, tech_lef, first_metal):
    """Name and kind of every GDS layer/datatype that the kit's layer properties name.

    The metal stack is every routing and cut layer of the technology LEF from
    first_metal (M1) up, and everything else that the kit names is a base layer.
    A new via to a cell pin lands on M1, so M1 belongs to the metal masks.
    """
    stack = []
    current = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                current = words[1]
            elif current and len(words) >= 2 and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT"):
                stack.append(current)
                current = None
    if first_metal not in stack:
        sys.exit(f"gds_layers: {first_metal} is no routing layer of {tech_lef}")
    metal = set(stack[stack.index(first_metal):])

    names = {}
    for properties in ElementTree.parse(properties_path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if not name or not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        # The kit's names begin with the layer and datatype (19 / 0 M1 drawing).
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", name).strip()
        names[key] = (name, "metal" if name.split()[0] in metal else "base")
    if not names:
        sys.exit(f"gds_layers: no layer read from {properties_path}")
    return names


def flat_counts(layout):
    """Shapes of each GDS layer/datatype in the flattened top cell."""
    placements = collections.Counter({layout.top_cell().cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not placements[index]:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += placements[index] * instance.size()
    counts = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for index, times in placements.items():
            counts[(info.layer, info.datatype)] += layout.cell(index).shapes(layer).size() * times
    return {key: count for key, count in counts.items() if count}


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def own_region(layout, cell, layers, key):
    if key not in layers:
        return db.Region()
    return db.Region(cell.shapes(layers[key]))


def placement_key(instance):
    array = instance.cell_inst
    return (instance.cell.name, str(instance.cplx_trans), str(array.a), str(array.b), array.na, array.nb)


def placements(cell):
    return collections.Counter(placement_key(instance) for instance in cell.each_inst())


def matching_instances(cell, wanted):
    """Instances of a cell, as many of each placement as wanted counts."""
    left = collections.Counter(wanted)
    found = []
    if not left:
        return found
    for instance in cell.each_inst():
        key = placement_key(instance)
        if left[key] > 0:
            left[key] -= 1
            found.append(instance)
    return found


def instance_region(layers, key, instances):
    """Flattened shapes on one layer of the given instances."""
    region = db.Region()
    if key not in layers:
        return region
    for instance in instances:
        content = db.Region(instance.cell.begin_shapes_rec(layers[key]))
        for transformation in instance.cell_inst.each_cplx_trans():
            region.insert(content.transformed(transformation))
    return region


def flat_within(layout, cell, layers, key, area):
    if key not in layers or area.is_empty():
        return db.Region()
    iterator = db.RecursiveShapeIterator(layout, cell, layers[key], area, True)
    return db.Region(iterator).merged()


def compare(release, patched, keys):
    """Differing area and polygons on each layer, and the cells that differ.

    Cells of the same name are compared by their own shapes and their
    placements. A cell whose shapes and placements are equal in both files is
    the same in every placement, so only the differing cells are flattened,
    and only where they differ. The top cell's difference is exact. A lower
    cell that differs adds its own difference once, in its own coordinates,
    which marks the layer as changed but does not give its area on the die.
    """
    release_layers = layer_map(release)
    patched_layers = layer_map(patched)
    release_top = release.top_cell()
    patched_top = patched.top_cell()
    differences = {key: db.Region() for key in keys}
    changed_cells = []
    for patched_cell in patched.each_cell():
        release_cell = release.cell(patched_cell.name)
        if release_cell is None:
            continue
        ours = placements(patched_cell)
        theirs = placements(release_cell)
        added = matching_instances(patched_cell, ours - theirs)
        removed = matching_instances(release_cell, theirs - ours)
        cell_changed = bool(added or removed)
        for key in keys:
            new = own_region(patched, patched_cell, patched_layers, key)
            old = own_region(release, release_cell, release_layers, key)
            new.insert(instance_region(patched_layers, key, added))
            old.insert(instance_region(release_layers, key, removed))
            candidate = new ^ old
            if candidate.is_empty():
                continue
            cell_changed = True
            if patched_cell.name == patched_top.name:
                # Shapes that the unchanged placements also cover don't change the mask.
                area = candidate.sized(1)
                candidate = (flat_within(patched, patched_top, patched_layers, key, area)
                             ^ flat_within(release, release_top, release_layers, key, area)) & candidate
            differences[key].insert(candidate)
        if cell_changed:
            changed_cells.append(patched_cell.name)
    missing = sorted(cell.name for cell in release.each_cell() if patched.cell(cell.name) is None)
    return {key: region.merged() for key, region in differences.items()}, changed_cells, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="GDS of the release that the ECO started from")
    parser.add_argument("--patched", required=True, help="GDS of the patched top")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--first-metal-layer", default="M1")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    start = time.time()

    names = kit_layers(arguments.layer_properties, arguments.tech_lef, arguments.first_metal_layer)
    release = db.Layout()
    release.read(arguments.release)
    patched = db.Layout()
    patched.read(arguments.patched)
    if release.top_cell().name != patched.top_cell().name:
        sys.exit(f"gds_layers: top cells {release.top_cell().name} and {patched.top_cell().name} differ")
    if release.dbu != patched.dbu:
        sys.exit(f"gds_layers: database units {release.dbu} and {patched.dbu} differ")

    release_counts = flat_counts(release)
    patched_counts = flat_counts(patched)
    keys = sorted(set(release_counts) | set(patched_counts))
    differences, changed_cells, missing = compare(release, patched, keys)

    with open(arguments.output, "w", newline="") as target:
        target.write(f"# release {arguments.release} sha256 {sha256(arguments.release)}\n")
        target.write(f"# patched {arguments.patched} sha256 {sha256(arguments.patched)}\n")
        target.write(f"# cells that differ: {' '.join(changed_cells) or 'none'}\n")
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(["layer", "datatype", "name", "kind", "release_shapes", "patched_shapes",
                         "differing_polygons", "differing_area_um2", "changed"])
        for key in keys:
            name, kind = names.get(key, ("unnamed", "base"))
            region = differences[key]
            area = region.area() * release.dbu * release.dbu
            writer.writerow([key[0], key[1], name, kind, release_counts.get(key, 0), patched_counts.get(key, 0),
                             region.count(), f"{area:.4f}", "yes" if not region.is_empty() else "no"])

    changed = [key for key in keys if not differences[key].is_empty()]
    print(f"gds_layers: {len(keys)} layers with shapes, {len(changed)} changed: "
          + (", ".join(f"{key[0]}/{key[1]} {names.get(key, ('unnamed', 'base'))[0]}" for key in changed) or "none"))
    print(f"gds_layers: cells that differ: {', '.join(changed_cells) or 'none'}"
          f"{'; only in the release: ' + ', '.join(missing) if missing else ''}")
    print(f"gds_layers: {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
