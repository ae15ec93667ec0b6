# Timer settings of laypnr for the view sessions
# laypnr times the inputs of a gate that carry one signal as switching together,
# and sign-off's timer takes each input alone. With joint inputs the r14 model
# read 12.5 ps more hold at ring_in_data[61] and 9.7 ps at trn_rd_tready than
# the flat timing of the same layout, so the views are written without them.
set_joint_inputs 0
