"""Point the patched copy's design file at the copy: sources, bench and model move, test data stays."""
import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    if name.startswith(("rtl/", "tb/", "model/")):
        return f"{prefix}/{name}"
    return name


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(path, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
