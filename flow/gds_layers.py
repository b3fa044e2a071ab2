#!/usr/bin/env python3
"""Digest of a GDS file's geometry by layer, and comparison of a GDS file with such a digest."""

import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# purposes whose change counts as a changed mask; pins, labels and boundaries are listed but not counted
MASK_PURPOSES = {"drawing", "filler"}

DIGEST_LINE = re.compile(r"(\S+) (\d+)/(\d+) (\d+) ([0-9a-f]{64})")
HEADER_LINE = re.compile(r"# top (\S+) dbu (\S+)")


class DigestError(Exception):
    pass


def layer_names(path):
    names = {}
    for element in ElementTree.parse(path).iter():
        name = element.findtext("name")
        source = element.findtext("source")
        if not name or not source:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if match:
            names.setdefault((int(match.group(1)), int(match.group(2))), "_".join(name.split()))
    if not names:
        raise DigestError(f"{path} names no layer")
    return names


def layer_label(names, key):
    return names.get(key, f"L{key[0]}D{key[1]}")


# the layout is read once before the workers fork, so that they share it instead of reading it again
LAYOUT = None
ORDER = []
PLACEMENTS = {}


def read_layout(path, top_name):
    global LAYOUT, ORDER, PLACEMENTS
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if top_name is None:
        if len(tops) != 1:
            raise DigestError(f"{path} has top cells {tops}, give --top")
        top_name = tops[0]
    top = layout.cell(top_name)
    if top is None:
        raise DigestError(f"{path} has no cell {top_name}")

    # cells under the top, children first
    used = set(top.called_cells()) | {top.cell_index()}
    ORDER = [index for index in layout.each_cell_bottom_up() if index in used]

    # placements of each child, expanded from arrays, once for every layer
    PLACEMENTS = {}
    for index in ORDER:
        children = {}
        for instance in layout.cell(index).each_inst():
            transforms = children.setdefault(instance.cell_index, [])
            transforms.extend(trans.to_s() for trans in instance.cell_inst.each_cplx_trans())
        PLACEMENTS[index] = children
    LAYOUT = layout
    return top


def layer_digest(layer_index):
    # each cell's shapes on the layer are merged within the cell and hashed with the digests of its children and
    # their placements, sorted, so that names and the order of cells, shapes and instances drop out
    hashes = {}
    for index in ORDER:
        cell = LAYOUT.cell(index)
        entries = []
        count = 0
        shapes = cell.shapes(layer_index)
        if not shapes.is_empty():
            region = db.Region(shapes)
            region.merge()
            entries.extend("p " + polygon.to_s() for polygon in region.each())
            count += region.count()
            for shape in shapes.each(db.Shapes.STexts):
                entries.append("t " + shape.text.to_s())
                count += 1
        for child, transforms in PLACEMENTS[index].items():
            if child in hashes:
                child_hash, child_count = hashes[child]
                entries.extend(f"c {child_hash} {trans}" for trans in transforms)
                count += child_count * len(transforms)
        if entries:
            entries.sort()
            hashes[index] = (hashlib.sha256("\n".join(entries).encode()).hexdigest(), count)
    info = LAYOUT.get_info(layer_index)
    return (info.layer, info.datatype), hashes.get(ORDER[-1])


def gds_digest(path, top_name, threads):
    start = time.monotonic()
    top = read_layout(path, top_name)
    if ORDER[-1] != top.cell_index():
        raise DigestError(f"{path}: cell {top.name} is not last bottom-up")
    indexes = list(LAYOUT.layer_indexes())
    if threads > 1:
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            results = pool.map(layer_digest, indexes, chunksize=1)
    else:
        results = [layer_digest(index) for index in indexes]
    layers = {}
    for key, result in results:
        if key in layers:
            raise DigestError(f"{path} holds layer {key[0]}/{key[1]} twice")
        if result is not None:
            layers[key] = result
    seconds = time.monotonic() - start
    print(f"gds_layers: {path}, top {top.name}, {len(ORDER)} cells, {len(layers)} layers with shapes, "
          f"{seconds:.0f} s with {threads} processes", file=sys.stderr)
    return top.name, LAYOUT.dbu, layers


def read_digest(path):
    top = None
    dbu = None
    layers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("#"):
                match = HEADER_LINE.fullmatch(line)
                if match:
                    top, dbu = match.group(1), float(match.group(2))
                continue
            match = DIGEST_LINE.fullmatch(line)
            if not match:
                raise DigestError(f"{path}:{number}: unparsed line '{line}'")
            key = (int(match.group(2)), int(match.group(3)))
            if key in layers:
                raise DigestError(f"{path}:{number}: layer {key[0]}/{key[1]} listed twice")
            layers[key] = (match.group(5), int(match.group(4)), match.group(1))
    if top is None:
        raise DigestError(f"{path} has no '# top NAME dbu UNIT' line")
    if not layers:
        raise DigestError(f"{path} lists no layer")
    return top, dbu, layers


def write(args, names):
    top, dbu, layers = gds_digest(args.gds, args.top, args.threads)
    lines = [f"# generated by flow/gds_layers.py from {args.origin or args.gds}", f"# top {top} dbu {dbu:g}",
             f"# klayout {db.__version__}"]
    for key in sorted(layers):
        digest, count = layers[key]
        lines.append(f"{layer_label(names, key)} {key[0]}/{key[1]} {count} {digest}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"gds_layers: {len(layers)} layers written to {args.out}")
    return 0


def held_keys(held, names, known):
    keys = {}
    for name in held:
        match = re.fullmatch(r"(\d+)/(\d+)", name)
        if name == "*":
            found = set(names) | set(known)
        elif match:
            found = {(int(match.group(1)), int(match.group(2)))}
        else:
            found = {key for key, label in list(names.items()) + list(known.items())
                     if label == name or label.split(".")[0] == name}
        if not found:
            raise DigestError(f"held layer {name} is not in the layer names or the digest")
        keys[name] = found
    return keys


def compare(args, names):
    reference_top, reference_dbu, reference = read_digest(args.digest)
    known = {key: label for key, (_, _, label) in reference.items()}
    held_names = held_keys(args.held, names, known)
    held = set().union(*held_names.values())
    top, dbu, layers = gds_digest(args.gds, args.top or reference_top, args.threads)
    if "*" in held_names:
        held |= set(layers)
    if top != reference_top or abs(dbu - reference_dbu) > 1e-12:
        raise DigestError(f"{args.gds} has top {top} at dbu {dbu:g}, the digest top {reference_top} at dbu "
                          f"{reference_dbu:g}")

    counts = {"equal": 0, "changed": 0, "added": 0, "removed": 0}
    masks = []
    held_changed = []
    for key in sorted(set(reference) | set(layers)):
        label = names.get(key) or known.get(key) or layer_label(names, key)
        before = reference.get(key)
        after = layers.get(key)
        if before and after and before[0] == after[0]:
            state = "equal"
        elif before and after:
            state = "changed"
        elif after:
            state = "added"
        else:
            state = "removed"
        counts[state] += 1
        shapes = f"{before[1] if before else '-'} -> {after[1] if after else '-'}"
        mark = ""
        if state != "equal":
            if key in held:
                held_changed.append(f"{label} {key[0]}/{key[1]}")
                mark = " held"
            purpose = label.split(".")[1] if "." in label else "drawing"
            base = label.split(".")[0]
            if purpose in MASK_PURPOSES and base not in masks:
                masks.append(base)
        print(f"{state:8} {label} {key[0]}/{key[1]} shapes {shapes}{mark}")

    # held names with no layer in either file, such as a layer that belongs to the chip
    absent = [name for name, keys in held_names.items() if not keys & (set(reference) | set(layers))]
    if absent:
        print(f"gds_layers: held layers in neither file: {' '.join(absent)}")
    print(f"gds_layers: {counts['equal']} equal, {counts['changed']} changed, {counts['added']} added, "
          f"{counts['removed']} removed")
    print(f"gds_layers: changed masks {len(masks)}: {' '.join(masks) if masks else 'none'}")
    if held_changed:
        print(f"gds_layers: FAIL, held layers differ from {args.digest}: {', '.join(held_changed)}")
        return 1
    print(f"gds_layers: PASS, every held layer equals {args.digest}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["write", "compare"])
    parser.add_argument("--gds", required=True, help="GDS file")
    parser.add_argument("--names", required=True, help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--top", help="top cell, if the file has several")
    parser.add_argument("--threads", type=int, default=1, help="processes, each taking whole layers")
    parser.add_argument("--out", help="digest file to write")
    parser.add_argument("--origin", help="what the GDS was built from, for the digest's first line")
    parser.add_argument("--digest", help="digest file to compare with")
    parser.add_argument("--held", action="append", default=[],
                        help="layer (name, name.purpose, number/datatype, or * for every layer) that must not change")
    args = parser.parse_args()
    if args.mode == "write" and not args.out:
        parser.error("write needs --out")
    if args.mode == "compare" and not args.digest:
        parser.error("compare needs --digest")
    if not os.path.isfile(args.gds):
        print(f"gds_layers: FAIL, no file {args.gds}", file=sys.stderr)
        return 2

    try:
        names = layer_names(args.names)
        return write(args, names) if args.mode == "write" else compare(args, names)
    except (OSError, RuntimeError, ElementTree.ParseError, DigestError) as error:
        print(f"gds_layers: FAIL, {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
