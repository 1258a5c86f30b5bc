#!/usr/bin/env python3
import json
import re
import sys

CELL_KEYS = {"name", "master", "pins", "register"}
REGISTER_KEYS = {"clock", "reset"}


def fail(text):
    sys.exit(f"eco1 patch: {text}")


def tcl(value):
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if not isinstance(value, str) or not value:
        fail(f"unexpected value {value!r}")
    return re.sub(r'([\s{}\[\]$\\";])', r"\\\1", value)


def check(patch):
    unknown = set(patch) - {"cells", "nets", "reconnect", "changed_endpoints", "new_registers"}
    if unknown:
        fail(f"keys this stage does not apply: {', '.join(sorted(unknown))}")
    for cell in patch.get("cells", []):
        keys = set(cell)
        wanted = CELL_KEYS | (REGISTER_KEYS if cell.get("register") else set())
        if keys != wanted:
            fail(f"cell {cell.get('name')} has keys {sorted(keys)}, expected {sorted(wanted)}")
        if not isinstance(cell["pins"], dict) or not cell["pins"]:
            fail(f"cell {cell['name']} has no pins")
    for change in patch.get("reconnect", []):
        if set(change) != {"inst", "pin", "net"}:
            fail(f"reconnection {change} needs exactly inst, pin and net")
    names = [cell["name"] for cell in patch.get("cells", [])]
    if len(names) != len(set(names)):
        fail("a cell name is given twice")
    nets = patch.get("nets", [])
    if len(nets) != len(set(nets)):
        fail("a net name is given twice")
    registers = sorted(cell["name"] for cell in patch.get("cells", []) if cell["register"])
    if "new_registers" in patch and sorted(patch["new_registers"]) != registers:
        fail("new_registers does not list the register cells")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco1_patch.py PATCH.json")
    with open(sys.argv[1]) as file:
        patch = json.load(file)
    check(patch)
    print(tcl({key: patch.get(key, []) for key in ("cells", "nets", "reconnect", "changed_endpoints")})[1:-1])


if __name__ == "__main__":
    main()
