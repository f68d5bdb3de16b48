# ------------------------------------------------------------------------------
# skew_3.txt    Third clk tree round, for the BIST collars
# ------------------------------------------------------------------------------
#
# Read from the register arrivals of s2_skew at the slow and fast corners in
# the bist mode, which also clocks the 182 registers of the BIST collars
# (eco/clock_arrivals.tcl, eco/skew_report.py): registers from 2.374 to
# 2.801 ns at slow and from 1.054 to 1.302 ns at fast. The func mode's
# registers lie within 1.054 to 1.187 ns at fast; the only registers outside
# are the collars of the three band-buffer SRAMs, whose gates sit behind the
# fourth round's delay buffers like the branches of the first round. Edit
# syntax: eco/skew.tcl.

# band_a collar (17 registers, 1.28 to 1.30 ns at fast, 2.76 to 2.80 at slow):
# five delay buffers ahead of its gate, four leave.
remove clock_delay19769
remove clock_delay19669
remove clock_delay19499
remove clock_delay19428

# band_b collar (17 registers, 1.24 ns at fast): three delay buffers below
# clkbuf_leaf_52_clk, two leave.
remove clock_delay19518
remove clock_delay19443

# band_c collar (17 registers, 1.23 ns at fast): its one delay buffer below
# clkbuf_leaf_51_clk leaves.
remove clock_delay19854
