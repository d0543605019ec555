# CLOCK PIN WINDOW
# Read after trk_top.func.sdc or trk_top.shift.sdc, in both modes alike.
#
# The chip makes axi_clk from core_clk by a divide-by-two register and may
# deliver it to its pin anywhere from 0.25 ns before to 0.25 ns after core_clk
# reaches its own, at every corner. The divider's clock-to-output moves from
# 0.22 ns at the fast corner to 0.50 ns at the slow one; a chip tree balanced
# at the typical corner leaves up to 0.17 ns of that, and its two branches
# keep 0.08 ns of skew besides (Butternut-TRK plan, Clocks, modes and
# exceptions). Every path between the two clocks therefore takes 0.25 ns of
# uncertainty above the capturing clock's own figure, in both directions, for
# setup and for hold: setup 0.5 + 0.25 into axi_clk and 0.25 + 0.25 into
# core_clk, hold 0.05 + 0.25 into either. Paths inside one clock keep their
# own figures.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -setup 0.75
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -hold 0.30
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -setup 0.50
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -hold 0.30
