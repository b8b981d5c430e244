.. ==============================================================================
.. interface.rst                Ports, registers and contention rules
.. ==============================================================================

==================================
Tundra-TFM Interface Specification
==================================

1 Ports
=======

Every stream and ring port is registered inside the block. The ports are
listed by edge in the following table.

=====  ================  ====  =====  ========  ==================================================
Edge   Port              Dir   Width  Clock     Function
=====  ================  ====  =====  ========  ==================================================
West   s_valid           in    1      clk       Beat offered
West   s_ready           out   1      clk       Beat accepted when high with s_valid
West   s_first           in    1      clk       Beat 0 of a capture
West   s_data            in    128    clk       16 samples of one element, sample 16c+j in byte j
East   p_valid           out   1      clk       Pixel strobe, no back-pressure
East   p_first           out   1      clk       Pixel 0 of a frame, with p_valid
East   p_data            out   24     clk       [23:8] magnitude, [7:0] coherence
North  clk               in    1                Core clock
North  rst_n             in    1                Core reset, active low
North  ring_clk          in    1                Ring clock
North  ring_rst_n        in    1                Ring reset, active low
North  ring_in_valid     in    1      ring_clk  Flit in
North  ring_in_data      in    32     ring_clk  Flit in
North  ring_out_valid    out   1      ring_clk  Flit out
North  ring_out_data     out   32     ring_clk  Flit out, zero when not valid
South  tck               in    1                Test clock
South  tms               in    1      tck       Test mode select
South  tdi               in    1      tck       Test data in
South  trst_n            in    1                TAP reset, active low
South  tdo               out   1      tck       Test data out, on the falling edge
South  scan_in           in    16     test      Scan chain inputs
South  scan_out          out   16     test      Scan chain outputs
South  scan_en           in    1      test      Shift enable
South  test_mode         in    1      test      Test configuration
North  VDD, VSS          pwr                    Five TopMetal1 taps per rail
=====  ================  ====  =====  ========  ==================================================

The stream and pixel timing, the beat order and the frame timing are given
in the Tundra-TFM Block Specification, sections 4 and 7. ``tdo`` is valid at
the pin within 50% of the ``tck`` period after the falling edge that
launches it.

2 Registers
===========

The registers are reached over the ring (Tundra-TFM Block Specification,
section 5.1). Addresses are 10 bits and values 16 bits. Bits that a format
leaves out read as zero and ignore writes. The map is given in the following
table.

=======  ========  ======  =======  ===================================================
Address  Name      Access  Default  Format
=======  ========  ======  =======  ===================================================
0x000    IDENT     R       0x7F34   Block identity, revision in bits 3 to 0 (4)
0x001    STATUS    R       0x0000   [15] refused, [14] pending, [11:8] generation,
                                    [7:0] completed frames
0x002    COMMIT    W       0x0000   Any write commits the staging set; reads 0
0x010    PITCH     RW      600      Element pitch, unsigned, um
0x011    SPEED     RW      5900     Sound speed, unsigned, m/s
0x012    RATE      RW      12800    Sample rate, unsigned 8.8, MHz (12800 = 50 MHz)
0x013    X0        RW      -2400    Grid origin x, signed, um
0x014    Z0        RW      2000     Grid origin z, signed, um
0x015    DX        RW      300      Grid step x, signed, um
0x016    DZ        RW      300      Grid step z, signed, um
0x017    NX        RW      15       [7:0] pixel count in x minus 1
0x018    NZ        RW      15       [7:0] pixel count in z minus 1
=======  ========  ======  =======  ===================================================

IDENT reads 0x7F41 in Tundra-TFM-D (section 4). Reads of PITCH to NZ
return the staging registers, not the held or adopted sets. Writes to IDENT and STATUS change nothing, and their response
carries the register's contents. STATUS bit 14 is high from an accepted commit until the four-phase
handshake has completed. The generation and frame counts are those of the
core, restart from zero at a core reset and are kept through a ring reset.

3 Contention
============

Where requests can meet on one register, resource or cycle, the outcome is
given in the following table.

==================================================  ============================================================
Case                                                Outcome
==================================================  ============================================================
Ring write to a staging register while a commit     Written; the held set is unchanged until the next accepted
is pending                                          commit
COMMIT while a commit is pending                    Refused: STATUS[15] set, the held set unchanged
COMMIT during imaging                               Accepted; the core adopts when the frame's last pixel has
                                                    left, so a second commit in the same frame is refused
COMMIT during capture                               Adopted for the frame that this capture starts if the
                                                    request is seen by the cycle of the last beat; the frame
                                                    then starts when the divider has finished
MBIST_RUN during capture or imaging                 The frame is abandoned, no further pixel leaves, s_ready is
                                                    low during the run, and beats are discarded afterwards
                                                    until s_first
MBIST_RUN during a run                              No effect until MBIST_RUN is reloaded; the run continues
MBIST_RUN made current while rst_n is low, or       No run until MBIST_RUN is reloaded
before the fourth rising edge of clk after rst_n
rises
rst_n during a commit handshake                     The core's acknowledge falls; after release the core asks
                                                    for the held set again and adopts it
ring_rst_n during a commit handshake                The request falls; whether the core adopted the held set is
                                                    shown by the generation count
trst_n during an MBIST run                          The run continues in the core; its result is readable after
                                                    MBIST_STATUS is loaded again
trst_n less than one clk cycle after MBIST_RUN      No run or a whole run
becomes current
s_first on a beat other than beat 0                 That beat is stored as beat 0 and the capture restarts
s_valid without s_first while discarding            Accepted and dropped
Ring request with hops above 0                      Passed on with hops decremented, nothing executed
Ring response                                       Passed on unchanged
==================================================  ============================================================

4 Revisions
===========

Revision 1.1 changes IDENT from 0x7F31 to 0x7F32 and the IDCODE from
0x10F31001 to 0x20F31001. The ports and the other registers are those of
revision 1.0. The Tundra-TFM Block Specification, section 13, lists the
change to the imaging window.

Revision 2.0 changes IDENT from 0x7F32 to 0x7F33 and the IDCODE from
0x20F31001 to 0x30F31001. The ports and the other registers are those of
revision 1.1, and so are the pixels of every frame. Software tells revision
2.0 from revision 1.1 by IDENT bits 3 to 0 over the ring or by the IDCODE's
version field through the TAP, which read 3 against 2.

Revision 2.1 adds a speed grade with ``clk`` at 135 MHz. Its ports,
registers, marks and cycle timing are those of revision 2.0, so software
can't tell the grades apart. The part number and data sheet do, and the
Tundra-TFM Block Specification, section 14, gives the grade's clocks.

Release 2.2 adds clock gates by phase inside the block (Tundra-TFM Block
Specification, section 15). Its ports, registers, marks and behaviour at
the pins are those of revision 2.0 in every cycle, so software can't tell
it from releases 2.0 and 2.1. The release number in the hand-off manifest
and the data sheet do.

Revision 3.0 is the deep-capture derivative Tundra-TFM-D, a part of its
own with 512 samples per A-scan (Tundra-TFM Block Specification, section
16). Its pins, clocks, register map and register formats are those of
release 2.2. A capture is 8,192 beats, with beat ``b = 512 t + 32 r + c``
and ``c`` from 0 to 31, so it takes at least 8,192 cycles of ``clk``. The
frame timing counts from the acceptance of beat 8,191, and the first pixel
leaves at frame start plus 80 cycles as before. IDENT reads 0x7F41
(revision 1) and the IDCODE is 0x10F32001 (version 1, part number
0x0F32), so software tells the derivative from release 2.2 over the ring
or through the TAP. A memory test takes 10,242 cycles of operations and
guard cycles. The parts of release 2.2 are unchanged.

Revision 4.0 changes IDENT from 0x7F33 to 0x7F34 and the IDCODE from
0x30F31001 to 0x40F31001, so software tells it from releases 2.0 to 3.0 by
IDENT bits 3 to 0 or by the IDCODE's version field, which read 4 against 3.
The ports, the register map and formats, the frame timing and every
protocol are those of release 3.0's base part. The generator takes the
arithmetic of Tundra-TFM-D (Tundra-TFM Block Specification, section 6.3),
which changes pixels only below ``K`` = 8,187 (46.07 MHz at 5,900 m/s) and
only where a pair has an axis beyond 32.767 mm. Such a pair reads its
geometric sample if its axes lie within 65.535 mm, where releases 1.0 to
3.0 can read one too early. A pair with an axis beyond 65.535 mm is left
out of the pixel, which at low rates can drop a pair that the window would
hold. The Tundra-TFM Block Specification, section 17, gives both cases.
Tundra-TFM-D is unchanged.
