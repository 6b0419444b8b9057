name = "trf-dense"
include = "signoff/trf-dense.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/trf-dense/synth/trf.v"
def = "build/trf-dense/final/trf.def"
gds = "build/trf-dense/final/trf.gds"

# The derivative is placed and routed afresh from trf's RTL in a shorter die
# of the same width, with the same pins in the same order.
[frozen]
start = "build/trf/final/trf.def"
keep = ["pin_order"]
reason = "A denser core floorplan takes trf-dense in a shorter slot, so its pins keep the edges and the order of trf's layout. The project's grade comparison holds the cache and array pins' x positions."

[[mode]]
name = "func"
sdc = ["constraints/trf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trf_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The RTL leaves scan_in unread and ties scan_out low. The flops are swapped for scan flops and stitched into chains after placement."

[power]
mode = "func"
# Feed points under the bumps, as flow/pdn.tcl writes them to build/trf-dense/pdn/bumps.toml.
sources.VDD = [
  ["M9", 15.320, 1.290], ["M9", 15.320, 3.290], ["M9", 15.320, 5.290], ["M9", 15.320, 7.290], ["M9", 15.320, 9.290], ["M9", 15.320, 11.290], ["M9", 15.320, 13.290], ["M9", 15.320, 15.290], ["M9", 15.320, 17.290],
  ["M9", 15.320, 51.290], ["M9", 15.320, 53.290], ["M9", 15.320, 55.290], ["M9", 15.320, 57.290], ["M9", 15.320, 59.290], ["M9", 15.320, 61.290], ["M9", 15.320, 63.290], ["M9", 15.320, 65.290], ["M9", 15.320, 67.290],
  ["M9", 65.320, 1.290], ["M9", 65.320, 3.290], ["M9", 65.320, 5.290], ["M9", 65.320, 7.290], ["M9", 65.320, 9.290], ["M9", 65.320, 11.290], ["M9", 65.320, 13.290], ["M9", 65.320, 15.290], ["M9", 65.320, 17.290],
  ["M9", 65.320, 51.290], ["M9", 65.320, 53.290], ["M9", 65.320, 55.290], ["M9", 65.320, 57.290], ["M9", 65.320, 59.290], ["M9", 65.320, 61.290], ["M9", 65.320, 63.290], ["M9", 65.320, 65.290], ["M9", 65.320, 67.290],
  ["M9", 115.320, 1.290], ["M9", 115.320, 3.290], ["M9", 115.320, 5.290], ["M9", 115.320, 7.290], ["M9", 115.320, 9.290], ["M9", 115.320, 11.290], ["M9", 115.320, 13.290], ["M9", 115.320, 15.290], ["M9", 115.320, 17.290],
  ["M9", 115.320, 51.290], ["M9", 115.320, 53.290], ["M9", 115.320, 55.290], ["M9", 115.320, 57.290], ["M9", 115.320, 59.290], ["M9", 115.320, 61.290], ["M9", 115.320, 63.290], ["M9", 115.320, 65.290], ["M9", 115.320, 67.290],
  ["M9", 165.320, 1.290], ["M9", 165.320, 3.290], ["M9", 165.320, 5.290], ["M9", 165.320, 7.290], ["M9", 165.320, 9.290], ["M9", 165.320, 11.290], ["M9", 165.320, 13.290], ["M9", 165.320, 15.290], ["M9", 165.320, 17.290],
  ["M9", 165.320, 51.290], ["M9", 165.320, 53.290], ["M9", 165.320, 55.290], ["M9", 165.320, 57.290], ["M9", 165.320, 59.290], ["M9", 165.320, 61.290], ["M9", 165.320, 63.290], ["M9", 165.320, 65.290], ["M9", 165.320, 67.290],
  ["M9", 215.320, 1.290], ["M9", 215.320, 3.290], ["M9", 215.320, 5.290], ["M9", 215.320, 7.290], ["M9", 215.320, 9.290], ["M9", 215.320, 11.290], ["M9", 215.320, 13.290], ["M9", 215.320, 15.290], ["M9", 215.320, 17.290],
  ["M9", 215.320, 51.290], ["M9", 215.320, 53.290], ["M9", 215.320, 55.290], ["M9", 215.320, 57.290], ["M9", 215.320, 59.290], ["M9", 215.320, 61.290], ["M9", 215.320, 63.290], ["M9", 215.320, 65.290], ["M9", 215.320, 67.290],
  ["M9", 265.320, 1.290], ["M9", 265.320, 3.290], ["M9", 265.320, 5.290], ["M9", 265.320, 7.290], ["M9", 265.320, 9.290], ["M9", 265.320, 11.290], ["M9", 265.320, 13.290], ["M9", 265.320, 15.290], ["M9", 265.320, 17.290],
  ["M9", 265.320, 51.290], ["M9", 265.320, 53.290], ["M9", 265.320, 55.290], ["M9", 265.320, 57.290], ["M9", 265.320, 59.290], ["M9", 265.320, 61.290], ["M9", 265.320, 63.290], ["M9", 265.320, 65.290], ["M9", 265.320, 67.290],
]
sources.VSS = [
  ["M9", 40.320, 1.290], ["M9", 40.320, 3.290], ["M9", 40.320, 5.290], ["M9", 40.320, 7.290], ["M9", 40.320, 9.290], ["M9", 40.320, 11.290], ["M9", 40.320, 13.290], ["M9", 40.320, 15.290], ["M9", 40.320, 17.290],
  ["M9", 40.320, 51.290], ["M9", 40.320, 53.290], ["M9", 40.320, 55.290], ["M9", 40.320, 57.290], ["M9", 40.320, 59.290], ["M9", 40.320, 61.290], ["M9", 40.320, 63.290], ["M9", 40.320, 65.290], ["M9", 40.320, 67.290],
  ["M9", 90.320, 1.290], ["M9", 90.320, 3.290], ["M9", 90.320, 5.290], ["M9", 90.320, 7.290], ["M9", 90.320, 9.290], ["M9", 90.320, 11.290], ["M9", 90.320, 13.290], ["M9", 90.320, 15.290], ["M9", 90.320, 17.290],
  ["M9", 90.320, 51.290], ["M9", 90.320, 53.290], ["M9", 90.320, 55.290], ["M9", 90.320, 57.290], ["M9", 90.320, 59.290], ["M9", 90.320, 61.290], ["M9", 90.320, 63.290], ["M9", 90.320, 65.290], ["M9", 90.320, 67.290],
  ["M9", 140.320, 1.290], ["M9", 140.320, 3.290], ["M9", 140.320, 5.290], ["M9", 140.320, 7.290], ["M9", 140.320, 9.290], ["M9", 140.320, 11.290], ["M9", 140.320, 13.290], ["M9", 140.320, 15.290], ["M9", 140.320, 17.290],
  ["M9", 140.320, 51.290], ["M9", 140.320, 53.290], ["M9", 140.320, 55.290], ["M9", 140.320, 57.290], ["M9", 140.320, 59.290], ["M9", 140.320, 61.290], ["M9", 140.320, 63.290], ["M9", 140.320, 65.290], ["M9", 140.320, 67.290],
  ["M9", 190.320, 1.290], ["M9", 190.320, 3.290], ["M9", 190.320, 5.290], ["M9", 190.320, 7.290], ["M9", 190.320, 9.290], ["M9", 190.320, 11.290], ["M9", 190.320, 13.290], ["M9", 190.320, 15.290], ["M9", 190.320, 17.290],
  ["M9", 190.320, 51.290], ["M9", 190.320, 53.290], ["M9", 190.320, 55.290], ["M9", 190.320, 57.290], ["M9", 190.320, 59.290], ["M9", 190.320, 61.290], ["M9", 190.320, 63.290], ["M9", 190.320, 65.290], ["M9", 190.320, 67.290],
  ["M9", 240.320, 1.290], ["M9", 240.320, 3.290], ["M9", 240.320, 5.290], ["M9", 240.320, 7.290], ["M9", 240.320, 9.290], ["M9", 240.320, 11.290], ["M9", 240.320, 13.290], ["M9", 240.320, 15.290], ["M9", 240.320, 17.290],
  ["M9", 240.320, 51.290], ["M9", 240.320, 53.290], ["M9", 240.320, 55.290], ["M9", 240.320, 57.290], ["M9", 240.320, 59.290], ["M9", 240.320, 61.290], ["M9", 240.320, 63.290], ["M9", 240.320, 65.290], ["M9", 240.320, 67.290],
  ["M9", 290.320, 1.290], ["M9", 290.320, 3.290], ["M9", 290.320, 5.290], ["M9", 290.320, 7.290], ["M9", 290.320, 9.290], ["M9", 290.320, 11.290], ["M9", 290.320, 13.290], ["M9", 290.320, 15.290], ["M9", 290.320, 17.290],
  ["M9", 290.320, 51.290], ["M9", 290.320, 53.290], ["M9", 290.320, 55.290], ["M9", 290.320, 57.290], ["M9", 290.320, 59.290], ["M9", 290.320, 61.290], ["M9", 290.320, 63.290], ["M9", 290.320, 65.290], ["M9", 290.320, 67.290],
]

[[allow]]
what = "constant_output"
names = ["cache_req_addr[0]", "cache_req_addr[1]", "cache_req_addr[2]", "cache_req_addr[3]", "cache_req_addr[4]", "cache_req_addr[5]"]
reason = "Line requests carry the byte address of a 64-byte line, so bits 5 to 0 are zero by the interface specification."

[[allow]]
what = "unread_input"
names = ["op_data[7]", "op_data[11]", "op_data[15]", "op_data[16]", "op_data[17]", "op_data[18]", "op_data[19]", "op_data[20]", "op_data[21]", "op_data[22]", "op_data[23]", "op_data[24]", "op_data[25]", "op_data[26]", "op_data[27]", "op_data[28]", "op_data[29]", "op_data[30]", "op_data[31]"]
reason = "Bits of the op word that no op format names are ignored by the interface specification (section Ops)."

[[rebuilt]]
committed = "views/trf-dense/trf.lef"
built = "build/trf-dense/views/trf.lef"

[[rebuilt]]
committed = "views/trf-dense/pin_order.txt"
built = "build/trf-dense/views/pin_order.txt"

[[rebuilt]]
committed = "views/trf-dense/trf_*.lib"
built = "build/trf-dense/views/trf_*.lib"

[[rebuilt]]
committed = "views/trf-dense/trf_*.sdc"
built = "build/trf-dense/views/trf_*.sdc"

[[rebuilt]]
committed = "views/trf-dense/stages.rpt"
built = "build/trf-dense/views/stages.rpt"

[[rebuilt]]
committed = "views/trf-dense/fanout.rpt"
built = "build/trf-dense/views/fanout.rpt"
