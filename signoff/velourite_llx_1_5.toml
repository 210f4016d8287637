# Velourite-LLX release 1.5 sign-off configuration, the 1.11 GHz part

include = "signoff/velourite_llx.limits.toml"
name = "velourite_llx-lp"
design = "design_1_5.json"
patience = 4

# release 1.5's layout and release 1.2's, whose pins and outline it keeps
[vars]
layout = "build/velourite_llx_1_5"
base = "build/velourite_llx_1_2"

[files]
synth = "$layout/synth/velourite_llx.v"
def = "$layout/final/velourite_llx.def"
gds = "$layout/final/velourite_llx.gds"

# a drop-in for release 1.2 in the chip
[frozen]
start = "$base/final/velourite_llx.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "a new placement and routing of every mask, in release 1.2's outline with its pins and ports"

[[goal]]
figure = "power_mw"
max = 268

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with own models where the kit's have other ports
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL ties scan_out low"

# inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["hst_dn_data[30]", "hst_dn_data[31]", "hst_dn_data[64]", "hst_dn_data[65]"]
reason = "descriptor bits 31:30 are unlisted and bits 65:64 are addr_base bits 1:0, which the descriptor format ignores (Velourite-LLX interface, Streams)"

[[allow]]
what = "unread_input"
names = ["hst_reg_addr[0]", "hst_reg_addr[1]"]
reason = "register addresses are byte addresses whose bits 1:0 are ignored (Velourite-LLX interface, Registers)"

[[allow]]
what = "unread_input"
names = ["hst_reg_wdata[16]", "hst_reg_wdata[17]", "hst_reg_wdata[18]", "hst_reg_wdata[19]", "hst_reg_wdata[20]", "hst_reg_wdata[21]", "hst_reg_wdata[22]", "hst_reg_wdata[23]", "hst_reg_wdata[24]", "hst_reg_wdata[25]", "hst_reg_wdata[26]", "hst_reg_wdata[27]", "hst_reg_wdata[28]", "hst_reg_wdata[29]", "hst_reg_wdata[30]", "hst_reg_wdata[31]"]
reason = "no register has a writable bit above bit 15, and writes to unlisted bits are ignored (Velourite-LLX interface, Registers)"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_dn_fifo.read_gray", "u_dn_fifo.write_gray", "u_reg_port.request_q", "u_reg_port.served_q", "u_resets.link_started_q", "u_resets.link_starting_q", "u_rx_fifo.read_gray", "u_rx_fifo.write_gray", "u_tx_fifo.read_gray", "u_tx_fifo.write_gray", "u_up_fifo.read_gray", "u_up_fifo.write_gray"]
reason = "Gray FIFO pointers, the register handshake flags and the link start record, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["lnk_rst_n"]
to = ["u_resets.u_lnk_own.u_stage1", "u_resets.u_lnk_own.u_stage2", "u_resets.u_lnk_in_core.stage1"]
reason = "the link reset enters lnk_clk through its reset synchronizer and core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hst_rst_n"]
to = ["u_resets.u_hst_own.u_stage1", "u_resets.u_hst_own.u_stage2", "u_resets.u_hst_in_core.stage1"]
reason = "the host reset enters hst_clk through its reset synchronizer and core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_resets.u_core_in_hst_async.u_stage1", "u_resets.u_core_in_hst_async.u_stage2", "u_resets.u_core_in_lnk_async.u_stage1", "u_resets.u_core_in_lnk_async.u_stage2", "u_resets.u_core_own.u_stage1", "u_resets.u_core_own.u_stage2", "u_resets.u_core_in_hst.stage1", "u_resets.u_core_in_lnk.stage1"]
reason = "the core reset enters each domain through a reset synchronizer, and lnk_clk and hst_clk also through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_resets.host_end_reset_q", "u_resets.host_fifo_core_reset_q", "u_resets.link_end_reset_q", "u_resets.link_fifo_core_reset_q"]
reason = "each FIFO end's reset state reaches the other end through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_up_fifo.storage", "u_dn_fifo.storage", "u_reg_port.core_read_data_q", "u_reg_port.write_q", "u_reg_port.address_q", "u_reg_port.write_data_q"]
to = ["u_up_fifo.out_data", "u_dn_fifo.out_data", "u_reg_port.host_read_data_q", "u_ctrl.access_write_q", "u_ctrl.access_word_q", "u_ctrl.access_data_q"]
reason = "host FIFO words and register port words are held while the synchronized pointer or handshake flag that enables their capture crosses"

# seeded reset faults that the resets run catches, in release 1.5's copy
# of the RTL
[[fault]]
patch = "tests/faults/link_port_core_unmasked.patch"
build = "make -B rtl_1_5"
fails = "bench"

[[fault]]
patch = "tests/faults/link_started_core_reset.patch"
build = "make -B rtl_1_5"
fails = "bench"
