Latent entropy decoder: plan and specification
===============================================

``latdec`` decodes the quantized latents of one video frame for the neural video
decoder. It runs at 850 MHz in ASAP7 with three rANS lanes (``LANES`` = 3), which
decode a tile in 5,472 cycles. The block is hardened flat, as one level, so the
sign-off run's timing is also the flat timing of the block.

This document is the specification. Port-level behaviour, the register map and the
TAP are in the interface notes (*Latent entropy decoder: interface*). The review
findings and the test or run that covers each are in *Design review*.

Tiles, groups and passes
------------------------

A tile is 8x8 positions by 64 channels, so it holds 4096 signed 8-bit latents. Its
positions fall into four quadtree groups of 16 positions each. A tile is decoded in
four passes, and pass ``g`` decodes group ``g``.

===== ===================== ==============================================
group positions (row, col)  context from earlier passes
===== ===================== ==============================================
0     (even, even)          none
1     (odd, odd)            the four diagonal neighbors, all in group 0
2     (even, odd)           left and right in group 0, up and down in group 1
3     (odd, even)           left and right in group 1, up and down in group 0
===== ===================== ==============================================

Positions are numbered in raster order inside their group, so position ``p`` of
group ``g`` sits at row ``2*(p/4) + (g==1 or g==3)`` and column
``2*(p%4) + (g==1 or g==2)``. Raster position ``(r, c)`` is in group 0 when both
are even, 1 when both are odd, 2 when only ``c`` is odd and 3 when only ``r`` is odd.
Its index in that group is ``(r/2)*4 + c/2``.

The four neighbors of a symbol are named ``n0`` to ``n3`` and are taken at the same
channel:

===== ============== ============== ============ ==============
group n0             n1             n2           n3
===== ============== ============== ============ ==============
0     0              0              0            0
1     (r-1, c-1)     (r-1, c+1)     (r+1, c-1)   (r+1, c+1)
2     left (r, c-1)  right (r, c+1) up (r-1, c)  down (r+1, c)
3     left (r, c-1)  right (r, c+1) up (r-1, c)  down (r+1, c)
===== ============== ============== ============ ==============

A neighbor outside the tile reads as 0, so tiles decode independently.

Symbol order
~~~~~~~~~~~~

A pass holds 1024 symbols. Symbol ``k`` of a pass (0 to 1023) has

* pair ``i = k / 128``,
* channel ``ch = (k / 2) % 64``,
* group position ``p = 2*i + k%2``.

So positions 2i and 2i+1 run together, channel by channel, and share each
channel's weight row. The tile's symbol index is ``K = 1024*g + k``. Symbol ``k`` of
a pass goes to lane ``k % N``, where ``N`` is the parameter ``LANES`` (3 to 5).

Parameter estimation
--------------------

Each symbol has eight signed 8-bit inputs, in this order::

    x = [h0, h1, f0, f1, n0, n1, n2, n3]

``h0`` and ``h1`` are the symbol's hyperprior features, ``f0`` and ``f1`` the two
previous-frame features at its raster position and channel, and ``n0`` to ``n3``
the decoded neighbors above.

The weight row for pass ``g`` and channel ``ch`` is word ``64*g + ch`` of the weight
memory. Its bytes 0 to 7 are the scale weights ``ws[0..7]`` and bytes 8 to 15 the
mean weights ``wm[0..7]``, all signed 8-bit, with byte ``b`` in bits
``8b+7:8b``. The estimator computes exact sums and then quantizes:

* ``S = sum(ws[i] * x[i])`` and ``M = sum(wm[i] * x[i])``, as signed integers (each
  fits in 19 bits),
* scale index ``q = clamp(floor(S / 256) + 32, 0, 63)``,
* mean ``mu = clamp(floor((M + 64) / 128), -128, 127)``.

The floors are arithmetic right shifts.

CDF tables
----------

Row ``q`` of a CDF memory (64 rows of 256 bits) holds entries ``C[0..15]``, 16 bits
each, with ``C[e]`` in bits ``16e+15:16e``. ``C[0]`` is not read and should be 0.
A valid row is strictly increasing, so that every symbol has a frequency of at least
1. The decoder does not check this, and the results for an invalid row are those of
the arithmetic below. All lanes hold the same 64 rows.

rANS decoding
-------------

Each lane keeps a 32-bit state ``x``. For one symbol, with ``C[16]`` taken as 0 in
16-bit arithmetic:

1. ``slot = x % 65536``
2. ``s`` is the number of entries ``C[1..15]`` that are at most ``slot``
3. ``start = (s == 0) ? 0 : C[s]``, ``freq = (C[s+1] - start) mod 65536``
4. ``x = (freq * (x / 65536) + slot - start) mod 2^32``
5. if ``x < 65536``, ``x = (x * 65536 + w) mod 2^32``, where ``w`` is the next 16-bit
   word of the tile's segment

The latent is ``clamp(mu + s - 8, -128, 127)``. Because ``x`` is at least 65536
before a valid symbol, step 4 gives at least 1, and step 5 reads at most one word.
The encoder starts each lane at ``x = 65536``, so a lane that decoded its symbols
correctly ends the tile at 65536.

Bitstream segments
------------------

Each tile has one segment, a sequence of 16-bit words:

1. the ``N`` initial states, lane 0 first, each as its high word and then its low
   word,
2. the renormalization words, in the order in which the decoder reads them. The
   decoder reads in symbol order, so the word of symbol ``K`` comes before the word
   of symbol ``K+1`` when both read one,
3. zero words that pad the segment to a multiple of four words.

Word ``4b + j`` of a segment travels in beat ``b``, bits ``16j+15:16j``. The last
beat carries ``bs_tlast``. A segment is at least one beat long.

Errors are counted once per tile and never stop decoding:

* truncated: the segment ends (``bs_tlast`` has been taken) before a state word or a
  renormalization word that the tile needs. Each missing word reads as 0.
* long: after the tile's last symbol, four or more words of the segment remain
  unread. The rest of the segment is discarded.
* final state: after the tile's last symbol, a lane's state is not 65536.

Input streams and tiles
-----------------------

* Hyperprior beats arrive in symbol order. Beat ``m`` of a tile holds symbols
  ``K = 4m`` to ``4m+3``, and its bytes ``2j`` and ``2j+1`` are ``h0`` and ``h1`` of
  symbol ``4m+j``. A tile takes 1024 beats.
* Feature tiles arrive a tile ahead. Beat ``w`` of a tile (0 to 511) holds raster
  position ``w / 8`` and channels ``8*(w%8)`` to ``8*(w%8)+7``. Its bytes ``2j`` and
  ``2j+1`` are ``f0`` and ``f1`` of channel ``8*(w%8)+j``. ``ft_last`` marks beat 511.
* Decoded latents leave in words of eight channels of one position. Group ``g``'s
  word ``8p + ch/8`` holds channels ``8*(ch/8)`` to ``8*(ch/8)+7`` of group position
  ``p``, channel ``8*(ch/8)+j`` in bits ``8j+7:8j``. A tile leaves as group 0's 128
  words in word order, then groups 1, 2 and 3. ``lat_last`` marks the tile's last
  word.

The decoder starts a tile when decoding is enabled (``CTRL.ENABLE``). A tile is
issued in full once started, even if ``ENABLE`` falls.

Micro-architecture
------------------

===================== =======================================================
unit                  job
===================== =======================================================
``bs_front``          AXI4-Stream skid buffer, segment parser, state buffer for
                      the next segment, word FIFO, per-segment issue credit, up
                      to two words a cycle to the lanes in symbol order
``hp_fifo``           hyperprior beat FIFO
``ft_load``           writes the next tile's features into the idle buffer
``pass_sched``        tile, pass and symbol counters, issue rule, written bits,
                      group memory port arbitration
``ctx_fetch``         reads weights, features and neighbors ahead and assembles
                      each symbol's context
``param_est``         one slice a lane, four 8x8 multipliers
``rans_lane``         one a lane, CDF read, four-stage state recursion, latent
``lat_store``         packs latents into group words, one word of hold-back
``lat_pack``          drains finished groups to ``lat_*``
``reg_if``            register port, crossing into ``clk``, table staging
``mbist``             March C- controller and one comparator per memory
``jtag_tap``          IEEE 1149.1 TAP
===================== =======================================================

Memories, clock gates and synchronizers sit behind the wrappers ``sram_256x128``,
``sram_64x256``, ``sram_128x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.
The wrappers hold the MBIST collar (a port multiplexer). All memories are
instantiated in ``latdec`` itself, in generate blocks named ``u_ft_mem``,
``u_wt_mem``, ``u_cdf_mem`` and ``u_grp_mem``.

Symbol pipeline
~~~~~~~~~~~~~~~

A symbol is *issued* when ``pass_sched`` hands its context (the eight inputs and the
weight row) to its lane's slice. From there the latency is fixed, and no stage
stalls:

===== ========== ===========================================================
cycle stage      work
===== ========== ===========================================================
0     E1         four scale products
1     E2         four scale products, first partial sum
2     E3         scale sum, four mean products
3     E4         scale index ``q`` registered as the CDF address, four mean
                 products
4     C1         CDF memory read, mean sum
5     C2         CDF row registered, ``mu`` registered
6     S1         compare ``slot`` with ``C[1..15]`` and count ``s``
7     S2         start and frequency selected, latent computed
8     S3         16x16 product and ``slot - start`` to carry-save form,
                 latent to ``lat_store``
9     S4         final add, renormalize with the next word, new state
===== ========== ===========================================================

The renormalization test in S4 reads bits 31:17 of the two carry-save rows directly
and waits only for bit 16 of the add.

A lane takes a new symbol every fourth cycle at most, so its S1 follows its previous
symbol's S4. Issue is in symbol order, up to two symbols a cycle. At three lanes
three symbols issue in four cycles and a tile takes 5462 cycles of issue.

A tile starts when ``ctx_fetch`` begins reading its contexts, as soon as its feature
tile is complete and the context reads of the tile before it are done, whether or
not its hyperprior and bitstream have arrived, and ``ENABLE`` is sampled then.
``BUSY`` is high from that point until the tile's last group word is written, so
table writes never meet the read-ahead.

Issue rule
~~~~~~~~~~

``pass_sched`` issues symbol ``K`` of tile ``t`` only when all of these hold:

* decoding is enabled or tile ``t`` has already started, and MBIST is not running,
* its lane took its previous symbol at least four cycles ago,
* its hyperprior beat is in ``hp_fifo``,
* tile ``t``'s feature buffer has been written completely,
* every group word that its context reads has its written bit set,
* ``bs_front`` gives credit: for the tile's segment, the word FIFO holds at least one
  renormalization word for every symbol of that segment in flight including this one,
  or that segment's ``bs_tlast`` has been taken. The first symbols of a tile also need
  its initial states, or its ``bs_tlast``.
* for the first symbol of pass ``g``, group ``g`` of the previous tile has been
  drained by ``lat_pack`` and no context read of the previous tile still targets it.

Written bits are kept per group word (4 x 128). Group ``g``'s bits are cleared when
pass ``g`` of a new tile starts. The feature buffer is handed back to ``ft_load``
after the tile's last feature read.

Turnaround
~~~~~~~~~~

Because there is no barrier on a whole pass, passes and tiles run back to back. In
this symbol order the nearest dependence across a pass boundary is 640 symbols back:
pass 1's pair ``i`` reads group 0 up to pair ``i+3``, and passes 2 and 3 read only
pairs at or before their own. A latent is written to its group memory about 19
cycles after its symbol issues, and its dependent issues hundreds of cycles later,
so the written bits never hold issue back in steady state. A pass's first symbol
then issues one cycle after the previous pass's last symbol at four lanes, and at
most four cycles later at three lanes, where symbols 1023 and 0 of consecutive
passes share lane 0. The requirement's 12 cycles from a pass's last symbol to the
next pass's first decode hold with that margin. ``pass_sched`` asserts them on every
pass whose first symbol waited only on written bits.

Passes 2 and 3 read up to seven distinct neighbor words for a pair block. Words
that two symbols share are read once and copied.

Cycle budget
~~~~~~~~~~~~

At ``N`` lanes the block issues ``N/4`` symbols a cycle, so decoding a tile takes
``4096 * 4/N`` cycles. The fixed cost of a tile (pipeline refill, a lane waiting for
its state, a wait on a written bit) is at most 64 cycles, which gives 4160 cycles
against the 4200 of the specification at four lanes, 3341 against 3360 at five, and
5525 against 5600 at three. ``tile_cycles`` is the mean over at least four tiles,
from one tile's first issue to the next one's.

We size ``LANES`` from the first synthesis, to come nearest the specification's
50,000 cells. Four lanes gave 66,902 cells and three gave 58,109 (see the run
records), so the block is built with three lanes and twelve memories. The bench
measures 5472 cycles a tile, or 4104 scaled to four lanes against the limit of
4200. The fixed cost is 11 cycles a tile, most of it the four passes' lane 0 clash.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - um
     - contents
     - writer
     - readers
   * - ``u_ft_mem[0..3]``
     - fakeram_256x128
     - 16.72 x 84.0
     - previous-frame features, buffer ``b`` in memories 2b and 2b+1
     - ``ft_load``
     - ``ctx_fetch``
   * - ``u_wt_mem``
     - fakeram_256x128
     - 16.72 x 84.0
     - weights, word ``64*g + ch``
     - ``reg_if``
     - ``ctx_fetch``, ``reg_if``
   * - ``u_cdf_mem[0..N-1]``
     - fakeram7_64x256
     - 33.25 x 46.8
     - 64 CDF rows, the same in all lanes
     - ``reg_if``
     - its lane, ``reg_if``
   * - ``u_grp_mem[0..3]``
     - fakeram7_128x64
     - 16.72 x 21.6
     - group ``g``, word ``8p+ch/8``
     - ``lat_store``
     - ``ctx_fetch``, ``lat_pack``

Buffer ``b`` of the features holds tile words 0 to 255 in memory ``2b`` and words 256
to 511 in memory ``2b+1``. Tile ``t`` uses buffer ``t % 2`` counted from the last
core reset. The memories have no write mask, so ``reg_if`` stages a whole row before
it writes one. Table writes are taken only while the decoder is stopped. The memory
views are typical only, so every figure that rests on them is an estimate.

Each memory is single-ported. The group memories see three users, in this priority:
``lat_store``'s write, ``ctx_fetch``'s read-ahead, and ``lat_pack``'s drain.
``lat_store`` can hold one word back for a cycle, which covers two group writes that
fall in one cycle at five lanes.

Clocks and resets
-----------------

=========== ======================= ==================================
clock       period                  relation
=========== ======================= ==================================
``clk``     1.176 ns, 10 ns (shift) core
``reg_clk`` 5 ns, 10 ns (shift)     asynchronous to ``clk``, one tester clock with it in shift
``tck``     20 ns                   asynchronous to both
=========== ======================= ==================================

Each domain has its own reset port, active low. ``rst_n`` and ``reg_rst_n`` enter
``reset_sync``, a chain of three flops. The third flop's output is the domain's
synchronous reset, and every functional flop has a synchronous reset or none. The
handshake outputs of the domain (``bs_tready``, ``hp_ready``, ``ft_ready``,
``lat_valid``, and ``reg_ack`` for ``reg_clk``) are forced low while the second or
the third flop is low. They change only from flops of their own clock.

So, counting edges of the domain's clock from the first edge that samples the reset
low:

* at that edge and the next one a handshake can still complete, and what it
  transferred is discarded by the reset,
* from the edge after, no handshake completes,
* after the reset rises, the first handshake can complete at the fourth edge that
  samples it high.

In test mode the reset ports drive the resets directly, bypassing the chains.

.. list-table::
   :header-rows: 1
   :widths: 12 14 60

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears the decoder: tile, pass and symbol state, FIFOs, written bits, error counters and the tile counter. Tables in the memories are kept. After it, each input stream must start at a tile boundary, and tile 0 uses feature buffer 0. A register access that needs the core waits until the core is out of reset.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles and 6 ``clk`` cycles, whichever is longer
     - clears ``CTRL`` (decoding is disabled after the current tile) and, as it ends, the table staging registers. An access in flight is dropped without ``reg_ack``. A table row write that the core has already taken completes with the staged words, so the row holds either its old content or exactly the staged row.
   * - ``trst_n``
     - asynchronous, one ``tck`` period
     - resets the TAP to Test-Logic-Reset with IDCODE selected. A running BIST completes, and its status is kept.

The register crossing is a four-phase handshake of a request level and an
acknowledge level, each through a ``sync_2ff``. Its payload is held stable while the
request is high. The register side clears the request and ``CTRL.ENABLE`` only when
``reg_rst_n`` has passed its chain, at the fourth ``reg_clk`` edge, and until then
they keep their value, which at power-up is arbitrary. A second ``reset_sync`` chain,
clocked by ``clk``, therefore samples the ``reg_rst_n`` port, and the core holds its
request and enable synchronizers clear while that chain is low. Counting ``clk``
edges that sample the port, the core can still take an access up to the fourth
edge after the fall, and from then until the fifth edge after the rise it takes
none and ``dec_enable`` is 0. The register side has been reset by then, whichever
reset comes first. A row write that the core took at the fourth edge still reaches
the memory, so the staging words are cleared only in the cycle after the reset
ends, and the reset's minimum length in ``clk`` cycles keeps the payload stable over
those edges at any core period. The held address, write flag and data have no
reset and change only when the register side takes a new access. ``rst_n`` clears
only the core side, and the handshake recovers by itself: a request that the core
side was handling when it reset is carried out again afterwards. Every core access
is idempotent, and the register side raises its next request only once it has seen
the acknowledge low, so the second acknowledge of such an access ends before that
request and completes no other access.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` 850 MHz, ``reg_clk`` 200 MHz, ``tck`` 50 MHz
   * - shift
     - 1
     - 1
     - ``clk`` and ``reg_clk`` 100 MHz, from one tester source
   * - capture
     - 0
     - 1
     - ``clk`` 850 MHz, launch on capture
   * - bist
     - 0
     - 0
     - functional clocks, memories driven by the collars

Floorplan
---------

The outline is set by the flow's settings. ``FLOORPLAN_CORE_WIDTH`` and
``FLOORPLAN_CORE_HEIGHT`` give a core of 241.164 x 159.840 um, and
``FLOORPLAN_MARGIN`` adds 2.16 um on each side, so the die is 245.484 x 164.160 um
(40,299 um2, against the goal of at most 41,842 um2). The width is a whole number
of sites (0.054 um). The height is a whole number of 2.16 um steps, a multiple of
both the row height (0.27 um) and the M4 track pitch (0.048 um), so that memories
flush with the north and south edges keep their pins on track. The floorplan
script stops on a size off these steps.

The core is sized so that standard cells and memories fill 52% of it at the
floorplan, in a 3:2 outline. With clock gating, synthesis gives 6,908 um2 of cells
and the twelve memories take 13,135 um2, 20,044 um2 together, so the core needs
20,044 / 0.52 = 38,545 um2. At 3:2 that is 240.4 x 160.3 um. We round the height
down to 74 steps (159.840 um) and take the width that keeps the area, 4,466 sites
(241.164 um), so the core is 38,548 um2, 1.509:1, and the start is 52.0%. The
floorplan check holds die and core to the settings within 0.5 nm, and the
utilization at the floorplan to 52% within one point
(``CHECK_UTILIZATION_TOLERANCE``). Releases 1.0 and 1.1 up to r12 used a core of
244.026 x 164.160 um, sized for the netlist before clock gating, in which the
gated netlist starts at 50.0%.

Memories are placed unrotated or mirrored only (R0, MX, MY, R180), because the
kit's transistors have one gate direction. Every signal pin of a memory is on its
left edge at R0, so a mirrored memory (MY) has its pins on the right. We place the
memories by script, found by master and instance name, along the data flow:

* The five 256x128 memories stand side by side in one northern row, 84 um tall.
  ``u_ft_mem[0]`` (MY) and ``u_ft_mem[1]`` (R0) face each other across a 30 um
  channel, as do ``u_ft_mem[2]`` and ``u_ft_mem[3]``. ``u_wt_mem`` (MY) faces the
  logic to its east. The feature port on the north edge sits above the channels.
* The CDF memories stand along the south edge. ``u_cdf_mem[0]`` and
  ``u_cdf_mem[1]`` face each other across a 30 um channel, and ``u_cdf_mem[2]``
  faces the logic to its west. Each lane is placed by the timing-driven placer at
  its memory's pins.
* The four group memories stand in two mirrored pairs on the east side, with a 30
  um channel between the columns, next to the latent port and close to
  ``ctx_fetch`` and the lanes. The pairs stand 2.16 um apart, because the pin at
  the foot of a memory's pin edge can't be reached past the M4 obstruction of a
  memory that abuts it below.

A channel between two 256x128 memories carries 534 nets, which leave the pins on
M4 and turn along the channel on the vertical layers. M5 and M7 give 36 tracks a
micrometre together. With about half of them free of straps and vias, 30 um carries
the nets of both memories. Every memory has a 2 um halo that keeps cells off its
edges.

Pins follow the data flow: ``bs_*`` and ``hp_*`` on the west edge, ``ft_*`` on the
north, ``lat_*`` on the east, and the register port, TAP, scan ports, ``clk`` and
``rst_n`` on the south, with ``clk`` at the middle of the south edge. Signals route
on M1 to M7. M8 and M9 carry only the power mesh.

The cells fill about a third of the free core area, so at the placement density of
0.62 much of it stays empty, and in r10 that is a band of about 98 x 37 um in the
north-east corner, between ``u_wt_mem`` and the group memories. No lane logic sits
there and its routing demand is a third of the core's average, so we leave it. A
lower density fills it with ``ctx_fetch`` logic, lengthens the wire by 5% and slows a
lane path. The long stages of the lane 1 path come from ``u_cdf_mem[1]``, whose pins
face away from the lane, and turning it breaks the channel rule above. The trials
are in the run record *Placement trials: the empty north-east band and the lane 1
memory*.

Clocking
--------

``clk`` enters at the middle of the south edge. The insertion delay is at most
350 ps in ``func`` at every corner, counted to every flop, memory and clock gate
pin, so that the block balances with its neighbours on the chip's tree. Clock-pin
slew is at most 60 ps at TT, and every register on a port path must see ``clk``
within 58.8 ps (5% of the period) of the mean arrival that the port budgets count
from. ``reg_clk`` and ``tck`` have their own small trees. Scan enable reaches every
flop through a buffer tree of two levels.

The tree has these levels, from the port down. The figures are the tree stage's
own estimate of stage delay and output slew in the trial that chose this
structure (SS and TT). The run record of each release gives the same figures at
the tree stage, after global routing and on the routed block.

.. list-table::
   :header-rows: 1
   :widths: 22 40 19 19

   * - level
     - cells and where they stand
     - SS delay, slew
     - TT delay, slew
   * - root
     - ``BUFx16f`` SLVT at the port, driving the tops of both trees about 60 um away
     - 21 ps, 16 ps
     - 15 ps, 10 ps
   * - gate tree, 4 levels
     - ``BUFx12f`` SLVT in an H-tree over the clock gates and the memories
     - 28-42 ps, up to 55 ps
     - 21-33 ps, up to 41 ps
   * - gate tree leaves
     - ``BUFx12f`` SLVT, each driving up to 8 clock gates within 30 um
     - 26-38 ps, up to 43 ps
     - 21-32 ps, up to 39 ps
   * - clock gates
     - ``ICGx4`` SLVT, one for each cluster of up to 16 flops within 20 um, at the
       cluster's centre, driving the flops directly
     - 27-37 ps, up to 34 ps
     - 21-29 ps, up to 26 ps
   * - register tree
     - ``BUFx12f`` SLVT, a buffer under the root and an H-tree of 4 levels and leaves
       over the ungated flops
     - 21-33 ps a level, up to 42 ps
     - 16-26 ps a level, up to 32 ps
   * - memories
     - a ``BUFx12f`` beside the clock pin, on the net one level above the leaf of
       either tree whose buffer stands nearest the pin
     - about 25 ps, up to 28 ps
     - about 20 ps, up to 21 ps

A gated flop sees the root, four levels of the gate tree, its leaf and its gate.
An ungated flop sees the root, the register tree's top buffer, four levels and its
leaf. Both run through seven stages, and the builder inserts no delay buffer on
``clk``, but the gate tree's stages carry more load, so gated flops arrive about 30
to 60 ps after ungated ones at SS on the trial's estimate. The trial's tree-stage estimate put the latest ``clk`` sink at 273.7 ps (SS),
221.3 ps (TT) and 195.7 ps (FF), the latest gate pin at 242.3 ps (SS) and the
worst clock-pin slew at 33.7 ps (TT, a flop), and its global-route estimate at
290.1, 234.8 and 208.1 ps with 42.6 ps of slew. That leaves about 60 ps at SS for
what detailed routing adds.

The synthesized netlist has one ``clock_gate`` for each gated register, whose
flops the placer spreads over up to 70 um. The tree builder gave such a net a
subtree whose leaf buffers stood as far as 45 um from their flops (r12: 212 ps of
slew at TT and 60 ps of leaf wire), and it padded every other branch with delay
buffers to the latency it estimated for the worst of them, about 85 ps at SS.
So, before the tree is built, the flow splits each gate's flops by halving along
the longer side of their box until a group holds at most 16 flops within 20 um
(``CTS_GATE_SINKS``, ``CTS_GATE_DIAMETER``), and gives each group its own copy of
the gate, with the same clock, enable and test enable, at the group's centre.
The builder is given the three clock ports (``-clk_nets``), so it builds no tree
below a gate. The gates join the gate tree as its sinks, clustered by up to 8
within 30 um (``CTS_GATE_CLUSTER_SIZE``, ``CTS_GATE_CLUSTER_DIAMETER``), and
the ungated flops form the register tree. After the builder, every tree buffer
more than 10 um from the centre of its loads is moved there, leaves first, so that
the long wire feeds the buffer and not its flops. A gate's clock pin (2.35 fF)
loads a net about four times as much as a flop's, and the builder's clusters can
leave one gate 20 um from a leaf whose other gates stand within 8 um. Gates more
than 12 um from their driver (``CTS_GATE_REACH``) get a buffer of their own at
their centre, fed from the driver's input net, so they keep their depth. In the
trial that took the worst gate pin's slew at TT from 48.9 to 43.4 ps on the tree
stage's estimate, with 44 buffers. The builder no longer inserts delay buffers on
``clk`` (it inserted 31 in r12 and 5 remain on ``reg_clk``).

The memories' clock pins are taken off the net before the tree is built, since
the builder would give them a tree of their own clocked well apart from the flops,
and are hung on it afterwards, each through its own buffer beside the pin as a
sibling of the nearest leaf, so it sits at a flop's depth. A memory's clock pin
loads 25 fF, the load of ten gates. Hung directly on a leaf of gates it gave those
gates the worst slew of the trial's global routes (58.7 ps at TT), and hung two
levels up it ran up to 90 ps before the flops that write it.

The tree stage and the global-route stage each check their result on their own
estimate (``scripts/check_tree.tcl``, run by ``make cts`` and ``make grt``): the
latest ``clk`` flop, memory and gate at SS, TT and FF, the worst clock-pin slew at
TT and the worst offset of a port register from the mean, each register taken at
the midpoint of its early and late latency as the mean is. A clock pin without an
arrival, or fewer than the twelve memories on the tree, fails it. The build stops when
one passes sign-off's bar less a margin: 10 ps on the insertion delay (340 ps),
5 ps on slew (55 ps) and 5 ps on the port registers (53.8 ps). The margins cover
what routing adds after global routing. A tree like r12's stops at the tree stage
(369.6 ps at SS and 28 clock pins over 60 ps at TT on its estimate).

``jtag_tap`` keeps its own flops off scan, and every other flop is on one of 16
chains.

Hold is repaired three times, each on the timing of its stage: after the tree to
0 ps, after global routing to 5 ps and in the ECO, on the extracted block, to 15 ps,
each on top of the 8 ps hold uncertainty. Each repair inserts the kit's
``HB4xp67`` delay cell (about 44 ps at FF), which the dont-use list bars for every
other use. In r10 the margins were 10, 15 and 20 ps with ``BUFx2`` (15 ps), and
the hold-buffer table of r10 in ``runs/`` shows that about 70% of its 10,649 hold
buffers sat on paths that already met hold when their stage buffered them.

The port budgets count from the mean clock arrival, which the SDC measures on the
parasitics present when it is read. Every stage after the tree reads the flow SDC
once its parasitics are in place and again after it inserts cells. Up to r12 the
ECO read it before extraction and picked a reference register whose arrival on
the extracted block was 4.7 ps off the mean, which hid a setup miss of 4.2 ps on
``ft_valid`` that sign-off saw. The ECO repairs in rounds on extracted parasitics
that include its own cells (insert, legalize, route, write, extract, time), up to
``ECO_ROUNDS`` = 3, and stops once setup and hold reach 10 ps and no pin is over
the slew limit of 0.32 ns at SS. The block is written before each extraction,
since extraction drops the router's patches. Each round is a session of its own on
the block that the round before it wrote, because the trial r18, whose rounds ran in
one session, crashed twice in its second round.

Clock gating
------------

Many of the block's flops hold data words that are written once a block or once a
step and read for several cycles. In r10 every such word was clocked in every
cycle, and the flops' internal power, drawn mostly at the clock edges, was 7.39 mW
of the logic's 18.3 mW. The run record *Clock gating activity, run r10*, written by
``scripts/clock_gating_table.py``, lists every register of 8 or more flops with the
share of its clock's cycles in the workload run in which it can take a new value,
and the internal power its flops drew. We gate a register through the
``clock_gate`` cell (``ICGx1``, test enable on ``scan_en``) when it loads in under
half of the cycles and its idle share of that power is at least 20 uW, which is
about 20 flops at the table's 1 uW a flop:

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 40 10

   * - registers
     - flops
     - gates
     - gate enable
     - load (r10)
   * - ``ctx_fetch`` feature words ``feat``
     - 4 x 128
     - 4
     - ``ft_pipe[1]`` with the word's slot and position
     - 5.7%
   * - ``ctx_fetch`` neighbour words ``nbr``
     - 16 x 64
     - 16
     - ``nr_pipe[1]`` with the word's slot, position and neighbour, or the copy flag that fills it
     - 11.7%
   * - ``ctx_fetch`` weight rows of the context queue ``q_w``
     - 4 x 128
     - 4
     - ``wt_pipe[1]`` with the entry
     - 22.9%
   * - ``ctx_fetch`` lane context registers ``iss_x``, ``iss_w``
     - 3 x 192
     - 3
     - the lane is at the queue head (``lane_head0`` or ``lane_head1``)
     - 85, 85, 30%
   * - ``bs_front`` line FIFO
     - 8 x 64
     - 8
     - ``line_write`` with the line's write pointer
     - 2.5%
   * - ``bs_front`` initial lane states
     - 3 x 32
     - 3
     - a state beat of the lane's pair, or a segment's last beat that clears it
     - 0.0%
   * - ``lat_pack`` output buffer
     - 4 x 65
     - 4
     - ``rd_pipe[1]`` with the entry
     - 5.7%
   * - ``pass_sched`` written bits
     - 2 x 128
     - 4
     - reset, the group's clear at its pass start, or a store to the group
     - 1.5%
   * - ``pass_sched`` group write data
     - 64
     - 1
     - ``st_req``
     - 5.7%
   * - ``lat_store`` open words ``partial``
     - 2 x 56
     - 2
     - a byte write to the position
     - 20.0%
   * - ``lat_store`` write queue entries
     - 2 x 73
     - 2
     - the entry's load condition
     - 0 and 5.7%

That is 4,070 of the 9,155 flops under 51 new gates. A neighbour word is always
in group 0 or 1, so the written bits of groups 2 and 3 are never read, and
synthesis removes them with their two gates. Inside a gated register the enable's multiplexer
goes, and the word loads its data on every edge of its gated clock. The written
bits keep their per-bit set, since one bit changes per store, and the open words
of ``lat_store`` keep their per-byte selects, since a word fills one byte per
symbol. The lane context registers are gated in every lane although two of the
three load in most cycles, because a lane's share follows how a tile's symbols
fall to the lanes, and the gate still saves the idle 15%.

We leave ungated the queue's context words ``q_x`` (61.8%), the rANS lanes, which
have their own gate, registers under the 20 uW bar, and ``register_value`` and
``core_rdata`` of ``reg_if`` (0.6%, 34 uW each), which are the register crossing's
read data and stay as signed off. In r10 the gated registers' flops drew 4.1 mW of
internal power, about 3.4 mW of which should go, and the clock tree below the
gates stops with them. These are averages over the workload run, in which about
39% of the ``clk`` cycles do not decode (eight tiles of 5,472 cycles in 71,671).
In r12 the flops' internal power is 3.92 mW (7.39 in r10), the clock network's
4.44 mW (6.34) and the logic's 12.49 mW (18.28), and 1,564 flops stay ungated.

Every enable is decoded from flops of the same unit in a few levels of logic.
``line_write`` and the initial-state loads of ``bs_front`` are the longest, since
they follow the parser's take decision (``main_valid``, the beat count and the
tile-end drop). A gate samples its enable while ``clk`` is low and needs it
before the rising edge at its own clock pin, which the tree reaches one or two
buffer stages ahead of the gated flops. So an enable path has about 60 to 100 ps
less than a path between flops, and the gates' setup checks are timed with every
other path in every mode and corner. In the layout each gate is copied for every
group of up to 16 of its flops (see *Clocking*), and the insertion delay limit of
350 ps counts through the gates to every flop.

None of the gated data words has a reset. A word is read only after it was
written (a feature or neighbour word after its load step, a queue entry after its
weight row, a FIFO line or buffer entry after its fill count), so its value after
reset does not matter. The enables are decoded from control flops that reset, so
the gates stay closed in reset, except the written bits' gates, which open in
reset so that the bits clear. The written bits are the only gated flops with a
reset.

In shift ``scan_en`` opens every gate, so every flop shifts on every shift clock.
A gate's latch is transparent only while its clock is low, when the gated clock is
low anyway, so a change of ``scan_en`` or of an enable never makes a glitch. It
takes effect at the next rising edge if it meets the gate's setup time. The shift
and capture modes hold ``scan_en`` by case analysis and do not time its change,
so the tester rule below bounds it, and the flow SDC times ``scan_en`` to every
gate at half a period. In capture ``scan_en`` is low and each gate follows its enable
as decoded from the shifted-in state, so a gated register captures only where
its enable is set. The tester lowers ``scan_en`` at least one shift period before
the capture pulse, as the scan multiplexers need anyway. In ``bist`` the collars drive the memories, and
``bist_active`` stops the loader and the assembler of ``ctx_fetch``, so the
feature, neighbour and weight gates stay closed. No gated register sits on a
path that MBIST uses while the decoder is stopped, which the memory self-test
requires (``CTRL.ENABLE`` and ``STATUS.BUSY`` at 0, see *Latent entropy decoder:
memory self-test*). ``bist_active`` does not stop ``lat_pack``, so a run started
while a group drains would send March data to ``lat_*``, gated or not.

Power grid and IR drop
----------------------

The block is fed from one bump array on a 50 um pitch with VDD and VSS on
alternate sites, so the nearest bump of the same rail is 70.7 um away. Centred on
the die, the array holds three rows of five sites (eight VDD, seven VSS), since a
fourth row does not fit the 164.16 um height. The grid
runs M1 and M2 rails, M5 and M6 straps, and an M7, M8 and M9 mesh, with a grid over
each memory's M4 supply pins. M8 and M9 carry power only, so their straps are 1.6
um wide every 5.4 um for each rail. Straps every 21.6 um dropped 3.9%, most of it
on those two layers between a bump and the group memories on the east edge. Each
bump feeds every strap of its rail under a 16 um pad.

The specification's 3% of drop holds at 1.25 times the power of sustained decode.
Static drop is linear in the current, so the sign-off check holds the drop at the
power of sustained decode to 2.4%. Sign-off takes power and drop over the workload
run's back-to-back tiles, from the first word of its second tile to the first word
of its last, which the bench prints as the figures ``sustained_from_ns`` and
``sustained_to_ns``. The rest of the run loads tables and waits between tiles, so
the logic draws more in that window than over the whole run. The memories count
3 mW each for a 256x128 or 64x256 and 1.5 mW for a 128x64, 30 mW for the twelve
memories at three lanes.

Sign-off's ``power_mw`` adds each memory's figure (``macro_mw`` in
``signoff/latdec.limits.toml``) to the power of the memory's Liberty view, and the
kit's placeholder views give about 29 mW for the twelve, so the ``ir`` check loads
the memories with more than the specification's figures and the logic with its own
power in sustained decode. ``scripts/block_power.py`` splits ``power_mw`` into these
parts for any sign-off run. The logic power target is set over the whole workload
run, which ``make workload-power`` measures with ``signoff/latdec_workload.toml``.

Spare cells and decoupling
--------------------------

The base layers carry spare cells so that a late logic fix can be made in metal
alone, and decoupling capacitance beside the cells that draw current at the clock
edges. Both are placed by the flow from the settings in the *SPARE CELLS* and
*DECAP* groups of ``flow/config.mk``.

Spare mix
~~~~~~~~~

The fixes that this block is most likely to need late are an enable or a select
changed, a state bit added, a comparator or counter bit, and a mux leg. The mix of
one cluster follows them and the netlist's own cell histogram, in which the
commonest gates after the scan flops are ``AO21`` (7,412 in r17), ``OA21``, ``INV``,
``NAND2``, ``NOR2`` and ``XNOR2``. Most of the netlist's gates are RVT, but every spare
is an LVT cell (``_L``), so that a fix keeps its setup margin across the longer wires of
an ECO. The delay cell is there for the hold side of the same wires.

============== ===== ============================================================
cell           count use
============== ===== ============================================================
``SDFHx1``     2     a state or counter bit; the scan flop of every register
``INVx2``      2     polarity of an enable or a select
``BUFx2``      1     a tap off a long net
``BUFx4f``     1     a repeater for an ECO wire of 50 um or more, or to redrive an enable
``HB4xp67``    1     a hold delay for a new path between a fast and a late branch
``NAND2x1``    2     an enable term
``NOR2x1``     2     an enable term
``AND2x2``     1     an enable term without an inverter
``OR2x2``      1     a select term without an inverter
``AO21x1``     1     a set or hold term, the netlist's commonest complex gate
``OA21x2``     1     a clear term
``AO22x1``     1     a mux leg
``AOI22x1``    1     a mux leg with inversion
``OAI22x1``    1     a comparator bit pair
``XOR2x2``     1     a counter bit or a comparator bit
``XNOR2x2``    1     an equality bit
``TIEHIx1``    1     a constant 1, so that ``OA21`` or ``OAI22`` can serve as ``OR2`` or ``NOR2``
============== ===== ============================================================

A cluster holds 21 spares of 2.64 um2, and eight ``TIELOx1`` ties of 0.35 um2. A spare clock
gate is left out. Its clock input would have to be tied, and both the tree check
and sign-off's ``clocks`` check take an unclocked gate for an error. A fix to a
gated register's enable is made with spare gates in front of the existing gate's
``ENA`` pin. An enable feeds every copy of its gate (up to 70 um apart), so a changed
enable is made at the enable's source and, where it drives many copies, redriven
with the cluster's ``BUFx4f``. A new state bit uses a free-running spare flop with an
``AO22`` leg that holds its value (``D = en ? new : state``). ``SDFHx1`` has only
``QN`` and no reset, so the bit is stored inverted and a synchronous clear costs an
``AND2`` or ``NOR2``. One cluster builds one such bit; the neighbouring clusters
are within one pitch.

Pattern and reach
~~~~~~~~~~~~~~~~~

Cluster centres lie on a checkerboard of pitch ``SPARE_PITCH`` (16 um): every 32 um
along a line, with the lines 16 um apart and alternate lines shifted by 16 um. A
point of a checkerboard is never more than one pitch (Manhattan) from a centre. A
centre is dropped where its cluster would come within ``SPARE_MACRO_CLEARANCE``
(3 um) of a memory, or within ``SPARE_PIN_FRONT`` (5 um) of a memory's pin edge,
where the memory's nets leave on M4. The memory channels are not left out: in r17
about 14,800 logic cells stand in the four 30 um channels, a quarter of the
design. Near the memories, dropped centres leave holes, so the flow then adds a
cluster at the nearest legal point to the free point farthest from any cluster,
until no free point of the core lies more than ``SPARE_REACH`` (22 um) from a
centre. On this floorplan that gives 64 clusters (47 on the checkerboard and 17
added), 169 um2 of spares or 2.2% of the synthesized cells' area, with 128 spare
flops, 512 ties and 1,856 cells in all. The stage stops if the share falls outside
1.5 to 3%.

A cluster spans four rows and about 3 um, so each kind lies within 1.5 um of the
centre in x and 1 um in y. Every logic cell is therefore within 22 + 2.5 = 24.5 um
(Manhattan) of a spare of every kind in the table, against the specification's 30
um for the inverter, ``NAND2``, ``NOR2``, a complex gate and a scan flop. Every
kind is in every cluster, so the rarer kinds have the same reach.

Ties and names
~~~~~~~~~~~~~~

Each spare input is tied low through a ``TIELOx1`` in the same row, at most 1.5 um
from the input, and each tie serves at most four spares and eight inputs, so that
no tie net leaves its cluster and a fix that takes a spare reroutes only that
cluster's tie wire. No spare input is on a rail or left floating. The spare flops'
``D`` is tied the same way, and their ``SI``, ``SE`` and ``CLK`` are connected as
below. Every spare and every tie is named ``spare_<cluster>_<kind><n>`` (the ties
``spare_<cluster>_tie<n>``), so that any stage and the metal-only ECO find them by
the prefix ``spare_``.

Stages
~~~~~~

* The ``spares`` stage, after the scan swap and before global placement, creates
  the clusters at their planned places with status ``FIXED`` and writes the plan
  (instance, cell, place, orientation) to ``spares_plan.txt`` in the build folder.
  Global and detailed placement place around them.
* Spare gates, ties and tie nets are ``dont_touch``, so that no repair resizes,
  buffers or removes them. The spare flops are not ``dont_touch``, since the tree
  builder stops on a ``dont_touch`` sink, but they are ``FIXED``, and the dont-use
  list bars every other scan flop, so no repair can resize them.
* The stitcher takes the spare flops like every other ``SDFH`` on ``clk``: they are
  stitched in placement order, the 16 chains stay within 1% (9,069 scan flops and
  128 spares give 574 or 575 a chain), and every chain still ends on a ``clk`` flop.
  ``SE`` is on ``scan_en`` from the stage on, so that the stitcher's enable tree
  includes them.
* The tree builder takes them as ungated ``clk`` sinks. Hold repair may buffer their
  scan hops, as for any flop.
* The ECO stage's repair leaves them alone for the same reasons, and its
  legalization cannot move a ``FIXED`` cell. Fill places fillers around them.
* Global connection skips ``dont_touch`` cells, so the stage joins their supplies
  before it marks them.
* A later metal-only change uses its own stage (``make metal-eco``), never the ECO
  stage above, which adds and moves cells. It adds, moves and removes no cell, keeps
  fill and decap, rewires only the spares and nets that the change names, and
  reroutes those nets alone.

A spare flop clocks on every ``clk`` edge. The Liberty gives ``SDFHx1`` about 1.5 fJ
of clock-pin energy a cycle at TT and 0.49 fF of pin load, about 1.5 uW at 850 MHz,
so the 128 spare flops and their share of the tree add roughly 0.25 mW to the
logic's 13.34 mW of r17, against a limit of 14.6 mW. Their scan hops
add at most one hold buffer each, so hold buffers stay under 3,500 if the rest is
as in r17 (3,132). The clusters add 1,856 cells to 57,655. Some spare flops stand
in the north-east band, the farthest part of the core from the ``clk`` port, and
the tree check at the tree stage and at global route holds their insertion to the
same bars as every other sink.

The spares' inputs are tied and their outputs are unloaded (the flops' ``QN``
drives the next scan input only), so functional logic never sees them. Equivalence
and the RTL comparison see the spare flops as registers that load a constant in
functional mode.

Decoupling
~~~~~~~~~~

Decap is placed at the start of the detailed-route stage, on the placed and
globally routed block, so that the router sees its first-metal shapes. Decap placed
after routing would break the spacing to wires already there. The flow uses the
kit's ``DECAPx10``, ``DECAPx6``, ``DECAPx4``, ``DECAPx2`` and ``DECAPx1`` in RVT
(``_R``), the flavour with the lowest leakage. Each free gap of a row is scored by
the current drawn at the clock edges near it: clock-gate copies and clock buffers
weigh 4, flops and latches 1, counted in 3 um by five-row bins around the gap. Gaps
of at least 0.54 um (``DECAPx4``) are filled whole, best score first and largest
cell first (``DECAPx10``, ``x6``, ``x4``), until the decap covers ``DECAP_SHARE``
(half) of the free row area or no gap with a clock-edge cell nearby is left. The score puts the gaps beside the
clock-gate copies and the tree's leaf buffers first, then those among the densest
registers, which are the lanes', the estimator's and ``ctx_fetch``'s words. No
decap goes within ``DECAP_SPARE_HALO`` (2 um) of a spare. Those sites keep fill,
which a later change of all layers can replace with cells beside the spares without
removing decap. Signals route on M2 and above, so decap stands in the way of no ECO
wire. Fill then takes the rest of the free area.

The ECO removes only the fill before it legalizes its new cells. The decap stays
fixed, so the legalizer steps around it, and fill takes the gaps again after the
ECO's routing. On the globally routed block of the trial
build r18 the rule gives 4,403 um2 of decap in 18,646 cells, 33% of the 13,509 um2
of free row area in gaps of 0.54 um or more. The other gaps have no clock-edge cell
nearby. The run record gives the count and area of the release
build by cell. The decap cells have no Liberty view, so neither the flow nor
sign-off counts their leakage. A decap leaks mainly by gate tunnelling, which the
kit does not model for any cell, so its leakage is left unmodelled and listed as
such. Decap, like fill, is not counted among the block's cells.

Test
----

The flow replaces every flop outside the TAP with an ``SDFH`` scan flop before
placement and stitches 16 chains after global placement. The stitcher follows a
serpentine over 5 um bands and cuts it into chains within one flop of each other.
A chain that holds ``reg_clk`` flops shifts them first and then passes a ``DLLx1``
lockup latch into its ``clk`` flops, because outside shift ``scan_out`` is timed
against ``clk``. A chain therefore changes clock at most once and always ends on a
``clk`` flop. No segment ends on a synchronizer's first stage, since the last flop
of a segment drives the lockup latch or ``scan_out``. A chain that would lack a
suitable flop trades one with its neighbour, so the lengths stay as cut. In shift
the tester runs both clocks from one source, so a hop through a lockup latch is
timed for setup and hold like any path inside one clock. ``SDFH`` has only an
inverted output, so a chain of an odd number of flops returns its input inverted.

Within a chain, the flops of one clock-gate branch are kept together. A branch is
the ``ICGx1`` whose output reaches the clock pin through buffers and inverters, or
the clock port for an ungated flop. A hop between two branches is exposed to the
skew between their insertion delays, so it is more likely to need hold buffers
than a hop inside one branch. The stitcher checks its final order against the rules above
(chain ends, lengths within ``SCAN_LENGTH_TOLERANCE``, a lockup latch at each clock
change and nowhere else, segment ends, every scan flop on one chain) and stops the
flow on any break.

On the global placement of r10 the orders compare as follows. Wire is summed
from flop centre to flop centre.

======================== ============ ==================== ================ ==========
order                    within a     between branches     between clocks   wire (um)
                         branch
======================== ============ ==================== ================ ==========
r10, 20 um bands         6,771        2,278                4                53,404
branches, 20 um bands    8,966        83                   4                48,630
branches, 5 um bands     8,969        80                   4                24,787
======================== ============ ==================== ================ ==========

In r12, with the clock gates, the placement gives 8,742 hops within one branch,
307 between branches and 4 between clocks. The chains hold 566 or 567 flops with
four lockup latches in all, as in r10, and every chain ends on a ``clk`` flop. With the
128 spare flops, r19's chains hold 574 or 575 flops with five lockup latches. The counts follow the
netlist and the placement, so they can move by a few flops from one run to the
next. r10 was stitched before chains were held to ``clk`` ends, and its chains 0,
1 and 15 end on ``reg_clk`` flops.

The scan description that goes with the netlist is written by
``scripts/scan_description.tcl``, which traces each chain in the final database
from its ``scan_in`` port to its ``scan_out`` port. For each chain it gives the
ports, the length, the flops in shift order with their inversions from
``scan_in`` and to ``scan_out``, the chain's polarity, and the clock of each
segment and each lockup latch. For the block it gives the shift frequency and the
settings of ``scan_en``, ``test_mode`` and the resets: ``rst_n`` and ``reg_rst_n``
are held high in shift and set by the pattern in capture, and ``trst_n`` is held
low in both, which keeps the TAP in Test-Logic-Reset.

MBIST runs March C- on all twelve memories at once, at the ``clk`` rate, over each
memory's own depth. It is started through the TAP and its status is read there.
The TAP sequence, its length and the status of each memory are given in *Latent
entropy decoder: memory self-test*.

Metal-only change: deferred self-test and revision
--------------------------------------------------

Release 1.3 keeps release 1.2's base layers (every cell, its place and orientation, fill,
decap and taps) and changes only wires and vias. The block is release 1.2's routed
block, built again from its own commit, with the change wired through spares by
``make metal-eco`` from the hand-written edit file ``eco/deferred_bist_revision.txt``.

The change
~~~~~~~~~~

A self-test request that reaches the core while a tile is in progress now waits
until the tile has finished and its latents have left the group memories, and no
new tile starts while it waits (interface, *Deferred start*). ``ID`` reads
0x4C440002 and IDCODE captures 0x21ADC001.

==================== ===========================================================
module               RTL change
==================== ===========================================================
``mbist``            the request edge (``run_seen`` and not ``run_last``) sets
                     ``waiting``; the run starts when ``waiting`` is set and the
                     decoder is not ``decoding``. ``rst_n`` clears ``waiting``.
                     ``done`` also falls at the request edge
``pass_sched``       new output ``draining``, the OR of the four ``pending``
                     bits (a group memory holds latents not yet read out)
``lat_pack``         new output ``buffered``: ``reserved`` is not zero (words
                     granted and not yet taken on the latent port)
``latdec``           ``decoding`` is ``busy``, ``draining`` or ``buffered``. ``ctx_fetch`` takes
                     ``fetch_enable`` (``dec_enable`` and not ``waiting``) in
                     place of ``dec_enable``
``reg_if``           ``ID_VALUE`` 0x4C440002
``jtag_tap``         IDCODE value 0x21ADC001
==================== ===========================================================

``busy`` covers a tile from its commit in ``ctx_fetch`` to its last latent written,
``pending`` covers each group from its pass start to the grant of its last word to
``lat_pack``, and ``lat_pack``'s ``reserved`` count (new output ``buffered``) covers every
word from its grant until it is taken on the latent port. ``reserved`` rises in the
cycle after a grant, before ``pending`` falls, so ``decoding`` has no gap, and the run
starts in the cycle after the tile's last word has left. A tile committed in the cycle of the request edge sets
``busy`` before ``waiting`` is seen, and from the next cycle on ``fetch_enable`` holds
the loader. ``ld_open`` lets a tile whose loading has begun finish, as when
``CTRL.ENABLE`` is cleared. With the decoder idle, the run starts one cycle after the
edge, where release 1.2 started it in the edge's cycle.

The scheduler's copy of ``bist_active`` (issue stop) and the memories' select are not
split: both still follow ``bist_active``, which rises only when the run starts. The
tile in progress is never stopped, only new tiles are held back, at the loader.

Cones and spares
~~~~~~~~~~~~~~~~

We mapped each changed cone of the resynthesized netlist onto the base's netlist by
hand. In the base, the sequencer's start is the pair ``u_mbist.run_seen`` and
``_01026_`` (``run_last``'s ``QN``) on four gates (``_66112_``, ``_66172_``, ``_92584_``,
``_93480_``). Both pins of each pair move to the new start net, so that each gate sees
``start`` and ``start``. The pending bits are available in both polarities beside the
scheduler, ``reserved`` as three ``QN`` nets and an inverted bit 2 in ``lat_pack``, 55 um east of
the sequencer, and ``busy`` only as ``busy_reg``'s ``QN`` beside the register port, 125 um
from the sequencer.

====================== ================= ========================================== ===============
spare (cluster)        cell              function                                   new wire (um)
====================== ================= ========================================== ===============
``spare_41_nor21``     ``NOR2x1``        groups 0 and 1 idle                        3
``spare_34_nor21``     ``NOR2x1``        groups 2 and 3 idle                        17 + 21
``spare_41_and21``     ``AND2x2``        all groups idle                            1
``spare_10_buf2``      ``BUFx4f``        ``busy`` (inverted) repeated at its source 12 + 126
``spare_41_nand21``    ``NAND2x1``       ``busy`` or ``draining``                   33
``spare_42_nand21``    ``NAND2x1``       ``reserved`` bit 0 or bit 1 (from ``QN``)  8
``spare_42_or21``      ``OR2x2``         ``buffered``, with bit 2                   1 + 2
``spare_42_buf2``      ``BUFx4f``        ``buffered`` towards the sequencer         64
``spare_37_or21``      ``OR2x2``         ``decoding``                               1
``spare_37_ao221``     ``AO22x1``        request edge or (``waiting`` and           7 + 9
                                         ``decoding``)
``spare_37_nand21``    ``NAND2x1``       synchronous clear with ``rst_n``           22
                                         (``net8350``)
``spare_37_sdfh1``     ``SDFHx1``        ``waiting``, stored inverted               1
``spare_37_inv1``      ``INVx2``         ``decoding`` inverted                      1
``spare_37_and21``     ``AND2x2``        start: ``waiting`` and not ``decoding``    35 (four gates)
``spare_37_ao211``     ``AO21x1``        ``done``'s clear (``net6895``) or the      7 + 9 + 6
                                         request edge
``spare_37_buf2``      ``BUFx4f``        ``waiting`` towards ``ctx_fetch``          64
``spare_39_or21``      ``OR2x2``         ``fetch_enable`` inverted, into            93 + 20
                                         ``_68996_``/B1
``spare_6_inv1``       ``INVx2``         IDCODE bit 28, old next value inverted     9
``spare_6_nor21``      ``NOR2x1``        IDCODE bit 28 cleared on capture           12 + 10
``spare_6_or21``       ``OR2x2``         IDCODE bit 29 set on capture               12 + 10
``spare_5_ao211``      ``AO21x1``        ``ID`` bit 0 cleared for address 0         14 + 19 + 13
====================== ================= ========================================== ===============

``ID`` bit 1 needs no spare: the gate that sets it for a read of address 1 (``_69734_``)
takes ``held_addr[1]`` inverted in place of its address-1 term, which sets it for
address 0 as well. IDCODE capture (``_47758_``, capture with IDCODE current) drives
the two new terms; bit 28's old next value stays as it was for every other state,
and the new gate forces it low only on capture. The ``ID`` term uses ``_29115_``
(address 0 to 2) and ``_28176_`` (address bits 1 and 0 zero).

The state bit uses the plan's recipe. ``SDFHx1`` has only ``QN``, so ``D`` takes
``NAND2(rst_n, set)`` and ``QN`` is ``waiting``. The flop keeps its ``CLK`` (the same
leaf as ``run_last``), ``SE`` and ``SI``, and its ``QN`` still drives the next scan
input through its hold buffer, so the chains are unchanged. In shift the flop
shifts like any other and in capture it captures the new ``D``.

Every used spare is an LVT cell, and each cluster keeps one ``INV``, ``NAND2``,
``NOR2``, scan flop and several complex gates unused, so that the reach of the
unused spares stays within the specification's 30 um for those kinds. The rarer
kinds (``AND2``, ``OR2``, ``AO22``, ``BUFx4f``) lose their copy in the clusters used.

Nets and timing
~~~~~~~~~~~~~~~

The change splits three existing nets. ``u_mbist.run_seen`` and ``_01026_`` keep only
``run_last``'s ``D`` and the new ``AO22``. ``net7819`` (``dec_enable`` inverted) now ends
at the ``OR2``, and ``dec_enable``'s other sinks (the register port's stop and table
logic) stay on ``dec_enable``, so ``CTRL.ENABLE`` and ``STATUS`` behave as before.

Estimated from the placed distances at SS, the longest new path runs from
``busy_reg`` through its repeater (about 170 um of wire), the ``NAND2``, ``OR2``,
``INV`` and ``AND2`` and the sequencer's gates to ``u_mbist.state``: about 500 ps
against the 1,176 ps period, so about 650 ps of setup slack. A single ``BUFx4f``
drives the 126 um to cluster 41, within the slew limit by a wide margin. The shortest new path is
``waiting`` through the ``AO22`` and ``NAND2`` back to its own ``D``, on one clock
leaf: about 60 ps at FF against a hold requirement of about 10 ps, so no hold
spare is needed. The TAP's new terms run in ``tck`` (20 ns), and the ``ID`` term
in ``reg_clk`` (5 ns) on a read that waits for the core. The measured figures
of the routed change are in the run record.

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

``files.synth`` is the new RTL's synthesized netlist, so that ``equiv`` proves the
rewired block equal to it register by register, and ``rtl`` compares it with the
new RTL. ``[frozen]`` holds ``base_layers``, ``pins``, ``pin_order`` and ``outline``
against the rebuilt base. The ECO and repair stages that add cells do not run on
the changed block. ``make check-spares`` reads the edit file, checks the used spares
as logic, and gives the reach of the unused spares.

Verification and sign-off
-------------------------

The Python model in ``model/`` encodes and decodes bit-exactly, and its generator
writes the cases in ``tests/cases`` for three, four and five lanes. The top-level
bench ``tb/latdec_tb.sv`` was written from this specification and the interface
notes, and drives only the ports. It checks every latent word and the error
counters against the model in each run:

====================== ================================================================
run                    what it shows
====================== ================================================================
``test=workload``      eight tiles back to back with no stalls, ``tile_cycles`` and
                       ``lanes``, table read-back, and the power window of sustained
                       decode (``sustained_from_ns`` to ``sustained_to_ns``, tiles 1 to 7,
                       with no 64-cycle stretch in which no stream moves a beat)
``test=stalls``        random stalls on every stream, and two 9,000-cycle pauses of a
                       tile's features after beat 100 while the tile ahead decodes
``test=starved``       hyperprior and bitstream at a few percent of their rate, so that
                       two group words finish in one cycle
``test=regs``          the register map, refused table accesses while decoding, CLEAR,
                       ENABLE falling mid-tile
``test=resets``        each reset alone in mid-traffic at its minimum length, all
                       together from a random state, a reset in every cycle of a register
                       crossing, and the port window of *Clocks and resets*
``test=port_resets``   ``reg_rst_n``, ``rst_n`` and both together in every ``reg_clk``
                       cycle of a weight row write and of a CDF row write, at the minimum
                       lengths and longer, with the decoder stopped and a new phase
                       between the clocks in each case. The row afterwards, the cleared
                       staging words and the first access after the reset are checked.
                       It runs at core periods of 1.176, 2.5, 5 and 10 ns.
``test=reset_order``   a crossing access left waiting while ``rst_n`` holds the core, then
                       ``reg_rst_n`` falling and ``rst_n`` rising within a ``clk`` cycle
                       or two of each other, with ``ENABLE`` at 1 and 0, and both resets
                       falling together with ``rst_n`` at its minimum. Nothing is taken:
                       the counters, ``STATUS``, ``CTRL`` and the row read as before
``test=malformed``     truncated, long and bad-state segments and their counters
``test=skewed``        peaked and flat CDF rows
``test=credit``        a bitstream pause right after the next segment's states, while
                       the last pass drains, then pauses at the same points in the
                       credit case, where each segment ahead ends on three padding
                       words and the next tile reads a word at its first symbol in
                       every lane
``test=tap``           IR capture, IDCODE, BYPASS
``test=mbist``         every memory passes March C-
``test=mbist_fault``   a stuck bit in each memory in turn is reported by its own bit
====================== ================================================================

Sign-off accepts at most twelve runs, so a run may name several tests
(``+test=tap,mbist,mbist_fault``), each starting from its own power-on. The first
``+period_ns`` on the command line sets the core period, so a run's own value wins
over the one that ``signoff`` and ``scripts/run_bench.sh`` add at the end.

The block is one flat level, so the sign-off run's timing is the flat timing. The
``signoff`` command judges the bench on RTL and netlists, coverage, mutants,
equivalence, crossings, timing in every mode and corner, the layout, power, IR drop,
DRC and LVS. The project's own scripts cover the rest: ``scripts/scan_shift.sh``
shifts a pattern through every chain of the final netlist with the settings of
the scan description, and checks its lengths, polarities and flop order,
``scripts/fourstate_reset.sh`` shows that no control output is unknown after reset
and that register reads after ``rst_n`` released at its minimum, long before
``reg_rst_n``, return known values (RTL and netlist, in Icarus), ``scripts/check_floorplan.tcl`` holds the layout to
the floorplan and scan targets, ``scripts/check_vt.tcl`` counts the threshold
flavours, and ``scripts/check_clock.tcl`` measures the insertion delay at every
corner. ``scripts/own_checks.sh`` runs them together.

The flow's last stage is an ECO on the extracted, routed block. It repairs slew,
capacitance, fanout and hold there, and then routes every signal net again from
the global routes' guides before it writes ``final.odb``.

RTL freeze
----------

The RTL was frozen at commit ``d6ba4e5``, the last change that the placed timing
called for. Coverage runs in the landing check from then on. A later RTL change
needs a reason from a report, a review or a failing test, and the run records say
which. One change has followed, at ``09b1d12``: the register-port reset clears the
staging words as it ends (a failing bench run), and the bitstream skid words load
whenever the skid is empty (r08's worst setup path). The outline has been fixed by
the flow's settings since r09 (*Floorplan*).
