import json
import sys

# design description of the patched copy: sources, bench and model from the copy
design_path, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
with open(design_path) as handle:
    design = json.load(handle)


def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "model"):
        return f"{copy_dir}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
