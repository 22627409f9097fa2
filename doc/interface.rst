Severn-GPC interface specification
==================================

Severn-GPC draws up to 16 road symbols into a road-plane raster and projects the raster onto the
1152 x 1152 mirror array of a DMD headlamp as eight bit-planes per field. This document gives
everything that can be seen at the ports and registers of the two levels, ``gpc_top`` and
``gpc_lane``, with the arithmetic that the reference model follows bit for bit. The structure, the floorplan and the clocking are in the design specification.

Conventions
-----------

Numbers are decimal unless written as ``0x...``. ``a mod n`` is the remainder of floor division,
from 0 to n - 1 also for negative a. A *qN* value is a two's-complement or unsigned
integer that counts units of 2^-N. ``>>`` is a logical shift of an unsigned value, ``>>>`` an
arithmetic shift (floor division by a power of two), and ``/`` on integers is floor division. All
clk_px counts are cycles of the main clock. Bit 0 is the least significant bit.

Top-level ports
---------------

Every output comes straight from a flop. Every data input goes straight into a flop, except the
ready inputs noted below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_px
     - in
     - 1
     -
     - Main clock, 119.44 MHz (8.372 ns). Scan shift clock in test mode (25 MHz).
   * - clk_cfg
     - in
     - 1
     -
     - Register clock, 59.72 MHz, synchronous to clk_px at half its rate, rising edges aligned.
   * - clk_imu
     - in
     - 1
     -
     - Pitch input clock, 16 MHz, asynchronous.
   * - clk_msk
     - in
     - 1
     -
     - Mask stream clock, 50 MHz, asynchronous.
   * - rst_n
     - in
     - 1
     - async
     - Chip reset, active low. See `Resets`_.
   * - test_mode
     - in
     - 1
     - static
     - 1 in every test mode: test clocks and reset bypass. 0 in functional mode.
   * - scan_en
     - in
     - 1
     - clk_px
     - Scan shift enable.
   * - scan_in, scan_out
     - in, out
     - 24
     - clk_px
     - Scan chains. Bits 4k to 4k+3 are the four chains of lane k; bits 16 to 23 are the top's own.
   * - s_axi_awaddr, s_axi_awvalid, s_axi_awready
     - in, in, out
     - 12, 1, 1
     - clk_cfg
     - AXI4-Lite write address. Byte address; bits 1:0 are ignored.
   * - s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - clk_cfg
     - AXI4-Lite write data.
   * - s_axi_bresp, s_axi_bvalid, s_axi_bready
     - out, out, in
     - 2, 1, 1
     - clk_cfg
     - AXI4-Lite write response.
   * - s_axi_araddr, s_axi_arvalid, s_axi_arready
     - in, in, out
     - 12, 1, 1
     - clk_cfg
     - AXI4-Lite read address.
   * - s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - clk_cfg
     - AXI4-Lite read data.
   * - imu_pitch, imu_valid, imu_ready
     - in, in, out
     - 16, 1, 1
     - clk_imu
     - Pitch samples, signed, valid/ready.
   * - msk_data, msk_last, msk_valid, msk_ready
     - in, in, in, out
     - 32, 1, 1, 1
     - clk_msk
     - Attenuation mask stream, valid/ready. msk_last marks the last word of a map.
   * - bp_data, bp_tag, bp_valid, bp_ready
     - out, out, out, in
     - 64, 20, 1, 1
     - clk_px
     - Bit-plane words with their tag, valid/ready.
   * - field_start
     - out
     - 1
     - clk_px
     - One-cycle strobe at each field start that begins a rendered field.

A transfer on a valid/ready port takes place in a cycle of its clock in which both are high. Once
valid is high it stays high, with its data unchanged, until the transfer. bp_ready,
s_axi_bready and s_axi_rready drive the hold select of the output register stage in front of
bp_*, s_axi_b* and s_axi_r*, so a ready that falls for one cycle loses or repeats no word.

Timing budgets, counted from the mean clock arrival at the registers, are 7.5 ns on s_axi_*
(clk_cfg), 25 ns on imu_* (clk_imu), 8 ns on msk_* (clk_msk), 4.2 ns on bp_* (clk_px) and 3.3 ns
on field_start, as input and output delay.

Resets
------

rst_n asserts asynchronously in every domain. Its release passes through a two-flop synchronizer
in each of the four top domains (px, cfg, imu and msk) and inside each lane, so each domain leaves
reset on a rising edge of its own clock, two to three of its cycles after rst_n rises. In test mode
the synchronizers are bypassed and rst_n drives every reset pin directly.

rst_n must be held low for at least 125 ns, which is two cycles of the slowest clock (clk_imu) and
clears every register, pipeline and handshake of every domain. All clocks must run during reset.
SRAM contents are not cleared by any reset.

While a domain is in reset, no port that it serves accepts a transfer:

.. list-table::
   :header-rows: 1

   * - Port
     - Held off while in reset
     - Behaviour
   * - s_axi_awready, s_axi_wready, s_axi_arready
     - cfg or px
     - Low. bvalid and rvalid are low.
   * - imu_ready
     - imu or px
     - Low. The px state is seen in clk_imu through a synchronizer, so imu_ready rises two to
       three clk_imu cycles after the later of the two releases.
   * - msk_ready
     - msk or px
     - Low, by the same rule as imu_ready.
   * - bp_valid, field_start
     - px
     - Low.

A reset of one domain alone is not possible from the pins, since rst_n is common, but the domains
leave reset at different times. The rules above make a transfer that meets the first cycle after
its port's release complete normally: that cycle's transfer is the first one accepted. The pitch
and mask crossings clear both of their sides at the assertion of rst_n, so no half-finished
transfer survives a reset, whatever cycle of the transfer it falls in.

Each lane also has a reset of its own, driven by the lane controller (`Lane control`_). It holds
the lane for at least 8 clk_px cycles, however short the request.

Register map
------------

Registers are 32 bits wide, in the clk_cfg domain, and accessed by AXI4-Lite. Bytes whose wstrb bit
is 0 keep their value. An address that is not listed reads as 0 and ignores writes, with an OKAY
response. Read-only fields ignore writes. Unused bits read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x47504331
     - Block identification.
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 COMMIT: write 1 to copy the shadow descriptors to the active set at the next field
       start. Reads back as COMMIT_PENDING. Writing 0 has no effect.
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - bit 0 COMMIT_PENDING (RO); bit 1 OVERRUN (W1C); bit 2 MAP_ERROR (W1C); bit 3 RASTER_VALID
       (RO); bit 4 MAP_WAITING (RO); bits 11:8 LANE_JOINED (RO); bits 15:12 MAP_VALID (RO); bits
       19:16 LANE_READY (RO). An event that sets OVERRUN or MAP_ERROR in the clk_cfg cycle of a
       write that clears it wins: the bit stays set.
   * - 0x00C
     - LANE_CTRL
     - RW
     - 0x0000000F
     - bits 3:0 RUN, one per lane; bits 11:8 RESET, one per lane.
   * - 0x010
     - FIELD_LENGTH
     - RW
     - 497664
     - bits 19:0, clk_px cycles per field. A value below 340000 is stored as 340000.
   * - 0x014
     - HORIZON
     - RW
     - -3200
     - bits 15:0, signed q4 mirror row of the horizon at zero pitch.
   * - 0x018
     - PITCH_GAIN
     - RW
     - 256
     - bits 15:0, signed.
   * - 0x01C
     - K_Y
     - RW
     - 1591
     - bits 15:0, unsigned. Distance constant of the row mapping.
   * - 0x020
     - Y_OFFSET
     - RW
     - 288
     - bits 15:0, signed q4 raster rows.
   * - 0x024
     - K_X
     - RW
     - 135
     - bits 15:0, unsigned. Lateral constant of the row mapping.
   * - 0x028
     - X_CENTER
     - RW
     - 40960
     - bits 17:0, signed q8 raster column straight ahead.
   * - 0x02C
     - PITCH
     - RO
     - 0
     - bits 15:0, the pitch sample latched at the last field start, sign-extended to 32 bits.
   * - 0x030
     - FIELD_COUNT
     - RO
     - 0
     - Number of field starts since reset, modulo 2^32.
   * - 0x100 + 8i
     - DESC_POS[i]
     - RW
     - 0
     - Shadow descriptor i, i = 0 to 15: bits 8:0 ANCHOR_X, bits 22:16 ANCHOR_Y.
   * - 0x104 + 8i
     - DESC_SHAPE[i]
     - RW
     - 0
     - Shadow descriptor i: bits 1:0 TYPE, bits 7:2 HEADING, bits 14:8 LENGTH, bits 21:16 WIDTH.

HORIZON, Y_OFFSET and PITCH_GAIN are sign-extended from bit 15 when read; X_CENTER from bit 17.

Transfers on one register
~~~~~~~~~~~~~~~~~~~~~~~~~

The slave holds one write and one read at a time. A write is accepted when both s_axi_awvalid and
s_axi_wvalid are high, in one cycle with s_axi_awready and s_axi_wready both high; no further write
is accepted before the cycle after its response has been taken. Reads are accepted one at a time in
the same way: no further read is accepted before the cycle after its data has been taken.
A write takes effect at the clk_cfg edge after its transfer, the edge at which s_axi_bvalid rises:
for a LANE_CTRL write whose handshake is at clk_cfg edge A, the lane's request changes at edge A + 1,
and a word of that lane that is in the bp_* output register after edge A + 1 still leaves.
When a write and a read of one register are accepted in the same cycle, the read returns the
value from before the write. A read accepted in a later cycle returns the written value.

A write to DESC_POS or DESC_SHAPE while COMMIT_PENDING is 1 is discarded and answered with SLVERR
(bresp = 2). Every other write is answered with OKAY (bresp = 0). Reads are always OKAY.

Field control
-------------

The field timer counts clk_px cycles from 0 after reset. When it reaches or passes FIELD_LENGTH - 1,
as the register reads in that cycle, it returns to 0 and a field start is attempted. The attempt
succeeds when all of these hold:

* the rasterizer has finished drawing the back raster half,
* every joined lane has finished its band and sent its last word (``out_done``),
* the output merge holds no word, including the bp_* output stage.

A successful field start, in one cycle:

* swaps the raster halves (the drawn back half becomes the front half that the lanes read),
  and sets RASTER_VALID;
* latches the newest complete pitch sample into PITCH and computes the horizon for the field;
* copies the shadow descriptors to the active set if COMMIT_PENDING, and clears COMMIT_PENDING;
* swaps the attenuation maps of the lanes that hold a complete waiting map (`Mask stream`_);
* makes every ready lane a joined lane for this field, and every other lane not joined;
* sends field_start, the field's mapping and the lane's blank flag to every joined lane;
* raises the field_start port for one cycle, and increments FIELD_COUNT;
* starts the rasterizer, which clears the new back half and draws the active descriptors into it.

A failed attempt is an overrun: OVERRUN is set, and nothing else changes. The raster halves, the
pitch, the mapping, the descriptors and the maps are kept, lanes that have not finished their band
continue it and then wait, and field_start is not raised. The next attempt is FIELD_LENGTH cycles
later. After reset the rasterizer also clears the back half, so the first field after a reset is
blank, and it sets RASTER_VALID like every other. A joined lane blanks (outputs zero for every mirror) for a whole field when RASTER_VALID or
its own MAP_VALID is 0 after the updates of that field start, so a map that is swapped in at a field
start is used in that field.

The rasterizer finishes any descriptor set within 92,150 cycles, and a lane its band within
331,776 cycles plus its start-up of at most 400 cycles, so the lower limit of 340,000 on
FIELD_LENGTH gives an overrun only under back-pressure on bp_ready.

Lane control
------------

A lane k is *requested to run* when RUN[k] is 1 and RESET[k] is 0. The lane controller, in clk_px,
follows the request:

* Stop (request falls): in the next cycle the lane's clock gate closes; one cycle later the lane's
  reset asserts. From the cycle the request falls, the top discards the lane's fetch requests and
  queued requests, read data in flight to it, its words in the merge queue and in the skid buffer of
  the output stage, and mask words addressed to it. Only a word that is already in the bp_*
  output register still leaves on bp_*. Its MAP_VALID and map waiting flags clear, and it is no
  longer joined. A stopped lane stays in reset.
* Restart (request rises): the lane stays in reset for at least 8 cycles from when its reset
  asserted, then its clock gate opens, and two cycles later its reset is released. 16 cycles
  after the release the lane is *ready* (LANE_READY[k]). It joins at the next successful field
  start.

The clock gate is an integrated latch-based gate, so the lane's clock pins see only whole clock
pulses. A change of the request during a stop or restart sequence is followed once the sequence
has finished. Only joined lanes count for the field start test, so a stopped, reset or restarted
lane never causes an overrun.

Descriptors and rasterizer
--------------------------

The raster is 320 columns (x) by 128 rows (y) of 4-bit coverage. Row y = 0 is the nearest, column
x = 0 the leftmost. Coordinates are in pixels; pixel (x, y) covers [x, x+1) by [y, y+1).

A descriptor has TYPE (0 none, 1 lane bar, 2 arrow, 3 chevron), anchor (ANCHOR_X, ANCHOR_Y),
HEADING h (0 to 63, angle 2 pi h / 64 from the +x axis towards +y), LENGTH L (0 to 127 pixels) and
WIDTH W (0 to 63 pixels). Each shape is one or two convex primitives with four vertices given in
the symbol's own frame, in quarter pixels (a along the heading, b to its left):

.. list-table::
   :header-rows: 1

   * - TYPE
     - Primitive
     - Vertices (a, b), counter-clockwise
   * - 1 lane bar
     - bar
     - (0, -2W), (4L, -2W), (4L, 2W), (0, 2W)
   * - 2 arrow
     - shaft
     - (0, -W), (2L, -W), (2L, W), (0, W)
   * - 2 arrow
     - head
     - (2L, -2W), (4L, 0), (4L, 0), (2L, 2W)
   * - 3 chevron
     - right arm
     - (0, -2W), (2L, -2W), (4L, 0), (2L, 0)
   * - 3 chevron
     - left arm
     - (0, 2W), (2L, 0), (4L, 0), (2L, 2W)

The heading table is C[h] = round(128 cos(2 pi h / 64)), with S[h] = C[(h - 16) mod 64]. For
h = 0 to 16, C[h] is 128, 127, 126, 122, 118, 113, 106, 99, 91, 81, 71, 60, 49, 37, 25, 13, 0, and
C[h] = -C[32 - h] for h = 17 to 32, C[h] = C[64 - h] for h = 33 to 63. A vertex (a, b) lies at
quarter-pixel raster coordinates::

    X = 4 * ANCHOR_X + ((a * C[h] - b * S[h]) >>> 7)
    Y = 4 * ANCHOR_Y + ((a * S[h] + b * C[h]) >>> 7)

The edge from vertex Pi to the next vertex Pj (P3 to P0 closes the primitive) has the edge function
E(X, Y) = (Xj - Xi) * (Y - Yi) - (Yj - Yi) * (X - Xi). A sample point is inside a primitive when
E >= 0 for all four edges; an edge with Pi = Pj gives E = 0 everywhere. A descriptor with LENGTH 0
or WIDTH 0 draws nothing, since its primitives would otherwise cover the sample points that lie
exactly on the line through them.

Each pixel has four sample points, at quarter-pixel coordinates (4x + 1, 4y + 1), (4x + 3, 4y + 1),
(4x + 1, 4y + 3) and (4x + 3, 4y + 3). A primitive that covers n of them gives the pixel coverage
0, 4, 8, 12 or 15 for n = 0 to 4. The raster value of a pixel is the largest coverage that any
primitive of any active descriptor with TYPE other than 0 gives it, and 0 where none covers it.
The result does not depend on the order in which the rasterizer visits primitives or pixels. The
rasterizer writes each raster word back before it reads the next one, so two primitives that touch
one word in succession lose no coverage.

Raster memory
~~~~~~~~~~~~~

Pixel x of row y is nibble x mod 16 (bits 4n+3 to 4n) of raster word w = x / 16. A row has 20
words. Word w of row y lies in bank w mod 5 at address 4y + w / 5. Each half of the raster has five
banks of 512 x 64 bits; the front half is read by the lanes, the back half is cleared and drawn by
the rasterizer.

Descriptor updates
~~~~~~~~~~~~~~~~~~

The host writes the shadow descriptors, then writes CTRL.COMMIT. At the next successful field
start all 16 shadow descriptors are copied to the active set at once, and the rasterizer draws
them during that field; they are shown from the field start after that. The rasterizer never reads
the shadow set, so a half-written descriptor is never drawn. A commit written during an overrun
waits for the next successful field start. Reset clears the active set. A DESC write that meets the
field start taking a commit is either refused with SLVERR or stored after the copy, depending on
the cycle; the active set never holds it.

Row mapping
-----------

At each successful field start the top computes the field's horizon, in signed q4 mirror rows,
from the latched pitch p::

    H = sat18(HORIZON + ((p * PITCH_GAIN) >>> 12))

where sat18 saturates to the range -131072 to 131071. The lanes receive H, K_Y, Y_OFFSET, K_X and
X_CENTER (`Lane ports`_) and hold them for the field. For mirror row v (0 to 1151) a lane
computes::

    D = 16 * v + 8 - H
    if D <= 0: the row is blank (every mirror of the row is 0)
    R = 2^28 / D                                   (29 bits, exact floor, computed iteratively)
    SY = min((K_Y * R) >> 16, 2^18 - 1) - Y_OFFSET (signed q4 source row)
    SCALE = min((K_X * R) >> 16, 512)              (q8 source columns per mirror, at most 2.0)
    X0 = X_CENTER - 576 * SCALE                    (signed q8 source column of mirror 0)

Mirror u (0 to 1151) of the row has the centre X0 + u * SCALE (q8). The iterative reciprocal is
computed during the previous row, so it costs no mirror cycles.

Samples and coverage
~~~~~~~~~~~~~~~~~~~~

Each mirror takes SAMPLES bilinear samples (a design parameter from 2 to 6, set to the value in
the design specification). Sample j sits on the mirror's centre line at the q8 column::

    XS[j] = X0 + u * SCALE + ((SCALE * M[j]) >>> 8)

.. list-table::
   :header-rows: 1

   * - SAMPLES
     - M[0] .. M[SAMPLES-1]
     - WS
   * - 2
     - -64, 64
     - 2048
   * - 3
     - -85, 0, 85
     - 1365
   * - 4
     - -96, -32, 32, 96
     - 1024
   * - 5
     - -102, -51, 0, 51, 102
     - 819
   * - 6
     - -107, -64, -21, 21, 64, 107
     - 683

M[j] = round(256 (2j + 1 - SAMPLES) / (2 SAMPLES)) spreads the samples evenly over the mirror's
footprint, and WS = round(4096 / SAMPLES). Every sample of row v uses the source rows y0 = SY >>> 4
and y0 + 1, with fy = SY mod 16. For sample j, with x0 = XS[j] >>> 8 and fx = (XS[j] >>> 4) mod 16::

    P(x, y) = raster pixel (x, y) if 0 <= x < 320 and 0 <= y < 128, else 0
    top     = P(x0, y0)     * (16 - fx) + P(x0 + 1, y0)     * fx
    bottom  = P(x0, y0 + 1) * (16 - fx) + P(x0 + 1, y0 + 1) * fx
    V[j]    = top * (16 - fy) + bottom * fy

The mirror's coverage is c = min(15, (sum of V[j] * WS + 2^19) >> 20).

Since every sample of a row reads the same two source rows, a mirror row needs two source rows and
the current and the next row together at most four, which is what the line cache holds. Since
SCALE is at most 2.0, the samples of consecutive mirrors advance by at most two source columns,
so one line cache read per cycle keeps both source rows' windows filled, with half of the reads
left over for the next row's windows.

Attenuation and intensity
~~~~~~~~~~~~~~~~~~~~~~~~~

Lane k renders band rows v = 288k to 288k + 287. The attenuation map of a band holds one 4-bit
value a per tile of 9 x 9 mirrors: tile row t = (v - 288k) / 9 (0 to 31), tile column s = u / 9
(0 to 127). Tile (t, s) is nibble s mod 16 of word 8t + s / 16 in the front half of the lane's map
memory. The mirror's intensity is I = c * a (0 to 225), or 0 when the row is blank or the lane
blanks for the field.

Bit-plane output
~~~~~~~~~~~~~~~~

Each lane transposes blocks of 64 mirrors: block b (0 to 17) of row v holds mirrors u = 64b to
64b + 63. Plane word p (0 to 7) of the block has bit i equal to bit p of I(64b + i). A lane sends
its band's words in the order row, block, plane, each ascending, and each word carries the tag::

    tag[19:17] = p,  tag[16:6] = v (global mirror row),  tag[5:0] = b

The top merges the four lanes' words onto bp_* in round-robin order. The order of words from
different lanes is free; the order of one lane's words is kept. With bp_ready high, each lane
sends the first word of its last block no more than 331,776 - 64 cycles after the first word of its
first block, so a band takes 331,776 cycles at one mirror per clock, whatever SAMPLES is.

Mask stream
-----------

A map is 2048 words of 32 bits for the four bands. Stream word n goes to lane n / 512, to map word
(n mod 512) / 2 of that lane's back half, as bits 31:0 when n is even and bits 63:32 when n is odd.
msk_last is 1 on word 2047 and on no other.

The loader counts words from 0. A lane is *missed* for the map in progress when one of its words
arrives while it is not ready (LANE_READY), or when it stops at any time between the map's first word and its
msk_last. A missed lane's words are discarded, so the stream never waits for a stopped lane. At
msk_last, every lane that was not missed holds a complete waiting map, and MAP_WAITING is set if
any lane does. msk_last on a word other than word 2047, or word 2047 without msk_last, sets
MAP_ERROR; no lane then holds a waiting map from it, and the next word is word 0 of a new map.

After reset the lanes become ready about 30 cycles after the px domain, so a map should be sent
once LANE_READY shows the running lanes. While MAP_WAITING is 1 the loader accepts no word, so msk_ready falls once the 16-word crossing FIFO
is full, and the waiting map cannot be overwritten by the next one. At the next successful field
start each lane that holds a waiting map swaps its map halves and sets MAP_VALID; MAP_WAITING then
clears. A map whose msk_last reaches the loader in the cycles of a successful field start is
swapped in by that field start or by the next one, never by both. A lane that missed the map keeps its old map and MAP_VALID, or blanks if it was stopped
since, without holding back the others. Maps never swap at an overrun. A stopped or reset lane
clears its MAP_VALID, and blanks from the field it rejoins until a complete map becomes its front
half at a field start.

Pitch input
-----------

Each imu_pitch transfer is carried into clk_px by a toggle handshake. imu_ready is low from the
transfer until the sample has reached clk_px and the acknowledge has returned, about five clk_imu
cycles. While no transfer is in flight, imu_ready is high in every other clk_imu cycle, since the
port's valid and ready are registered and a transfer is seen one cycle after it: after reset, with
imu_valid held low, imu_ready reads 1, 0, 1, 0 at successive clk_imu edges. The newest sample that
has reached clk_px is latched at each successful field start. It is 0 after reset.

Lane ports
----------

``gpc_lane`` is hardened once and placed four times. Every port is registered on both sides of the
lane boundary, in the lane and in the top's hub beside the lane's pin corner.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk_px
     - in
     - 1
     - The lane's gated branch of clk_px.
   * - rst_n
     - in
     - 1
     - Lane reset from the lane controller, or the chip rst_n in test mode. Synchronized inside.
       field_start and mask_valid stay 0 for 16 cycles after rst_n rises.
   * - test_mode, scan_en
     - in
     - 1, 1
     - As at the top.
   * - scan_in, scan_out
     - in, out
     - 4, 4
     - The lane's scan chains.
   * - field_start
     - in
     - 1
     - One-cycle pulse: start rendering the band with the map_* values now present.
   * - map_band
     - in
     - 2
     - Band index k, fixed for each placement. Rows 288k to 288k + 287.
   * - map_horizon, map_k_y, map_y_offset, map_k_x, map_x_center
     - in
     - 18, 16, 16, 16, 18
     - The field's row mapping. Held from field_start to the end of the band.
   * - map_front
     - in
     - 1
     - Front half of the attenuation map for the field.
   * - map_blank
     - in
     - 1
     - 1: every mirror of the band is 0 for the field.
   * - mask_valid, mask_address, mask_data
     - in
     - 1, 9, 64
     - Write of one attenuation map word: address bit 8 selects the half. At most one write every
       four cycles. Never addressed to the front half during a field.
   * - fetch_valid, fetch_row, fetch_word
     - out
     - 1, 7, 5
     - Request for raster word fetch_word (0 to 19) of row fetch_row of the front half. At most one
       request every two cycles, and at most four outstanding.
   * - rd_valid, rd_data
     - in
     - 1, 64
     - Read data, one word per request, in request order.
   * - out_valid, out_data, out_tag
     - out
     - 1, 64, 20
     - Bit-plane word and tag.
   * - out_credit
     - in
     - 1
     - One pulse for each word that the top has taken from the lane's merge queue, at the earliest
       two cycles after the word's out_valid, and any time later.
   * - out_done
     - out
     - 1
     - 1 from the cycle after the band's last out_valid until the next field_start.

The hub's data registers towards the lane load only together with their strobe, so the lane sees
a new value only in the cycle in which the strobe is 1: map_* with field_start, mask_address and
mask_data with mask_valid, and rd_data with rd_valid. Between strobes they hold their last value.
The hub's registers of the lane's outputs load the same way: the request's bank and address with
fetch_valid, and the word with its tag with out_valid. A lane that is not joined at a field start
therefore keeps the map_* values of the last field that it joined.

Line fetch latency is exactly six cycles without contention: counting the edge that launches
fetch_valid as edge 0, rd_data is in the lane's data register at edge 6 (hub request register at
edge 1, SRAM address at edge 2, capture beside the macro at edge 3, hub read bus register at edge 4,
lane input register at edge 5). The hub's arbiter grants at most one request per lane and one per
bank in each cycle, with priority rotating among the lanes every cycle; a request that loses waits,
in order, in the hub's four-entry queue for its lane. Lane k starts the fetch of each source row at
word k mod 20 and proceeds through the row's words in ascending order, modulo 20, so lanes in lockstep
meet different banks.

A lane may have at most four words sent and not yet credited. The top's merge queue holds four
words per lane, so it never overflows.

A lane with map_blank set renders its band at the same pace with every intensity 0.
