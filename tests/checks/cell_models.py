#!/usr/bin/env python3
import glob
import os
import re
import sys

work = sys.argv[1]
kit = os.environ.get("KIT_CELLS") or os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
originals = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v")))
if not originals:
    sys.exit("no cell models in %s" % kit)

# The kit's models cover the RVT cells only. The LVT and SLVT cells get
# renamed copies in the work folder, without the primitives, which the RVT
# files already define.
os.makedirs(work, exist_ok=True)
for path in originals:
    print("-v %s" % path)
for flavour, suffix in (("LVT", "L"), ("SLVT", "SL")):
    for path in originals:
        text = open(path).read()
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, text)
        copy = os.path.join(work, os.path.basename(path).replace("_RVT_", "_%s_" % flavour))
        with open(copy, "w") as out:
            out.write(text)
        print("-v %s" % copy)
