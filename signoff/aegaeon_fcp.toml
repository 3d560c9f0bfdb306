include = "signoff/aegaeon_fcp.limits.toml"
design = "design.json"

[files]
synth = "build/aegaeon_fcp/1_synth.v"
odb = "build/aegaeon_fcp/final.odb"
gds = "build/aegaeon_fcp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "apb_pprot is ignored, and no register has a writable bit above 15, so the upper write data and its byte strobes are never read"

[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[24]", "apb_prdata[25]"]
reason = "these read data bits are zero in every register, the ID value FC900100h included"

[[retimed]]
registers = ["u_e2w_unpack.balance[0].short_state[5]", "u_e2w_unpack.balance[0].short_state[6]",
    "u_e2w_unpack.balance[0].short_state[7]", "u_e2w_unpack.balance[0].short_state[8]",
    "u_e2w_unpack.balance[0].short_committed[5]", "u_e2w_unpack.balance[0].short_committed[6]",
    "u_e2w_unpack.balance[0].short_committed[7]", "u_e2w_unpack.balance[0].short_committed[8]",
    "u_e2w_unpack.balance[3].short_state[5]", "u_e2w_unpack.balance[3].short_state[6]",
    "u_e2w_unpack.balance[3].short_state[7]", "u_e2w_unpack.balance[3].short_state[8]",
    "u_e2w_unpack.balance[3].short_committed[5]", "u_e2w_unpack.balance[3].short_committed[6]",
    "u_e2w_unpack.balance[3].short_committed[7]", "u_e2w_unpack.balance[3].short_committed[8]",
    "u_e2w_unpack.balance[4].short_state[5]", "u_e2w_unpack.balance[4].short_state[6]",
    "u_e2w_unpack.balance[4].short_state[7]", "u_e2w_unpack.balance[4].short_state[8]",
    "u_e2w_unpack.balance[4].short_committed[5]", "u_e2w_unpack.balance[4].short_committed[6]",
    "u_e2w_unpack.balance[4].short_committed[7]", "u_e2w_unpack.balance[4].short_committed[8]",
    "u_w2e_unpack.balance[0].short_state[5]", "u_w2e_unpack.balance[0].short_state[6]",
    "u_w2e_unpack.balance[0].short_state[7]", "u_w2e_unpack.balance[0].short_state[8]",
    "u_w2e_unpack.balance[0].short_committed[5]", "u_w2e_unpack.balance[0].short_committed[6]",
    "u_w2e_unpack.balance[0].short_committed[7]", "u_w2e_unpack.balance[0].short_committed[8]",
    "u_w2e_unpack.balance[3].short_state[5]", "u_w2e_unpack.balance[3].short_state[6]",
    "u_w2e_unpack.balance[3].short_state[7]", "u_w2e_unpack.balance[3].short_state[8]",
    "u_w2e_unpack.balance[3].short_committed[5]", "u_w2e_unpack.balance[3].short_committed[6]",
    "u_w2e_unpack.balance[3].short_committed[7]", "u_w2e_unpack.balance[3].short_committed[8]",
    "u_w2e_unpack.balance[4].short_state[5]", "u_w2e_unpack.balance[4].short_state[6]",
    "u_w2e_unpack.balance[4].short_state[7]", "u_w2e_unpack.balance[4].short_state[8]",
    "u_w2e_unpack.balance[4].short_committed[5]", "u_w2e_unpack.balance[4].short_committed[6]",
    "u_w2e_unpack.balance[4].short_committed[7]", "u_w2e_unpack.balance[4].short_committed[8]"]
reason = "header channels 0, 3 and 4 carry 64-bit heads, two to a slot, so at most four arrive in a flit and their arrival levels 5 to 8 are constant zero; synthesis removes the credit balance's thermometer bits 5 to 8 of those channels, which nothing then reads"

[[crossing]]
scheme = "reset"
from = ["sw_rst_n", "dev_rst_n", "apb_rst_n"]
to = ["u_sw_reset_sync.stage1", "u_sw_reset_sync.stage2", "u_dev_reset_sync.stage1", "u_dev_reset_sync.stage2", "u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "each reset pin clears the first two flops of its own domain's reset synchronizer and is released through them"

[[crossing]]
scheme = "synchroniser"
from = ["host_link_up", "dev_link_up"]
to = ["u_host_link_up_sync.stage1", "u_dev_link_up_sync.stage1"]
reason = "the link-up levels come from the physical layers with no clock and enter through sync_2ff on their link clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_w2e_queue.*_walk.gray", "u_e2w_queue.*_walk.gray", "u_w2e_queue.dat_channel[0].write_walk.position[5]", "u_w2e_queue.dat_channel[0].read_walk.position[5]", "u_w2e_queue.dat_channel[1].write_walk.position[5]", "u_w2e_queue.dat_channel[1].read_walk.position[5]", "u_w2e_queue.hdr_bank_channel[0].channel[2].write_walk.position[4]", "u_w2e_queue.hdr_bank_channel[0].channel[2].read_walk.position[4]", "u_w2e_queue.hdr_bank_channel[1].channel[2].write_walk.position[4]", "u_w2e_queue.hdr_bank_channel[1].channel[2].read_walk.position[4]", "u_e2w_queue.hdr_bank_channel[0].channel[2].write_walk.position[4]", "u_e2w_queue.hdr_bank_channel[0].channel[2].read_walk.position[4]"]
to = ["u_w2e_queue.*_sync.sync.stage1", "u_e2w_queue.*_sync.sync.stage1"]
reason = "queue write and read pointers cross as reflected Gray codes that move at most one step a cycle. Where the modulus is a power of two the top Gray bit equals the top position bit, and synthesis keeps one flop for both, so those position bits are listed by index"

[[crossing]]
scheme = "synchroniser"
from = ["u_sw_handshake.holding", "u_sw_handshake.ack", "u_dev_handshake.holding", "u_dev_handshake.ack"]
to = ["u_sw_handshake.peer_sync.stage1", "u_dev_handshake.peer_sync.stage1"]
reason = "the hold flag and acknowledge of each reset handshake are levels that the other link domain takes through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl", "u_apb_regs.west_req", "u_apb_regs.east_req", "u_apb_regs.gen_counter*.mirror.clear_toggle", "u_apb_regs.gen_counter*.mirror.snap_req"]
reason = "the link enables and the request toggles of the threshold, counter clear and snapshot handshakes reach the link clocks through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.west_ack", "u_apb_regs.east_ack", "u_apb_regs.gen_counter*.mirror.clear_seen", "u_apb_regs.gen_counter*.mirror.snap_ack"]
reason = "the acknowledge toggles of the same handshakes return to the register clock through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_link_up_sync.stage2", "u_dev_link_up_sync.stage2", "u_host_rx.retry", "u_dev_rx.retry", "u_apb_regs.west_in_reset", "u_apb_regs.east_in_reset"]
to = ["u_apb_regs.west_status_sync.stage1", "u_apb_regs.east_status_sync.stage1"]
reason = "status levels, each bit taken by sync_2ff on the register clock straight from one flop of its link domain. The in-reset bit, which also serves the counters, is registered in the link domain from the domain's reset and handshake hold copies, so no gate lies between that flop and the first stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_occ_sw.scan_select", "u_occ_dev.scan_select"]
to = ["u_occ_sw.link_sync", "u_occ_dev.link_sync"]
modes = ["capture"]
reason = "the glitch-free switch of each clock controller takes the scan branch's select through link_sync and link_select on falling link clock edges before the link branch opens"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.gen_counter*.mirror.hold_value", "u_apb_regs.gen_counter*.mirror.hold_tag"]
to = ["u_apb_regs.gen_counter*.mirror.apb_value"]
gated_by = ["u_apb_regs.gen_counter*.mirror.snap_ack_to_apb.stage2"]
reason = "the link side copies the count and its clear tag on the edge that it acknowledges a snapshot request, and changes neither until the next request. apb_value loads them only after that acknowledge has passed snap_ack_to_apb, and the tag enters the load condition in the same way"

[[crossing]]
scheme = "qualified"
from = ["u_w2e_order.bank*.order*", "u_e2w_order.bank*.order*"]
to = ["u_w2e_pack.window.read2_order*", "u_e2w_pack.window.read2_order*"]
gated_by = ["u_w2e_queue.hdr_bank_channel*.channel*.write_sync.sync.stage2", "u_e2w_queue.hdr_bank_channel*.channel*.write_sync.sync.stage2"]
reason = "the request stamp of a response row is written when the unpacker pushes its entry, before the macro write and the write pointer that covers the row, and not again until the reader's pointer has passed the row. The packer reads it with the row it issues, which it takes only behind a synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.west_hold", "u_apb_regs.east_hold"]
to = ["u_apb_regs.crd_threshold_west", "u_apb_regs.crd_threshold_east"]
gated_by = ["u_apb_regs.west_req_sync.stage2", "u_apb_regs.east_req_sync.stage2"]
reason = "the threshold is copied into the hold register on the edge that the request toggles and stays there until the acknowledge returns. The link loads it only on a change of its synchronized request"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["capture"]
reason = "only the last flop of each scan chain on a link clock reaches scan_out. The capture pulses move them, but the tester strobes scan_out only while shifting, when every chain runs on scan_clk, and the capture constraints cut the path"
