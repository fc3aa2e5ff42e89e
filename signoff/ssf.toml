# Sign-off configuration of the security-state filter
include = ["signoff/ssf.limits.toml", "signoff/ssf_power.toml"]
design = "design.json"
patience = 4

# The flow's build folder; -D flow=FOLDER judges another run
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssf_func.sdc", "constraints/ssf_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssf_shift.sdc"]

# own models: the kit's register-file models have single-port pins
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the placement flow"

# Inputs the block does not read
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "the configuration registers are 32-bit words, and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["cfg_awprot", "cfg_arprot"]
reason = "the configuration port ignores the AXI4-Lite protection bits"

[[allow]]
what = "unread_input"
names = ["rp_awprot[1]", "rp_arprot[1]"]
reason = "the mesh request carries the NS bit of the resolved space in place of the root port's"

[[allow]]
what = "unread_input"
names = ["rp_wlast"]
reason = "the W beats of a write are counted from rp_awlen, and rp_wlast is not checked"

# Outputs that never change
[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the configuration port answers only OKAY or SLVERR, so bit 0 of each response is always 0"

[[allow]]
what = "constant_output"
names = ["mesh_awid[6]"]
reason = "write tags run from 0 to 63, so the top bit of the 7-bit mesh write ID is always 0"
