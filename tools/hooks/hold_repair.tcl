# Hold repair options of the placer beyond OpenROAD's own. By default laypnr's hold repair also pads
# ends that meet the margin narrowly: on the top's global routes it found 2 ends under the margin
# and added 966 buffers. -hold_missed_only repairs the ends under the margin alone; the ECO round on
# extracted wires takes any that routing moves below it.
set hold_repair_options {-hold_missed_only}
