"""Which metal and via layers carry a change between two DEFs of one design.

    python3 eco/layers.py TECH_LEF START_DEF FINAL_DEF REPORT

Every wire, patch and via of the NETS section is compared net by net. A via
counts on its cut layer and on the two metal layers that hold its pads. The
report lists each layer with the nets whose shapes on it changed, then the
nets. A DEF that does not parse stops the script with an error.
"""
import collections
import re
import sys


def lef_vias(path):
    vias = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = []
        elif name and len(words) >= 2 and words[0] == "LAYER":
            vias[name].append(words[1])
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return vias


def read_def(path, vias):
    text = open(path).read()
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if not words:
                continue
            if words[0] != "-":
                raise SystemExit(f"{path}: unparsed via entry {entry.strip()[:60]}")
            layers = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            if layers:
                vias[words[1]] = list(layers[0])
            else:
                vias[words[1]] = sorted(set(re.findall(r"\+ RECT (\S+)", entry)))
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no NETS section")
    nets = {}
    for entry in section.group(2).split(";")[:-1]:
        words = entry.split()
        if not words or words[0] != "-":
            raise SystemExit(f"{path}: unparsed net entry {entry.strip()[:60]}")
        name = words[1]
        shapes = collections.defaultdict(set)
        routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry, maxsplit=1)
        if len(routing) == 2:
            for element in re.split(r"\bNEW\b", routing[1]):
                element = re.split(r"\+ (?!RECT|VIRTUAL|MASK)", element)[0]
                element = " ".join(element.split())
                if not element:
                    continue
                layer = element.split()[0]
                shapes[layer].add(element)
                via = re.search(r"\) (\S+)(?: N| S| E| W| FN| FS| FE| FW)?$", element)
                if via and not via.group(1).startswith(("(", ")")) and via.group(1) != "*":
                    if via.group(1) not in vias:
                        raise SystemExit(f"{path}: net {name} uses via {via.group(1)}, which neither the LEF nor the DEF defines")
                    for via_layer in vias[via.group(1)]:
                        shapes[via_layer].add(element)
        nets[name] = shapes
    if len(nets) != int(section.group(1)):
        raise SystemExit(f"{path}: {len(nets)} nets read, the NETS section declares {section.group(1)}")
    return nets


def main():
    tech_lef, start_def, final_def, report = sys.argv[1:5]
    vias = lef_vias(tech_lef)
    start = read_def(start_def, dict(vias))
    final = read_def(final_def, dict(vias))

    by_layer = collections.defaultdict(set)
    changed = {}
    for name in sorted(set(start) | set(final)):
        before = start.get(name, {})
        after = final.get(name, {})
        layers = sorted(layer for layer in set(before) | set(after) if before.get(layer, set()) != after.get(layer, set()))
        if layers or (name in start) != (name in final):
            changed[name] = layers
            for layer in layers:
                by_layer[layer].add(name)

    def order(layer):
        match = re.match(r"([A-Z]+)(\d+)", layer)
        return (int(match.group(2)), match.group(1) == "M") if match else (99, False)

    with open(report, "w") as out:
        out.write(f"start {start_def}\nfinal {final_def}\n\n")
        out.write(f"{'layer':8} {'nets changed':>12}\n")
        for layer in sorted(by_layer, key=order):
            out.write(f"{layer:8} {len(by_layer[layer]):12d}\n")
        out.write(f"\nlayers changed: {' '.join(sorted(by_layer, key=order)) or 'none'}\n")
        out.write(f"nets changed: {len(changed)}\n\n")
        for name, layers in changed.items():
            state = "new" if name not in start else "gone" if name not in final else "changed"
            out.write(f"{name:44} {state:8} {' '.join(sorted(layers, key=order))}\n")
    print(open(report).read().split("\n\n")[1])
    print(f"layers changed: {' '.join(sorted(by_layer, key=order)) or 'none'}")


main()
