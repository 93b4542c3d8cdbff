# Top level hold ECO settings

# Hold slack that the routed hold ECO leaves at FF, in ps
# The flow times both corners in one session and picks the port budgets'
# reference register at SS. Sign-off picks it at FF, where it stands
# 64 ps before the core credit registers' leaf on D34, and read five core
# credit inputs 6.2 to 11.0 ps short where the flow read +4.9 ps (SO43).
set hold_eco_margin 10
set hold_eco_cell HB4xp67_ASAP7_75t_R

# Setup slack at SS that a load pin keeps before it takes a delay cell, in ps
set hold_eco_setup_reserve 150
