#!/usr/bin/env python3

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: eco_design.py DESIGN_JSON ECO_BUILD [NAME=VALUE ...]")
    design = json.loads(Path(sys.argv[1]).read_text())
    build = sys.argv[2].rstrip("/")
    for path in design["files"]:
        copy = Path(build) / path
        if not copy.is_file():
            sys.exit(f"eco_design: no copy {copy}")
    design["files"] = [f"{build}/{path}" for path in design["files"]]
    defines = list(design["bench"].get("defines") or [])
    for setting in sys.argv[3:]:
        name, separator, value = setting.partition("=")
        if not separator or not name:
            sys.exit(f"eco_design: '{setting}' is not NAME=VALUE")
        defines = [define for define in defines if define.partition("=")[0] != name]
        defines.append(setting)
    if defines:
        design["bench"]["defines"] = defines
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
