#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import gzip
import re
import sys

# exit codes: 1 off-list cells found, 2 the check could not run
OFF_LIST = 1
CANNOT_RUN = 2

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "specify", "endspecify", "timescale", "genvar",
    "generate", "endgenerate", "wand", "wor", "integer", "real", "always", "initial", "function", "task",
}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def verilog_instances(text):
    """Yields (master, instance) of every instance of a structural netlist."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"`[^\n]*", " ", text)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    statement = re.compile(r"\s*" + identifier + r"\s*(#\s*\(.*?\)\s*)?" + identifier + r"\s*(\[[^\]]*\]\s*)?\(", re.S)
    instances = []
    for piece in text.split(";"):
        body = re.sub(r"^(\s*endmodule\b)+", "", piece)
        if re.match(r"\s*module\b", body):
            continue
        match = statement.match(body)
        if not match:
            continue
        master, instance = match.group(1), match.group(3)
        if master in KEYWORDS or master.startswith("$"):
            continue
        instances.append((master, instance))
    return [(master, instance) for master, instance in instances if master not in modules]


def def_instances(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        return []
    return [(master, instance) for instance, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), flags=re.M)]


def main():
    parser = argparse.ArgumentParser(description="cell count of a netlist or DEF, failing on any cell off the approved list")
    parser.add_argument("--approved", required=True, help="file with one approved cell a line")
    parser.add_argument("--allow", action="append", default=[], help="pattern of further allowed masters (macros)")
    parser.add_argument("--report", help="file for the cell count")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=PATTERN,...",
                        help="instances whose names match one of the patterns, counted apart (clock tree, hold buffers)")
    parser.add_argument("design", help="structural Verilog or DEF, plain or gzip")
    args = parser.parse_args()

    try:
        approved = {line.strip() for line in read_text(args.approved).splitlines() if line.strip()}
        text = read_text(args.design)
    except OSError as error:
        print(f"check_cells: {error}", file=sys.stderr)
        return CANNOT_RUN
    if not approved:
        print(f"check_cells: {args.approved} lists no cell", file=sys.stderr)
        return CANNOT_RUN

    is_def = re.search(r"^DESIGN\s+\S+\s*;", text, flags=re.M) is not None
    instances = def_instances(text) if is_def else verilog_instances(text)
    if not instances:
        print(f"check_cells: no cell instance found in {args.design}", file=sys.stderr)
        return CANNOT_RUN

    counts = collections.Counter(master for master, _ in instances)
    groups = {}
    for group in args.group:
        name, _, patterns = group.partition("=")
        if not name or not patterns:
            parser.error(f"--group {group}: expected NAME=PATTERN,...")
        groups[name] = []
        for master, instance in instances:
            if any(fnmatch.fnmatchcase(instance.lstrip("\\"), pattern) for pattern in patterns.split(",")):
                groups[name].append((master, instance))
    claimed = collections.Counter(instance for members in groups.values() for _, instance in members)
    twice = [instance for instance, count in claimed.items() if count > 1]
    if twice:
        print(f"check_cells: {twice[0]} falls in more than one group", file=sys.stderr)
        return CANNOT_RUN
    off_list = {}
    for master, instance in instances:
        allowed = master in approved or any(fnmatch.fnmatchcase(master, pattern) for pattern in args.allow)
        if not allowed:
            off_list.setdefault(master, []).append(instance)

    lines = [f"{master:<36} {counts[master]:>8}{'  OFF LIST' if master in off_list else ''}" for master in sorted(counts)]
    lines.append(f"{'total':<36} {sum(counts.values()):>8}")
    if groups:
        lines += ["", f"{'inserted as':<24} {'master':<28} {'count':>8}"]
        for name, members in groups.items():
            by_master = collections.Counter(master for master, _ in members)
            lines += [f"{name:<24} {master:<28} {count:>8}" for master, count in sorted(by_master.items())]
            lines.append(f"{name:<24} {'total':<28} {len(members):>8}")
        rest = len(instances) - sum(len(members) for members in groups.values())
        lines.append(f"{'synthesis and scan':<24} {'total':<28} {rest:>8}")

    if off_list:
        for master, names in sorted(off_list.items()):
            shown = ", ".join(names[:5]) + (" ..." if len(names) > 5 else "")
            print(f"check_cells: off-list cell {master} x{len(names)}: {shown}", file=sys.stderr)
        off_count = sum(len(names) for names in off_list.values())
        verdict = f"check_cells: FAIL, {off_count} off-list instances in {args.design}"
    else:
        verdict = (f"check_cells: PASS, 0 off-list instances, {sum(counts.values())} instances of {len(counts)} masters "
                   f"in {args.design}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines + ["", verdict]) + "\n")
    else:
        print("\n".join(lines))
    print(verdict)
    return OFF_LIST if off_list else 0


if __name__ == "__main__":
    sys.exit(main())
