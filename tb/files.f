+incdir+tb
-f rtl/files.f
macros/fakeram_256x128.sv
macros/fakeram_256x64.sv
macros/fakeregfile_128x64.sv
tb/tpf_l2_model.sv
tb/tpf_ahb_master.sv
tb/tpf_port_checker.sv
tb/tpf_tb.sv
