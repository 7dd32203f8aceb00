#!/usr/bin/env python3
# ==========================================================================
# design_files.py  RTL files of a design description
# ==========================================================================
"""Print the RTL files of a design JSON, leaving out simulation models."""

import json
import sys


def main():
    design = json.load(open(sys.argv[1]))
    files = [name for name in design["files"] if not name.startswith("tb/")]
    print(" ".join(files))


if __name__ == "__main__":
    main()
