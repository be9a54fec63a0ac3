#!/usr/bin/env python3
"""Write a copy of a sign-off configuration with the kit's extra DRC rules switched on.

The committed configuration leaves the extra rules out ([decks] extra_rules = false in
signoff/pdl_chip.common.toml), because they add about half an hour and their recommended
pad-to-seal-ring rule is a listed deviation.
Sign-off refuses to set that key twice through its includes, so this script writes one file that
includes the limits file alone and carries the shared file's text, with only that line changed,
between the configuration's own top-level keys and its tables. It is meant for a run of the drc
check alone, in a folder of its own:

    python3 scripts/extra_rules_config.py signoff/pdl_chip.toml build/extra_drc/pdl_chip.toml
    signoff run build/extra_drc/pdl_chip.toml --only drc --out build/extra_drc/run
"""
import argparse
import sys
import tomllib
from pathlib import Path

LIMITS = "signoff/pdl_chip.limits.toml"
COMMON = "signoff/pdl_chip.common.toml"
OFF = "extra_rules = false"
ON = "extra_rules = true"


def split_config(text):
    """the configuration's include line, its top-level lines, and the rest from its first table"""
    lines = text.splitlines()
    first_table = next((i for i, line in enumerate(lines) if line.lstrip().startswith("[")), len(lines))
    head, tables = lines[:first_table], lines[first_table:]
    includes = [line for line in head if line.startswith("include")]
    if len(includes) != 1:
        raise ValueError("expected one include line ahead of the first table")
    return includes[0], [line for line in head if not line.startswith("include")], tables


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("config", type=Path, help="a configuration that includes the limits and the shared file")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    include, head, tables = split_config(args.config.read_text())
    listed = tomllib.loads(include)["include"]
    if listed != [LIMITS, COMMON]:
        print(f"extra_rules_config: {args.config} includes {listed}, not [{LIMITS}, {COMMON}]")
        return 1
    common = Path(COMMON).read_text()
    if common.count(OFF) != 1:
        print(f"extra_rules_config: {COMMON} does not hold '{OFF}' exactly once")
        return 1
    # the configuration's own name, which would otherwise follow the written file's
    if not any(line.startswith("name") for line in head):
        head = [f'name = "{args.config.stem}"', *head]
    text = "\n".join([
        f"# written by scripts/extra_rules_config.py from {args.config} and {COMMON}: the kit's extra DRC rules on",
        f'include = ["{LIMITS}"]',
        *head,
        common.replace(OFF, ON),
        *tables,
    ]) + "\n"
    parsed = tomllib.loads(text)
    if parsed.get("decks", {}).get("extra_rules") is not True:
        print("extra_rules_config: the written configuration does not switch the extra rules on")
        return 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
