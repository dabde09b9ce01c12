# ============================================================================
# revision_b_design.py       Revision B design descriptions and configuration
# ============================================================================

# Writes the design description of the patched copy for each level, from
# designs/NAME.json, and a bench-only sign-off configuration of the top
# beside them.

import json
import pathlib
import sys

eco_dir = pathlib.Path(sys.argv[1])
copy = eco_dir / "revision_b"


def in_copy(path):
    return str(copy / path) if path.startswith(("rtl/", "tb/")) else path


for name in ("lre_head", "lre_top"):
    design = json.loads(pathlib.Path(f"designs/{name}.json").read_text())
    design["files"] = [in_copy(path) for path in design["files"]]
    design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]
    design["bench"]["defines"] = design["bench"].get("defines", []) + ["LRE_REVISION_B"]
    for path in design["files"] + design["bench"]["files"]:
        if not pathlib.Path(path).exists():
            sys.exit(f"revision_b_design: {path} is missing; run make eco-copy first")
    (eco_dir / f"{name}_revision_b.json").write_text(json.dumps(design, indent=2) + "\n")

(eco_dir / "lre_top_revision_b.toml").write_text(
    'include = "signoff/lre_top.limits.toml"\n'
    'name    = "lre_top-revb"\n'
    f'design  = "{eco_dir}/lre_top_revision_b.json"\n'
    "\n[[macro]]\nname = \"fakeram_256x64\"\n")
print(f"revision_b_design: {eco_dir}/lre_head_revision_b.json, {eco_dir}/lre_top_revision_b.json, "
      f"{eco_dir}/lre_top_revision_b.toml")
