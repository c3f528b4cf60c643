import json
import re
import sys


def unit(name):
    """Hierarchy of an instance or pin name, without the cell's own name."""
    name = name.split("/")[0]
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"


def summarise(path):
    steps = path["source_path"]
    cells = [step for step in steps if "capacitance" in step and step["instance"]]
    levels = max(len(cells) - 1, 0)
    units = []
    for step in steps:
        if "." in step["instance"]:
            name = unit(step["instance"] + "/x")
            if name not in units:
                units.append(name)
    return path["slack"] * 1e12, path["startpoint"], path["endpoint"], levels, units


def main():
    for name in sys.argv[1:]:
        text = open(name).read()
        text = text[text.index("{"):] if "{" in text else '{"checks": []}'
        checks = json.loads(text)["checks"]
        print(name)
        for slack, start, end, levels, units in map(summarise, checks):
            print(f"  {slack:8.1f} ps  {levels:3d} levels  {start} -> {end}  [{', '.join(units)}]")


main()
