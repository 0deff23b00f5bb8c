# Flat timing (make -f tools/flat.mk flat-timing) of the hand-off views of commit 8d3b15e; slack in ps
instance,accumulator,register,bits,setup_ss_func_ps,hold_ff_func_ps,setup_ss_shift_ps,hold_ff_shift_ps,setup_ss_func_from_bit,setup_ss_func_to_bit
u_tile0,mask 0 m*m*d^2,g_slot[0].u_m2d2.sum,44,127.46,35.72,9127.46,35.72,0,43
u_tile0,mask 0 m*d^2,g_slot[0].u_md2.sum,44,116.53,38.84,9116.53,38.84,0,43
u_tile0,mask 0 m*r1*d,g_slot[0].u_mrd.sum,44,112.80,44.35,9112.80,44.35,0,43
u_tile0,mask 1 m*m*d^2,g_slot[1].u_m2d2.sum,44,128.53,34.70,9128.53,34.70,0,43
u_tile0,mask 1 m*d^2,g_slot[1].u_md2.sum,44,174.11,36.31,9174.11,36.31,0,34
u_tile0,mask 1 m*r1*d,g_slot[1].u_mrd.sum,44,105.59,39.65,9105.59,39.65,0,29
u_tile1,mask 0 m*m*d^2,g_slot[0].u_m2d2.sum,44,127.46,35.72,9127.46,35.72,0,43
u_tile1,mask 0 m*d^2,g_slot[0].u_md2.sum,44,116.53,38.84,9116.53,38.84,0,43
u_tile1,mask 0 m*r1*d,g_slot[0].u_mrd.sum,44,112.80,44.35,9112.80,44.35,0,43
u_tile1,mask 1 m*m*d^2,g_slot[1].u_m2d2.sum,44,128.53,34.70,9128.53,34.70,0,43
u_tile1,mask 1 m*d^2,g_slot[1].u_md2.sum,44,174.11,36.31,9174.11,36.31,0,34
u_tile1,mask 1 m*r1*d,g_slot[1].u_mrd.sum,44,105.59,39.65,9105.59,39.65,0,29
u_tile2,mask 0 m*m*d^2,g_slot[0].u_m2d2.sum,44,127.46,35.72,9127.46,35.72,0,43
u_tile2,mask 0 m*d^2,g_slot[0].u_md2.sum,44,116.53,38.84,9116.53,38.84,0,43
u_tile2,mask 0 m*r1*d,g_slot[0].u_mrd.sum,44,112.80,44.35,9112.80,44.35,0,43
u_tile2,mask 1 m*m*d^2,g_slot[1].u_m2d2.sum,44,128.53,34.70,9128.53,34.70,0,43
u_tile2,mask 1 m*d^2,g_slot[1].u_md2.sum,44,174.11,36.31,9174.11,36.31,0,34
u_tile2,mask 1 m*r1*d,g_slot[1].u_mrd.sum,44,105.59,39.65,9105.60,39.65,0,29
u_tile3,mask 0 m*m*d^2,g_slot[0].u_m2d2.sum,44,127.46,35.72,9127.46,35.72,0,43
u_tile3,mask 0 m*d^2,g_slot[0].u_md2.sum,44,116.53,38.84,9116.53,38.84,0,43
u_tile3,mask 0 m*r1*d,g_slot[0].u_mrd.sum,44,112.80,44.35,9112.80,44.35,0,43
u_tile3,mask 1 m*m*d^2,g_slot[1].u_m2d2.sum,44,128.53,34.70,9128.53,34.70,0,43
u_tile3,mask 1 m*d^2,g_slot[1].u_md2.sum,44,174.11,36.31,9174.11,36.31,0,34
u_tile3,mask 1 m*r1*d,g_slot[1].u_mrd.sum,44,105.59,39.65,9105.59,39.65,0,29
u_tile4,mask 0 m*m*d^2,g_slot[0].u_m2d2.sum,44,127.46,35.72,9127.46,35.72,0,43
u_tile4,mask 0 m*d^2,g_slot[0].u_md2.sum,44,116.53,38.84,9116.53,38.84,0,43
u_tile4,mask 0 m*r1*d,g_slot[0].u_mrd.sum,44,112.80,44.35,9112.80,44.35,0,43
u_tile4,mask 1 m*m*d^2,g_slot[1].u_m2d2.sum,44,128.53,34.70,9128.53,34.70,0,43
u_tile4,mask 1 m*d^2,g_slot[1].u_md2.sum,44,174.11,36.31,9174.11,36.31,0,34
u_tile4,mask 1 m*r1*d,g_slot[1].u_mrd.sum,44,105.59,39.65,9105.59,39.65,0,29
u_tile5,mask 0 m*m*d^2,g_slot[0].u_m2d2.sum,44,127.46,35.72,9127.46,35.72,0,43
u_tile5,mask 0 m*d^2,g_slot[0].u_md2.sum,44,116.53,38.84,9116.53,38.84,0,43
u_tile5,mask 0 m*r1*d,g_slot[0].u_mrd.sum,44,112.80,44.35,9112.80,44.35,0,43
u_tile5,mask 1 m*m*d^2,g_slot[1].u_m2d2.sum,44,128.53,34.70,9128.53,34.70,0,43
u_tile5,mask 1 m*d^2,g_slot[1].u_md2.sum,44,174.11,36.31,9174.11,36.31,0,34
u_tile5,mask 1 m*r1*d,g_slot[1].u_mrd.sum,44,105.59,39.65,9105.59,39.65,0,29
u_tile6,mask 0 m*m*d^2,g_slot[0].u_m2d2.sum,44,127.46,35.72,9127.46,35.72,0,43
u_tile6,mask 0 m*d^2,g_slot[0].u_md2.sum,44,116.53,38.84,9116.53,38.84,0,43
u_tile6,mask 0 m*r1*d,g_slot[0].u_mrd.sum,44,112.80,44.35,9112.80,44.35,0,43
u_tile6,mask 1 m*m*d^2,g_slot[1].u_m2d2.sum,44,128.53,34.70,9128.53,34.70,0,43
u_tile6,mask 1 m*d^2,g_slot[1].u_md2.sum,44,174.11,36.31,9174.11,36.31,0,34
u_tile6,mask 1 m*r1*d,g_slot[1].u_mrd.sum,44,105.59,39.65,9105.59,39.65,0,29
u_tile7,mask 0 m*m*d^2,g_slot[0].u_m2d2.sum,44,127.46,35.72,9127.46,35.72,0,43
u_tile7,mask 0 m*d^2,g_slot[0].u_md2.sum,44,116.53,38.84,9116.53,38.84,0,43
u_tile7,mask 0 m*r1*d,g_slot[0].u_mrd.sum,44,112.80,44.35,9112.80,44.35,0,43
u_tile7,mask 1 m*m*d^2,g_slot[1].u_m2d2.sum,44,128.53,34.70,9128.53,34.70,0,43
u_tile7,mask 1 m*d^2,g_slot[1].u_md2.sum,44,174.11,36.31,9174.11,36.31,0,34
u_tile7,mask 1 m*r1*d,g_slot[1].u_mrd.sum,44,105.59,39.65,9105.59,39.65,0,29
cms_top,slot m*m*d^2,u_slot.u_acc_m2d2.sum,44,130.98,38.50,9130.98,38.50,0,36
cms_top,slot m*d^2,u_slot.u_acc_md2.sum,39,44.11,36.99,9044.11,36.99,0,27
cms_top,slot m*r1*d,u_slot.u_acc_mrd.sum,39,94.35,32.38,9094.34,32.38,0,37
cms_top,unmasked d^2,u_unmasked.u_acc_d2.sum,42,97.75,35.23,9097.75,35.23,0,24
cms_top,unmasked r1*d,u_unmasked.u_acc_r1d.sum,37,55.18,29.80,9055.18,29.80,0,36
cms_top,unmasked r1^2,u_unmasked.u_acc_r1sq.sum,34,58.78,33.61,9058.78,33.61,0,32
