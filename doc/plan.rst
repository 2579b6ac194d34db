Pontypool-FQU design plan
=========================

Pontypool-FQU is the footprint coverage-mask query unit of the texture unit.
For every shader lane it takes a texture coordinate (u, v in FP32) and the
four FP16 screen derivatives, and returns the texel groups that the
anisotropic footprint touches: a 64-bit mask over an 8x8 window of groups at
the requested granularity and the selected mip level, with the window's
anchor. It does no filtering.

The macro is built in ASAP7 at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, and is
placed once per texture unit, 96 times on the chip. We therefore trade logic
for area wherever the sustained rate allows it.

The design has two levels. ``fqu_tile`` is a hardened partition placed eight
times (``u_tile_0`` to ``u_tile_7``). ``fqu_top`` holds the tiles, six SRAM
macros and its own logic. Ports, records and registers are defined in
:doc:`interface`.

Function
--------

We describe the function as integer arithmetic on fixed-point values, so that
the reference model and the RTL agree bit for bit. All quantities below are
computed for one lane, with its wave's descriptor (width W, height H, mip
count M) and granularity g.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - Texel quantity at level 0 (scaled derivative)
     - signed, 8 fraction bits, 28 bits
     - magnitude at most 2^27 - 1 LSB
   * - Axis length
     - unsigned, 8 fraction bits, 28 bits
     - below 1.5 x 2^27 LSB
   * - Position (centre and probes) at the level
     - signed, 8 fraction bits, 30 bits
     - centre magnitude at most 2^27 - 1 LSB (2^19 texels)
   * - Half step at the level
     - signed, 8 fraction bits, 23 bits
     - magnitude at most 2^22 - 1 LSB (2^14 texels)
   * - Level value
     - signed, 4 fraction bits
     - from -192 to 319 before the clamp
   * - Group coordinate and anchor
     - signed two's complement, 13 bits in records
     - -4096 to 4095

Rounding is to nearest, ties to even, on the magnitude, with the sign applied
afterwards. We write RNE(x) for this rounding of an exact rational x to an
integer. Saturation clamps the magnitude and keeps the sign. Right shifts of
signed values are arithmetic (toward minus infinity).

Input values
~~~~~~~~~~~~

An FP16 derivative d is decoded exactly: a normal number is
(-1)^s x (1024 + f) x 2^(e - 25), a denormal (e = 0) is (-1)^s x f x 2^-24,
and both zeros are 0. An infinity is taken as the largest magnitude of the
format it is converted to, with its sign. A NaN is taken as 0.

An FP32 coordinate is decoded the same way: (-1)^s x (2^23 + f) x 2^(e - 150)
for a normal number and (-1)^s x f x 2^-149 for a denormal. An infinity
saturates and a NaN is taken as 0.

Derivatives and axes
~~~~~~~~~~~~~~~~~~~~

The four derivatives are scaled to texels at level 0, u components by W and
v components by H::

    D = sat27(RNE(d x size x 2^8))

which gives the two screen-space vectors X = (du/dx, dv/dx) and
Y = (du/dy, dv/dy) in LSBs of 2^-8 texel. The length of a vector (a, b) is::

    len = max(|a|, |b|) + floor(min(|a|, |b|) / 2)

This is a cheap bound of the Euclidean length (at most 11.8% over it). The
major axis is X when len(X) >= len(Y), else Y. Lmaj and Lmin are the two
lengths.

Probe count
~~~~~~~~~~~

The probe count p is the smallest k in 1 to 16 with k x Lmin >= Lmaj, or 16
when there is none. A lane with Lmaj = 0 (both vectors zero) has p = 1, and a
lane with Lmin = 0 and Lmaj > 0 has p = 16.

Level
~~~~~

The level uses the truncated log2 of Lmaj with four fraction bits. Since
Lmaj has eight fraction bits, in sixteenths of a level it is::

    L16 = floor(16 x log2(Lmaj)) - 128

If bit e is the highest set bit of Lmaj, Lmaj is shifted left so that bit e
lands on bit 27. No bit is lost, because Lmaj has at most 28 bits. The
fraction k is the number of the constants ceil(2^(27 + j/16)), for j = 1 to
15, that the shifted value reaches (140160055, 146365471, 152845624,
159612678, 166679335, 174058859, 181765103, 189812532, 198216250, 206992034,
216156354, 225726413, 235720175, 246156399, 257054674)::

    L16 = 16 x (e - 8) + k

The level value is ``LOD = L16 - LOG2P[p]``, where LOG2P[p] is 16 log2(p)
rounded to the nearest integer:

.. list-table::
   :header-rows: 1

   * - p
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - LOG2P[p]
     - 0
     - 16
     - 25
     - 32
     - 37
     - 41
     - 45
     - 48
     - 51
     - 53
     - 55
     - 57
     - 59
     - 61
     - 63
     - 64

The level is the integer part of LOD, rounded toward minus infinity
(``LOD >> 4``), clamped to 0 at the bottom and to M - 1 at the top. A lane
with Lmaj = 0 has level 0. The level's size is::

    Wl = max(1, W >> level)
    Hl = max(1, H >> level)

Centre and probes
~~~~~~~~~~~~~~~~~

The centre is converted with the level's own size, so that non-power-of-two
textures stay on the level's texel grid::

    cu = sat27(RNE(u x Wl x 2^8))
    cv = sat27(RNE(v x Hl x 2^8))

The saturation at 2^19 texels never changes a result: a centre beyond it
leaves every probe at least 2^18 texels outside the level.

The probes lie along the major axis (du, dv), whose components are the raw
FP16 derivatives of the major vector. The half step uses a table of
reciprocals R[p] = round(2^16 / p) (65536, 32768, 21845, 16384, 13107, 10923,
9362, 8192, 7282, 6554, 5958, 5461, 5041, 4681, 4369, 4096 for p = 1 to 16)::

    hu = sat22(RNE(du x Wl x R[p] x 2^-9))
    hv = sat22(RNE(dv x Hl x R[p] x 2^-9))

so that h approximates the major axis over 2p in LSBs, with one rounding of
the product. sat22 clamps the magnitude to 2^22 - 1 LSB, and sat27 above
clamps it to 2^27 - 1 LSB. Probe i, for i from 0 to p - 1, lies at::

    x_i = cu + (2i + 1 - p) x hu
    y_i = cv + (2i + 1 - p) x hv

in exact integer arithmetic, which stays within 30 bits. When the half step
saturates, probes lie more than 2^15 texels apart, so at most one of them
reaches the level.

The centre itself is never moved by the anchor's saturation below. This keeps
a far off-texture lane with a long footprint from reporting groups that its
probes do not reach.

Coverage of one probe
~~~~~~~~~~~~~~~~~~~~~

A probe's bilinear footprint is the 2x2 texels whose centres surround it::

    tx0 = (x_i - 128) >> 8,   tx1 = tx0 + 1
    ty0 = (y_i - 128) >> 8,   ty1 = ty0 + 1

A texel is on the level when 0 <= tx < Wl and 0 <= ty < Hl. Texels off the
level are ignored. Each texel on the level belongs to the group
(tx >> log2 g, ty >> log2 g). For a group with window coordinates
wx = gx - au and wy = gy - av, the mask bit 8 wy + wx is set when both lie in
0 to 7. Otherwise the group is dropped and the clipped bit is set. A lane's
mask and clipped bit are the OR over all its probes.

Anchor
~~~~~~

The centre group is taken from the centre texel::

    gcu = (cu >> 8) >> log2 g

It is saturated to the range -4 to Gw + 2, where Gw = ceil(Wl / g) is the
level's width in groups, and the anchor is that group rounded down to a
multiple of four and moved two groups back::

    au = (sat(gcu, -4, Gw + 2) & ~3) - 2

and likewise av with Hl. The centre group then lies in window columns 2 to 5
whenever it is on the level, nearby lanes share anchors, and every anchor
fits the 13-bit field (-6 to 4094). Two lanes with different unsaturated
centre groups can share an anchor only if both windows are the same set of
groups, so anchors never alias.

Lanes, waves and merging
~~~~~~~~~~~~~~~~~~~~~~~~

An inactive lane has no probes and no result. A wave's active lanes are merged
in lane order: the lowest unmerged active lane leads a record, every later
active lane with the same anchor (au, av) and level joins it, and the record's
mask and clipped bit are the OR of theirs. The lane map has a bit for each
lane in the record. Records of a wave leave in the order of their leading
lanes, and the last carries the last-of-wave bit. A wave with no active lane
returns one record with a zero mask, lane map, anchor, level and clipped bit,
and the last-of-wave bit set.

A wave whose descriptor entry is not valid (cleared by a core reset and not
yet written) is treated as a wave with no active lane.

Corner cases
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - All derivatives zero
     - Lmaj = 0, p = 1, level 0, one probe at the centre
   * - One vector zero, the other not
     - p = 16, level from Lmaj
   * - Derivative below one texel (magnification)
     - negative LOD, level 0
   * - Minification past the last level
     - level clamped to M - 1
   * - Mip count 1
     - level 0 for every lane
   * - Denormal input
     - decoded exactly, usually rounds to 0
   * - Infinite derivative
     - saturated scaled value, half step saturated
   * - Infinite coordinate
     - centre saturated to +-2^19 texels, no group set, clipped clear
   * - NaN input
     - taken as 0
   * - Large finite coordinate
     - as an infinite one when beyond 2^19 texels
   * - Level one texel wide (Wl = 1)
     - only texel 0 can be set, one group column
   * - Coordinate outside [0, 1)
     - not wrapped; groups off the level never set
   * - Inactive lane
     - no result, not in any record
   * - Wave with no active lane, or an invalid descriptor
     - one empty record with the last-of-wave bit

Units and pipeline
------------------

Top
~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``fqu_ingest``
     - skid register, beat counter, descriptor lookup on beat 0, wave
       information FIFO of 16 entries (descriptor, granularity, lane masks)
   * - ``fqu_wave_buffer``
     - four ``fqu_sram_64x256`` (``a_lo``, ``a_hi``, ``b_lo``, ``b_hi``) and
       the bank arbitration
   * - ``fqu_desc_table``
     - 16 descriptors in flip-flops, the core side of the APB handshake
   * - ``fqu_apb``
     - APB slave in the ``apb_clk`` domain, legality check of descriptor
       writes
   * - ``fqu_feeder``
     - beat reads in wave order, column bus launch registers, credit counters
       per tile
   * - ``fqu_merge``
     - lane store of two waves (32 slots of 96 bits each), record emission
   * - ``fqu_resp_buffer``
     - 128-record FIFO on two ``fqu_rf_128x64`` and a four-record egress
   * - ``fqu_sram_64x256``, ``fqu_rf_128x64``
     - wrappers of ``fakeram7_64x256`` and ``fakeregfile_128x64``
   * - ``fqu_clock_gate``, ``fqu_sync``, ``fqu_reset_sync``
     - wrappers of the clock gate cell, the two-stage synchronizer and the
       reset synchronizer with its stretch counter

Ingest takes a beat into its skid register when ``req_ready`` is high and
writes it to the wave buffer in the next cycle that its bank is free. Lanes 0
and 1 of a beat go to the ``lo`` macro and lanes 2 and 3 to the ``hi`` macro
of bank w mod 2, at address 8 ((w / 2) mod 8) + k. On beat 0 ingest reads the
descriptor table at ``req_tex``. The wave's lane masks are cleared when that
entry is not valid. Ingest stops taking beats when the wave buffer holds 16
waves or the wave information FIFO is full.

The feeder starts wave w in the cycle after ingest writes its beat 7, taken
from the ingest beat counter. At full rate the feeder therefore reads bank
w mod 2 while ingest writes bank (w + 1) mod 2, and the banks never meet.
When the feeder has fallen behind and both want one bank, the feeder reads
and ingest waits. The feeder reads one beat per cycle, one cycle later loads
the column bus launch registers, and sends lane j of beat k on column bus j
to tile j + 4 (k mod 2). It sends a beat only when all four target tiles have
a credit. A wave's slot in the wave buffer is freed when its beat 7 is read.

Each column bus carries the lane, its index, its active bit, the descriptor
and the granularity. There is no ready signal on the spine.

The merge keeps two wave stores of 32 slots. A tile's results come in wave
order, so the merge counts the results it has taken from each tile and knows
which wave a result belongs to. It takes a result only for the two oldest
waves that are not yet merged. Once the oldest wave has all 32 results it
emits one record per cycle: the lowest unconsumed active lane leads, every
active lane with the same key joins, and their masks and clipped bits are
ORed. A wave with d distinct keys takes d cycles (one for an empty wave), and
the next wave starts in the following cycle.

Each taken result is registered once in the band before it reaches the
slots: the tile's valid after the handshake, the slot group (``ret_index``
bits 4 and 3), the store (bit 0 of the tile's wave count) and the 96 data
bits. The far tiles' return wires thus end on plain registers, and the
slots' clock gates are enabled from these registers nearby instead of from
the tiles' pins across the band. The write into a slot, and the filled,
pending and written bits with it, come one cycle after the take; the ready
still answers in the cycle of the take, so the tiles' ready loop and the
sustained rate are unchanged (``tb/run_rate.sh``: 8.0 cycles a wave at
p <= 4, 32.0 at p = 16, every bound met). The stage adds 816 flip-flops.

The response buffer writes one record per cycle into two ``fakeregfile``
macros (record bits [63:0] and [127:64]) and reads one per cycle into the
egress FIFO of four records. ``resp_ready`` is registered before it reaches
the read control, and the four records cover that cycle and the macro's read
latency. ``resp_data`` leaves from a head register that holds the record under
the egress read pointer, loaded behind its own clock gate as the pointer moves
or as a record returns into the empty egress, so that no multiplexer lies
between the egress and the pins.

Tile
~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``fqu_setup``
     - one lane per cycle, pipelined over about six stages, computing p,
       level, level size, centre, half step, anchors and the two half
       contexts
   * - ``fqu_ctx_rf``
     - ENTRIES half contexts in flip-flops, two write ports, four read ports,
       write-to-read bypass, a clock gate per entry
   * - ``fqu_walker`` (2)
     - reads a half context in one cycle, steps its position in the next,
       one probe per cycle
   * - ``fqu_raster`` (2)
     - maps a probe's 2x2 texels to group bits relative to the anchor and
       accumulates a half mask and clipped bit
   * - ``fqu_tile_return``
     - ORs the halves of a lane and returns lanes in arrival order

A lane enters through the tile's input register into an input queue of four
lanes, whose depth is the tile's credit count. Setup takes the oldest lane
when the register file has two free entries and the return stage has a free
slot. It splits the probes into a first half of ceil(p/2) probes starting at
probe 0 and a second half of floor(p/2) probes starting at probe ceil(p/2),
and writes the non-empty halves in one cycle through write ports 0 and 1. A
lane with p = 1 and an inactive lane write one context with a single-half
flag, so no walker is given a context without a probe. An inactive lane's
context has a probe count of zero, takes one walker cycle and sets nothing.

Entries are allocated in rotation. The search for free entries starts at the
entry picked last and wraps at the end of the file, so every entry holds
contexts in ordinary traffic. Admission reserves two entries for each lane in
setup, which keeps fewer entries written at once than the file has, and a
search from entry 0 would leave the top entries unused.

The walkers take half contexts in the order they were written, whichever
walker is free taking the next. A walker reads its context through read port
0 or 1 in one cycle and issues its first probe in the next. It then adds the
step (2h) to its own last position each cycle. The read of the next context
overlaps the last probe of the current one, so there is no bubble between
halves. The rasterizer beside each walker reads the anchor, level size and
granularity of the same entry through read port 2 or 3. An entry is freed
after its last probe is rastered.

The return stage holds a slot for every lane between setup and the ``ret_``
port. It ORs the two halves of a lane (or takes the single half) and offers
lanes strictly in the order they left the input queue.

At p <= 4 a tile has four lanes of a wave and at most 16 probes, which its
two walkers finish in 8 cycles. Above p = 4 a wave costs 2p cycles. The
register file holds contexts only from setup to the last probe, so 12 to 24
entries all keep this rate.

``tb/run_rate.sh`` measures the sustained rate with the testbench's
workload run on sets in which every lane has exactly p probes and every wave
eight records, 32 waves each, timed from wave 8 to wave 32. Each measured
rate stands at its bound (RTL of commit 0418807, ENTRIES = 12).

.. list-table::
   :header-rows: 1

   * - p
     - Bound (cycles a wave)
     - Measured (cycles a wave)
   * - 1, 2, 4
     - 8
     - 8.000 each
   * - 5
     - 10
     - 10.000
   * - 8
     - 16
     - 16.000
   * - 12
     - 24
     - 24.000
   * - 16
     - 32
     - 32.000

The locked goals read ``FIGURE wave_cycles`` (8.0, p at most 4) and
``FIGURE wave_cycles_p16`` (28.4) of the bench's ``workload`` and ``p16``
runs. Every third wave of the ``p16`` set leaves some lanes inactive, so
its rate lies below the bound of a set where every lane has 16 probes.

Clocks, resets and modes
------------------------

The core clock ``clk`` (943 ps) and the APB clock ``apb_clk`` (5 ns) are
asynchronous. The only crossings are the APB handshake and the core-in-reset
flag.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - request
     - ``apb_clk``
     - ``clk``
     - two-stage synchronizer, four-phase handshake
   * - acknowledge
     - ``clk``
     - ``apb_clk``
     - two-stage synchronizer
   * - address, write flag, write data
     - ``apb_clk``
     - ``clk``
     - held stable from before the request rises until the acknowledge
       returns
   * - read data
     - ``clk``
     - ``apb_clk``
     - held stable from before the acknowledge rises until the next request
   * - core-in-reset flag
     - ``clk``
     - ``apb_clk``
     - two-stage synchronizer

The APB side raises the request with the address and data already held. The
core side sees the synchronized request rise, reads or writes the table in
that cycle, loads the read data and raises the acknowledge. The APB side
completes the access when it sees the acknowledge, and drops the request. The
core drops the acknowledge when it sees the request fall. The core treats a
request that is already high in the cycle it leaves reset as old, and acts
only on a request that rises after it has seen it low.

Resets are synchronous, because no ASAP7 scan flip-flop has an asynchronous
reset. ``fqu_reset_sync`` synchronizes a reset pin in two stages and
stretches it to 16 cycles. The core reset then passes one register per
destination in the top and one inside each unit or tile, so that every core
unit leaves reset in the same cycle. Only control state is reset: valid bits,
pointers, counters, credits and state machines, on flip-flops that are not
behind a clock gate or whose gate enable the reset forces on. Register file
entries, merge slot payloads, FIFO words and pipeline data are not reset.

Clock gating uses ``fqu_clock_gate``, which wraps ``ICGx1_ASAP7_75t_L`` with its
test enable on ``scan_en``. Pipeline registers, register file entries, merge
slots and wave information entries each have a gate derived from their
enable.

Scan is full. After synthesis our own script swaps every flip-flop for
``SDFHx1_ASAP7_75t_L`` and, after global placement, stitches the chains by
location. A tile has four chains. The top's own chains are formed per clock
domain, and none ends on a synchronizer's first stage. In ``shift`` mode both
clocks run at 10 ns with ``scan_en`` at 1, and in ``func`` mode ``scan_en``
is 0.

Floorplan
---------

Tile
~~~~

The tile is a rectangle of width to height 1:2 with every pin on the short
edge that faces the band. Its outline is sized from the cell area after the
scan swap at 56% utilization. Synthesis at ENTRIES = 12 gives
6,198 um2 of cells and 7,532 flip-flops, and the swap to SDFH adds about
0.073 um2 a flip-flop, so the core is about 6,748 / 0.56 = 12,050 um2. On the
row and site grid that is a core of 77.22 x 156.60 um and a die of
79.38 x 158.76 um (run ``trial-placement``).

The pin edge holds the input register and queue at one end and the return
stage at the other. The setup unit, the register file and the walker and
rasterizer pairs fill the rest, and placement keeps the register file's read
ports beside their consumers.

The tile routes its signals on M1 to M5 only. Its supply pins are the M6
straps, and the layers above M5 are left open in its abstract apart from the
grid, so the top can route over it on M6 and M7.

Top
~~~

The top has two rows of four tiles with the spine band between them. The
south row is mirrored (MX) and the north row upright (R0), so that every
tile's pin edge faces the band. The die width is four tiles, three channels
of 8.1 um and two 2.16 um margins. The band height is set so that the top's
own cells, grown by a fifth for the clock tree and repair, fill 40% of the
band beside the SRAM macros and their keep-outs. A denser band (55%, 66 um)
overflowed global routing on M4 and M6, because every bus between the tiles,
the SRAMs and the centre runs along it.

Each SRAM pair sits under the two columns that it feeds, with the west
macro mirrored (MY) so that both pin edges face a 14 um logic channel. The
west pair is centred on the channel between its columns; the east pair
stands 20.25 um east of that centre, to widen the part of the band that
holds the merge's record loop (below). That channel holds the bank multiplexer,
the write data fan-out, the column bus launch registers and the macros' hold
buffers. The two response buffer macros face each other across the egress at
the band centre, beside the merge.

The record loop of the merge (the leader key register, the comparators on
the slot keys and the two priority trees) sets the top's clock. Its logic is
placed in the band between the east response buffer macro and the east SRAM
pair, which no SRAM crosses, and the slot registers that it reads gather
beside it. Spread by the placer along the band, the loop ran round the east
SRAM pair, whose macros block M1 to M4. With the east pair centred on its
columns' channel that part of the band was 33.7 um wide, and the loop, its
slot key registers and the clock tree filled 76.5% of it, and detailed
routing had not converged after eight passes; moved by 20.25 um, the part is 54.0 um wide, and at
placement it held 55.1% (run top-east-pair).

The channels between tiles carry soft placement blockages, so only repair
buffers go there. The request and response pins sit on the south edge in the
order of the interface document, and APB and scan pins on the west edge
along the band.

Port budgets of the tile
~~~~~~~~~~~~~~~~~~~~~~~~

The feeder's launch registers and the merge's input registers sit in the
band, up to about 150 um from a tile's pins. That wire with its repeaters,
a register's clock-to-output or setup time and the top's logic beside it take
about a third of the cycle, so the tile's SDC gives 350 ps outside on every
``feed_`` and ``ret_`` port. Every tile port is registered inside the tile,
which leaves 565 ps after uncertainty for the path from the pin to the first
register. The same 350 ps apply to ``rst_n``, which comes from a register of
the top's reset tree.

Clock and power
---------------

``clk`` enters at the south edge centre and runs up the centre channel to
the band, then east and west along the band with taps to every tile's clock
pin, the band's registers and the SRAMs. The top's tree is balanced to the
tiles' internal insertion delay, taken from the tile's Liberty view. The SRAM
clock pins hang on the register tree with a set lead over the band registers,
about 40 ps at FF and 70 ps at SS, because their 50 ps input hold would
otherwise cost delay cells on about 1,300 inputs. The lead also has an upper
bound: the SRAM read data (typical view only, less the 10% early derate)
must still meet hold at the capturing registers at SS. ``apb_clk`` has its
own small tree at the west end.

The tile grid has M1 and M2 followpins, M5 vertical and M6 horizontal
straps, and its supply pins on M6. The top grid has rails and M5 and M6
straps in the band, M7 straps over the whole die that join the band's M6 and
the tiles' M6 pins to M8, and an M8 and M9 mesh over the whole die that
carries the power. The SRAMs' M4 supply pins meet the band's M5 straps that
cross them; the register files, 8.4 um wide, get M5 straps of their own
every 1.08 um, since one core strap of each net crossed each of them and
sign-off read the top's worst drop there (2.94% on VSS in run
top-east-pair, build P1). The static IR drop budget of 3% per rail is split as 0.5%
inside a tile and 2.5% in the top. The top is analysed with each rail fed
from bumps at a 50 um pitch, on a grid centred on the die with the VSS
bumps offset by 25 um in x and y. Each bump has a 16 um pad and feeds the
M9 straps of its rail under the pad at points 2 um apart. Sign-off takes
each macro's power from its power analysis of the workload run: 9.0 mW per
``fakeram7_64x256`` and 8.8 mW per ``fakeregfile_128x64`` in run
top-east-pair, estimates from typical-only models.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Cells, final
     - Flip-flops
     - Cell area, final (um2)
     - Die (um)
   * - ``fqu_tile`` (ENTRIES = 12)
     - 44,342
     - 46,332
     - 7,532
     - 7,144.7
     - 79.38 x 158.76
   * - ``fqu_top`` own logic
     - 35,022 (with 14 macro instances)
     - 51,687 (after the ECO)
     - 10,677
     - 8,563.1 (without the macros)
     - 346.14 x 399.60
   * - macro (eight tiles and the top)
     - 389,758
     - 422,343
     - 70,933
     - 65,721
     - 346.14 x 399.60

The counts are those of release 1.0 (run ``release-1.0-clean``, commit
2e04fc7, whose databases release 1.0 signed off). The scan stitching, the
clock trees and repair add 4% to the tile and 48% to the top. The merge's
return register stage (commit 8b2d05e) adds 816 flip-flops. With it the
top synthesizes to 36,661 cells with 11,477 flip-flops, and build T1 of run
``top-die-cap`` (commit eda9364) ended its ECO at 54,355 cells and
8,969.2 um2. The exact truncated log2 (commit cdc36c9) takes the tile to
44,218 cells at synthesis, and its build L2 of run ``level-log2`` (commit
490fa51) ended at 46,607 cells and 7,161.0 um2.

Both levels are far above the estimates of 25,000 and 18,000 cells, and the
size that stands is the one above. The setup unit is about half of the
tile: its exact rounding needs about 2,350 partial-product bits over the
four scaled derivatives, the centre and the half step. The merge is most of
the top: 6,080 slot flip-flops, 816 return registers and the mask OR.
Both stay within sign-off's size bar of 1.5 times the limits' 50,000 and
36,000 cells at synthesis, and no area reduction has been made.

RTL freeze
==========

The RTL is frozen at commit f79569a, the RTL of the routed top of run
``top-route``. From here an RTL change needs a reason from a report, a
review or a failing test, named in its commit. The first such reason is
known: the top's sign-off run misses output setup at SS by 82.9 ps from the
response egress's read pointer through its multiplexer to ``resp_data``.
Commit 17ff9c3 answers it with the head register described under the response
buffer above.
