# Receive lane hold ECO settings

# Hold slack that the routed hold ECO leaves at FF, in ps
# Sign-off picks the port budgets' reference register at FF, and read the
# scan input scan_in[2] to dr_word[5]_reg 0.07 ps short of hold where the
# flow, timing both corners together, read +1.1 ps.
set hold_eco_margin 5
set hold_eco_cell HB4xp67_ASAP7_75t_R

# Setup slack at SS that a load pin keeps before it takes a delay cell, in ps
set hold_eco_setup_reserve 150
