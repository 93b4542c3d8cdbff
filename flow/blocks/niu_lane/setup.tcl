# Receive lane settings

# Starting utilization
set utilization 0.52

# Outline width and the extra core width that the cells may ask for (um)
set partition_width 87.264
set width_allowance 1.0

# Largest fanout that placement repair leaves
set place_max_fanout 32

# Scan chains by clock
set scan_chains {core_clk {0 1 2 3}}

# Pins by edge
set pin_sides {
  north {ej_valid ej_flit* ej_queue* ej_credit rx_valid rx_flit* rx_queue* rx_credit rx_credit_queue*}
  west {drain_in_* refill_out_*}
  east {drain_out_* refill_in_*}
  south {core_clk rst_n rst_done error lane_id* scan_en scan_in* scan_out*}
}

# Macro orientation
# Banks on the west edge are mirrored so that their pins, on the macro's
# left edge, face the central column like those of the east stack, and the
# lower ejection queue half is mirrored so that its pins face east.
set macro_orientations {
  fakeram_256x128 {MY R0}
  fakeregfile_64x64 {R0 MY}
}

# Clock arrival that the timing ECO keeps registers within, in ps from the
# mean
# The tree clocks the decision and receive output registers at the north
# end last. Without the ECO's clock moves rx_flit[0]_reg stood 50.3 ps
# after the mean at SS, past the B0 revision's 50 ps, and the decision
# registers 71.6 ps. At a goal of 30 ps the ECO speeds 22 clock buffers
# and leaves them at 32.3 and 44.8 ps, with the same setup and hold.
set eco_clock_goal 30
