# ------------------------------------------------------------------------------
# skew_1.txt    First clk tree round on the release 1.3 routed database
# ------------------------------------------------------------------------------
#
# Read from the register arrivals of the flow's routed database (l0_start) at
# the slow and fast corners (eco/clock_arrivals.tcl, eco/skew_report.py):
# registers from 2.280 to 2.852 ns at slow and from 0.995 to 1.366 ns at
# fast, against the specification's 0.45 and 0.17 ns. The flow's skew round
# had balanced the fast corner on estimated wires; routed, the branches below
# lie outside a common window. The figures quoted below each edit were read
# on the closing ECO's database of the first 1.3 layout, whose tree is the
# same and whose arrivals differ from l0_start's by 0.02 ns at most.
# Edit syntax: eco/skew.tcl.

# The channel registers of the delay-line stack (60 registers, and the delay_a
# and delay_b SRAM clocks) arrive last at both corners (1.29 to 1.38 ns at
# fast). Their branch climbs from clkbuf_2_0_2_clk_regs, which stands in the
# channel between delay_b and delay_c, over delay_c to clkbuf_3_0_0 and
# clkbuf_3_0_1, and its driver clkbuf_4_0_0 then reaches back round the
# macros to both channels on 0.27 pF of wire (0.55 ns slew at slow). The
# driver moves into the channel beside its first loads and takes its clock
# from clkbuf_2_0_2 directly, which leaves out two buffers and the climb.
reparent clkbuf_4_0_0_clk_regs clknet_2_0_2_clk_regs
move     clkbuf_4_0_0_clk_regs 760 741

# clkbuf_leaf_51_clk (47 registers: a copy of the sums gate and three copies
# of the band-buffer stage gate, 1.22 to 1.30 ns at fast) sits behind three
# delay buffers; two leave. Seven of the eight leaves of the sums gate copy
# carry one more delay buffer each, 0.08 ns after the eighth at fast; they
# leave too.
remove clock_delay19498
remove clock_delay19429
remove clock_delay19803
remove clock_delay19804
remove clock_delay19805
remove clock_delay19806
remove clock_delay19807
remove clock_delay19808
remove clock_delay19836

# The FFT bin gate (37 registers, 1.26 to 1.27 ns at fast) sits behind six
# delay buffers; three leave.
remove clock_delay19770
remove clock_delay19668
remove clock_delay19500

# clkbuf_leaf_54_clk (143 registers, up to 1.22 ns at fast), clkbuf_leaf_56_clk
# (47, up to 1.20), the sums gate (57, up to 1.20) and the band-buffer branch
# of clkbuf_leaf_52_clk (10, 1.21) each lose one delay buffer of their chain.
remove clock_delay19505
remove clock_delay19504
remove clock_delay19501
remove clock_delay19519

# The first leaf of the correlator's operand gate reaches one register at
# 0.996 ns at fast, the earliest in the design, while its three sibling
# leaves carry a delay buffer each: it takes one too.
delay clkbuf_2_0__f_u_preamble_correlator.operand_clk 1
