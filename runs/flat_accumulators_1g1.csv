# Flat timing (make -f tools/flat.mk flat-timing) of the hand-off views of commit c59cb95; slack in ps
instance,accumulator,register,bits,setup_ss_func_ps,hold_ff_func_ps,setup_ss_shift_ps,hold_ff_shift_ps,setup_ss_func_from_bit,setup_ss_func_to_bit
u_tile0,mask 0 m*m*d^2,g_slot[0].u_m2d2.sum,44,91.53,36.35,9183.53,36.35,0,23
u_tile0,mask 0 m*d^2,g_slot[0].u_md2.sum,44,176.63,34.91,9268.63,34.91,0,40
u_tile0,mask 0 m*r1*d,g_slot[0].u_mrd.sum,44,70.31,42.84,9162.31,42.84,0,31
u_tile0,mask 1 m*m*d^2,g_slot[1].u_m2d2.sum,44,59.32,35.07,9151.32,35.07,0,31
u_tile0,mask 1 m*d^2,g_slot[1].u_md2.sum,44,113.50,35.93,9205.50,35.93,0,35
u_tile0,mask 1 m*r1*d,g_slot[1].u_mrd.sum,44,102.35,42.60,9194.35,42.60,2,31
u_tile1,mask 0 m*m*d^2,g_slot[0].u_m2d2.sum,44,91.53,36.35,9183.53,36.35,0,23
u_tile1,mask 0 m*d^2,g_slot[0].u_md2.sum,44,176.63,34.91,9268.63,34.91,0,40
u_tile1,mask 0 m*r1*d,g_slot[0].u_mrd.sum,44,70.31,42.84,9162.31,42.84,0,31
u_tile1,mask 1 m*m*d^2,g_slot[1].u_m2d2.sum,44,59.32,35.07,9151.32,35.07,0,31
u_tile1,mask 1 m*d^2,g_slot[1].u_md2.sum,44,113.50,35.93,9205.50,35.93,0,35
u_tile1,mask 1 m*r1*d,g_slot[1].u_mrd.sum,44,102.35,42.60,9194.35,42.60,2,31
u_tile2,mask 0 m*m*d^2,g_slot[0].u_m2d2.sum,44,91.53,36.35,9183.53,36.35,0,23
u_tile2,mask 0 m*d^2,g_slot[0].u_md2.sum,44,176.63,34.91,9268.63,34.91,0,40
u_tile2,mask 0 m*r1*d,g_slot[0].u_mrd.sum,44,70.31,42.84,9162.31,42.84,0,31
u_tile2,mask 1 m*m*d^2,g_slot[1].u_m2d2.sum,44,59.32,35.07,9151.32,35.07,0,31
u_tile2,mask 1 m*d^2,g_slot[1].u_md2.sum,44,113.50,35.93,9205.50,35.93,0,35
u_tile2,mask 1 m*r1*d,g_slot[1].u_mrd.sum,44,102.35,42.60,9194.35,42.60,2,31
u_tile3,mask 0 m*m*d^2,g_slot[0].u_m2d2.sum,44,91.53,36.35,9183.53,36.35,0,23
u_tile3,mask 0 m*d^2,g_slot[0].u_md2.sum,44,176.63,34.91,9268.63,34.91,0,40
u_tile3,mask 0 m*r1*d,g_slot[0].u_mrd.sum,44,70.31,42.84,9162.31,42.84,0,31
u_tile3,mask 1 m*m*d^2,g_slot[1].u_m2d2.sum,44,59.32,35.07,9151.32,35.07,0,31
u_tile3,mask 1 m*d^2,g_slot[1].u_md2.sum,44,113.50,35.93,9205.50,35.93,0,35
u_tile3,mask 1 m*r1*d,g_slot[1].u_mrd.sum,44,102.35,42.60,9194.35,42.60,2,31
u_tile4,mask 0 m*m*d^2,g_slot[0].u_m2d2.sum,44,91.53,36.35,9183.53,36.35,0,23
u_tile4,mask 0 m*d^2,g_slot[0].u_md2.sum,44,176.63,34.91,9268.63,34.91,0,40
u_tile4,mask 0 m*r1*d,g_slot[0].u_mrd.sum,44,70.31,42.84,9162.31,42.84,0,31
u_tile4,mask 1 m*m*d^2,g_slot[1].u_m2d2.sum,44,59.32,35.07,9151.32,35.07,0,31
u_tile4,mask 1 m*d^2,g_slot[1].u_md2.sum,44,113.50,35.93,9205.50,35.93,0,35
u_tile4,mask 1 m*r1*d,g_slot[1].u_mrd.sum,44,102.35,42.60,9194.35,42.60,2,31
u_tile5,mask 0 m*m*d^2,g_slot[0].u_m2d2.sum,44,91.53,36.35,9183.53,36.35,0,23
u_tile5,mask 0 m*d^2,g_slot[0].u_md2.sum,44,176.63,34.91,9268.63,34.91,0,40
u_tile5,mask 0 m*r1*d,g_slot[0].u_mrd.sum,44,70.31,42.84,9162.31,42.84,0,31
u_tile5,mask 1 m*m*d^2,g_slot[1].u_m2d2.sum,44,59.32,35.07,9151.32,35.07,0,31
u_tile5,mask 1 m*d^2,g_slot[1].u_md2.sum,44,113.50,35.93,9205.50,35.93,0,35
u_tile5,mask 1 m*r1*d,g_slot[1].u_mrd.sum,44,102.35,42.60,9194.35,42.60,2,31
u_tile6,mask 0 m*m*d^2,g_slot[0].u_m2d2.sum,44,91.53,36.35,9183.53,36.35,0,23
u_tile6,mask 0 m*d^2,g_slot[0].u_md2.sum,44,176.63,34.91,9268.63,34.91,0,40
u_tile6,mask 0 m*r1*d,g_slot[0].u_mrd.sum,44,70.31,42.84,9162.31,42.84,0,31
u_tile6,mask 1 m*m*d^2,g_slot[1].u_m2d2.sum,44,59.32,35.07,9151.32,35.07,0,31
u_tile6,mask 1 m*d^2,g_slot[1].u_md2.sum,44,113.50,35.93,9205.50,35.93,0,35
u_tile6,mask 1 m*r1*d,g_slot[1].u_mrd.sum,44,102.35,42.60,9194.35,42.60,2,31
u_tile7,mask 0 m*m*d^2,g_slot[0].u_m2d2.sum,44,91.53,36.35,9183.53,36.35,0,23
u_tile7,mask 0 m*d^2,g_slot[0].u_md2.sum,44,176.63,34.91,9268.63,34.91,0,40
u_tile7,mask 0 m*r1*d,g_slot[0].u_mrd.sum,44,70.31,42.84,9162.31,42.84,0,31
u_tile7,mask 1 m*m*d^2,g_slot[1].u_m2d2.sum,44,59.32,35.07,9151.32,35.07,0,31
u_tile7,mask 1 m*d^2,g_slot[1].u_md2.sum,44,113.50,35.93,9205.50,35.93,0,35
u_tile7,mask 1 m*r1*d,g_slot[1].u_mrd.sum,44,102.35,42.60,9194.35,42.60,2,31
cms_top,slot m*m*d^2,u_slot.u_acc_m2d2.sum,44,75.66,36.64,9167.66,36.64,0,33
cms_top,slot m*d^2,u_slot.u_acc_md2.sum,39,60.88,37.49,9152.88,37.49,0,33
cms_top,slot m*r1*d,u_slot.u_acc_mrd.sum,39,77.32,34.50,9169.32,34.50,0,38
cms_top,unmasked d^2,u_unmasked.u_acc_d2.sum,42,63.30,38.24,9155.30,38.24,0,34
cms_top,unmasked r1*d,u_unmasked.u_acc_r1d.sum,37,62.53,31.23,9154.53,31.23,0,34
cms_top,unmasked r1^2,u_unmasked.u_acc_r1sq.sum,34,62.72,36.06,9154.71,36.06,0,26
