#!/usr/bin/env python3
import hashlib
import re
import sys

failures = []


def fail(message):
    print("netlist: %s" % message)
    print("CHECK views_netlist none 0 FAIL")
    sys.exit(1)


def verdict(name, figure, passed):
    if not passed:
        failures.append(name)
    print("CHECK views_%s %s 0 %s" % (name, figure, "PASS" if passed else "FAIL"))


if len(sys.argv) < 4:
    fail("usage: netlist.py DELIVERED_NETLIST FINAL_NETLIST SPEF...")
delivered_path, final_path, *spef_paths = sys.argv[1:]
try:
    delivered = open(delivered_path, "rb").read()
    final = open(final_path, "rb").read()
except OSError as error:
    fail(str(error))

# SAME NETLIST
identical = delivered == final
print("%s: %d bytes, sha256 %s" % (delivered_path, len(delivered), hashlib.sha256(delivered).hexdigest()[:16]))
print("%s: %d bytes, sha256 %s" % (final_path, len(final), hashlib.sha256(final).hexdigest()[:16]))
if not identical:
    first = next((index for index, (left, right) in enumerate(zip(delivered, final)) if left != right),
                 min(len(delivered), len(final)))
    line = delivered[:first].count(b"\n") + 1
    print("netlist: the files part at byte %d, line %d of %s" % (first, line, delivered_path))
verdict("netlist_identical", 0 if identical else 1, identical)

# NETS
# Every net of the module with the number of pins and ports on it. A name
# keeps its escape only in the file, so both files are compared by the bare
# name.
text = delivered.decode()
if "endmodule" not in text:
    fail("%s ends before endmodule" % delivered_path)
modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
if len(modules) != 1:
    fail("%s holds %d modules, one expected" % (delivered_path, len(modules)))
identifier = r"(?:\\\S+(?=\s|$)|[A-Za-z_][\w$]*)"
body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
statements = [statement.strip() for statement in body.split(";") if statement.strip()]

constant = r"\d+'[bh][0-9a-fA-FxXzZ_]+"
single = r"(?:%s(?:\s*\[\d+\])?|%s)" % (identifier, constant)
connection = r"\.(\w+)\s*\(\s*(\{\s*%s(?:\s*,\s*%s)*\s*\}|%s)?\s*\)" % (single, single, single)
pins = {}
port_bits = set()
for statement in statements:
    declaration = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(%s)" % identifier, statement)
    if declaration:
        kind, high, low, name = declaration.groups()
        name = name.strip().lstrip("\\")
        if high is None:
            bits = [name]
        else:
            bits = ["%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        for bit in bits:
            pins.setdefault(bit, 0)
            if kind != "wire":
                pins[bit] += 1
                port_bits.add(bit)
        continue
    assign = re.fullmatch(r"assign\s+(%s)\s*=\s*(%s)" % (single, single),
                          statement)
    if assign:
        for side in assign.groups():
            name = re.sub(r"\s", "", side).lstrip("\\")
            if not re.fullmatch(constant, side):
                if name not in pins:
                    fail("assign names %s, which is not declared" % name)
                pins[name] += 1
        continue
    instance = re.fullmatch(r"(%s)\s*(%s)\s*\((.*)\)" % (identifier, identifier), statement, re.S)
    if not instance:
        fail("unparsed statement: %s" % statement[:100])
    connections = instance.group(3)
    for pin, expression in re.findall(connection, connections):
        for net in re.findall(single, expression):
            if re.fullmatch(constant, net):
                continue
            name = re.sub(r"\s", "", net).lstrip("\\")
            if name not in pins:
                fail("instance %s connects %s to %s, which is not declared" % (instance.group(2).strip(), pin, name))
            pins[name] += 1
    if re.sub(connection, "", connections).strip(", \n"):
        fail("unparsed connections of %s" % instance.group(2).strip())

# A net with one pin or none has no wire, so the extractor can leave it
# out: unread input ports, outputs that drive nothing and wires that the
# layout left without pins. Every other net must have parasitics.
wired = {name for name, count in pins.items() if count >= 2}
bare = sorted(name for name, count in pins.items() if count < 2)
bare_ports = [name for name in bare if name in port_bits]
print("%s: %d nets, %d of them ports, %d with two or more pins"
      % (delivered_path, len(pins), len(port_bits), len(wired)))
print("left out: %d ports with no pin inside (%s), %d wires with one pin, %d wires with none" % (
    len(bare_ports), " ".join(bare_ports[:4]) + (" ..." if len(bare_ports) > 4 else ""),
    sum(1 for name in bare if name not in port_bits and pins[name] == 1),
    sum(1 for name in bare if pins[name] == 0)))

# PARASITICS
for spef_path in spef_paths:
    names = {}
    nets = set()
    section = None
    try:
        spef = open(spef_path)
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(spef, 1):
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = "net"
            fields = line.split()
            if len(fields) != 3:
                fail("%s line %d: unparsed: %s" % (spef_path, number, line.strip()))
            nets.add(names.get(fields[1], fields[1]))
        elif section == "map" and line.startswith("*") and not line.startswith("*PORTS"):
            fields = line.split()
            if len(fields) != 2 or not re.fullmatch(r"\*\d+", fields[0]):
                fail("%s line %d: unparsed name: %s" % (spef_path, number, line.strip()))
            names[fields[0]] = fields[1]
        elif line.startswith("*PORTS"):
            section = "ports"
    spef.close()
    if not nets:
        fail("%s has no *D_NET" % spef_path)
    nets = {re.sub(r"\\(.)", r"\1", name) for name in nets}
    missing = sorted(wired - nets)
    unknown = sorted(nets - set(pins))
    print("%s: %d nets, %d names mapped, %d nets of two or more pins missing, %d nets not in the netlist, "
          "%d nets of one pin or none present" % (spef_path, len(nets), len(names), len(missing), len(unknown),
                                                 len(nets & set(bare))))
    for name in missing[:20]:
        print("missing: %s (%d pins)" % (name, pins[name]))
    for name in unknown[:20]:
        print("not in the netlist: %s" % name)
    label = re.sub(r"\W", "_", spef_path.rsplit("/", 1)[-1].rsplit(".", 1)[0])
    verdict("spef_%s" % label, len(missing) + len(unknown), not missing and not unknown)

sys.exit(1 if failures else 0)
