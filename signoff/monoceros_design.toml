# the design's part of the sign-off configuration, the same for both speed grades: RTL and bench, the SRAM
# model, the inserted scan logic, the crossings and the allowed exceptions
design = "design.json"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the chains and their lockup latches are added after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through a reset synchronizer in their own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode takes the reset synchronizers out of the reset path while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*stage1*"]
reason = "every synchronizer is a sync_cell, whose first stage takes a toggle, a level or a reset from the other clock"

[[crossing]]
scheme = "qualified"
from = ["*held_*"]
reason = "a held word is read by the other clock only after its request and acknowledge toggles have passed a sync_cell"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the fabric clock to the core clock"

[[allow]]
what = "constant_output"
names = [
  "m_axis_tdata[91]", "m_axis_tdata[92]", "m_axis_tdata[93]", "m_axis_tdata[94]", "m_axis_tdata[95]", "m_axis_tdata[106]",
  "m_axis_tdata[107]", "m_axis_tdata[108]", "m_axis_tdata[109]", "m_axis_tdata[110]", "m_axis_tdata[111]", "res_data[49]",
  "res_data[50]", "res_data[51]", "res_data[62]", "res_data[63]", "res_data[82]", "res_data[83]",
  "res_data[84]", "res_data[107]", "res_data[108]", "res_data[109]", "res_data[110]", "res_data[111]",
]
reason = "the zero fields of the point and of the velocity result in the specification's formats"

[[allow]]
what = "unread_input"
names = [
  "s_axis_tdata[52]", "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]", "s_axis_tdata[56]", "s_axis_tdata[57]",
  "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]",
  "htrans[0]",
]
reason = "the spare bits of a detection are ignored, and a zero-wait AHB-Lite slave tells transfers from idle and busy cycles by htrans[1] alone"
