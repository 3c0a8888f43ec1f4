#!/usr/bin/env python3
"""Ports that a configuration allows to be unread inputs or constant outputs, with the scan
controls, following the configuration's includes."""
import sys
import tomllib
from pathlib import Path

names = []
path = Path(sys.argv[1])
seen = set()
while path is not None:
    if path in seen:
        sys.exit(f"{sys.argv[1]}: {path} includes itself")
    seen.add(path)
    configuration = tomllib.loads(path.read_text())
    for entry in configuration.get("allow", []):
        if entry["what"] in ("unread_input", "constant_output"):
            names += entry["names"]
    path = Path(configuration["include"]) if "include" in configuration else None
print(" ".join(names + ["scan_en", "scan_mode"]))
