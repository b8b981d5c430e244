.. ==============================================================================
.. plan.rst                     Tundra-TFM block specification
.. ==============================================================================

==============================
Tundra-TFM Block Specification
==============================

1 Design
========

Tundra-TFM is the total focusing method (TFM) imaging engine of a portable
16-element phased-array ultrasonic flaw detector. It stores one full-matrix
capture of 16 transmit by 16 receive elements, each 256 signed 8-bit samples,
in sixteen single-port 512x64 SRAM macros (RM_IHPSG13_1P_512x64_c2_bm_bist),
and forms every pixel of an image from all 256 transmit-receive pairs. Eight
lanes each interpolate one pair per cycle, so one pixel leaves every 32 cycles
of the 115 MHz core clock, or of 135 MHz in the faster grade (section 14).
The block is implemented flat in IHP SG13G2. The top module is ``tfm_top``,
and the sign-off levels are ``tfm`` and ``tfm135``. A derivative with 512
samples per A-scan, Tundra-TFM-D, is built from the same RTL and described
in section 16, and Tundra-TFM-S, revision 4.0 in a square outline for a
second instrument ASIC, in section 18.

The block alternates between two phases. In capture, the write path accepts
4,096 beats from the west stream and writes each beat into both macros of one
pair. In imaging, the stream is held off, the sequencer walks the pixel grid,
the time-of-flight generator gives the delay of every pair, the lanes read
and interpolate, and the sum tree and accumulator form each pixel and send it
east. Imaging starts by itself when capture ends, and capture resumes when
the last pixel has left. A memory test (MBIST) is entered only from the TAP.

The port list and register map are in the Tundra-TFM Interface
Specification. This document fixes the behaviour, the arithmetic, the timing
and the physical plan of revision 4.0, and section 13 lists the earlier
revisions. The reference model (``model/``) implements sections 4 to 7 and 16
bit for bit, and where the two disagree this document is right.

2 Clocks and Modes
==================

The three clocks are mutually asynchronous in function. Their periods by
mode are given in the following table. The 135 MHz grade runs ``clk`` at
7.407 ns in func and mbist, and every other period is the same in both
grades (section 14).

=========  ==================  ==================  ==============================
Clock      func and mbist      shift and capture   Logic
=========  ==================  ==================  ==============================
clk        8.696 ns (115 MHz)  40 ns               Datapath, macros, MBIST
ring_clk   25 ns (40 MHz)      40 ns               Ring node, configuration
tck        50 ns (20 MHz)      40 ns               TAP
=========  ==================  ==================  ==============================

The four sign-off modes are set by two pins and the TAP, as the following
table shows. Test mode is active only while ``test_mode`` is high and the TAP
holds the SCAN instruction.

=========  =========  =======  ================================================
Mode       test_mode  scan_en  Purpose
=========  =========  =======  ================================================
func       0          0        Capture and imaging
shift      1          1        Scan load and unload, all clocks at 25 MHz
capture    1          0        Stuck-at capture, all clocks at 25 MHz
mbist      0          0        March C- through the macros' BIST ports
=========  =========  =======  ================================================

In test mode the reset synchronizers are bypassed, every clock gate is
opened by ``scan_en``, ``A_BIST_EN`` of every macro is held low, and
``A_MEN`` of every macro is held low while ``scan_en`` is high, so that
shifting never writes the store.

3 Resets
========

Each clock has its own active-low reset. The effect of each and its minimum
length are given in the following table. A reset shorter than its minimum
has no defined effect.

===========  ==============================  ====================================================
Reset        Minimum length                  Effect
===========  ==============================  ====================================================
rst_n        12 clk cycles (104 ns), with    Abandons capture, imaging or MBIST. s_ready and
             clk and ring_clk running        p_valid go low. The adopted configuration returns
                                             to its defaults, the STATUS counts restart from
                                             zero, MBIST_STATUS reads zero, and the write path
                                             discards beats until the next s_first. After
                                             release the core requests the held set again.
ring_rst_n   4 ring_clk cycles (100 ns)      ring_out_valid goes low and the staging registers
                                             and the refused flag return to their defaults. The
                                             held set, the core's adopted set and the STATUS
                                             counts are kept.
trst_n       2 tck cycles (100 ns), with     The TAP enters Test-Logic-Reset and selects IDCODE.
             tms high while trst_n rises     Test mode is disarmed.
===========  ==============================  ====================================================

While ``rst_n`` and ``ring_rst_n`` are both asserted, the held set is loaded
with the register defaults, so that a power-up, which asserts both, leaves
every configuration set at its defaults. A core reset that begins within
one ``ring_clk`` cycle after ``ring_rst_n`` rises may also load the
defaults.

Resets are asserted and released synchronously in their own domain. A
two-stage synchronizer samples the reset pin. The output port registers of
that domain are cleared through their data inputs in the cycle that the
synchronizer's output falls, and the rest of the domain is cleared
asynchronously one cycle later. A port therefore changes only at its own
clock edge, goes idle before the logic behind it is cleared, and accepts no
transfer while that logic is in reset. On release, the domain leaves reset
one cycle after the synchronizer's output rises. After ``rst_n`` rises,
``s_ready`` is high from the fourth rising edge of ``clk``, or the fifth
where the rise meets the first edge. The core domain's last
reset register is copied, one copy for each pair channel and one for the
middle band, so that each drives a local tree. The copies switch in the same
cycle. The TAP controller and its
instruction register are the exception: ``trst_n`` clears them directly and
asynchronously, so that the controller follows ``tms`` from the first rising
edge of ``tck`` after release, as IEEE 1149.1 requires.

4 Capture
=========

4.1 Beat order
--------------

A capture is 4,096 beats of 128 bits. Beat ``b = 256 t + 16 r + c`` carries
chunk ``c`` (samples ``16 c`` to ``16 c + 15``) of receive element ``r`` for
transmit ``t``, with sample ``16 c + j`` in byte ``j`` (bits ``8 j + 7`` to
``8 j``). Samples are two's complement. ``s_first`` marks beat 0.

4.2 Memory map
--------------

Pair ``p`` (0 to 7) holds receive elements ``2 p`` and ``2 p + 1`` for all
transmits. Its even macro holds the even samples and its odd macro the odd
ones. A beat of element ``r`` goes to pair ``r div 2`` at word address
``a = 32 t + 16 (r mod 2) + c``, and writes both macros of the pair in one
cycle. Byte ``j`` of the even macro's word holds sample ``16 c + 2 j`` (beat
byte ``2 j``), and byte ``j`` of the odd macro's word holds sample
``16 c + 2 j + 1`` (beat byte ``2 j + 1``). Macro number ``m`` is ``2 p`` for
the even macro of pair ``p`` and ``2 p + 1`` for its odd macro.

4.3 Write path
--------------

``s_ready`` is high in every cycle of capture and of discarding, and low
otherwise. ``s_valid`` and ``s_ready`` high at a rising edge of ``clk``
transfer one beat. The write path counts beats from
0. A beat with ``s_first`` high is always taken as beat 0, so ``s_first`` in
mid-capture restarts the capture at that beat. After a core reset or an
MBIST run the write path is discarding: ``s_ready`` is high, and beats are
accepted and dropped until one with ``s_first`` arrives, which is stored as
beat 0. The capture ends with the acceptance of beat 4,095, after which
``s_ready`` is low until the frame's last pixel has left.

5 Configuration
===============

5.1 Ring node
-------------

The block is one node of a daisy-chained register ring clocked by
``ring_clk``. A flit is 32 bits, with the fields given in the following
table.

======  ========  ==========================================================
Bits    Field     Meaning
======  ========  ==========================================================
31      resp      1 for a response, 0 for a request
30      write     1 for a write request, 0 for a read
29:26   hops      Nodes still to pass before the target
25:16   addr      Register address
15:0    value     Write data, or the response's read data
======  ========  ==========================================================

The node takes ``ring_in_valid`` and ``ring_in_data`` at each rising edge of
``ring_clk`` and drives ``ring_out_valid`` and ``ring_out_data`` from one
register, one cycle later. A request with hops 0 is executed: a write stores
``value``, and the node returns the flit with ``resp`` set and ``value``
replaced by the register's contents after the write (for a read, its
contents). A request with hops above 0 is passed on with hops decremented. A
response is passed on unchanged. ``ring_out_data`` is zero in every cycle in
which ``ring_out_valid`` is low. A request to an address that the map does
not list is answered with value 0 and changes nothing.

5.2 Staging, held and adopted sets
----------------------------------

Ring writes go to staging registers. A write to COMMIT copies every staging
register into the held set and raises a request to the core, unless a
transfer is pending, in which case the commit is refused, the held set is
unchanged and the refused flag in STATUS is set. The held set is frozen from
the commit until the core has acknowledged and the request and acknowledge
have both returned low (a four-phase handshake). An accepted commit clears
the refused flag.

The core samples the request through a two-stage synchronizer, and the ring
node samples the acknowledge through one of its own. On a rising
request it adopts the held set, unless imaging or MBIST is in progress, in
which case it adopts when that ends. Adoption copies the held set into the
adopted set, increments the 4-bit generation count, raises the acknowledge,
and starts the divider (section 6.2). A request seen in or before the cycle
in which the last beat of a capture is accepted is adopted for the frame that
this capture starts.

After a core reset, the core raises a resend request, which its next
adoption withdraws, because every adoption takes the held set. The ring side
answers the request, once no transfer is pending, with a transfer of the held set as if
committed, without changing the staging registers or the refused flag. A
ring reset withdraws a request that the core has not yet acknowledged. The
held set keeps the committed values either way, and the generation count in
STATUS shows whether the core adopted them.

5.3 Status
----------

The core's generation count and completed-frame count reach STATUS through
Gray-coded synchronized counters, so a ring read returns a value that the
core held within the last three ring cycles. A core reset raises a zero
flag that crosses beside the counts and makes both read zero. The counts
clear at the second ``clk`` edge after the release and the flag falls at
the fourth, so a read never mixes old and cleared bits. A count that steps
at the ``clk`` edge at which a core reset begins holds its new value behind
the flag, and a read in that cycle may return the new value before zero.
The ring node's synchronizer of the counts has no reset, and a ring reset
leaves them.

6 Imaging Arithmetic
====================

6.1 Geometry
------------

All lengths are in micrometres. Element ``e`` (0 to 15) sits at
``x_e = (e - 7.5) PITCH`` on the surface ``z = 0``. Pixel ``(ix, iz)``, with
``ix`` from 0 to NX and ``iz`` from 0 to NZ, sits at ``x = X0 + ix DX`` and
``z = Z0 + iz DZ``, computed exactly. Pixels leave in raster order with
``ix`` fastest: pixel ``n = iz (NX + 1) + ix``.

6.2 Samples per length
----------------------

After each adoption a serial divider computes

``K = min(65535, floor(4096 RATE / SPEED))``, with ``K = 65535`` for
``SPEED = 0``,

where RATE is the sample rate in MHz as an unsigned 8.8 fixed-point number
and SPEED the sound speed in m/s. One micrometre is then ``K / 2^17`` of an
eighth of a sample (``8 fs / c``). The divider takes at most 40 cycles.

6.3 Legs
--------

The leg of element ``e`` for a pixel is computed in half micrometres, in the
following steps, each exact in integers:

#. ``dx = 2 x - (2 e - 15) PITCH`` and ``dz = 2 z``;
#. ``ax = min(|dx|, 131071)`` and ``az = min(|dz|, 131071)``, and an axis
   is clamped when its distance is above 131,071;
#. ``r = floor(sqrt(ax^2 + az^2))``, at most 185,362;
#. ``leg = 2047`` while either axis is clamped, else
   ``leg = min(2047, floor((r K + 2^17) / 2^18))``, in eighths of a sample.

A contact probe transmits and receives on the same elements, so one
generator computes the 16 legs of a pixel, and the pair delay is
``D(t, r) = leg(t) + leg(r)``, 12 bits, so ``D(t, r) = D(r, t)`` always. A
leg of 2,047 alone puts its pair beyond the window, because ``D`` is then at
least 2,047 and ``i`` at least 255. The leg is forced because a clamped axis
gives a radius that is too short, and at a low ``K`` that leg could read an
early sample inside the window. A pair whose axes lie within 65.535 mm of
the pixel therefore reads its geometric sample wherever that lies in the
window, and a pair with an axis beyond 65.535 mm is left out of the pixel
(section 17.2).

The width of each step is given in the following table, beside those of
releases 1.0 to 3.0, which clamp each axis at 16 bits and force no leg
(section 17.1), and of Tundra-TFM-D, which shares the generator (section
16). The scaled value is the product shifted right by 17, and the leg is its
upper bits rounded by its lowest bit.

=====================  ===========================  ===========================  ===========================
Step                   Releases 1.0 to 3.0          Revision 4.0                 Tundra-TFM-D
=====================  ===========================  ===========================  ===========================
Clamped axis           16 bits                      17 bits and a clamp flag     17 bits and a clamp flag
Sum of squares         33 bits                      35 bits                      35 bits
Root                   17 bits, at most 92,680      18 bits, at most 185,362     18 bits, at most 185,362
Root times ``K``       33 bits                      34 bits                      34 bits
Scaled value           16 bits                      17 bits                      17 bits
Leg                    11 bits, saturates at        11 bits, saturates and is    12 bits, saturates and is
                       2,047                        forced at 2,047              forced at 4,095
Pair delay ``D``       12 bits                      12 bits                      13 bits
Issue to leg           12 cycles                    12 cycles                    12 cycles
=====================  ===========================  ===========================  ===========================

OFFSET 80 leaves room for one stage more (section 16.5). The speed study
of revision 4.0's layout r75 at 7.407 ns leaves the widened generator's
worst family, the scaled value, +0.720 ns of setup slack at the slow corner,
so the generator keeps the 12 stages of release 2.2.

6.4 Interpolation
-----------------

From ``D``, the sample index is ``i = D div 8`` and the fraction
``f = D mod 8``. The window holds samples 8 to 254. A pair with ``i`` below
8 or above 254 is outside the window, contributes nothing, and reads
neither of its macros. The first eight samples hold the transmit
ring-down and the wear-face echo of the contact probe, which would put a
bright band across the top of every image. Otherwise the pair's value is

``v = 8 s[i] + f (s[i+1] - s[i])``,

exactly, where ``s`` are the stored samples of transmit ``t`` and receive
element ``r``. ``v`` lies in -1,024 to 1,016 and is held in 12 bits.

6.5 Pixel
---------

Over the 256 pairs, ``S`` is the sum of all values, ``P`` the number of
values above zero and ``Q`` the number below zero. Pairs outside the window
count in neither. The coherence is ``C = min(255, |P - Q|)`` and the
magnitude is ``M = floor(|S| C / 1024)``. Since ``|S|`` is at most 262,144,
``M`` is at most 65,280 and needs no clamp. ``p_data`` carries ``M`` in bits
23 to 8 and ``C`` in bits 7 to 0.

7 Schedule and Timing
=====================

7.1 Lanes
---------

Lane ``L`` owns pair ``L`` (LANES = 8). In cycle ``k`` (0 to 31) of a pixel
slot it handles transmit ``t = k mod 16`` and receive element
``r = 2 L + k div 16``. With LANES = 4, a slot is 64 cycles, and lane ``L``
handles pair ``L + 4 (k div 32)`` with ``t = k mod 16`` and
``r = 2 (L + 4 (k div 32)) + (k div 16) mod 2``. The generator computes the
16 legs of the next pixel during each slot, one per cycle, into a
double-buffered leg table, and the slot before pixel 0 fills the table for
pixel 0.

7.2 Pipeline
------------

The stages from the lane address register to the pixel port are given in
the following table. A pair is addressed in cycle 0.

=======  ====================================================================
Cycle    Stage
=======  ====================================================================
0        Lane addresses and enables registered
1        Macros sample the addresses
2        A_DOUT registered at the macro pins
3        Byte select and interpolation
4        Lane result registered
5, 6     Transport registers toward the sum tree
7        Sum of the lanes and sign counts
8        Accumulator, closed in one cycle
9, 10    Magnitude, coherence and product
11       p_valid, p_first and p_data registered
=======  ====================================================================

A pixel leaves 11 cycles after its last pair is addressed, within the bound
of 13.

7.3 Frame timing
----------------

Let ``E`` be the rising edge of ``clk`` at which the last beat of a capture
is accepted, or, if later, the edge at which the divider's result is
registered. Pixel ``n`` of that frame is presented with ``p_valid`` high at
rising edge ``E + OFFSET + 32 n`` (``E + OFFSET + 64 n`` with LANES = 4),
where OFFSET is 80 for LANES = 8 and 144 for LANES = 4. ``p_first`` is high
with pixel 0 only. ``p_data`` is zero in every cycle in which ``p_valid`` is
low. The completed-frame count increments with the last pixel, and
``s_ready`` rises within 16 cycles after the last pixel has left.

8 Test
======

8.1 Scan
--------

Every flip-flop is a scan flip-flop except the TAP controller, its
instruction register and decode, which arm test mode and must hold through
scan, the falling-edge ``tdo`` register and the spare flops. Sixteen chains
run from ``scan_in[i]`` to ``scan_out[i]``, of equal length within one
flip-flop counted in shift cycles, stitched in placement order with a lockup
latch at each change of clock domain. In RTL the scan outputs are driven low,
and the layout gates each with ``test_mode``, so a port stays low in
function.

``scan_en`` is timed in the capture mode, where it is free, against half
the test period from each of the three scan clocks. Its paths reach every
scan enable pin and the macro enable hold-off. No path leads from
``scan_en`` to a port, since a path from port to port could not meet both
test port budgets.

8.2 MBIST
---------

One March C- engine drives all 16 macros in parallel through their BIST
ports, with an all-zero and an all-one data background and every mask bit
set:

``up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)``

over the 512 words, 10 operations per word. Each macro's read data is
registered and compared with the expected word, and a sticky fail bit is kept
per macro. ``A_BIST_EN`` is raised one cycle before the first operation and
lowered one cycle after the last, with ``A_BIST_MEN`` low in both guard
cycles. A run takes 5,130 cycles of ``clk`` or fewer.

The run starts on the rising edge, synchronized into the core, of the TAP's
MBIST_RUN instruction being current. The run holds ``s_ready`` low from the
fifth rising edge of ``clk`` after the falling edge of ``tck`` in
Update-IR. It aborts capture or imaging, and afterwards the write path
discards beats until the next ``s_first``, because the test overwrites the
store. The results stay until the next run or core reset.

8.3 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``0001``. A new instruction becomes current on the falling edge of
``tck`` in Update-IR, and IDCODE on the falling edge in Test-Logic-Reset.
The instructions are given in the following table. Any other code selects
BYPASS. ``tdo`` changes on the falling edge of ``tck`` and is driven low
outside Shift-IR and Shift-DR.

========  ============  =====  ==============================================
Code      Instruction   DR     Data register
========  ============  =====  ==============================================
0001      IDCODE        32     0x40F31001 (default after reset)
0010      SCAN          1      Bypass; arms test mode
0100      MBIST_RUN     1      Bypass; starts a run
0101      MBIST_STATUS  22     Run result, captured in Capture-DR
1111      BYPASS        1      Bypass
========  ============  =====  ==============================================

The IDCODE holds version 4 in bits 31 to 28, part number 0x0F31 in bits 27
to 12 and a zero manufacturer field. MBIST_STATUS shifts out least
significant bit first, with the fields in the following table.

=======  =====================================================================
Bits     Field
=======  =====================================================================
0        done: the last run has finished, and no core reset has followed it
1        pass: done and no macro failed
17:2     fail mask, bit 2 + m for macro m
21:18    lowest failing macro number, 0 when none failed
=======  =====================================================================

The result bits cross into the TCK domain qualified by a synchronized done,
and read as zero while done is low. The fail mask is cleared at a run's
start and kept through a core reset, which clears done alone.

9 Floorplan
===========

9.1 Outline
-----------

The die is a 2:1 rectangle with its long side from west to east.
Utilization is the standard-cell area, fill and decap excluded, plus the
macro area, over the core area, and is held at 53%. Each macro is 784.48 by
191.34 um, so the sixteen take 2.402 mm2. The core follows from the
synthesized cell area ``A_cells`` as

``A_core = (2.402 mm2 + A_cells) / 0.53``, ``W = sqrt(2 A_core)``,
``H = W / 2``.

At the planned 0.64 mm2 of cells this gives a core of about 3,390 by
1,695 um.

The outline is frozen with the RTL at the figures of the following table,
from the synthesized area with the scan flops counted exactly and 15% for
ties and placement buffers (run r17). The frozen die and core are flow
settings. The floorplan stage prints the derivation from the current
netlist beside them and stops when the derived core differs from the frozen
one by more than the core that the placement growth takes, which is
124,300 um2 at 53% (run r19).

==================  ==============================
Figure              Frozen value
==================  ==============================
Die                 3,349.08 by 1,674.54 um (2:1)
Die area            5.608 mm2
Core area           5.494 mm2
Utilization         53.4% of the core, routed
==================  ==============================

9.2 Macros and channels
-----------------------

The macros stand in four columns and four rows, in R0 and MX only. Each pair
is a vertical stack whose pin edges face a shared pair channel: the even
macro above in R0, the odd macro below in MX. Row A holds pairs 0 to 3 and
row B pairs 4 to 7, from west to east. The regions of the layout are given
in die coordinates from the south-west corner in the following table (run
r16 of the flow record).

=====================  ================  =======================================================
Region                 y (um)            Contents
=====================  ================  =======================================================
North band             1573.7 to 1674.5  Clock and ring pin entry, supply taps, ring node and
                                         configuration (from release 2.1)
Row A even macros      1382.4 to 1573.7  Pairs 0 to 3, R0
Channel A              1260.0 to 1382.4  Read, write and BIST registers, comparators, lanes 0-3
Row A odd macros       1068.7 to 1260.0  Pairs 0 to 3, MX
Middle band            601.7 to 1068.7   Input registers (west), generator, divider,
                                         sequencer, MBIST engine, sum tree, accumulator,
                                         output (east)
Row B even macros      410.4 to 601.7    Pairs 4 to 7, R0
Channel B              295.2 to 410.4    As channel A, lanes 4-7
Row B odd macros       103.9 to 295.2    Pairs 4 to 7, MX
South band             0 to 103.9        TAP, scan ports
=====================  ================  =======================================================

The columns start at x = 28.8, 864.0, 1699.2 and 2534.4 um, which leaves
three openings of about 50 um between them and margins of about 20 um at
the core's edges. The openings carry all north-south wiring on Metal2 and
Metal4. The first cut had 40 um openings and 100 um channels. Global routing
overflowed at the openings' mouths until the pair logic was held in its
channel during global placement, the lanes moved into the channels and the
channels grew to about 120 um (runs r11 and r12). Each pair's read data is
reduced to two samples inside its channel, so 16 bits per pair leave it.
From release 2.1 each pair and its lane stand in the part of the channel
under their own column, and the ring node and the configuration stand in
the north band by the ring pins, so that the configuration bits cross row
A spread over the openings. Earlier releases placed the ring node in the
middle band, where the placer split it with the configuration and crowded
the middle opening (flow record, r39). The floorplan check holds the
openings' track demand in CI.

9.3 Pins
--------

The stream pins sit at mid-height on the west edge and the pixel pins at
mid-height on the east edge. ``clk`` and ``rst_n`` enter at the middle of the
north edge. The ring ports sit over the two outer openings, a quarter of the
way in from each end of the north edge, so that their wires reach the middle
band through an opening. The TAP and scan ports sit on the south edge. Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, and
TopMetal2 belongs to the chip.

10 Power Grid
=============

The grid uses Metal1 followpins, Metal5 straps across the core and over
every macro, crossing the macros' Metal4 supply stripes, and TopMetal1
trunks. Each of the five north taps per rail feeds a trunk that runs the
full height, made of two 19 um straps 2 um apart, because TopMetal1 wider
than 30 um needs slits. The static drop limit of 2% at 1.25 times the peak
draw is 1.6% (19.2 mV at 1.20 V) at the peak draw.

The peak is the higher of two workloads. Imaging reads all 16 macros every
cycle (about 127 mW of macro power at 68.9 pJ per read, plus logic). The
all-write element of March C- writes all 16 macros for 512 cycles
(16 x 80.0 pJ x 115 MHz = 147 mW, plus logic). That is about 150 mA per rail
and 30 mA per tap. These energies are the kit's typical figures, so the
currents are estimates. Sign-off's power and drop checks take one workload,
and the project's own script measures the other. Current density at 1.25
times the peak is held to 70% of the technology LEF's limits.

Only the trunks reach the north taps, so the narrow straps draw their
current from the trunks along the top rows. Metal5 straps of both rails
therefore fill every gap between the rails of the top sixteen rows, which
keeps the Via1 cuts of the trunk stacks there within the density limit at
135 MHz. At 135 MHz the all-write element draws about 201 mW.

11 Timing Budgets
=================

The setup uncertainty is 3% of each period (0.261 ns on ``clk``, 0.223 ns
at the 135 MHz grade), the hold uncertainty 50 ps, and cells and nets carry
5% derates early and late.

The macro read path binds. A_CLK to A_DOUT is 6.56 ns at the slow corner,
6.89 ns with the derate, which leaves 8.696 - 6.89 - 0.261 = 1.55 ns for the
read register's setup, wire and clock skew, and 7.407 - 6.89 - 0.223 =
0.29 ns at the 135 MHz grade. The read registers therefore stand at the
macro pins, and the macro clock pins are clocked ahead of the registers by
a lead that the macro's window sets. Address and data need -0.74 to -0.59
ns of setup at the slow corner, ``A_MEN`` and ``A_WEN`` up to 0.97 ns, and
every input 0.85 to 1.05 ns of hold. A lead of 1.0 ns at the slow corner
covers that hold, leaves the inputs 7.407 - 1.0 - 0.97 - 0.223 = 5.2 ns to
arrive, and gives the read path 1.29 ns at the grade. The tree shrinks the
lead to about 0.45 ns at the fast corner, just above the macro's 0.41 ns
hold there, so delay cells still give the inputs the repair margin.
Release 2.0 and earlier used a lead of 0.5 ns.

From release 2.2 the lead is set and measured per pair of macros against
the registers that launch into their inputs (address, data, mask, enables
and BIST pins), at both corners, since those registers are clocked earlier
than the mean of all ``clk`` registers. The targets are 1.2 ns at the slow
corner and 0.56 ns at the fast one, which cover the macro's hold, 50 ps of
uncertainty and 0.1 ns of repair margin. A chain of buffers at the ``clk``
root delays the registers' tree, and the macro branches take repeaters on
long runs. The inputs then keep about 7.407 - 1.2 - 0.97 - 0.223 = 5.0 ns
to arrive at the 135 MHz grade.

Each lead must reach its target less 0.15 ns, which is 1.05 ns at the slow
corner and 0.41 ns at the fast one. The tolerance is one-sided, because a
longer lead costs the inputs setup time and nothing else. The slow lead may
run up to 0.5 ns over its target, to 1.70 ns, which leaves the inputs
7.407 - 1.70 - 0.97 - 0.223 = 4.5 ns at the 135 MHz grade, and the fast
lead has no upper bound.

The port budgets are 3.5 ns on the west inputs, 4.3 ns on the east outputs
and on ``s_ready``, 45% of the period on ring ports and 50% of the test
period on test ports, each counted from the mean clock arrival at the port
registers. ``tdo`` leaves on the falling edge of ``tck``, so its budget
counts from that edge. Every crossing between clocks is bounded by the
faster clock's period and has no hold check.

12 Size
=======

The first synthesis at the slow corner, with every register kept, gives the
cell counts by unit in the following table (run r03 of the flow record).

=================  =========  =======  ======
Unit               Instances  Cells    Flops
=================  =========  =======  ======
Pair channels      8          4,185    2,256
Generator          1          3,876    460
Lanes              8          3,425    656
Sequencer          1          1,514    205
Accumulator        1          1,003    97
Ring node          1          770      321
Sum tree           1          725      278
Leg table          1          433      352
Other units                   1,351    464
Total                         17,282   5,089
=================  =========  =======  ======

LANES is 8. With 4 lanes the block synthesizes to about 14,800 cells, so 8
comes nearer the 31,000 that the requirements estimate. The estimate is not
reached with either, and no logic is added to reach it. The planned size of
the block is therefore 17,300 standard cells before scan, clock trees and
repair, and the floorplan of section 9 is derived from that figure.

After global placement the layout adds 162 spare cells in 19 sets, about
1% of the logic cells, with 48 tie cells for their inputs, so that a change
after release can be made in the metal layers alone. A spare set far from
the registers that a change touches needs long branches, so eleven sets
stand at the placed centre of the register groups that such a change is
most likely to touch: the valid and read enable registers of each lane, the
accumulator's control registers, the ring's read data registers and the
TAP's data register. The other eight stand in two lines of four in the
middle band, clear of the openings between the columns.

13 Revisions
============

The revisions of this specification and of the Tundra-TFM Interface
Specification are given in the following table. Revision 1.1 was built as
a metal-only change of release 1.0's layout. Revisions 2.0 and 4.0 are new
layouts, built from synthesis on within the frozen floorplan of section 9.

========  ============================================================
Revision  Change
========  ============================================================
1.0       First release. IDENT 0x7F31, IDCODE 0x10F31001, window of
          samples 0 to 254.
1.1       Window of samples 8 to 254 (section 6.4). IDENT 0x7F32, whose
          bits 3 to 0 give the revision, and IDCODE 0x20F31001, version 2
          (section 8).
2.0       The lane's window compare excludes samples 0 to 7, so a pair in
          the dead zone reads neither macro (section 6.4). IDENT 0x7F33
          and IDCODE 0x30F31001, version 3 (section 8.3). Spare cells
          placed by the registers that a metal-only change is most likely
          to touch (section 12).
2.1       A speed grade of 135 MHz (section 14). The design, its marks
          and its behaviour at the pins are those of revision 2.0. The
          macro clock lead is 1.0 ns (section 11), and Metal5 straps fill
          the top rows of the grid (section 10).
2.2       Clock gates by phase (section 15). The pins, registers, marks
          and behaviour at the pins are those of revision 2.0 in every
          cycle. The macro clock lead is set per pair against its
          launching registers, 1.2 ns at the slow corner and 0.56 ns at
          the fast one (section 11).
3.0       Deep-capture derivative Tundra-TFM-D with 512 samples per
          A-scan, IDENT 0x7F41 and IDCODE 0x10F32001 (section 16). The
          parts of release 2.2 are unchanged. Erratum of the base part on
          the reach of the axis clamp (section 17.1).
4.0       The base part takes the generator arithmetic of Tundra-TFM-D:
          each axis clamps at 17 bits, the root has 18 bits and the leg
          is forced to 2,047 while an axis clamps (section 6.3). This
          fixes the erratum of section 17.1 and sets the limit of section
          17.2. The generator keeps 12 stages and OFFSET stays 80. IDENT
          0x7F34 and IDCODE 0x40F31001, version 4 (section 8.3). The
          ports, registers, frame timing and all other behaviour at the
          pins are those of release 3.0's base part. Tundra-TFM-D is
          unchanged.
5.0       Square-outline derivative Tundra-TFM-S, revision 4.0 laid out
          for a square slot with the pins on other edges, IDENT 0x7F51
          and IDCODE 0x10F33001 (section 18). The parts of release 4.0
          are unchanged.
========  ============================================================

14 Speed Grade of 135 MHz
=========================

The 135 MHz grade is the base part with ``clk`` at 7.407 ns in func and
mbist, so imaging and the memory test run 16.5% faster. Every sequence keeps
its count of cycles in each clock domain: the first pixel leaves at frame
start plus 80 cycles and one pixel follows every 32 cycles, and the resets,
the ring, the MBIST run and the TAP take the cycles of sections 3, 5 and 8.
The scan clocks stay at 25 MHz, ``ring_clk`` at 40 MHz and ``tck`` at
20 MHz. The port budgets keep their values in ns: 3.5 ns into the west
inputs and 4.3 ns out of the east outputs and ``s_ready``, 45% of
``ring_clk`` on the ring ports and 50% of the test period on the test
ports. The setup uncertainty of ``clk`` is 0.223 ns.

The grades are therefore equal in cycles but not in time. A sequence in
``clk`` is shorter at 135 MHz, and where the ring or the TAP waits for the
core it sees the end in fewer of its own cycles. The commit handshake
follows from sections 5.1 and 5.2 and the two-stage synchronizers of the
request and the acknowledge. The core adopts at the third ``clk`` edge
after the request rises and drops the acknowledge at the third after it
falls. The ring node sees each acknowledge edge at its second ``ring_clk``
edge, and drops the request one edge after seeing the acknowledge. Three
``clk`` cycles fit within one ``ring_clk`` cycle at 135 MHz (22.2 ns) but
not at 115 MHz (26.1 ns), which makes the handshake shorter at 135 MHz.

The times at each grade, worked out from these cycle counts at the nominal
periods, are given in the following table. The MBIST rows count the rising
``tck`` edges after the falling edge in Update-IR at which MBIST_RUN becomes
current, so edge ``n`` comes ``n - 0.5`` cycles after it. They hold for a
run of at most 5,130 ``clk`` cycles (section 8.2), after which the done flag
crosses into ``tck`` through two stages. The commit rows count from the
``ring_clk`` edge that takes the COMMIT flit, with the core neither imaging
nor testing.

=====================================  ==========================  ==========================
Event                                  115 MHz (8.696 ns)          135 MHz (7.407 ns)
=====================================  ==========================  ==========================
``rst_n``, 12 ``clk`` cycles           104.4 ns                    88.9 ns
March C-, 5,122 ``clk`` cycles         44.54 us                    37.94 us
MBIST done in the core, at most        44.61 us, before ``tck``    38.00 us, before ``tck``
                                       edge 893                    edge 761
MBIST_STATUS captures done from        ``tck`` edge 895            ``tck`` edge 763
Commit adopted by the core             17.4 to 26.1 ns             14.8 to 22.2 ns
New generation in STATUS from          ``ring_clk`` edge 3 or 4    ``ring_clk`` edge 3
Pending (STATUS bit 14) high to        ``ring_clk`` edge 5 or 6    ``ring_clk`` edge 5
                                       (125 or 150 ns)             (125 ns)
=====================================  ==========================  ==========================

A count of whole ``tck`` cycles from the Update-IR falling edge gives edge
762 at 135 MHz, half a cycle short, and a capture at edge 762 does not show
done.

The testbench measures the MBIST and commit times at the pins (Tundra-TFM
Testbench, section 3.2). The MBIST times hold for three runs, in capture,
in imaging and from idle, and the commit times for 24 commits at eight
``clk`` phases. The figures of sign-off's bench runs of release 5.1's RTL
at levels ``tfm`` and ``tfm135`` (``--only design,bench`` into
``build/hb2_tfm`` and ``build/hb2_tfm135``) are given in the following
table. They equal the derived figures. The adoption inside the core does
not show at the pins and is not measured.

=====================================  ==========================  ==========================
Measured                               115 MHz (8.696 ns)          135 MHz (7.407 ns)
=====================================  ==========================  ==========================
MBIST_STATUS first shows done          ``tck`` edge 895, 44.725    ``tck`` edge 763, 38.125
                                       us after Update-IR          us after Update-IR
Latest capture without done            ``tck`` edge 894            ``tck`` edge 762
New generation in STATUS from          ``ring_clk`` edge 3 or 4    ``ring_clk`` edge 3
                                       (0.075 or 0.100 us)         (0.075 us)
Pending (STATUS bit 14) high to        ``ring_clk`` edge 5 or 6    ``ring_clk`` edge 5
                                       (0.125 or 0.150 us)         (0.125 us)
=====================================  ==========================  ==========================

A second COMMIT is always accepted from ``ring_clk`` edge 6 at 135 MHz
and from edge 7 at 115 MHz. A host that times the memory test in ``tck``
cycles needs 763 of them at 135 MHz, and a wait of 895 serves both grades.

One layout serves both grades, and it is signed off as level ``tfm`` at
8.696 ns and as level ``tfm135`` at 7.407 ns. In revision 4.0 that is
layout r75, built at 7.407 ns. Its marks are IDENT 0x7F34 and IDCODE
0x40F31001 at both grades (releases 2.1 to 3.0 carried revision 2.0's), so
the grade is told apart by its part number and data sheet. The grade met
its clock with revision 2.0's RTL and no added stage, and revision 4.0's
widened generator keeps the 12 stages (section 6.3).

15 Clock gating (release 2.2)
=============================

Every ``clk`` register that holds through a phase is clocked through a
latch-based gate (``tfm_clock_gate``), whose enable is listed with its
registers in the following table. Every gate is also opened by ``scan_en``
in scan shift. The generator's counts are those of revision 4.0, which
are also those of Tundra-TFM-D.

=================================  ========================  ==============  ====================
Gate                               Registers (count)         Enable          Load cycles covered
=================================  ========================  ==============  ====================
u_tof.u_pipe_gate                  valid_pipe,               datapath_open   clear before imaging
                                   element_pipe,                             ends
                                   clamped_pipe (71)
u_tof.u_depth_gate                 depth_clamped,            datapath_open   data, loaded from
                                   depth_square (50)                         START on
u_tof.u_lateral_gate               lateral (26)              datapath_open   data, loaded from
                                                                             START on
u_tof.u_clamp_gate                 lateral_clamped (17)      datapath_open   data, loaded from
                                                                             START on
u_tof.u_radicand_gate              radicand (35)             datapath_open   data, loaded from
                                                                             START on
u_tof.g_step[j].*.u_gate           root_in, remainder_in,    datapath_open   data, loaded from
                                   rest_in (37 each, odd j                   START on
                                   from 13 to 1)
u_tof.u_root_gate                  root (18)                 datapath_open   data, loaded from
                                                                             START on
u_tof.u_scaled_gate                scaled (17)               datapath_open   data, loaded from
                                                                             START on
u_sequencer.u_slot_gate            slot_cycle, output        datapath_open   still from the
                                   flags, issue and pair                     second edge after
                                   strobes (18)                              running falls
u_sequencer.u_offset_gate          element_offset (21)       issue_window    own load enable
u_sequencer.u_delay_gate           pair_delay (96)           datapath_open   follows slot_cycle
                                                                             and the front bank
u_legs.g_back[e].u_gate            entry (11 each, 16        write_valid     own load enable
                                   entries)                  for element e
u_legs.u_front_gate                front (176)               swap            own load enable
g_lane[l].u_lane.u_gate            every lane register (65   datapath_open   clear five edges
                                   each)                                     after the last pair
g_pair[p].u_pair.u_read_even_gate  read_even (64 each)       datapath_open   A_DOUT changes only
                                                                             after a read
g_pair[p].u_pair.u_read_odd_gate   read_odd (64 each)        datapath_open   A_DOUT changes only
                                                                             after a read
g_pair[p].u_pair.u_sample_gate     sample_low, sample_high   datapath_open   follows the read
                                   (16 each)                                 registers and lane
                                                                             selects
g_pair[p].u_pair.u_bist_gate       bist_*_q, mismatch (16    mbist_active    engine outputs
                                   each)                     or reset        change only while
                                                                             active
g_pair[p].u_pair.u_write_gate      write_addr_q,             write_select    own load enable
                                   write_even_q,
                                   write_odd_q (137 each)
u_tree.u_marker_gate               markers (32)              datapath_open   clear before imaging
                                                                             ends
u_tree.u_near_gate                 value_5, positive_5,      datapath_open   zero after the last
                                   negative_5 (112)                          pair
u_tree.u_far_gate                  value_6, positive_6,      datapath_open   zero after the last
                                   negative_6 (112)                          pair
u_tree.u_sum_gate                  sum, positive_count,      datapath_open   zero after the last
                                   negative_count (22)                       pair
u_accumulator.u_total_gate         cycle 8 registers (40)    datapath_open   adds zero sums after
                                                                             the last pixel
u_accumulator.u_size_gate          cycle 9 registers (30)    datapath_open   follows cycle 8
u_accumulator.u_magnitude_gate     cycle 10 registers (27)   datapath_open   follows cycle 9
u_divider.u_gate                   remainder, quotient,      start or busy   own load enable
                                   count, overflow, busy     or reset
                                   (38)
u_mbist.u_gate                     engine state, compare     start or        own load enable
                                   pipes, done, fail_mask    active or
                                   (39)                      reset
u_write.u_beat_gate                beat_index, beat_data     keep            loads a kept beat,
                                   (140)                                     read behind
                                                                             beat_valid
u_config.u_adopted_gate            adopted_config (128)      adopt_now or    own load enable
                                                             reset
u_config.u_generation_gate         generation_gray (4)       adopt_now or    own load enable
                                                             counts' clear
u_config.u_frames_gate             frames_gray (8)           frame_done or   own load enable
                                                             counts' clear
=================================  ========================  ==============  ====================

``datapath_open`` is ``busy`` or the core reset, where ``busy`` is imaging
or the memory test. After the last pair of a frame the valid registers
behind it clear and the other registers hold before the last pixel leaves
and imaging ends, except those listed below. An MBIST start keeps ``busy``
high for the whole test, so an abandoned frame drains while the gates are
open. A gate whose enable names the reset is
open while the reset is asserted, so that a simulator which starts with the
reset already low still clears its registers at a clock edge. An enable
marked as its own load enable replaces the register's hold multiplexer, so
a gate opened in a wrong cycle changes the register.

The gates change the behaviour at the pins in no cycle. Outside
imaging and the memory test a few registers keep values that release 2.1
would have replaced, and each is read only after it loads again:

- The generator's data registers no longer follow ``pixel_x``, ``pixel_z``
  and ``k``. They load from the first edge of START, three edges before the
  first issue, and ``valid_pipe`` keeps them from the leg table until then.
- ``slot_position`` of each lane stops counting. ``pixel_start`` clears it
  with the first pair of every pixel.
- ``beat_index`` and ``beat_data`` load only with a kept beat.
- ``bist_addr_q`` keeps the last address of the drain, because the
  engine's address steps once more at the edge that ends the run. The BIST
  port is off from that edge.
- The read registers stay clear after a core reset, where release 2.1
  reloads the macro's held output.

The following ``clk`` registers stay on the free-running clock, 143 in all,
and are the only ones clocked in the idle state.

- The port registers ``s_ready``, ``p_valid``, ``p_first`` and ``p_data``
  (27). Their reset clear needs clock edges after the other gates have
  closed.
- The handshake state of the write path: the discard flag, the beat counter
  and ``beat_valid`` (14). It must react to a frame's end, a core reset and
  an MBIST start in cycles that accept no beat. ``frame_done`` of the pixel
  port (1) clears the cycle after its pulse.
- The frame state and lead counter of the sequencer and its grid walk
  (70). The walk loads the adopted origin on every edge on which
  ``running`` is low, and after a reset or an adoption that load changes it.
- The core's reset synchronizer (11), the request synchronizer,
  acknowledge, resend request and ``adopt`` of the configuration (5), the
  counts' clear counter and zero flag (3), the
  MBIST start synchronizer and ``run_before`` (3), the divider's ``done``
  pulse (1) and each pair's ``write_enable_q`` (8).


16 Deep-Capture Derivative (Tundra-TFM-D)
=========================================

Tundra-TFM-D stores 512 samples per A-scan instead of 256, so the depth
range doubles at a given sample rate. It is the base part's RTL with the
depth parameter ``DEPTH`` of ``tfm_top`` at 512 and its own marks. The top
module is ``tfm_deep_top``, which holds one instance of ``tfm_top`` with
``DEPTH = 512``, ``IDENT = 16'h7F41`` and ``IDCODE = 32'h10F32001`` and
nothing else, and the sign-off level is ``tfm_deep`` at 115 MHz. The
derivative is release 3.0's part, and its netlist is release 3.0's byte for
byte. Revision 4.0 of the base part takes over its generator arithmetic
(section 6.3). There is no 135 MHz grade, because the 1024x64 macro's
one-cycle data access is longer than 7.407 ns (Tundra-TFM Integration
Notes, section 17.2). The ports, clocks, modes, resets, register map, ring
and TAP protocols, lane arithmetic, pixel format and throughput are those
of the base part, and every section of this document applies to the
derivative except where this section gives another value.

16.1 Part and marks
-------------------

The store is sixteen RM_IHPSG13_1P_1024x64_c2_bm_bist macros (784.48 by
336.46 um) in the base part's eight pairs, with the same pins and a 10-bit
``A_ADDR`` and ``A_BIST_ADDR``. The values that differ from revision 4.0 of
the base part are given in the following table. The axis clamp and the
forced leg are the same in both.

=======================  ==========================  ==============================
Item                     Revision 4.0                Tundra-TFM-D
=======================  ==========================  ==============================
Samples per A-scan       256                         512
Beats per capture        4,096                       8,192
Word address in a pair   9 bits                      10 bits
Macro                    512x64                      1024x64
Leg                      11 bits, at most 2,047      12 bits, at most 4,095
Pair delay ``D``         12 bits                     13 bits
Window                   samples 8 to 254            samples 8 to 510
March C- words           512                         1,024
IDENT (ring, 0x000)      0x7F34                      0x7F41
IDCODE (TAP)             0x40F31001                  0x10F32001
=======================  ==========================  ==============================

IDENT holds revision 1 in bits 3 to 0. The IDCODE holds version 1 in bits
31 to 28, part number 0x0F32 in bits 27 to 12 and a zero manufacturer
field. No other register, and no field of STATUS or MBIST_STATUS, reads
differently.

16.2 Beat order and memory map
------------------------------

A capture is 8,192 beats of 128 bits. Beat ``b = 512 t + 32 r + c`` carries
chunk ``c`` (0 to 31, samples ``16 c`` to ``16 c + 15``) of receive element
``r`` for transmit ``t``, with the bytes placed as in section 4.1. The
capture ends with the acceptance of beat 8,191 (``t`` 15, ``r`` 15, ``c``
31).

A beat of element ``r`` goes to pair ``r div 2`` at word address
``a = 64 t + 32 (r mod 2) + c``, and the bytes of each macro's word are
those of section 4.2. Beat 8,191 is written to word 1,023 of pair 7.
Address bit 9 is bit 3 of the transmit, so transmits ``t`` and ``t + 8`` of
one receive element differ only in that bit.

16.3 Legs
---------

The legs follow the steps of section 6.3 with a limit of 4,095 in place of
2,047: ``leg = 4095`` while either axis is clamped, else
``leg = min(4095, floor((r K + 2^17) / 2^18))``. Section 6.3 gives the width
of each step. The pair delay is ``D(t, r) = leg(t) + leg(r)`` in 13 bits, at
most 8,190. A leg of 4,095 alone puts its pair beyond the window, because
``D`` is then at least 4,095 and ``i`` at least 511. Without the forced leg,
a clamped axis could land a pair inside the window at an early sample below
``K`` = 8,176 (46.0 MHz at 5,900 m/s).

The cases of the following table fix the arithmetic at the axis clamp. Each
is at 5,900 m/s with PITCH 600. The last column gives ``D`` with a 16-bit
clamp and no forced leg, which is what the derivative would read with
release 2.2's generator.

===========  ======  ===================  =========  ===========  ==============
RATE         ``K``   Pixel (um)           Elements   ``D``        16-bit clamp
===========  ======  ===================  =========  ===========  ==============
10240 (40)   7,108   x 0, z 35,000        7 and 8    3,796 (474)  3,554 (444)
12800 (50)   8,886   x 30,000, z 2,000    0 and 15   4,077 (509)  3,960 (495)
6400 (25)    4,443   x 30,000, z 2,000    0 and 15   2,038 (254)  1,980 (247)
===========  ======  ===================  =========  ===========  ==============

A natural leg of 4,095 needs ``K`` of at least 5,791 with both axes at
131,071, and at least 11,582 (about 65 MHz at 5,900 m/s) where both axes
stay within 65,535.

16.4 Window
-----------

The window holds samples 8 to 510. A pair with ``i`` below 8 or above 510
contributes nothing and reads neither of its macros. A pair at ``i = 510``
reads samples 510 and 511, both in chunk 31. The interpolation and the
pixel are those of sections 6.4 and 6.5.

16.5 Frame timing
-----------------

The frame timing is that of section 7.3, with ``E`` the edge at which beat
8,191 is accepted, or the divider's edge if later. OFFSET is 80 with
LANES = 8, as in the base part. The generator has 12 stages at both depths,
and a 13th would still fill the leg table before the slot swap. Counted
from the start ``R`` of a slot, the legs issued from ``R + 4`` to ``R + 19``
would then reach the table by ``R + 33``, and the table swaps at ``R + 35``.
A pixel still leaves 11 cycles after its last pair is addressed, and one
pixel every 32 cycles. A capture takes at least 8,192 cycles.

16.6 MBIST
----------

March C- runs over the 1,024 words of every macro as in section 8.2. The
10,240 operations and the two guard cycles take 10,242 cycles, and a run
takes 10,250 cycles of ``clk`` or fewer. At 115 MHz the march takes
89.06 us and a run ends within 89.13 us. The ``tck`` edges are counted as
in section 14, from the Update-IR falling edge, so edge ``n`` comes
``n - 0.5`` cycles after it. The run therefore ends before edge 1,784
(89.175 us), and MBIST_STATUS captures done from ``tck`` edge 1,786
(89.275 us) at the latest. A run that ends before edge 1,783 shows done
from edge 1,785. Over its three runs, the testbench's mbist run of level
``tfm_deep`` (sign-off's bench run into ``build/hb2_tfm_deep``,
Tundra-TFM Testbench, section 3.2) captured done at edge 1,785 and no done
at edge 1,784, so a host that waits 1,786 edges always reads done.
MBIST_STATUS names failing macros, not addresses. The status expected for
the address faults of the larger macro is given in the following table
(bit fields as in section 8.3).

===========================================  =========  ========  ======  ==========
Fault                                        Status     Mask      Lowest  Pass
===========================================  =========  ========  ======  ==========
None                                         0x000003   0x0000    0       1
Word above 511 of one macro corrupted        0x240801   0x0200    9       0
(word 700 of macro 9)
Engine's address bit 9 (``A_BIST_ADDR[9]``   0x03FFFD   0xFFFF    0       0
of every macro) stuck at 0
One macro's functional address bit 9         0x000003   0x0000    0       1
(``A_ADDR[9]``) stuck at 0
===========================================  =========  ========  ======  ==========

With the engine's bit 9 stuck, words 512 to 1,023 alias onto words 0 to 511,
so ``up(r0, w1)`` reads a 1 where it expects 0 in every macro. A stuck
functional bit is not seen by MBIST, because the test uses the BIST port.
In function, transmits 8 to 15 then overwrite transmits 0 to 7 in that
macro, and imaging a capture whose transmits ``t`` and ``t + 8`` carry
different data gives pixels other than the model's. Case ``addr_bit9`` of
the deep cases is such a capture, and it changes the image for a stuck bit
in any one of the 16 macros.

16.7 Reference cases
--------------------

The reference model writes the derivative's cases into ``tests/cases/deep``
with their own ``cases.txt`` (``model/make_cases.py --depth 512``), in the
file formats of release 2.2's cases. They keep release 2.2's case names,
with the grids moved into the deeper range, and add the cases of the
following table.

===========  ==========================================================
Case         Content
===========  ==========================================================
edge_legs    66 MHz (``K`` 11,729), legs 4,094, 4,095 and beyond, ``i``
             510 and 511
far_edge     One row at 30.04 mm, pairs at ``D`` 4,087 and 4,088 in
             every lane
deep_25      25 MHz, axes beyond 32.767 mm, reflectors at pixels 0 and 11
deep_40      40 MHz, pixel 7 at x 0, z 35,000 um with its reflector
deep_50      50 MHz, pixel 4 at x 30,000, z 2,000 um with its reflector
addr_bit9    Transmits 0 to 7 and 8 to 15 see different reflectors
extreme      Forced legs from axes beyond 131,071 half micrometres
===========  ==========================================================

17 Errata and Limits
====================

17.1 Reach of the axis clamp (releases 1.0 to 3.0)
--------------------------------------------------

Releases 1.0 to 3.0 of the base part clamp each axis at 65,535 half
micrometres (32.767 mm) and force no leg. Section 6.3 of these releases
stated that a clamped axis saturates the leg at every rate and speed that a
contact probe uses. That is false below ``K`` = 8,187, which is 46.07 MHz
(RATE 11,793) at 5,900 m/s. Below it a clamped axis gives a leg under
2,047, and a pair that uses it can land inside the window at a sample that
is too early. The erratum is carried by every base part that reads IDENT
0x7F31 to 0x7F33 and IDCODE 0x10F31001 to 0x30F31001, in either grade.
Revision 4.0 fixes it with the clamp and forced leg of section 6.3, which
Tundra-TFM-D has carried from its first release.

The failing case is given in the following table. It is at 25 MHz (RATE
6400, ``K`` 4,443), 5,900 m/s and PITCH 600, for the pair of elements 0 and
15 of the pixel at x = 30,000 um, z = 2,000 um. Element 0 lies 34.5 mm off
in x, so its axis is clamped in releases 1.0 to 3.0 and not in revision
4.0.

==========================  =======  ======  ========
Arithmetic                  ``D``    ``i``   ``f``
==========================  =======  ======  ========
Releases 1.0 to 3.0         1,980    247     4
Revision 4.0 and geometry   2,038    254     6
==========================  =======  ======  ========

Above the limit of section 17.2 and below 46.07 MHz at 5,900 m/s, every
pair that releases 1.0 to 3.0 read early reads its geometric sample in
revision 4.0, or none if its ``D`` passes 2,039. At ``K`` = 8,187 and above
both arithmetics give the same legs. Case ``erratum_25`` in ``tests/cases``
(listed in ``errata.txt``) holds a reflector at the pixel of the table and
revision 4.0's pixels. A system with a part of releases 1.0 to 3.0 that
needs the geometric image keeps every pixel within 32.767 mm of every
element along each axis, or runs at 46.07 MHz or above at 5,900 m/s.

17.2 Reach of the widened clamp (revision 4.0)
----------------------------------------------

Revision 4.0 forces the leg while an axis is beyond 131,071 half
micrometres (65.535 mm), so a pair with such an axis is left out of the
pixel, as a pair beyond the capture is. This is a limit of the design, not
an erratum. The pair's other leg is then long too, because two elements
lie at most 30 PITCH half micrometres apart, and its geometric ``D`` is at
least about ``K (2^18 - 30 PITCH) / 2^18``. A pair can therefore be lost
only while

``K <= 2040 x 2^18 / (2^18 - 30 PITCH)``, approximately.

An axis beyond 65.535 mm in depth clamps both legs of every pair, and the
bound is then about ``K`` = 2,040 at any pitch. The bounds at 5,900 m/s are
given in the following table. Above them a forced leg leaves out no pair
that the window would hold.

========================  ===================
Clamped axis              Highest rate
========================  ===================
Across, PITCH 300 um      11.9 MHz
Across, PITCH 600 um      12.3 MHz
Across, PITCH 1,200 um    13.3 MHz
Depth, any PITCH          11.5 MHz
========================  ===================

A case below the bound is given in the following table. It is at 12.5 MHz
(RATE 3,200, ``K`` 2,221), 5,900 m/s and PITCH 1,200, for the pair of
elements 0 and 15 of the pixel at x = 56,536 um, z = 2,000 um. Element 0
lies 131,072 half micrometres off in x, one beyond the clamp, so its leg is
forced. The pixel loses 14 pairs whose geometric ``D`` lies inside the
window, which are element 0 with elements 9 to 15 in either order.

==========================  =======  ==============
Arithmetic                  ``D``    ``i``
==========================  =======  ==============
Geometry                    1,917    239
Releases 1.0 to 3.0         1,112    139
Revision 4.0                2,853    356, left out
==========================  =======  ==============

Case ``low_rate_1200`` in ``tests/cases`` (listed in ``errata.txt``) holds a
reflector at that pixel, with its echoes at the geometric delays, and
revision 4.0's pixels. A system that needs every pair keeps each axis
within 65.535 mm of every element, or runs above the bound of its pitch.

18 Square-Outline Derivative (Tundra-TFM-S)
===========================================

Tundra-TFM-S is revision 4.0 of the base part laid out for the square slot
of a second instrument ASIC, which has its acquisition block to the south
of the slot and its scan converter to the north. The top module is
``tfm_square_top``, which holds one instance of ``tfm_top``, ``u_tfm``,
with ``DEPTH = 256``, ``IDENT = 16'h7F51`` and ``IDCODE = 32'h10F33001``
and nothing else. The sign-off level is ``tfm_square`` at 115 MHz only,
and the part is added in release 5.0. Its RTL is revision 4.0's, so every
section of this document applies to it except the marks of section 8.3,
the outline, floorplan and pins of section 9 and the grid of section 10,
for which this section gives the part's own values. The part has no
135 MHz grade (section 14).

18.1 Part and marks
-------------------

The values that differ from revision 4.0 of the base part are given in the
following table.

=======================  ==============================  ==============================
Item                     Revision 4.0                    Tundra-TFM-S
=======================  ==============================  ==============================
Top module               ``tfm_top``                     ``tfm_square_top``
Sign-off levels          ``tfm`` (115 MHz) and           ``tfm_square`` (115 MHz)
                         ``tfm135`` (135 MHz)
Die                      3,349.08 by 1,674.54 um, 2:1    2,366.88 by 2,366.28 um,
                                                         square
Macros                   Four columns, pairs 0 to 3      Two columns of four pair
                         north and 4 to 7 south          stacks, pairs 0 to 3 west and
                                                         4 to 7 east
Sample stream pins       West edge                       South edge
Pixel stream pins        East edge                       North edge
Ring pins                North edge                      West edge
TAP and scan pins        South edge                      East edge
IDENT (ring, 0x000)      0x7F34                          0x7F51
IDCODE (TAP)             0x40F31001                      0x10F33001
=======================  ==============================  ==============================

IDENT holds revision 1 in bits 3 to 0. The IDCODE holds version 1 in bits
31 to 28, part number 0x0F33 in bits 27 to 12 and a zero manufacturer
field. No other register, and no field of STATUS or MBIST_STATUS, reads
differently from revision 4.0.

18.2 What is the same
---------------------

The part behaves at its pins as revision 4.0 at 115 MHz in every cycle,
except in its marks. The following are those of revision 4.0.

- The port names, widths and directions and the register map (Tundra-TFM
  Interface Specification).
- The clocks and modes of section 2: ``clk`` at 8.696 ns, ``ring_clk`` at
  25 ns and ``tck`` at 50 ns in func and mbist, and every clock at 40 ns in
  shift and capture.
- The resets of section 3, the capture of 4,096 beats of section 4, the
  configuration of section 5, and the arithmetic, window and pixel of
  section 6 at depth 256.
- The frame timing of section 7.3. The first pixel leaves at ``E`` + 80 and
  one pixel follows every 32 cycles, 11 cycles after its last pair is
  addressed.
- The scan chains, March C- and TAP of section 8, and the times of the
  115 MHz column of section 14, in which MBIST_STATUS captures done from
  ``tck`` edge 895.
- The port budgets, uncertainties and macro clock lead of section 11 at
  8.696 ns, and the 162 spare cells in 19 sets of section 12, of which the
  eight sets without a register group stand as section 18.4 gives.

18.3 Pins
---------

The sample pins face the acquisition block to the south and the pixel
pins the scan converter to the north. The groups, their layers and the
spans within which their pins must stand are given in the following table, in die coordinates from the south-west corner (x along
the north and south edges, y along the west and east edges). The middle of
the north and south edges is x = 1,183.44 um.

=====  ==========================================  ======  ====  ==========================
Edge   Ports                                       Layer   Pins  Span (um)
=====  ==========================================  ======  ====  ==========================
South  ``s_valid``, ``s_ready``, ``s_first``,      Metal2  131   x 1,093.44 to 1,273.44
       ``s_data``
North  ``clk``, ``rst_n``                          Metal2  2     x 1,179.44 to 1,187.44
North  ``p_valid``, ``p_first``, ``p_data``        Metal2  26    x 1,143.44 to 1,223.44
West   ``ring_clk``, ``ring_rst_n``,               Metal3  35    y 2,291.28 to 2,346.28
       ``ring_in_valid``, ``ring_in_data``
West   ``ring_out_valid``, ``ring_out_data``       Metal3  33    y 2,236.28 to 2,286.28
East   ``tck``, ``tms``, ``tdi``, ``trst_n``,      Metal3  39    y 30.00 to 100.00
       ``tdo``, ``scan_in``, ``scan_out``,
       ``scan_en``, ``test_mode``
=====  ==========================================  ======  ====  ==========================

The stream enters under the core column, whose write bus reaches every
pair channel. The pixel port leaves at the middle of the north edge beside
``clk``, by the ``clk`` root and the pixel port registers. Both ring groups
lie in the north band, by the ring node, and the test group lies in the
south band, so that no wire of either crosses a macro column. The pins are
0.20 um wide and 0.72 um deep. Signals use Metal2 to Metal5, the grid uses
Metal5 and TopMetal1, and TopMetal2 belongs to the chip.

18.4 Outline and floorplan
--------------------------

The outline is square. The core follows from the synthesized cell area as
in section 9.1 with ``W = H``:

``A_core = (2.402 mm2 + A_cells) / 0.53``, ``W = H = sqrt(A_core)``.

The floorplan stage derived the core of the following table from the first
synthesis of level ``tfm_square``, with the scan flops counted exactly and
15% for ties and placement buffers.

=========================  ======================================
Figure                     Value
=========================  ======================================
Standard cells             371,246 um2
Scan growth                74,158 um2 (5,109 flops)
Placement growth           66,811 um2 (15% of the cells)
Macros                     2,401,639 um2 (16)
Placed area                2,913,854 um2
Derived core               2,346.72 by 2,347.38 um, 52.90%
=========================  ======================================

The outline is frozen at the base part's core area as a square, 15,620 um2
under the derived core, which the stage allows up to the 126,058 um2 that
the placement growth takes. The frozen figures are given in the following
table. The core is a whole number of sites (0.48 um) and rows (3.78 um),
and the die adds margins of 11.52 um across and 11.34 um up and down.

=========================  ======================================
Figure                     Frozen value
=========================  ======================================
Die                        2,366.88 by 2,366.28 um
Die area                   5.601 mm2
Core                       11.52, 11.34 to 2,355.36, 2,354.94 um
                           (2,343.84 by 2,343.60 um, 4,883 sites
                           by 620 rows)
Core area                  5.493 mm2
Utilization                53.05% of the core at the floorplan
                           stage, 53.08% routed (layout r76)
=========================  ======================================

A core 2,343.84 um wide cannot hold four macro columns of 784.48 um, so the
pairs stand in two columns. Pairs 0 to 3 stack from north to south at the
west core edge and pairs 4 to 7 at the east edge. Each stack holds its even
macro above in R0 and its odd macro below in MX, with both pin edges facing
the pair channel between them. The pin edges lie on the router's 7.2 um
grid, which makes each channel 122.4 um high, the step of the grid nearest
to 120 um. The stacks stand at least two macro halos (15.12 um) apart, because
the macro's Metal2 obstructions end 0.025 um inside its back edge, and two
abutted stacks would place them 0.05 um apart against the Metal2 spacing of
0.21 um. With the next pin edge rounded up to the grid, the gap is
20.52 um. The heights of the
stacks are given in the following table, in die coordinates. The east
column holds its pairs at the same heights as the west one.

=============  ======================  ======================  ======================
Pairs          Odd macro (MX), y (um)  Channel, y (um)         Even macro (R0), y (um)
=============  ======================  ======================  ======================
0 and 4        1,709.46 to 1,900.80    1,900.80 to 2,023.20    2,023.20 to 2,214.54
1 and 5        1,183.86 to 1,375.20    1,375.20 to 1,497.60    1,497.60 to 1,688.94
2 and 6        658.26 to 849.60        849.60 to 972.00        972.00 to 1,163.34
3 and 7        132.66 to 324.00        324.00 to 446.40        446.40 to 637.74
=============  ======================  ======================  ======================

The four stacks of 505.08 um and their three gaps take 2,081.88 um of the
core height. They leave a north band of 140.40 um (y = 2,214.54 to
2,354.94 um), which holds the ring node and the configuration in its west
half by the ring pins, and a south band of 121.32 um (y = 11.34 to
132.66 um), which holds the input registers under the stacks and the test
ports at its east end. The west column runs from x = 28.80 to 813.28 um
and the east column from 1,548.00 to 2,332.48 um, 17.28 and 22.88 um from
the core edges, so the core column between them is 734.72 um wide. The
macros block Metal1 to Metal4, so the core column holds the shared logic
and carries the wiring between the pairs and the bands. Each pair and its
lane stand in their own channel, and the eight spare sets that belong to no
register group stand in the core column at the channels' heights.

The write path keeps revision 4.0's single beat register, at the south end
of the core column by the stream pins. The write registers of all eight
pair channels load from it in the next cycle, so the write bus must reach
the farthest channel, pair 0's at the north-west corner, within one cycle
of ``clk``. No register stages it on the way.

A pair channel opens only onto the core column. Every net that enters a
channel from outside it therefore enters through a buffer of its own at the
channel's mouth, 10 um into the core column, and the repair that follows
buffers the trunk of the net in the core column and its branches inside
the channel. Without these buffers, placement and repair estimate such a
net as running straight over the macro stacks, and their buffers left the
margins beside the columns with more crossing nets than tracks.

18.5 Grid
---------

The grid is that of section 10 with the following differences. The ten
trunks, each two 19 um TopMetal1 straps 2 um apart, alternate VDD and VSS
from the west at a uniform pitch of a tenth of the die width (236.69 um)
over the whole width, the core column included. The base part's trunks
stand clear of the openings between its macro columns, and moved out of the
core column in the same way, two pairs of trunks would each stack a VDD and
a VSS trunk on one x at the column's edges. The trunks also
shift together by the least offset that keeps each one 5 um clear of every
side edge of a macro column, 35.0 um to the east, because a trunk over a
side edge takes TopVia1 cuts of the core grid and of the macro grid side
by side. The five north taps of each rail stand over the trunks of that
rail.

Between the trunks stand 79 narrow TopMetal1 straps of 4 um, alternating
VDD and VSS. Metal5 straps cross the core every 12 rows, 13 more fill the
gaps of the top sixteen rows, and Metal5 straps of 4 um every 60 um cross
the Metal4 stripes of every macro. The static drop must stay within 2%
(24 mV) at 1.25 times the peak draw, as in section 10. With two straps a
trunk the worst drop is 19.35 mV (1.61%) at 1.25 times the all-write peak,
on VSS at pair 3's odd macro (layout r76), so the trunks keep two straps.
