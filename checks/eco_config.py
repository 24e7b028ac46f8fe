#!/usr/bin/env python3
# ECO sign-off configuration check
import argparse
import sys
import tomllib

LIMITS = "signoff/bushlark.limits.toml"
FROZEN_KEEP = ["ports", "pins", "pin_order", "outline", "placement"]

parser = argparse.ArgumentParser(description="An ECO configuration keeps the base's limits and frozen views")
parser.add_argument("config", nargs="?", default="signoff/bushlark_eco1.toml")
args = parser.parse_args()

try:
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
except (OSError, tomllib.TOMLDecodeError) as error:
    print(f"FAIL eco config: {args.config} cannot be read: {error}")
    sys.exit(1)

# Check the limits include and the frozen table
failures = []
include = config.get("include", [])
if isinstance(include, str):
    include = [include]
if LIMITS not in include:
    failures.append(f"include does not name {LIMITS}")
frozen = config.get("frozen", {})
if not frozen.get("start"):
    failures.append("[frozen] has no start database")
missing = [view for view in FROZEN_KEEP if view not in frozen.get("keep", [])]
if missing:
    failures.append("[frozen] keep lacks " + ", ".join(missing))
if frozen.get("except") and not frozen.get("reason"):
    failures.append("[frozen] except has no reason")

for failure in failures:
    print(f"FAIL eco config: {args.config}: {failure}")
if failures:
    sys.exit(1)
print(f"pass eco config: {args.config} includes {LIMITS} and keeps {', '.join(FROZEN_KEEP)}")
