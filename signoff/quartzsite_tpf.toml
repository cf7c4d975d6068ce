include = ["signoff/quartzsite_tpf.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/quartzsite_tpf.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with the project's own simulation models

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# inputs that the design never reads

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only ahb_htrans[1] tells an access from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 15"

[[allow]]
what = "unread_input"
names = ["fb_data[8]", "fb_data[9]", "fb_data[10]", "fb_data[11]", "fb_data[12]", "fb_data[13]", "fb_data[14]", "fb_data[15]", "fb_data[16]", "fb_data[17]", "fb_data[18]", "fb_data[19]", "fb_data[20]", "fb_data[21]", "fb_data[22]", "fb_data[23]", "fb_data[24]", "fb_data[25]", "fb_data[26]", "fb_data[27]", "fb_data[28]", "fb_data[29]", "fb_data[30]", "fb_data[31]", "fb_data[32]", "fb_data[33]", "fb_data[34]", "fb_data[35]", "fb_data[36]", "fb_data[37]", "fb_data[38]", "fb_data[39]", "fb_data[40]", "fb_data[41]", "fb_data[42]", "fb_data[43]", "fb_data[44]", "fb_data[45]", "fb_data[46]", "fb_data[47]"]
reason = "feedback trains a chain entry by its stream and used bit alone; the line address is the L2's own bookkeeping"

# clock-domain crossings

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
reason = "asynchronous reset pin, synchronized by two flip-flops in core_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fabric_rst_n"]
to = ["u_fabric_reset.stage1"]
reason = "asynchronous reset pin, synchronized by two flip-flops in fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_regs.ack", "u_regs.core_busy"]
reason = "four-phase request and acknowledge of the register bridge, and the core-in-reset flag, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.addr", "u_bridge.wdata", "u_bridge.write"]
reason = "held stable while req is high; the register block reads them only once its synchronized req is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.err"]
reason = "held stable while ack is high; the bridge reads them only once its synchronized ack is high"

# faults

[[fault]]
name = "stream_table_write_address"
patch = "tests/faults/stream_table_write_address.patch"
command = "make -f tb/stream_table.mk stream-table-probe STREAM_TABLE_TESTS=workload STREAM_TABLE_DIR=stream_table_fault"
says = "write pins changed between clock edges"
