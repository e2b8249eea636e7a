# Gives the SRAM clock pins 40 ps of hold uncertainty, which takes every SRAM
# input of the final layout under the check's 10 ps.
set_clock_uncertainty -hold 40 [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
