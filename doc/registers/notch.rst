5.3 Notch cascade
-----------------

The notch cascade registers are listed below. After reset every section is
enabled and adapting, and section k starts at a notch of 37.5 + 75 k kHz.
Bits and registers of sections at or above ``NOTCH_SECTIONS`` read 0 and ignore
writes, so ``NOTCH_ENABLE`` reads 0x0F0F after reset with the four sections
of this build.

=========  ===============  ======  ========  ==================================================
Address    Name             Access  Reset     Fields
=========  ===============  ======  ========  ==================================================
0x20       NOTCH_CONTROL    RW      0x0505    2:0 POLE_SHIFT (k, r = 1 - 2^-k), 11:8 MU_SHIFT
                                              (mu = 2^-MU_SHIFT)
0x21       NOTCH_ENABLE     RW      0xFFFF    7:0 ENABLE per section, 15:8 ADAPT per section
0x28       NOTCH_INIT_0     RW      0x8276    initial a of section 0, Q2.14 (37.5 kHz)
0x29       NOTCH_INIT_1     RW      0x9592    initial a of section 1 (112.5 kHz)
0x2A       NOTCH_INIT_2     RW      0xB8E3    initial a of section 2 (187.5 kHz)
0x2B       NOTCH_INIT_3     RW      0xE707    initial a of section 3 (262.5 kHz)
0x2C       NOTCH_INIT_4     RW      0x18F9    initial a of section 4 (337.5 kHz)
0x2D       NOTCH_INIT_5     RW      0x471D    initial a of section 5 (412.5 kHz)
0x2E       NOTCH_INIT_6     RW      0x6A6E    initial a of section 6 (487.5 kHz)
0x2F       NOTCH_INIT_7     RW      0x7D8A    initial a of section 7 (562.5 kHz)
0x30-0x47  NOTCH_A_n        RO      -         current a of section k and phase p at
                                              n = 3 k + p (p = 0, 1, 2 for A, B, C), Q2.14
=========  ===============  ======  ========  ==================================================

Addresses 0x22 to 0x27 and 0x48 to 0x4F read 0. A write to ``NOTCH_INIT_k``
takes effect when section k next starts from its initial value, which is after
a datapath reset or while the section is disabled. While section k is to take
a from ``NOTCH_INIT_k`` at its next sample, ``NOTCH_A_n`` reads the current
``NOTCH_INIT_k``.
