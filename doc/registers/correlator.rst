5.5 Preamble correlator
-----------------------

The preamble correlator has four registers per band plan, at 0x60 for
CENELEC-A, 0x64 for CENELEC-B and 0x68 for FCC, and three common registers.
Addresses 0x6F to 0x7F read 0 and ignore writes. The reset values detect each
band plan's preamble with the default channel groups. ``DETECT_FLAGS`` is W1C:
a write of 1 to a bit clears that bit, and a write of 0 leaves it.

=======  ============  ======  ========  ===========================================================
Address  Name          Access  Reset     Fields
=======  ============  ======  ========  ===========================================================
0x60     CENA_LAG      RW      0x0060    7:0 LAG, lag in frames, 0 disables the band. A write
                                         restarts the band's warm-up
0x61     CENA_GROUP    RW      0x0402    7:0 CHANNELS, bin mask of the group, 11:8 SHIFT
0x62     CENA_DETECT   RW      0xC058    3:0 THRESHOLD (sixteenths), 6:4 WINDOW, 15:8 QUALIFY
0x63     CENA_FLOOR    RW      0x0010    15:0 FLOOR, minimum mean energy
0x64     CENB_LAG      RW      0x0060    as CENA_LAG
0x65     CENB_GROUP    RW      0x0404    as CENA_GROUP
0x66     CENB_DETECT   RW      0xC058    as CENA_DETECT
0x67     CENB_FLOOR    RW      0x0010    as CENA_FLOOR
0x68     FCC_LAG       RW      0x0020    as CENA_LAG
0x69     FCC_GROUP     RW      0x0578    as CENA_GROUP
0x6A     FCC_DETECT    RW      0x6048    as CENA_DETECT
0x6B     FCC_FLOOR     RW      0x0010    as CENA_FLOOR
0x6C     CORR_MARGIN   RW      0x0063    2:0 MARGIN, CENELEC-A over CENELEC-B energy as a power
                                         of two. 6:4 TILT, the same ratio above which the
                                         tilt guard of section 7.6.5.1 gives way (release
                                         1.1; release 1.0 resets to 0x0003 and reads 0 here)
0x6D     DETECT_FLAGS  W1C     0x0000    2:0 detect flag of phases A, B, C
0x6E     CORR_STATUS   RO      0x0000    2:0 READY of CENELEC-A, CENELEC-B, FCC, as the band's
                                         next update will use it, so a write of WINDOW or
                                         LAG shows at once
=======  ============  ======  ========  ===========================================================
