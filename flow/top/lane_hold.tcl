# Sign-off's extraction takes each straight wire as one resistor with its coupling at the far end, and reads the
# lanes' clock pins up to 17 ps later at FF than the flow's extraction does. Paths into the lanes are held to that
# residual in place of the specification's 8 ps.
set_clock_uncertainty -hold 17 [get_pins -of_objects [get_cells u_lane*] -filter "name == clk"]
