"""design.json of the patched copy: every RTL, bench and model path moved under the copy's folder."""
import json
import sys

copy = sys.argv[1].rstrip("/")
with open(f"{copy}/design.json") as handle:
    design = json.load(handle)


def moved(path):
    if path.split("/")[0] not in ("rtl", "tb", "model"):
        raise SystemExit(f"design_json: {path} is not in rtl/, tb/ or model/")
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
