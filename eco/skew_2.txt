# ------------------------------------------------------------------------------
# skew_2.txt    Second clk tree round, on the first round's routed database
# ------------------------------------------------------------------------------
#
# Read from the register arrivals of s1_skew at the slow and fast corners
# (eco/clock_arrivals.tcl, eco/skew_report.py): registers from 2.006 to
# 2.678 ns at slow and from 0.919 to 1.192 ns at fast. Every branch that the
# first round took in lies within 1.05 to 1.19 ns at fast, and the channel
# registers of the delay-line stack now come first. Edit syntax: eco/skew.tcl.

# The channel branch gained 0.36 ns at fast and 0.53 ns at slow, more than its
# 0.19 ns excess: its repeater's leaves now arrive at 1.01 to 1.02 ns at fast
# (2.15 to 2.16 at slow), and the leaves of clkbuf_5_0_0 and clkbuf_5_1_0 at
# 0.92 to 0.99 (2.01 to 2.12). Two delay buffers go ahead of the branch, and
# one more ahead of each of the two.
delay clkbuf_4_0_0_clk_regs 2
delay clkbuf_5_0_0_clk_regs 1
delay clkbuf_5_1_0_clk_regs 1

# One leaf of the FFT quad 1 gate arrives at 1.04 ns at fast, the earliest of
# the other branches: it takes one delay buffer.
delay clkbuf_3_4__f_u_fft16.g_quad\[1\].quad_clk 1

# The latest at fast are the two copies of the FFT quad gates below
# clkbuf_leaf_54_clk (72 registers at 1.18 ns) and the band-buffer stage gate
# copy behind clock_delay19784 (9 registers at 1.19 ns). Each loses one more
# delay buffer of its chain.
remove clock_delay19671
remove clock_delay19784
