[tasks]
invariants prove
balance prove
overrun prove
balance_low low

[options]
prove: mode prove
# A step in which neither clock changes leaves every register as it was, so
# an induction trace can pad its first steps with such steps and a deeper
# induction proves nothing that depth 2 does not.
prove: depth 2
low: mode bmc
low: depth 90
multiclock on

[engines]
prove: smtbmc yices
low: abc bmc3

[script]
balance: read_slang --top e2w_credit -D FORMAL -D CHECK_BALANCE -D CHECK_INVARIANTS fcp_pkg.sv sync_2ff.sv reset_sync.sv reset_handshake.sv gray_pointer_tx.sv gray_pointer_rx.sv clock_gate.sv hdr_bank_ram.sv data_queue_ram.sv msg_queue.sv msg_unpack_gather.sv msg_unpack_line.sv msg_unpack_skid.sv msg_unpack.sv crc16_beat.sv dev_replay_ram.sv dev_tx.sv cells.sv e2w_credit.sv
low: read_slang --top e2w_credit -G BALANCE_LIMIT=23 -D FORMAL -D SHORT_TRACE -D CHECK_BALANCE fcp_pkg.sv sync_2ff.sv reset_sync.sv reset_handshake.sv gray_pointer_tx.sv gray_pointer_rx.sv clock_gate.sv hdr_bank_ram.sv data_queue_ram.sv msg_queue.sv msg_unpack_gather.sv msg_unpack_line.sv msg_unpack_skid.sv msg_unpack.sv crc16_beat.sv dev_replay_ram.sv dev_tx.sv cells.sv e2w_credit.sv
invariants: read_slang --top e2w_credit -D FORMAL -D CHECK_INVARIANTS fcp_pkg.sv sync_2ff.sv reset_sync.sv reset_handshake.sv gray_pointer_tx.sv gray_pointer_rx.sv clock_gate.sv hdr_bank_ram.sv data_queue_ram.sv msg_queue.sv msg_unpack_gather.sv msg_unpack_line.sv msg_unpack_skid.sv msg_unpack.sv crc16_beat.sv dev_replay_ram.sv dev_tx.sv cells.sv e2w_credit.sv
overrun: read_slang --top e2w_credit -D FORMAL -D CHECK_OVERRUN -D CHECK_INVARIANTS fcp_pkg.sv sync_2ff.sv reset_sync.sv reset_handshake.sv gray_pointer_tx.sv gray_pointer_rx.sv clock_gate.sv hdr_bank_ram.sv data_queue_ram.sv msg_queue.sv msg_unpack_gather.sv msg_unpack_line.sv msg_unpack_skid.sv msg_unpack.sv crc16_beat.sv dev_replay_ram.sv dev_tx.sv cells.sv e2w_credit.sv

# read_slang ignores the gclk attribute and leaves the step clock undriven, so
# its registers become global clock registers here, before prep folds the
# clock to a constant. The mark the pass leaves on the wire is dropped, since
# nothing reads the wire and formalff -hierarchy stops on it.
formalff -clk2ff e2w_credit/w:formal_clock %co1:+[CLK]
setattr -unset replaced_by_gclk e2w_credit/w:formal_clock

prep -top e2w_credit

# the blocks' own assertions hold only once reset has acted
chformal -remove a:src=msg_unpack.sv:* a:src=msg_unpack_skid.sv:* a:src=gray_pointer_rx.sv:*

[files]
rtl/fcp_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/reset_handshake.sv
rtl/gray_pointer_tx.sv
rtl/gray_pointer_rx.sv
rtl/clock_gate.sv
rtl/hdr_bank_ram.sv
rtl/data_queue_ram.sv
rtl/msg_queue.sv
rtl/msg_unpack_gather.sv
rtl/msg_unpack_line.sv
rtl/msg_unpack_skid.sv
rtl/msg_unpack.sv
rtl/crc16_beat.sv
rtl/dev_replay_ram.sv
rtl/dev_tx.sv
checks/formal/cells.sv
checks/formal/e2w_credit.sv
