Latent entropy decoder: interface
=================================

This note gives what is seen at the ports and registers of ``latdec``. Data formats
(segments, beats, latent words, weight and CDF rows) are defined in the plan, under
*Bitstream segments*, *Input streams and tiles*, *Parameter estimation* and *CDF
tables*.

Ports
-----

=================== ===== ====== ========= =========================================
port                dir   width  clock     use
=================== ===== ====== ========= =========================================
``clk``             in    1                core clock
``rst_n``           in    1      clk       core reset, active low
``bs_tdata``        in    64     clk       bitstream beat
``bs_tvalid``       in    1      clk
``bs_tlast``        in    1      clk       last beat of a tile's segment
``bs_tready``       out   1      clk
``hp_data``         in    64     clk       hyperprior beat (four symbols)
``hp_valid``        in    1      clk
``hp_ready``        out   1      clk
``ft_data``         in    128    clk       feature beat (one position, eight channels)
``ft_valid``        in    1      clk
``ft_last``         in    1      clk       beat 511 of a tile
``ft_ready``        out   1      clk
``lat_data``        out   64     clk       latent word (one position, eight channels)
``lat_valid``       out   1      clk
``lat_last``        out   1      clk       last word of a tile
``lat_ready``       in    1      clk
``reg_clk``         in    1                register port clock
``reg_rst_n``       in    1      reg_clk   register port reset, active low
``reg_req``         in    1      reg_clk   access request (level)
``reg_we``          in    1      reg_clk   1 for a write
``reg_addr``        in    16     reg_clk   register word address
``reg_wdata``       in    32     reg_clk
``reg_ack``         out   1      reg_clk   one cycle per access
``reg_rdata``       out   32     reg_clk   valid while ``reg_ack`` is high
``tck``             in    1                TAP clock
``trst_n``          in    1      async     TAP reset, active low
``tms``             in    1      tck
``tdi``             in    1      tck
``tdo``             out   1      tck       changes on the falling edge of ``tck``
``test_mode``       in    1                1 in shift and capture
``scan_en``         in    1                1 in shift
``scan_in``         in    16     clk       one a chain
``scan_out``        out   16     clk       one a chain
=================== ===== ====== ========= =========================================

The streams follow AXI4-Stream rules: a beat moves at a rising edge of ``clk`` where
valid and ready are both high, and a source holds its beat until then. The
``bs_*``, ``hp_*`` and ``ft_*`` inputs never drop a beat that has been accepted.
Ready may fall without a beat moving.

Register port
-------------

``reg_req`` is a level. The block serves one access at a time. It takes
``reg_we``, ``reg_addr`` and ``reg_wdata`` while ``reg_req`` is high and completes
the access with a one-cycle ``reg_ack``. The requester holds the fields stable until
the edge at which it sees ``reg_ack``. It may then lower ``reg_req`` or present the
next access at once, and the block counts a request that is still high after that
edge as a new access. Read data is valid in the ``reg_ack`` cycle and 0 for a write.

A write to a window word other than the last of its row completes within three
``reg_clk`` cycles of the request. Window reads, last-word writes and every other
access cross into ``clk`` and back, and complete within 8 ``reg_clk`` cycles and 8
``clk`` cycles of the request, or of the end of ``rst_n`` when it holds them. After
``reg_rst_n`` both bounds are counted from the fourth ``reg_clk`` edge that samples it
high.

Register map
------------

Addresses count 32-bit registers. Unlisted addresses read 0 and ignore writes.
Bits that a register does not list read 0 and ignore writes.

======== ================ ===== ====================================================
address  name             type  contents
======== ================ ===== ====================================================
0x0000   ``ID``           RO    0x4C440002 (release 1.3; 0x4C440001 before)
0x0001   ``CONFIG``       RO    bits 3:0: ``LANES``
0x0002   ``CTRL``         RW    bit 0 ``ENABLE``: the decoder may start tiles. A tile
                                starts once its feature tile is complete, and then
                                runs to its end even if its hyperprior or bitstream
                                comes later. Bit 1 ``CLEAR``: write 1 to zero the
                                counters below; it reads 0. Reset 0 by
                                ``reg_rst_n``. A write takes effect in the core
                                within three ``clk`` cycles of its ``reg_ack``.
0x0003   ``STATUS``       RO    bit 0 ``BUSY`` (a tile is in progress), bit 1
                                ``BIST_ACTIVE``, bit 8 ``TRUNC``, bit 9 ``LONG``,
                                bit 10 ``STATE``, bit 11 ``TABLE``, bit 12 ``FRAME``:
                                each error bit is 1 while its counter is not 0
0x0004   ``TILES``        RO    tiles completed
0x0005   ``ERR_TRUNC``    RO    tiles with a truncated segment
0x0006   ``ERR_LONG``     RO    tiles with a long segment
0x0007   ``ERR_STATE``    RO    tiles with a final state other than 65536
0x0008   ``ERR_TABLE``    RO    table accesses refused because the decoder ran
0x0009   ``ERR_FRAME``    RO    feature beats whose ``ft_last`` was wrong. The block
                                frames a feature tile by counting 512 beats, and
                                only checks ``ft_last``.
0x000A   ``TILE_CYCLES``  RO    bits 15:0: cycles from the first issue of the previous
                                tile to the first issue of the last tile started,
                                held at 65535 when longer. Reads 0 until the second
                                tile since ``rst_n`` reaches its first issue.
0x1000   ``WT[row][w]``   RW    weight window, address 0x1000 + 4*row + w, row 0 to
                                255, w 0 to 3 (bits 32w+31:32w of the row)
0x2000   ``CDF[row][w]``  RW    CDF window, address 0x2000 + 8*row + w, row 0 to 63,
                                w 0 to 7
======== ================ ===== ====================================================

``TILES`` and the ``ERR_*`` registers are 32-bit counters. They are cleared by
``rst_n`` and by ``CTRL.CLEAR``, and wrap. ``TILE_CYCLES`` is a measurement, cleared
only by ``rst_n``. A tile is counted in ``TILES`` and in its error counters in the
few cycles after its last latent is decoded, whether or not its words have left the
latent port.

Table windows
~~~~~~~~~~~~~

A write to a window stages its 32-bit word. The write to the last word of a row
(``w`` = 3 for weights, 7 for CDFs) stages it and then writes the whole staged row
to the memory at that row, and a CDF row goes to every lane's memory at once. Staged
words keep their values, so a row may be rewritten by changing a single word and
writing the last word again. A read of a window returns word ``w`` of the row as the
memory holds it.

The decoder is stopped when ``CTRL.ENABLE`` is 0 and ``STATUS.BUSY`` is 0, and MBIST
is not running. A row write or a window read that reaches the core while the
decoder is not stopped is refused. The memory is left unchanged, a read returns 0,
``ERR_TABLE`` counts one, and the access still completes with ``reg_ack``.

TAP
---

The TAP follows IEEE 1149.1. Its instruction register has 4 bits and captures
``0001``. ``tdo`` changes on the falling edge of ``tck`` and is 0 outside the
Shift-IR and Shift-DR states.

============ ==== ======== ====================================================
instruction  code data reg action
============ ==== ======== ====================================================
IDCODE       0001 32 bits  captures 0x21ADC001 (release 1.3; 0x11ADC001
                           before). Selected after reset.
MBIST_RUN    1000 1 bit    while this instruction is current, BIST is
                           requested. Each rising edge of the request as seen
                           in ``clk`` starts a run, deferred while the
                           decoder is decoding (below).
MBIST_STATUS 1001 16 bits  captures the BIST status below
BYPASS       1111 1 bit    captures 0. Every other code also selects BYPASS.
============ ==== ======== ====================================================

MBIST_STATUS: bit 0 ``DONE``, bit 1 ``FAIL`` (any memory failed), bit ``2+m`` the
fail bit of memory ``m``. The memories are numbered ``u_ft_mem[0..3]`` as 0 to 3,
``u_wt_mem`` as 4, ``u_grp_mem[0..3]`` as 5 to 8 and ``u_cdf_mem[0..N-1]`` as 9 to
8+N. A run clears the status at its start and sets ``DONE`` at its end. ``rst_n``
clears the status and stops a run.

Deferred start
~~~~~~~~~~~~~~

The core holds a rising edge of the request until the decoder has finished. It
waits while a tile is in progress (``STATUS.BUSY``, from the tile's first context read,
which begins once the tile's features are complete, to its last latent written) and
until every latent of the tile has been taken on the latent port. While a request
waits, no new tile starts,
the tile in progress runs to its end, and every one of its latents leaves on
``lat_data``. The run then starts in the first ``clk`` cycle in which the decoder has
finished, the cycle after the tile's last word was taken at the earliest, and takes
the memories.

* With the decoder idle, the run starts one ``clk`` cycle after the edge is seen, one
  cycle later than in release 1.2, and takes the same number of cycles.
* ``MBIST_STATUS.DONE`` falls in the cycle after the edge is seen, so that a request
  that waits never shows the previous run's ``DONE``. The fail bits keep the previous
  run's values until the run starts and clears them. ``STATUS.BIST_ACTIVE`` reads 0
  while the request waits and 1 from the run's start, as before, and ``STATUS.BUSY``
  reads 1 while the tile runs.
* A waiting request stays until its run starts. Changing the instruction, or
  ``trst_n`` falling, does not withdraw it: the run still starts when the decoder
  has finished. Only ``rst_n`` clears a waiting request. A request that is still
  high when ``rst_n`` ends starts no run.
* A second rising edge while a request waits is merged with it, so one run starts.
  An edge seen in the cycle in which a waiting run starts starts it again one cycle
  later, as an edge during a run restarts the run.
* If the latent port is held stalled (``lat_ready`` low) or a stream stops in the
  middle of a tile, the tile cannot finish and the request waits. The run starts
  after the tile completes, or never if it does not complete before ``rst_n``.
* ``CTRL.ENABLE`` does not affect a waiting request. A feature tile that
  ``ft_load`` has taken into the idle buffer but that has not started is overwritten
  by the run, as every memory is. With ``CTRL.ENABLE`` still 1, the decoder starts
  that tile after the run on the cleared memories, and its latents and error counts
  are meaningless. Software that requests a run while decoding should clear
  ``CTRL.ENABLE`` first, and must load the tables again and pulse ``rst_n`` after
  the run before it decodes again.

BIST runs March C- on every memory at once, at the ``clk`` rate:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), over each memory's
own depth, with all-zero and all-one words. A run takes about 2,600 ``clk`` cycles.
It leaves every memory at zero, so the tables must be loaded again afterwards.
Feature beats that the block takes while a run is active are lost, so ``rst_n`` must
follow such a run, and each stream then starts again at a tile boundary.

Where requests meet
-------------------

================================= =================================================
case                              outcome
================================= =================================================
table row write while decoding    refused and counted in ``ERR_TABLE``, memory
                                  unchanged, ``reg_ack`` given
table read while decoding         returns 0, counted in ``ERR_TABLE``
``CTRL.ENABLE`` cleared mid-tile  the tile finishes, no new tile starts
register access while ``rst_n``   staging accesses complete; all others wait
is low                            and complete after the core leaves reset
register access while             no ``reg_ack``; the access is lost, except that an
``reg_rst_n`` is low              access the core has already taken completes (a row
                                  write with the staged words, a ``CLEAR``, a refusal
                                  counted in ``ERR_TABLE``). A request still high when
                                  the reset ends is served as a new access, on the
                                  cleared staging words.
MBIST_RUN while decoding          the run waits until the tile in progress has
                                  finished and its latents have left, and no new
                                  tile starts (TAP, *Deferred start*)
two lanes read a word in one      the lane with the earlier symbol takes the earlier
cycle (five lanes)                word
two group writes in one cycle     the earlier symbol's word is written first, the
(five lanes)                      other one a cycle later
``lat_store`` write and a read    the write goes first, the read waits
on one group memory
``ctx_fetch`` and ``lat_pack`` on ``ctx_fetch`` goes first
one group memory
beat on a stream while its reset  not accepted (ready is low); see the plan,
is active                         *Clocks and resets*, for the edges
================================= =================================================
