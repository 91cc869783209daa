include = "signoff/sechura_cfa.limits.toml"
design = "design.json"

[files]
synth = "build/sechura_cfa/synth/synth.v"
def = "build/sechura_cfa/final/final.def"
gds = "build/sechura_cfa/final/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# GATE WATCH
# The testbench again, with a probe bound into every ICG cell, so that each run also judges the
# edges that each clock gate passes. The bench itself may not look inside the design.
[[extra_bench]]
top = "sechura_cfa_tb"
files = ["tb/models/fakeram7_64x256.sv", "tb/sechura_cfa_tb.sv", "tb/clock_gate_watch.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +gates",
  "+test=stripes +gates",
  "+test=bayer +gates",
  "+test=windows +gates",
  "+test=short_stripe +gates",
  "+test=line_error +gates",
  "+test=sof_grid +gates",
  "+test=registers +gates",
  "+test=settings +gates",
  "+test=fabric_reset +gates",
  "+test=pixel_reset +gates",
  "+test=pixel_reset_phase +gates",
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# Every input is driven by a BUFx4 of the neighbouring partition and every
# output sees 10 fF, clocks included.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift keeps the functional budgets, and the scan ports get a fifth of
# the shift period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "pix_in_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "pix_out_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ahb_*", "rst_fab_n"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
modes = ["func"]
reason = "asserted asynchronously into the two-stage pixel reset synchronizer, released through it, and carried to the logic by two plain flops"

[[crossing]]
scheme = "other"
from = ["rst_pix_n"]
modes = ["shift"]
reason = "scan_mode takes the pin past its synchronizer to the pixel flops; the tester holds it inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_tx.settings_req*", "u_settings_rx.settings_ack*", "u_settings_rx.settings_valid*", "u_status.flags*", "u_status.clear_request*"]
reason = "request and acknowledge of the settings handshake, the settings-valid flag, and the STATUS flags and their clear requests, each a level held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_settings_tx.transfer_copy*"]
reason = "the transfer copy is held while the request is high and the pending set loads it only on the synchronized request edge"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register of the map has a field above bit 15, so the upper half of the read data is always 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only htrans[1] tells a transfer from IDLE or BUSY, and no register field lies above bit 15 of the write data"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched by place after global placement"

# POWER
# Feed points where the top's M8 straps, at the pitch of the integration notes,
# cross the block's M7 supply pins.
[power]
sources.VDD = [["M7", 5.564, 10.8], ["M7", 5.564, 32.4], ["M7", 5.564, 54.0], ["M7", 5.564, 75.6], ["M7", 5.564, 97.2], ["M7", 5.564, 118.8], ["M7", 5.564, 140.4], ["M7", 16.364, 10.8], ["M7", 16.364, 32.4], ["M7", 16.364, 54.0], ["M7", 16.364, 75.6], ["M7", 16.364, 97.2], ["M7", 16.364, 118.8], ["M7", 16.364, 140.4], ["M7", 27.164, 10.8], ["M7", 27.164, 32.4], ["M7", 27.164, 54.0], ["M7", 27.164, 75.6], ["M7", 27.164, 97.2], ["M7", 27.164, 118.8], ["M7", 27.164, 140.4], ["M7", 37.964, 10.8], ["M7", 37.964, 32.4], ["M7", 37.964, 54.0], ["M7", 37.964, 75.6], ["M7", 37.964, 97.2], ["M7", 37.964, 118.8], ["M7", 37.964, 140.4], ["M7", 48.764, 10.8], ["M7", 48.764, 32.4], ["M7", 48.764, 54.0], ["M7", 48.764, 75.6], ["M7", 48.764, 97.2], ["M7", 48.764, 118.8], ["M7", 48.764, 140.4], ["M7", 59.564, 10.8], ["M7", 59.564, 32.4], ["M7", 59.564, 54.0], ["M7", 59.564, 75.6], ["M7", 59.564, 97.2], ["M7", 59.564, 118.8], ["M7", 59.564, 140.4], ["M7", 70.364, 10.8], ["M7", 70.364, 32.4], ["M7", 70.364, 54.0], ["M7", 70.364, 75.6], ["M7", 70.364, 97.2], ["M7", 70.364, 118.8], ["M7", 70.364, 140.4], ["M7", 81.164, 10.8], ["M7", 81.164, 32.4], ["M7", 81.164, 54.0], ["M7", 81.164, 75.6], ["M7", 81.164, 97.2], ["M7", 81.164, 118.8], ["M7", 81.164, 140.4], ["M7", 91.964, 10.8], ["M7", 91.964, 32.4], ["M7", 91.964, 54.0], ["M7", 91.964, 75.6], ["M7", 91.964, 97.2], ["M7", 91.964, 118.8], ["M7", 91.964, 140.4], ["M7", 102.764, 10.8], ["M7", 102.764, 32.4], ["M7", 102.764, 54.0], ["M7", 102.764, 75.6], ["M7", 102.764, 97.2], ["M7", 102.764, 118.8], ["M7", 102.764, 140.4], ["M7", 113.564, 10.8], ["M7", 113.564, 32.4], ["M7", 113.564, 54.0], ["M7", 113.564, 75.6], ["M7", 113.564, 97.2], ["M7", 113.564, 118.8], ["M7", 113.564, 140.4], ["M7", 124.364, 10.8], ["M7", 124.364, 32.4], ["M7", 124.364, 54.0], ["M7", 124.364, 75.6], ["M7", 124.364, 97.2], ["M7", 124.364, 118.8], ["M7", 124.364, 140.4], ["M7", 135.164, 10.8], ["M7", 135.164, 32.4], ["M7", 135.164, 54.0], ["M7", 135.164, 75.6], ["M7", 135.164, 97.2], ["M7", 135.164, 118.8], ["M7", 135.164, 140.4], ["M7", 145.964, 10.8], ["M7", 145.964, 32.4], ["M7", 145.964, 54.0], ["M7", 145.964, 75.6], ["M7", 145.964, 97.2], ["M7", 145.964, 118.8], ["M7", 145.964, 140.4], ["M7", 156.764, 10.8], ["M7", 156.764, 32.4], ["M7", 156.764, 54.0], ["M7", 156.764, 75.6], ["M7", 156.764, 97.2], ["M7", 156.764, 118.8], ["M7", 156.764, 140.4], ["M7", 167.564, 10.8], ["M7", 167.564, 32.4], ["M7", 167.564, 54.0], ["M7", 167.564, 75.6], ["M7", 167.564, 97.2], ["M7", 167.564, 118.8], ["M7", 167.564, 140.4], ["M7", 178.364, 10.8], ["M7", 178.364, 32.4], ["M7", 178.364, 54.0], ["M7", 178.364, 75.6], ["M7", 178.364, 97.2], ["M7", 178.364, 118.8], ["M7", 178.364, 140.4], ["M7", 189.164, 10.8], ["M7", 189.164, 32.4], ["M7", 189.164, 54.0], ["M7", 189.164, 75.6], ["M7", 189.164, 97.2], ["M7", 189.164, 118.8], ["M7", 189.164, 140.4], ["M7", 199.964, 10.8], ["M7", 199.964, 32.4], ["M7", 199.964, 54.0], ["M7", 199.964, 75.6], ["M7", 199.964, 97.2], ["M7", 199.964, 118.8], ["M7", 199.964, 140.4], ["M7", 210.764, 10.8], ["M7", 210.764, 32.4], ["M7", 210.764, 54.0], ["M7", 210.764, 75.6], ["M7", 210.764, 97.2], ["M7", 210.764, 118.8], ["M7", 210.764, 140.4], ["M7", 221.564, 10.8], ["M7", 221.564, 32.4], ["M7", 221.564, 54.0], ["M7", 221.564, 75.6], ["M7", 221.564, 97.2], ["M7", 221.564, 118.8], ["M7", 221.564, 140.4], ["M7", 232.364, 10.8], ["M7", 232.364, 32.4], ["M7", 232.364, 54.0], ["M7", 232.364, 75.6], ["M7", 232.364, 97.2], ["M7", 232.364, 118.8], ["M7", 232.364, 140.4]]
sources.VSS = [["M7", 4.86, 21.6], ["M7", 4.86, 43.2], ["M7", 4.86, 64.8], ["M7", 4.86, 86.4], ["M7", 4.86, 108.0], ["M7", 4.86, 129.6], ["M7", 4.86, 151.2], ["M7", 15.66, 21.6], ["M7", 15.66, 43.2], ["M7", 15.66, 64.8], ["M7", 15.66, 86.4], ["M7", 15.66, 108.0], ["M7", 15.66, 129.6], ["M7", 15.66, 151.2], ["M7", 26.46, 21.6], ["M7", 26.46, 43.2], ["M7", 26.46, 64.8], ["M7", 26.46, 86.4], ["M7", 26.46, 108.0], ["M7", 26.46, 129.6], ["M7", 26.46, 151.2], ["M7", 37.26, 21.6], ["M7", 37.26, 43.2], ["M7", 37.26, 64.8], ["M7", 37.26, 86.4], ["M7", 37.26, 108.0], ["M7", 37.26, 129.6], ["M7", 37.26, 151.2], ["M7", 48.06, 21.6], ["M7", 48.06, 43.2], ["M7", 48.06, 64.8], ["M7", 48.06, 86.4], ["M7", 48.06, 108.0], ["M7", 48.06, 129.6], ["M7", 48.06, 151.2], ["M7", 58.86, 21.6], ["M7", 58.86, 43.2], ["M7", 58.86, 64.8], ["M7", 58.86, 86.4], ["M7", 58.86, 108.0], ["M7", 58.86, 129.6], ["M7", 58.86, 151.2], ["M7", 69.66, 21.6], ["M7", 69.66, 43.2], ["M7", 69.66, 64.8], ["M7", 69.66, 86.4], ["M7", 69.66, 108.0], ["M7", 69.66, 129.6], ["M7", 69.66, 151.2], ["M7", 80.46, 21.6], ["M7", 80.46, 43.2], ["M7", 80.46, 64.8], ["M7", 80.46, 86.4], ["M7", 80.46, 108.0], ["M7", 80.46, 129.6], ["M7", 80.46, 151.2], ["M7", 91.26, 21.6], ["M7", 91.26, 43.2], ["M7", 91.26, 64.8], ["M7", 91.26, 86.4], ["M7", 91.26, 108.0], ["M7", 91.26, 129.6], ["M7", 91.26, 151.2], ["M7", 102.06, 21.6], ["M7", 102.06, 43.2], ["M7", 102.06, 64.8], ["M7", 102.06, 86.4], ["M7", 102.06, 108.0], ["M7", 102.06, 129.6], ["M7", 102.06, 151.2], ["M7", 112.86, 21.6], ["M7", 112.86, 43.2], ["M7", 112.86, 64.8], ["M7", 112.86, 86.4], ["M7", 112.86, 108.0], ["M7", 112.86, 129.6], ["M7", 112.86, 151.2], ["M7", 123.66, 21.6], ["M7", 123.66, 43.2], ["M7", 123.66, 64.8], ["M7", 123.66, 86.4], ["M7", 123.66, 108.0], ["M7", 123.66, 129.6], ["M7", 123.66, 151.2], ["M7", 134.46, 21.6], ["M7", 134.46, 43.2], ["M7", 134.46, 64.8], ["M7", 134.46, 86.4], ["M7", 134.46, 108.0], ["M7", 134.46, 129.6], ["M7", 134.46, 151.2], ["M7", 145.26, 21.6], ["M7", 145.26, 43.2], ["M7", 145.26, 64.8], ["M7", 145.26, 86.4], ["M7", 145.26, 108.0], ["M7", 145.26, 129.6], ["M7", 145.26, 151.2], ["M7", 156.06, 21.6], ["M7", 156.06, 43.2], ["M7", 156.06, 64.8], ["M7", 156.06, 86.4], ["M7", 156.06, 108.0], ["M7", 156.06, 129.6], ["M7", 156.06, 151.2], ["M7", 166.86, 21.6], ["M7", 166.86, 43.2], ["M7", 166.86, 64.8], ["M7", 166.86, 86.4], ["M7", 166.86, 108.0], ["M7", 166.86, 129.6], ["M7", 166.86, 151.2], ["M7", 177.66, 21.6], ["M7", 177.66, 43.2], ["M7", 177.66, 64.8], ["M7", 177.66, 86.4], ["M7", 177.66, 108.0], ["M7", 177.66, 129.6], ["M7", 177.66, 151.2], ["M7", 188.46, 21.6], ["M7", 188.46, 43.2], ["M7", 188.46, 64.8], ["M7", 188.46, 86.4], ["M7", 188.46, 108.0], ["M7", 188.46, 129.6], ["M7", 188.46, 151.2], ["M7", 199.26, 21.6], ["M7", 199.26, 43.2], ["M7", 199.26, 64.8], ["M7", 199.26, 86.4], ["M7", 199.26, 108.0], ["M7", 199.26, 129.6], ["M7", 199.26, 151.2], ["M7", 210.06, 21.6], ["M7", 210.06, 43.2], ["M7", 210.06, 64.8], ["M7", 210.06, 86.4], ["M7", 210.06, 108.0], ["M7", 210.06, 129.6], ["M7", 210.06, 151.2], ["M7", 220.86, 21.6], ["M7", 220.86, 43.2], ["M7", 220.86, 64.8], ["M7", 220.86, 86.4], ["M7", 220.86, 108.0], ["M7", 220.86, 129.6], ["M7", 220.86, 151.2], ["M7", 231.66, 21.6], ["M7", 231.66, 43.2], ["M7", 231.66, 64.8], ["M7", 231.66, 86.4], ["M7", 231.66, 108.0], ["M7", 231.66, 129.6], ["M7", 231.66, 151.2]]
