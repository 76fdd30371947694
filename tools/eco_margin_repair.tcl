# the routed ECO's margin repairs: for the lanes' reset, cells sized only, so
# that no cell moves and the clock tree stays; for hold, buffers only at the
# ends that miss the hold margin, none kept in hand at ends that meet it
set reset_repair_options {-sequence size -skip_last_gasp}
set hold_repair_options {-hold_missed_only}
