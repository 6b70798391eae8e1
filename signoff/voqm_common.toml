# Juazeiro-VOQM sign-off settings shared by every release and the speed grade

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite: the slave treats NONSEQ and SEQ alike, so HTRANS[0] is not needed, and no register is wider than 20 bits, so write data bits 31 to 20 are ignored (Interface, AHB-Lite registers)"

# Two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["tm_ready", "u_counters.snapshot_ack", "u_counters.snapshot_req", "u_fabric_link.u_grant_fifo.rd_flush_ack", "u_fabric_link.u_grant_fifo.rd_flush_req", "u_fabric_link.u_grant_fifo.rd_gray", "u_fabric_link.u_grant_fifo.wr_flush_ack", "u_fabric_link.u_grant_fifo.wr_flush_req", "u_fabric_link.u_grant_fifo.wr_gray", "u_fabric_link.u_req_fifo.rd_flush_ack", "u_fabric_link.u_req_fifo.rd_flush_req", "u_fabric_link.u_req_fifo.rd_gray", "u_fabric_link.u_req_fifo.wr_flush_ack", "u_fabric_link.u_req_fifo.wr_flush_req", "u_fabric_link.u_req_fifo.wr_gray", "u_regs.command_ack", "u_regs.command_req", "u_regs.copy_ack", "u_regs.copy_loaded", "u_regs.copy_req"]
reason = "Gray pointers of both FIFOs, their flush handshakes, the request and acknowledge of the configuration, command and snapshot buses, the configuration's loaded flag, and the tm_clk ready status"

# Reset state of the other domain
[[crossing]]
scheme = "reset"
from = ["u_fab_reset.late_n", "u_fabric_link.u_grant_fifo.rd_reset_flag", "u_fabric_link.u_grant_fifo.wr_reset_flag", "u_fabric_link.u_req_fifo.rd_reset_flag", "u_fabric_link.u_req_fifo.wr_reset_flag"]
reason = "each side of a FIFO, and the tm_clk logic, learn through two flops that the other domain is in reset"

# Held buses and FIFO storage
[[crossing]]
scheme = "qualified"
from = ["u_regs.copy_bus"]
to = ["u_regs.cfg_credit_unit", "u_regs.cfg_holdoff", "u_regs.cfg_scan_enable", "u_regs.cfg_threshold*"]
reason = "configuration copy, held from the request until the synchronized acknowledge returns and falls, also across a fab_clk reset, which keeps an unacknowledged request; loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_poison", "u_regs.command_queue", "u_regs.command_double"]
to = ["u_regs.cmd_ecc_inject_valid", "u_regs.cmd_poison_clear_valid", "u_regs.cmd_ecc_inject_queue", "u_regs.cmd_poison_clear_queue", "u_regs.cmd_ecc_inject_double"]
reason = "software command, held from the request until the synchronized acknowledge returns and falls, also across a fab_clk reset, which keeps an unacknowledged request; taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
to = ["u_ahb.ahb_hrdata"]
reason = "counter snapshot, changed only by a copy on the synchronized request, which AHB reads wait out until the acknowledge, and by the clear at the end of initialization, before fab_clk sees the tm_clk ready flag rise; a tm_clk reset leaves it unchanged"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_link.u_req_fifo.g_entry[*].word"]
to = ["u_fabric_link.fab_req_data"]
reason = "request FIFO storage, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_link.u_grant_fifo.g_entry[*].word"]
reason = "grant FIFO storage, read only below the synchronized write pointer; the read mux drives the grant map address and the read pointer's advance directly"
