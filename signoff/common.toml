# What the revisions and the speed grade share: macro models, scan, workload,
# crossings and netlist structure.

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
workload = "test=workload"

# register port crossings, reg_clk to clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "four-phase request, two-flop synchroniser u_registers.u_request_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge"]
reason = "four-phase acknowledge, two-flop synchroniser u_reg_port.u_acknowledge_sync on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_data"]
reason = "request fields are held while the request is up and are loaded on clk only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.acknowledge_data"]
reason = "read data is held while the acknowledge is up and is loaded on reg_clk only after the synchronised acknowledge"

# netlist structure
[[allow]]
what = "unread_input"
names = ["reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]", "reg_wdata[25]", "reg_wdata[24]", "reg_wdata[23]", "reg_wdata[22]", "reg_wdata[21]", "reg_wdata[20]", "reg_wdata[19]", "reg_wdata[18]", "reg_wdata[17]", "reg_wdata[16]", "reg_wdata[15]", "reg_wdata[14]", "reg_wdata[13]", "reg_wdata[12]", "reg_wdata[11]", "reg_wdata[10]", "reg_wdata[9]", "reg_wdata[8]", "reg_wdata[7]", "reg_wdata[6]", "reg_wdata[5]", "reg_wdata[4]", "reg_wdata[3]"]
reason = "only CTRL bits 2:0 and ERROR bits 1:0 are writable, so write data bits 31:3 have no load"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the reg_clk flops and the clk flops of scan chain 7, open while reg_clk is low"
