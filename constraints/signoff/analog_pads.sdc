# ------------------------------------------------------------------
# analog_pads.sdc : sign-off's modes, the analog group's supply pads
# ------------------------------------------------------------------

# The kit's Liberty gives sg13g2_IOPadAnalog one timing arc, from its pad
# pin to itself (1 us, 200 ns transition). That arc is a loop, and the
# pad pin joins only its bond pad: the analog group's supplies carry no
# digital signal. The loop is cut here, on the arc that the timer would
# pick itself, so that the pins are not held to a slew that no driver
# gives them.
set_disable_timing -from pad -to pad [get_cells {pad_ana_s0 pad_ana_s1}]
