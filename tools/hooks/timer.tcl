# Timer and repair settings of the placer beyond OpenROAD's own, so that every stage sees timing as
# sign-off does and repairs only what sign-off checks.
#
# By default laypnr times the inputs of a gate that carry one signal as switching together
# (set_joint_inputs 1), which read carry chains up to 34 ps slower than sign-off, whose timer takes
# each input on its own.
set_joint_inputs 0
#
# By default its repairs also cure nets that switching neighbours could disturb: long wires, nets
# into or over the tiles and SRAMs, and nets ahead of reset pins (RSZ-0037, RSZ-9970, RSZ-9972),
# where no limit is broken. Sign-off has no crosstalk check. On the placed top this took repair from
# 1,190 buffers for the slew and load limits to 3,500.
set_signoff_parts -noise_cures 0
