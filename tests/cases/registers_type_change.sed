# expect: type change u_tile_seq.queue_shift_x: 159 flops
s/\(u_tile_seq\.queue_shift_x\[[0-9]*\]\)\$_DFFE_PN0P_ /\1$_DFF_PN0_ /
t
s/\(u_tile_seq\.queue_shift_x\[[0-9]*\]\)\$_DFF_PN0_ /\1$_DFFE_PN0P_ /
